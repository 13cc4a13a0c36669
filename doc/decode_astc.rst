Decode rules for ASTC
=====================

The decoder turns one 128-bit ASTC LDR block into one 4x4 tile of its 2D
footprint, as 16 RGBA8 texels. The arithmetic is that of the Khronos Data
Format Specification, chapter "ASTC Compressed Texture Image Formats", written
here as the integer steps that the pipeline and the reference model
(``model/txd_model/astc.py``) share. The model keeps one function per step, so
that intermediate values in the RTL can be compared with it directly.

.. list-table::
   :header-rows: 1

   * - Step
     - Model function
     - Stage
   * - block mode: weight grid, weight range, dual plane
     - ``decode_block_mode``
     - d01
   * - partition count, endpoint modes, colour range, component selector
     - ``decode_config``
     - d01 to d03
   * - per-block half of the partition hash
     - ``partition_seeds``, ``hash52``
     - d01
   * - integer-sequence decode of colours and weights
     - ``ise_decode``, ``trit_decode``, ``quint_decode``
     - d07
   * - colour unquantization, partition of each texel
     - ``unquantize_colour``, ``select_partition``
     - d08
   * - colour endpoint modes
     - ``decode_endpoints``
     - d09
   * - weight unquantization and infill
     - ``unquantize_weight``, ``infill_weight``
     - d10 to d13
   * - endpoint expansion and interpolation
     - ``expand_endpoint``, ``interpolate``
     - d11 to d15
   * - output conversion
     - ``output_channel``, ``pack_rgba8``
     - d13 to d16

Decisions of this decoder
-------------------------

* Tile x (``tile[1:0]``) covers footprint columns 4x to 4x+3 and tile y
  (``tile[3:2]``) rows 4y to 4y+3. Texel (x, y) of the tile is footprint texel
  s = 4 * tile x + x, t = 4 * tile y + y.
* A tile texel outside the footprint is zero, and a tile that starts outside
  the footprint is sixteen zero texels. This holds for error blocks too.
* Every channel is returned as the top 8 bits of the 16-bit interpolation
  result. For linear formats this is the decode_unorm8 mode of the
  specification. sRGB texels stay sRGB encoded, because the filter converts
  them.
* The error colour is opaque magenta (R=255, G=0, B=255, A=255) for every
  error case, linear and sRGB alike.
* An HDR endpoint mode gives the error colour on the texels of its own
  partition only. An HDR void-extent block gives it on the whole block.
* Void-extent coordinates are checked, and a low coordinate at or above its
  high one is an error unless all four coordinates are all ones.

Block fields
------------

Bit 0 of the block is bit 0 of its first byte.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - block mode
   * - 12:11
     - partition count P minus 1
   * - 16:13
     - endpoint mode (P = 1)
   * - 22:13
     - partition index, the hash seed (P > 1)
   * - 28:23
     - endpoint mode field (P > 1)
   * - 17 or 29 upwards
     - colour values, integer-sequence coded
   * - 127 downwards
     - weights, integer-sequence coded, stream bit n at block bit 127 - n
   * - below the weights
     - extra endpoint mode bits (3P - 4 of them when field bits 1:0 are not 00), then the component selector (2 bits, dual plane only)

Weights are stored in raster order of the grid, and a dual-plane block stores
plane 0 then plane 1 for each grid point. Bits 8:0 equal to 1FC (hex) mark a
void-extent block.

Block mode
----------

The weight range is coded by rho (3 bits) and P (bit 9). In the table, a is
bits 6:5 and b is bits 8:7 of the mode, and D is bit 10 (dual plane).

