Interface of txd
================

The texture block decoder has five interfaces: the L1 miss request and block
return on the west edge, the filter's quad request and texel response on the
east edge, and the configuration ring on the north edge. Every port but the
ring is in the ``clk`` domain and uses valid and ready. A transfer happens on a
rising edge of ``clk`` where valid and ready are both high. Valid, once high,
stays high with stable data until the transfer. Ready may depend on valid.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released on ``clk``
   * - ``ring_clk``
     - in
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously, released on ``ring_clk``
   * - ``scan_en``
     - in
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains; chains 0 to 6 are in the ``clk`` domain and chain 7 in the ``ring_clk`` domain

Each reset reaches its flip-flops through a two-stage synchronizer. While a
domain is in reset, every ready output of that domain is low and every valid
output is low, starting on the cycle in which the reset pin is asserted.

Format codes
------------

``l1_miss_format``, ``l1_blk_format`` and ``flt_req_format`` carry a 6-bit
format code. Codes not listed are unsupported: such a request is served like
any other and returns four all-zero texels.

.. list-table::
   :header-rows: 1

   * - Code
     - Format
     - Block bytes
     - Texel
   * - 0
     - BC1
     - 8
     - RGBA8 unorm
   * - 1
     - BC2
     - 16
     - RGBA8 unorm
   * - 2
     - BC3
     - 16
     - RGBA8 unorm
   * - 3
     - BC4 unorm
     - 8
     - R8 unorm, G = B = 0, A = 255
   * - 4
     - BC4 snorm
     - 8
     - R8 snorm, G = B = 0, A = 127
   * - 5
     - BC5 unorm
     - 16
     - RG8 unorm, B = 0, A = 255
   * - 6
     - BC5 snorm
     - 16
     - RG8 snorm, B = 0, A = 127
   * - 7
     - BC6H unsigned half float
     - 16
     - RGBA16F, A = 1.0
   * - 8
     - BC6H signed half float
     - 16
     - RGBA16F, A = 1.0
   * - 9
     - BC7
     - 16
     - RGBA8 unorm
   * - 10
     - ETC2 RGB8 (includes ETC1)
     - 8
     - RGBA8 unorm, A = 255
   * - 11
     - ETC2 RGB8 with punch-through alpha
     - 8
     - RGBA8 unorm
   * - 12
     - ETC2 RGBA8 (EAC alpha, then ETC2 colour)
     - 16
     - RGBA8 unorm
   * - 13
     - EAC R11 unorm
     - 8
     - R8 unorm, G = B = 0, A = 255
   * - 14
     - EAC R11 snorm
     - 8
     - R8 snorm, G = B = 0, A = 127
   * - 15
     - EAC RG11 unorm (R block, then G block)
     - 16
     - RG8 unorm, B = 0, A = 255
   * - 16
     - EAC RG11 snorm
     - 16
     - RG8 snorm, B = 0, A = 127
   * - 32 + f
     - ASTC LDR, linear, footprint f
     - 16
     - RGBA8 unorm
   * - 48 + f
     - ASTC LDR, sRGB, footprint f
     - 16
     - RGBA8 unorm (sRGB encoded)

The ASTC footprint f is 0 for 4x4, 1 for 5x4, 2 for 5x5, 3 for 6x5, 4 for 6x6,
5 for 8x5, 6 for 8x6, 7 for 8x8, 8 for 10x5, 9 for 10x6, 10 for 10x8, 11 for
10x10, 12 for 12x10 and 13 for 12x12. Codes 46, 47, 62 and 63 are unsupported.

Block data
----------

A block is 16 bytes in memory order: byte i is at bits 8i+7 to 8i of
``l1_blk_data``. BCn and ASTC number their bits from bit 0 of byte 0. ETC2 and
EAC read each 8-byte block as a big-endian 64-bit word, as the Khronos data
format specification defines. For the 8-byte formats (codes 0, 3, 4, 10, 11,
13 and 14) the L1 returns the whole 16-byte word that holds the block, and
``flt_req_tile[0]`` selects the block: 0 for bytes 0 to 7, 1 for bytes 8 to 15.

Texels
------

A texel is 64 bits. For the RGBA8 formats R is at bits 7:0, G at 15:8, B at
23:16, A at 31:24 and bits 63:32 are zero. For BC6H R is at bits 15:0, G at
31:16, B at 47:32 and A, which is always 1.0 (0x3C00), at 63:48.

