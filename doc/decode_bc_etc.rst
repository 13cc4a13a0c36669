Decode rules for BC1 to BC7, ETC2 and EAC
=========================================

The decoder turns one BCn, ETC2 or EAC block into a 4x4 tile of 64-bit texels.
This note gives the integer arithmetic that the pipeline and the reference
model share. The model keeps one function per step, so that intermediate
values in the RTL can be compared with it directly. Texel packing, the signed
mapping and the format codes are those of the interface specification.
Section numbers in parentheses refer to the Direct3D 11.3 Functional
Specification.

.. list-table::
   :header-rows: 1

   * - Step
     - Model function
     - Stage
   * - BC6H and BC7 mode decode
     - ``bc6h.mode_number``, ``bc.bc7_mode``
     - d01
   * - ETC2 mode decode
     - ``etc.etc2_mode``
     - d01
   * - field extraction
     - ``bc6h.extract_fields``, ``bc.bc7_fields``, ``etc.eac_fields``
     - d03 to d06
   * - BC6H sign extension and transform inversion
     - ``bc6h.sign_extend_endpoints``, ``bc6h.transform_inverse``
     - d07
   * - BC7 p-bit insertion and endpoint widening
     - ``bc.bc7_unquantize``
     - d07 to d08
   * - BC6H unquantization
     - ``bc6h.unquantize``
     - d08
   * - BC1 to BC5 endpoints, ETC2 base and paint colours
     - ``bc.expand_565``, ``etc.subblock_bases``, ``etc.t_paint_colours``,
       ``etc.h_paint_colours``, ``etc.planar_colours``
     - d09
   * - lane interpolation
     - ``bc.interpolate``
     - d11 to d12
   * - BC6H final scaling
     - ``bc6h.finish_unquantize``
     - d13 to d16

``bc.decode_bc7_block`` and ``bc6h.decode_block`` return the decoded mode,
the partition, the endpoints after each step and the index and weight of
every texel.

Lane interpolation
------------------

Every interpolated BCn channel is computed by the same lane formula, with e0
and e1 the endpoint channels and w the weight of e1 in 256ths::

    c = (e0 * (256 - w) + e1 * w + 128) >> 8

A weight of 4w in 256ths gives exactly (e0 * (64 - w) + e1 * w + 32) >> 6,
so the tables below in 64ths enter the lane multiplied by four.

The shift is arithmetic for the snorm formats and for BC6H, so it rounds
half up. BC7 and BC6H take the weight tables of Direct3D (19.5.14.3 and
19.5.13.8). For BC1 to BC5 the cited rules divide by 3, 7 and 5, and we
choose the nearest weight in 64ths (BC1 to BC3 colour) or in 256ths (BC3
alpha, BC4 and BC5) instead, so that the same lanes serve every format. The
finer BC4 and BC5 weights return a value of exactly 0.0 between snorm
endpoints of opposite sign exactly, as Direct3D requires, which no table in
64ths can do. The tables are indexed by the code
stored in the block.

.. list-table::
   :header-rows: 1

   * - Table
     - Weights by code
     - Used by
   * - 2-bit
     - 0, 21, 43, 64
     - BC7
   * - 3-bit
     - 0, 9, 18, 27, 37, 46, 55, 64
     - BC7, BC6H two regions
   * - 4-bit
     - 0, 4, 9, 13, 17, 21, 26, 30, 34, 38, 43, 47, 51, 55, 60, 64
     - BC7, BC6H one region
   * - BC1 four-colour
     - 0, 64, 21, 43
     - BC1 with colour0 > colour1, BC2 and BC3 colour
   * - BC1 three-colour
     - 0, 64, 32, then transparent black
     - BC1 with colour0 <= colour1
   * - BC4 eight values (256ths)
     - 0, 256, 37, 73, 110, 146, 183, 219
     - BC3 alpha, BC4, BC5 with code0 > code1
   * - BC4 six values (256ths)
     - 0, 256, 51, 102, 154, 205, then the constants
     - BC3 alpha, BC4, BC5 with code0 <= code1