.. list-table::
   :header-rows: 1

   * - Bits 1:0
     - Other bits
     - rho
     - Grid width x height
   * - not 00
     - bits 3:2 = 00
     - {bit 1, bit 0, bit 4}
     - (b + 4) x (a + 2)
   * - not 00
     - bits 3:2 = 01
     - same
     - (b + 8) x (a + 2)
   * - not 00
     - bits 3:2 = 10
     - same
     - (a + 2) x (b + 8)
   * - not 00
     - bits 3:2 = 11, bit 8 = 0
     - same
     - (a + 2) x (bit 7 + 6)
   * - not 00
     - bits 3:2 = 11, bit 8 = 1
     - same
     - (bit 7 + 2) x (a + 2)
   * - 00
     - b = 00
     - {bit 3, bit 2, bit 4}
     - 12 x (a + 2)
   * - 00
     - b = 01
     - same
     - (a + 2) x 12
   * - 00
     - b = 10
     - same
     - (a + 6) x (bits 10:9 + 6), with D = 0 and P = 0
   * - 00
     - b = 11, a = 00
     - same
     - 6 x 10
   * - 00
     - b = 11, a = 01
     - same
     - 10 x 6
   * - 00
     - b = 11, a = 1x, or bits 3:2 = 00
     - 
     - reserved, unless bits 8:0 = 1FC (void extent)

Weight ranges (number of levels) by rho = 2 to 7 are 2, 3, 4, 5, 6, 8 with P = 0
and 10, 12, 16, 20, 24, 32 with P = 1.

Sizes and colour range
----------------------

A range of 3 x 2^k levels is coded as a trit and k bits, 5 x 2^k as a quint and
k bits, and 2^k as k bits. For n values of k bits each:

* bit count = n * k + (8n + 4) / 5 with trits, n * k + (7n + 2) / 3 with quints,
  n * k otherwise (integer division)
* weight count = width * height, doubled for dual plane
* configuration bits = 17 for P = 1, 29 for P > 1 with a shared endpoint mode,
  25 + 3P otherwise, plus 2 for dual plane
* colour value count C = sum over partitions of 2 * (mode / 4) + 2
* remaining bits = 128 - configuration bits - weight bits

The colour range is the largest of 256, 192, 160, 128, 96, 80, 64, 48, 40, 32,
24, 20, 16, 12, 10, 8 and 6 levels whose bit count for C values fits the
remaining bits.

With P > 1 and field bits 1:0 not 00, the endpoint mode field is extended by
the extra bits at its bit 6 upwards. Partition i then has class bit
c = field bit 2 + i and low bits m = field bits 3 + P + 2i to 2 + P + 2i, and its
mode is 4 * (field bits 1:0 - 1 + c) + m. With field bits 1:0 equal to 00
every partition takes mode = field bits 5:2.

Integer sequences
-----------------

A trit group holds five values in 8 + 5k bits, laid out from its lowest bit
as m0, T[1:0], m1, T[3:2], m2, T[4], m3, T[6:5], m4, T[7]. A quint group
holds three values in 7 + 3k bits as m0, Q[2:0], m1, Q[4:3], m2, Q[6:5]. Each
value is its trit or quint times 2^k plus its m field. Bits past the end of the
sequence read as zero, so a short last group decodes as if it were padded.
Trits and quints are unpacked from T and Q by the procedure of the
specification's section "Integer Sequence Encoding".

Unquantization
--------------

Bit-only values are replicated from their top bit to 8 bits (colours) or 6
bits (weights). A trit or quint value v with m field bits a (bit 0), b, c, ...
is unquantized with D = v >> k, A = all ones if a is set, and B and C from the
tables below (pattern letters name the bits of m, bit 8 or bit 6 first):

* colour: u = (D * C + B) XOR A (9 bits), result = (A AND 80h) OR (u >> 2)
* weight: u = (D * C + B) XOR A (7 bits), result = (A AND 20h) OR (u >> 2)

.. list-table::
   :header-rows: 1

   * - Levels
     - Colour C
     - Colour B
     - Weight C
     - Weight B
   * - 6
     - 204
     - 000000000
     - 50
     - 0000000
   * - 10
     - 113
     - 000000000
     - 28
     - 0000000
   * - 12
     - 93
     - b000b0bb0
     - 23
     - b000b0b
   * - 20
     - 54
     - b0000bb00
     - 13
     - b0000b0
   * - 24
     - 44
     - cb000cbcb
     - 11
     - cb000cb
   * - 40
     - 26
     - cb0000cbc
     -
     -
   * - 48
     - 22
     - dcb000dcb
     -
     -
   * - 80
     - 13
     - dcb0000dc
     -
     -
   * - 96
     - 11
     - edcb000ed
     -
     -
   * - 160
     - 6
     - edcb0000e
     -
     -
   * - 192
     - 5
     - fedcb000f
     -
     -

