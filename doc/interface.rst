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
     - ring reset, active low, asserted asynchronously, released on ``ring_clk``, held low for at least two ``ring_clk`` cycles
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

``flt_rsp_valid`` and ``flt_rsp_data`` are driven from the flip-flops of a
port register, with valid also ANDed with the core reset, so the output
delay inside the block is a clock-to-output delay and a buffer. We launch the
texels from a register because the 590 ps output budget leaves about 290 ps
inside the block, which a place select in front of the port did not meet.
The register costs one cycle of latency. A request for a resident tile,
accepted while no older request is unanswered and with ``flt_rsp_ready``
high, has its texels taken on the sixth rising edge after the one that took
the request. This hit latency of 6 cycles is the limit. A request that
waits for its tile, with nothing older unanswered and ``flt_rsp_ready`` high,
has its texels taken 21 cycles after the block transfer (25 with 2 lanes).
No other response time is bounded. Fill writes take the bank port first, so
a request that reads the banks also waits for the fills of later misses.
With ``flt_rsp_ready`` high the port returns one quad per cycle, and after a
pause it delivers again from the first cycle in which ready is high.

``flt_req_ready`` is low in the cycle after any of these holds:

- the response queue holds 32 requests or the miss queue holds 8 misses,
- a request waits in the skid register behind a stalled request,
- decode is disabled or an invalidate is pending,
- the request in tag lookup conflicts on its cache set,
- the compare stage holds a conflicting request that does not leave it in
  that cycle.