The BC1 to BC5 weights are not in the cited documents, which allow any
result within the error tolerance below.

BC1, BC2 and BC3
----------------

The colour block is 8 bytes: colour0 in bytes 1:0, colour1 in bytes 3:2 and
2-bit indices from byte 4, texel t at bits 2t+1:2t of the 32-bit index word.
Endpoints widen from 5:6:5 by bit replication, as Direct3D promotes UNORM
values (19.5.3): ``r8 = r5 << 3 | r5 >> 2`` and ``g8 = g6 << 2 | g6 >> 4``.

* BC1 compares colour0 and colour1 as unsigned 16-bit words (19.5.6). The
  three-colour table gives code 3 as (0, 0, 0, 0). Every other texel has
  alpha 255.
* BC2 and BC3 always use the four-colour table, whatever the order of the
  endpoints (19.5.7 and 19.5.8). The colour block is bytes 15:8.
* BC2 alpha is a * 17 for the 4-bit value a of texel t at bits 4t+3:4t of
  bytes 7:0.
* BC3 alpha is a BC4 unorm block in bytes 7:0.

BC4 and BC5
-----------

A BC4 block holds code0 in byte 0, code1 in byte 1 and 3-bit indices from
byte 2, texel t at bits 3t+2:3t of the 48-bit index word. BC5 is two BC4
blocks, red in bytes 7:0 and green in bytes 15:8.

* The eight-value table is used when code0 > code1, compared unsigned for
  unorm and signed for snorm (19.5.9 and 19.5.10). The six-value table adds
  code 6 as 0 and code 7 as 255 for unorm, and -127 and 127 for snorm.
* Snorm codes of -128 are taken as -127 after the comparison and before the
  interpolation. Direct3D reads both as -1.0.
* BC4 texels are (R, 0, 0, A) and BC5 texels (R, G, 0, A), with A = 255 for
  unorm and 127 for snorm.

Error tolerance
~~~~~~~~~~~~~~~

Direct3D 11 accepts a BC1 to BC5 result when the following holds for the
endpoints e0 and e1 and their promoted values e0p and e1p, and it demands
exact results where the reference is 0.0, 1.0 or -1.0 (19.5.2)::

    abs(generated - reference) < absolute_error + 0.03 * max(abs(e0 - e1), abs(e0p - e1p))

The absolute error is 1/255 for BC1 to BC3. For BC4 and BC5 it is 1/65535
(unorm) and 1/32767 (snorm), which assumes 16-bit results. The texels of this
decoder are 8 bits, so we check BC4 and BC5 against the 8-bit step (1/255 and
1/127) instead. That is a departure from the cited rule.

The model tests check every endpoint pair and every interpolated code.

.. list-table::
   :header-rows: 1

   * - Case
     - Pairs
     - Worst error
     - Inside the limit
     - Exact values
   * - BC1 colour, 5-bit and 6-bit endpoints
     - 1024 and 4096
     - 1.667 steps
     - all
     - all
   * - BC3 alpha, BC4 and BC5 unorm
     - 65536
     - 0.857 steps
     - all
     - all
   * - BC4 and BC5 snorm
     - 65025
     - 0.857 steps
     - all
     - all

With the BC4 weights in 64ths (0, 9, 18, 27, 37, 46, 55, 64) the snorm case
missed 228 exact zeros and the worst error was 2.143 steps, which is why the
lane takes its weight in 256ths.

BC7
---

The decode follows Direct3D (19.5.14) and the BPTC chapter of the Khronos
Data Format Specification, whose table of mode-dependent parameters is
repeated here.