Weights of 3 levels map to 0, 32, 63 and of 5 levels to 0, 16, 32, 47, 63.
Every weight above 32 is then incremented, giving the range 0 to 64.

Colour endpoint modes
---------------------

With the unquantized values v0 to v7:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoint 0
     - Endpoint 1
   * - 0
     - (v0, v0, v0, 255)
     - (v1, v1, v1, 255)
   * - 1
     - L0 = (v0 >> 2) OR (v1 AND C0h), (L0, L0, L0, 255)
     - L1 = min(L0 + (v1 AND 3Fh), 255), (L1, L1, L1, 255)
   * - 4
     - (v0, v0, v0, v2)
     - (v1, v1, v1, v3)
   * - 5
     - (v0, v0, v0, v2) after transfer
     - (v0 + v1, v0 + v1, v0 + v1, v2 + v3) after transfer
   * - 6
     - (v0 * v3 >> 8, v1 * v3 >> 8, v2 * v3 >> 8, 255)
     - (v0, v1, v2, 255)
   * - 8
     - (v0, v2, v4, 255)
     - (v1, v3, v5, 255)
   * - 9
     - (v0, v2, v4, 255) after transfer
     - (v0 + v1, v2 + v3, v4 + v5, 255) after transfer
   * - 10
     - (v0 * v3 >> 8, v1 * v3 >> 8, v2 * v3 >> 8, v4)
     - (v0, v1, v2, v5)
   * - 12
     - (v0, v2, v4, v6)
     - (v1, v3, v5, v7)
   * - 13
     - (v0, v2, v4, v6) after transfer
     - (v0 + v1, v2 + v3, v4 + v5, v6 + v7) after transfer
   * - 2, 3, 7, 11, 14, 15
     - HDR, error colour
     - HDR, error colour

The transfer of modes 5, 9 and 13 applies to each pair (v2i, v2i+1):
v2i = (v2i >> 1) OR (v2i+1 AND 80h), and v2i+1 becomes the 6-bit two's
complement value (v2i+1 >> 1) AND 3Fh. Modes 9 and 13 use the direct order
when v1 + v3 + v5 >= 0 after the transfer, and otherwise swap the endpoints and
blue-contract both. Modes 8 and 12 use the direct order when v1 + v3 + v5 >=
v0 + v2 + v4, and otherwise take endpoint 0 from the odd values and endpoint 1
from the even ones, both blue-contracted. Blue contraction maps (r, g, b, a) to
((r + b) >> 1, (g + b) >> 1, b, a), with an arithmetic shift. Modes 5, 9 and 13
clamp each channel to 0 to 255 as the last step.

Partition of a texel
--------------------

For P > 1 the texel's partition comes from the function select_partition of
the specification's section "Partition Pattern Generation", called with the
partition index as seed, z = 0 and the texel's footprint coordinates (s, t).
The footprints 4x4, 5x4, 5x5 and 6x5 have fewer than 31 texels and use the
small-block rule, which doubles s and t. The hash input is partition index +
1024 * (P - 1), which is block bits 12:11 above bits 22:13. The twelve
multipliers and four offsets therefore depend on block bits 22:11 only, and
d01 forms them ahead of the per-texel sums of d08.

Weight infill
-------------

For footprint width W, grid width N and texel column s (rows alike with
height, grid height M and t):

* D = (1024 + W / 2) / (W - 1)
* g = (D * s * (N - 1) + 32) >> 6, j = g >> 4, f = g AND 0Fh

With index = js + jt * N and p00, p01, p10, p11 the weights at index,
index + 1, index + N and index + N + 1:

* w11 = (fs * ft + 8) >> 4, w10 = ft - w11, w01 = fs - w11,
  w00 = 16 - fs - ft + w11