It is also low while the core is in reset. ``flt_req_ready`` is driven from a
register ANDed with the core reset, so it never depends on an input of the
same cycle. The conflict is defined in the specification ("Hit path and
ordering"). In short, a request in lookup conflicts when compare holds a
request for another key on its set, or when its set is owned by older
requests and its key is not exempt. A key is exempt when it is that of the
last request that entered compare, whether or not that request has left, or
that of a hit issued straight from compare whose response was taken no
earlier than the cycle before. A request that waits in lookup keeps an
exemption until the request in compare allocates its set for another key.

Because the port closes one cycle after the conflict is seen, one request
offered in the cycle after a conflicting request B is accepted can still be
accepted. Say B is accepted in cycle a and enters lookup in a+1. The port is
low from a+2 until the cycle after the last cycle in which B conflicts. B
conflicts in lookup while its set is held, and in compare from a conflicting
entry until it leaves. If B waited in the skid instead, the port has been low
since a+1. If the filter takes, in cycle r, the last response on B's set
among the requests accepted before B, the set is released at the end of r+1.
From r+2 on, B no longer conflicts in lookup, and B in compare allocates and
leaves, so the port is high in r+3. This holds when the miss and response
queues have room in r+2, no miss entry or pending fill still names the set,
and the request accepted behind B, if there is one, does not conflict. If
that request conflicts as well, the port stays low until it leaves compare in
turn, by the same rule. A response transfer therefore acts on the owned set
one cycle after it happens.

For example, when a new tile's miss waits for a full miss queue and a second
request for that tile waits behind it, the port opens in the cycle after the
stalled miss takes the miss entry that retires first, and a request offered
then is accepted before the L1 returns that miss. A miss entry is free from
the cycle after it retires, so the stalled miss takes it one cycle later, and
the queue holds seven misses in that cycle.

Misses follow two rules. A request misses exactly when its key is not the key
of the last miss allocated on its set, counted in request order, or when a
core reset or a completed invalidate has cleared the tags since that miss. A
miss is allocated only when every request accepted before it on its set has
been answered. So no miss for a key is issued while a request for that key,
accepted before the request that misses, is unanswered. A request accepted
behind a request for another key of its set misses again after that request,
even when an older request for its own key is still waiting. For requests A,
B, A on one set, offered back to back, that gives three misses.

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
outstanding miss is accepted and dropped. ``l1_blk_ready`` takes at most one
block every four cycles (every eight in a build with two lanes), and a block
taken before a core reset does not count.

Ring
----

The ring carries 32-bit flits in the ``ring_clk`` domain with no flow control.
``ring_in_head`` marks the header flit of a packet, and data flits follow it
on consecutive cycles with ``ring_in_valid`` high. The ring master and every
node share ``ring_rst_n``.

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
     - refused (replies only, otherwise 0)
   * - 22:7
     - zero
   * - 6:0
     - microcode word address (microcode packets and their replies, otherwise 0)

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

Other opcodes are reserved. A node takes a packet with a reserved opcode like
any other and ignores it.

Forwarding
~~~~~~~~~~

Every flit that a node forwards is on ``ring_out`` exactly one ``ring_clk``
cycle after it was on ``ring_in``, so a packet leaves a node as it came, on
consecutive cycles. The header decides what happens to the whole packet.

.. list-table::
   :header-rows: 1

   * - Header
     - Taken by this node
     - Forwarded
   * - reply (opcode 5)
     - no
     - unchanged
   * - broadcast bit set
     - yes, except reads
     - unchanged
   * - hop count 0
     - yes
     - no
   * - hop count 1 to 15
     - no
     - with the hop count decremented

Reads must not be broadcast. A node forwards a broadcast read and answers
nothing. The master sends nothing after a read until its reply has returned.
A node answers every read that it takes with a reply whose header has hop
count 0, broadcast 0, opcode 5, the refused bit, set only when this
microcode read was refused, and the address of the read,
and which every later node forwards unchanged back to the master.

- The status reply leaves the node two cycles after the read header arrived.
  Its data flit holds the status register in bits 7:0 and zero in bits 31:8.
- The microcode reply leaves when the word has been read from the microcode
  SRAM in the core, which takes a few ring cycles and waits while the core is
  in reset. Its data flits hold the word, bits 31:0 first.
- A refused microcode read is answered two cycles after its header, with the
  refused bit set and both data flits zero.

The reply uses the node's output in the cycles after the read. A node gives
its own reply priority over a flit that arrives in those cycles, which is
lost. A master that keeps to the rule above never sends such a flit.

Microcode accesses
~~~~~~~~~~~~~~~~~~

Accepted microcode writes and reads enter a FIFO of four entries that crosses
into the core, and the core performs them on the microcode SRAM in order. A
read therefore returns the word of every write that was accepted before it. A
write enters the FIFO whole when its second data flit arrives, and a packet
cut short by a new header or a reset is dropped, so a word is never written in
part. Words enter at full ring rate (one write every three cycles) and the
core drains them faster, so a reload at that rate fills the FIFO only while
the core is in reset or busy decoding.

The node refuses a microcode write or read, and sets the refused flag, while
any of these holds at its header:

- decode is enabled, in the control register or still in the core,
- the core is in reset,
- the FIFO is full.

A refused write is dropped. A refused read is answered as above.

Reset
~~~~~

A node leaves reset on the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and it ignores flits in the two cycles up to that edge.
The master keeps ``ring_in_valid`` low while ``ring_rst_n`` is low and in the
two cycles after it rises, and may send a header in the third cycle, which
the node takes. After reset a node discards data flits until it sees a
header. ``ring_out_valid`` is low from the cycle in which ``ring_rst_n``
falls, so a packet that was being forwarded is cut at that cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ring node and registers
     - Microcode FIFO
   * - ``ring_rst_n`` alone
     - node cleared, control register cleared (decode disabled), refused flag cleared, a read waiting for its word gets no reply, and an invalidate written shortly before the reset may or may not clear the tags
     - emptied, and words not yet written are lost
   * - ``rst_n`` alone
     - unchanged, accesses refused while the core is in reset
     - kept, and its words are written once after the reset, none lost or written twice

Control and status registers
----------------------------

A control write sets the control register from its data flit. Bit 0 is
written by every control write, so a write that starts an invalidate must
carry the wanted decode enable too. The core sees a new decode enable one
ring cycle after the ring edge that takes the data flit, through a two-flop
synchronizer, and ``flt_req_ready`` follows in the next core cycle. So the
request port closes after a write that disables decode, or may open after
one that enables it, within about one ring cycle and four core cycles of
that edge.

.. list-table::
   :header-rows: 1

   * - Control bit
     - Name
     - Write effect
   * - 0
     - decode enable
     - 1 enables decode, 0 disables it
   * - 1
     - invalidate
     - 1 starts a cache invalidate, 0 has no effect
   * - 2
     - clear refused
     - 1 clears the refused flag, 0 has no effect
   * - 31:3
     -
     - ignored, written as 0

The status register is read with a status read. Bits that come from the core
pass through two-flop synchronizers, so they lag the core by up to three ring
cycles. The node covers that lag where the master relies on a bit: invalidate
pending is set from the control write itself, and disable pending holds until
the core has seen the disable and is idle.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Name
     - Set while
   * - 0
     - decode enabled
     - the core decodes with decode enabled
   * - 1
     - invalidate pending
     - an invalidate has been written and the core has not yet cleared the valid bits
   * - 2
     - disable pending
     - decode is disabled in the control register and the core still has it enabled or is not idle
   * - 3
     - idle
     - no miss outstanding, no fill pending and no tile in the decode pipeline
   * - 4
     - refused
     - a microcode access was refused since the flag was last cleared
   * - 5
     - core in reset
     - the core domain is in reset
   * - 6
     - FIFO full
     - the microcode FIFO holds four entries
   * - 7
     - microcode pending
     - an accepted microcode access has not yet been done in the core
   * - 31:8
     -
     - always 0

After a reset of both domains the status register reads 0x08 (idle only).

Microcode reload
~~~~~~~~~~~~~~~~

Microcode is reloaded in this order:

#. Control write 0x0 to disable decode.
#. Status reads until disable pending is 0, which implies idle.
#. Microcode writes, usually broadcast.
#. Status reads until microcode pending is 0. Refused must be 0, or the
   reload is repeated after a control write that clears it.
#. Control write 0x3 to enable decode and invalidate together.

The node sends the invalidate to the core one ring cycle ahead of the enable,
so the core closes its request port for the invalidate before decode is
enabled, and no request is served from a tile decoded with the old
microcode. Invalidate pending then reads 1 until the valid bits are cleared.