.. list-table::
   :header-rows: 1

   * - Mode
     - Subsets
     - Partition bits
     - Rotation bits
     - Selector bits
     - Colour bits
     - Alpha bits
     - P-bits
     - Index bits
     - Second index bits
   * - 0
     - 3
     - 4
     - 0
     - 0
     - 4
     - 0
     - one per endpoint
     - 3
     - 0
   * - 1
     - 2
     - 6
     - 0
     - 0
     - 6
     - 0
     - one per subset
     - 3
     - 0
   * - 2
     - 3
     - 6
     - 0
     - 0
     - 5
     - 0
     - none
     - 2
     - 0
   * - 3
     - 2
     - 6
     - 0
     - 0
     - 7
     - 0
     - one per endpoint
     - 2
     - 0
   * - 4
     - 1
     - 0
     - 2
     - 1
     - 5
     - 6
     - none
     - 2
     - 3
   * - 5
     - 1
     - 0
     - 2
     - 0
     - 7
     - 8
     - none
     - 2
     - 2
   * - 6
     - 1
     - 0
     - 0
     - 0
     - 7
     - 7
     - one per endpoint
     - 4
     - 0
   * - 7
     - 2
     - 6
     - 0
     - 0
     - 5
     - 5
     - one per endpoint
     - 2
     - 0

* The mode is the number of zero bits below the lowest set bit of byte 0. A
  zero byte 0 is the reserved mode, which returns sixteen zero texels,
  alpha included (19.5.14.4).
* Fields follow from the bit after the mode in this order: partition,
  rotation, selector, colour (red of every endpoint, then green, then blue,
  endpoint 2s+e for subset s and end e), alpha, p-bits, indices, second
  indices.
* A p-bit is appended below each channel, alpha included. The value of
  precision p then widens to 8 bits as ``v << (8 - p) | v >> (2p - 8)``. Modes 0
  to 3 have alpha 255.
* Each subset stores its anchor index with one bit fewer. The anchor of
  subset 0 is texel 0, and the others come from the anchor tables of the
  cited documents.
* In modes 4 and 5 colour takes the first index set and alpha the second,
  except that a selector of 1 in mode 4 swaps them. Rotation 1, 2 and 3 then
  swap alpha with red, green and blue.

BC6H
----

The decode follows the BC6H format document section by section and agrees
with Direct3D (19.5.13). Texels carry R, G and B half floats in bits 15:0,
31:16 and 47:32 and 0x3C00 in bits 63:48.

* Mode decode: the mode is bits 1:0 when they are 0 or 1, else bits 4:0.
  Modes 19, 23, 27 and 31 are reserved and return R = G = B = 0 with alpha
  1.0 on every texel.
* Field extraction: the fields are those of the section "BC6H compressed
  endpoint format". The model writes them in the notation of the Khronos
  table "Block formats for BC6H block modes", with r0, r1, r2 and r3 for rw,
  rx, ry and rz. That table lacks b3[3] at the end of modes 0 and 2 and does not
  list the partition d[4:0] in bits 81:77, and we add both. Indices start at
  bit 82 (3-bit, two regions) or 65 (4-bit, one region), with the anchor
  rules of BC7 and the first 32 two-subset partitions.
* "Sign extension for endpoint values": A0 is extended to p bits for the
  signed format. The other endpoints are extended to their delta widths when
  the mode is transformed or the format signed.
* "Transform inversion for endpoint values": in a transformed mode each
  other endpoint becomes (A0 + delta) & (2^p - 1), and for the signed format the
  result is extended again from bit p - 1.
* "Unquantization of color endpoints", unsigned: x for p >= 15, 0 for x = 0,
  0xFFFF for x = 2^p - 1, else ((x << 16) + 0x8000) >> p.
* Unquantization, signed: x for p >= 16, otherwise on the magnitude m: 0 for
  m = 0, 0x7FFF for m >= 2^(p-1) - 1, else ((m << 15) + 0x4000) >> (p - 1),
  with the sign put back.
* Interpolation: the lane formula on 17-bit signed values with the 3-bit or
  4-bit weights.
* finish_unquantize: (c * 31) >> 6 for unsigned. For signed, the magnitude
  becomes (abs(c) * 31) >> 5 and a negative value sets bit 15.