* weight = (p00 * w00 + p01 * w01 + p10 * w10 + p11 * w11 + 8) >> 4

A neighbour past the edge of the grid always has a zero coefficient. Dual
plane infills each plane alone, and the channel named by the component selector
(0 R, 1 G, 2 B, 3 A) takes the plane 1 weight.

Interpolation and output
------------------------

Each 8-bit endpoint channel c is expanded to 16 bits, interpolated with the
texel's weight w and cut to its top 8 bits:

* linear: E = c * 257 (c << 8 OR c)
* sRGB, every channel with alpha included: E = (c << 8) OR 80h
* C = (E0 * (64 - w) + E1 * w + 32) >> 6
* channel = C >> 8

The decoder follows edition 1.4.0 of the Khronos Data Format Specification
("Weight Application") in this sRGB expansion. We have not read the 1.4.0
text itself. The rule is taken as Arm's change log of astcenc 5.2.0 gives it
("Align with KDFS 1.4.0 rounding update"), and astcenc 5.2.0 decodes so. For example,
sRGB alpha endpoints 10h and F0h at weight 21 give E0 = 1080h, E1 = F080h and
alpha 90, where bit replication would give 89.

A void-extent block returns bits 15:8 of each stored 16-bit channel
(R at block bits 79:64, G 95:80, B 111:96, A 127:112).

Error blocks
------------

Each case below gives the error colour on every texel of the footprint.

* reserved block mode
* more than 64 weights
* more than 96 or fewer than 24 weight bits
* weight grid wider or taller than the footprint
* dual plane with four partitions
* more than 18 colour values
* fewer than (13C + 4) / 5 remaining bits, the cost of C values of 6 levels
* void extent with bits 11:10 not both set
* void extent with the HDR bit (bit 9) set
* void extent with a low coordinate at or above its high one, unless all four
  coordinates are 1FFFh

Differences from other readings
-------------------------------

We checked the rules above against the text of the specification and against
Arm's astcenc 5.2.0, as the command of Debian's astcenc package runs it
(``-dl`` and ``-ds``, 8-bit PNG output).

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - This decoder
     - astcenc
   * - sRGB alpha expansion
     - (c << 8) OR 80h as in R, G and B (edition 1.4.0). Editions 1.1 to 1.3 bit-replicate alpha.
     - (c << 8) OR 80h
     - (c << 8) OR 80h
   * - linear output
     - decode_float16 by default (C / 65536 to FP16), top 8 bits in decode_unorm8
     - top 8 bits (decode_unorm8)
     - top 8 bits
   * - error colour
     - magenta, or four NaNs in linear decode only
     - magenta
     - magenta in linear and sRGB, for every error block and HDR partition
   * - void-extent coordinates
     - checked in "Illegal Encodings", may go unchecked by the LDR profile
     - checked
     - checked

Verification
------------

``model/tests/test_astc.py`` holds directed blocks whose figures were worked
by hand from the specification (a void-extent block, one- and two-partition
blocks, a dual-plane block, a block with one HDR partition, the sRGB alpha
example above and one case for each error), unit tests of each step with spot
values, and a texel-by-texel comparison with the astcenc command. The test
fails unless that command is astcenc 5.2.0 or later. Partition hash figures
come from the specification's own C text, compiled. The comparison covers:

* blocks from astcenc's encoder (as wrapped by astc-encoder-py) for random,
  grey, opaque, gradient, edge and flat images, two by two blocks for each of
  the 14 footprints in both profiles (672 blocks)
* 1,500 random blocks with a legal block mode, 400 void-extent blocks and
  3,000 blocks of random bits, all footprints, linear and sRGB

Every comparison agrees. A model with the interpolation rounding term removed
fails the encoder comparison, which the suite keeps as a test. 3D footprints
and HDR arithmetic are out of scope and not tested.

texture2ddecoder 1.0.6 also decodes ASTC, but on the same linear blocks it
differs from astcenc and from this model by one in some channels of most
blocks, and it returns colours for error blocks. It is not used as a
reference for ASTC.