Signed formats (4, 6, 14 and 16) return each channel as an 8-bit two's
complement snorm value from -127 to 127, so that -1.0 is 0x81 and +1.0 is 0x7F.
Missing colour channels are 0 and alpha is 0x7F. BC4 and BC5 snorm endpoints
of -128 are taken as -127 before interpolation. EAC values convert from 11
bits as follows, with v the decoded 11-bit value and integer division.

.. list-table::
   :header-rows: 1

   * - Format
     - 11-bit value
     - 8-bit channel
   * - EAC unorm
     - v from 0 to 2047
     - (v * 255 + 1024) / 2048
   * - EAC snorm
     - v from -1023 to 1023
     - sign(v) * ((abs(v) * 127 + 512) / 1024)

ASTC interpolates 16-bit endpoints and returns the top 8 bits of each
channel. A tile texel that lies outside the ASTC footprint returns zero.

Quad request and response
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``flt_req_valid``, ``flt_req_ready``
     - in, out
     - handshake
   * - ``flt_req_block[23:0]``
     - in
     - 16-byte word index in the texture window
   * - ``flt_req_tile[3:0]``
     - in
     - ASTC: tile x in bits 1:0 and tile y in bits 3:2 within the footprint;
       8-byte formats: bit 0 selects the block; other formats: ignored
   * - ``flt_req_quad[3:0]``
     - in
     - quad origin in the 4x4 tile: x in bits 1:0, y in bits 3:2, each 0 to 2
   * - ``flt_req_format[5:0]``
     - in
     - format code
   * - ``flt_rsp_valid``, ``flt_rsp_ready``
     - out, in
     - handshake
   * - ``flt_rsp_data[255:0]``
     - out
     - texel k of the quad at bits 64k+63 to 64k, with k = 2y + x

ASTC tile x covers footprint columns 4x to 4x+3, and tile y rows 4y to 4y+3.
A tile that starts outside the footprint returns zero texels. Tile bits that
a format does not use are taken as zero, so they never make two keys for one
tile. A quad origin of 3 in x or y is outside the tile and returns texels
read from the clamped origin 2.

Responses return in request order, one quad per transfer.

L1 miss request and block return
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``l1_miss_valid``, ``l1_miss_ready``
     - out, in
     - handshake
   * - ``l1_miss_block[23:0]``
     - out
     - 16-byte word index
   * - ``l1_miss_format[5:0]``
     - out
     - format code of the tile
   * - ``l1_miss_id[2:0]``
     - out
     - miss queue entry
   * - ``l1_blk_valid``, ``l1_blk_ready``
     - in, out
     - handshake
   * - ``l1_blk_data[127:0]``
     - in
     - the 16-byte word
   * - ``l1_blk_format[5:0]``
     - in
     - format code of the miss that this return answers
   * - ``l1_blk_id[2:0]``
     - in
     - id of that miss

The L1 answers each miss once, in any order. A return whose id has no
outstanding miss is accepted and dropped.

Ring
----

The ring carries 32-bit flits in the ``ring_clk`` domain with no flow control.
``ring_in_head`` marks the header flit of a packet, and data flits follow it
on consecutive valid cycles.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:28
     - hop count
   * - 27
     - broadcast
   * - 26:24
     - opcode
   * - 23
     - refused (replies only)
   * - 6:0
     - microcode word address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Data flits
   * - 1
     - microcode write
     - 2: word bits 31:0, then 63:32
   * - 2
     - microcode read
     - 0
   * - 3
     - control write
     - 1: control register
   * - 4
     - status read
     - 0
   * - 5
     - reply
     - 1 for status, 2 for microcode

A node consumes a packet whose hop count is zero and forwards any other
packet one ``ring_clk`` cycle later, with the hop count decremented. A
broadcast packet is consumed by every node and forwarded unchanged. A reply is
forwarded unchanged by every node. Reads must not be broadcast, and the master
sends nothing after a read until its reply has returned. A node answers every
read that it consumes, and a refused read answers with the refused bit set and
zero data.

Control and status registers
----------------------------

The ring node refuses a microcode write or read, and sets the refused flag,
while decode is enabled, while the core is in reset or while the microcode
FIFO is full.