.. list-table::
   :header-rows: 1

   * - Mode field
     - Row of the document
     - Regions
     - Transformed
     - Precision p
     - Delta bits R, G, B
   * - 0
     - 1
     - 2
     - yes
     - 10
     - 5, 5, 5
   * - 1
     - 2
     - 2
     - yes
     - 7
     - 6, 6, 6
   * - 2
     - 3
     - 2
     - yes
     - 11
     - 5, 4, 4
   * - 6
     - 4
     - 2
     - yes
     - 11
     - 4, 5, 4
   * - 10
     - 5
     - 2
     - yes
     - 11
     - 4, 4, 5
   * - 14
     - 6
     - 2
     - yes
     - 9
     - 5, 5, 5
   * - 18
     - 7
     - 2
     - yes
     - 8
     - 6, 5, 5
   * - 22
     - 8
     - 2
     - yes
     - 8
     - 5, 6, 5
   * - 26
     - 9
     - 2
     - yes
     - 8
     - 5, 5, 6
   * - 30
     - 10
     - 2
     - no
     - 6
     - 6, 6, 6
   * - 3
     - 11
     - 1
     - no
     - 10
     - 10, 10, 10
   * - 7
     - 12
     - 1
     - yes
     - 11
     - 9, 9, 9
   * - 11
     - 13
     - 1
     - yes
     - 12
     - 8, 8, 8
   * - 15
     - 14
     - 1
     - yes
     - 16
     - 4, 4, 4

A field written v[a:b] with a < b is stored in reverse: its lowest block bit
goes to bit b of v. Modes 11 and 15 use this for the top bits of r0, g0 and
b0.

ETC2
----

ETC2 and EAC follow the ETC2 chapter of the Khronos Data Format Specification.
Each 8-byte block is read as a big-endian 64-bit word w. The 2-bit index of
tile texel (x, y) has its MSB at bit 16 + 4x + y and its LSB at bit 4x + y.
Indices 0, 1, 2 and 3 select +a, +b, -a and -b of a modifier pair, or paint
colours 0 to 3. Colours widen from n bits by bit replication and every sum
clamps to 0..255.

* Mode decode: bit 33 clear is the individual mode (RGB8 and RGBA8 only).
  Otherwise R = w[63:59] plus the signed dR = w[58:56] outside 0..31 selects
  T, then G = w[55:51] plus dG = w[50:48] selects H, then B = w[47:43] plus
  dB = w[42:40] selects planar, and the differential mode remains.
* Individual and differential modes: two subblocks, split left and right, or
  top and bottom when bit 32 is set. Base colours come from 4-bit fields, or
  from the 5-bit field and the 5-bit field plus its delta. Table codewords
  are w[39:37] and w[36:34] and select the pairs (2, 8), (5, 17), (9, 29),
  (13, 42), (18, 60), (24, 80), (33, 106) and (47, 183).
* T mode: base 1 is (w[60:59] << 2 | w[57:56], w[55:52], w[51:48]) and base
  2 is (w[47:44], w[43:40], w[39:36]). The distance index is w[35:34] << 1 |
  w[32]. Paint colours are base 1, base 2 + d, base 2 and base 2 - d.
* H mode: base 1 is (w[62:59], w[58:56] << 1 | w[52], w[51] << 3 | w[49:47])
  and base 2 is (w[46:43], w[42:39], w[38:35]). The distance index is
  w[34] << 2 | w[32] << 1 | (base 1 >= base 2), comparing the 8-bit colours
  as R << 16 | G << 8 | B. Paint colours are base 1 + d, base 1 - d, base
  2 + d and base 2 - d.
* Distances are 3, 6, 11, 16, 23, 32, 41 and 64.
* Planar mode: O, H and V widen from 6:7:6 bits, and each channel is
  clamp((x * (H - O) + y * (V - O) + 4 * O + 2) >> 2).

RGB8 texels have alpha 255. RGBA8 takes the EAC alpha block in bytes 7:0
and the colour block in bytes 15:8.

Punch-through alpha (RGB8A1) has no individual mode and bit 33 is the opaque
bit. With the opaque bit clear, index 2 gives (0, 0, 0, 0) in the
differential, T and H modes, and the differential modifiers of indices 0 and
2 are 0. Every other texel has alpha 255. The planar mode ignores the opaque
bit.

EAC
---

The EAC word holds the base codeword in w[63:56], the multiplier in
w[55:52], the table in w[51:48] and 3-bit indices, texel (x, y) at
w[47 - 3(4x + y) : 45 - 3(4x + y)]. The modifier is entry i of the table
chosen from the sixteen EAC modifier tables.

.. list-table::
   :header-rows: 1

   * - Use
     - Value
     - Range
   * - RGBA8 alpha
     - base + modifier * multiplier
     - 0..255
   * - R11 and RG11 unsigned
     - base * 8 + 4 + modifier * multiplier * 8
     - 0..2047
   * - R11 and RG11 signed
     - base * 8 + modifier * multiplier * 8
     - -1023..1023

Every value is clamped to its range. A multiplier of 0 is used as 0 in the
8-bit alpha and as 1/8 in the 11-bit forms, which then add the modifier
unscaled. A signed base codeword of -128 is taken as -127. The 11-bit values
convert to 8-bit channels as the interface specification states, and RG11
decodes red from bytes 7:0 and green from bytes 15:8.

Verification
------------

The model tests (``model/tests/test_bc.py`` and ``model/tests/test_etc.py``)
hold directed blocks with texels worked by hand from the rules above, among
them the worked examples of the Khronos ETC2 chapter. They also compare the
model texel by texel with independent decoders from PyPI on random blocks and
on blocks that cover every mode and every partition.

.. list-table::
   :header-rows: 1

   * - Formats
     - Decoders
     - Agreement
   * - BC1, BC2, BC3 colour
     - bcdec 0.98 (imagecodecs 2026.3.6), Pillow 13.0.0, texture2ddecoder 1.0.6
     - endpoints exact, interpolated within 2 (bcdec 1 and 3)
   * - BC3 alpha, BC4, BC5
     - the same three, Pillow alone for snorm
     - endpoints and constants exact, interpolated within 3
   * - BC6H unsigned and signed
     - bcdec
     - bit-exact
   * - BC7
     - bcdec, Pillow, texture2ddecoder
     - bit-exact
   * - ETC2 RGB8, RGB8A1, RGBA8
     - texture2ddecoder
     - bit-exact
   * - EAC R11 and RG11
     - texture2ddecoder
     - 11-bit values exact through its 8-bit rounding

The interpolated limits are our worst error (1.667 and 0.857 steps) plus the
other decoder's own rounding. The decoders differ from our rules in a few
places, and the tests allow for each:

* bcdec widens 5:6:5 endpoints by rounding c * 255 / 31 rather than by bit
  replication, so its colour endpoints may differ by 1.
* texture2ddecoder returns BC1 as opaque and decodes BC3 colour in
  three-colour order when colour0 <= colour1. Those alpha and colour values
  are not compared.
* Pillow returns BC5 snorm as value + 128 and keeps -128, and it returns the
  reserved BC7 mode with alpha 255.
* texture2ddecoder keeps the colour of punch-through transparent texels,
  returns EAC as v >> 3 (unsigned) or (v + 1023) >> 3 (signed), and keeps a
  signed base codeword of -128, which we allow to differ by one 8-bit step.

No package here decodes BC4 snorm alone, so it is checked through Pillow's
BC5 snorm with the block in both channels. ETC2 and EAC have a single
independent decoder. The cross-check was seen to fail with a wrong 3-bit BC7
weight, a missing +4 in the unsigned EAC base and a wrong signed BC6H scale,
and three tests keep a wrong model in place to show that the comparison fails.
