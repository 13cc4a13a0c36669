Request and tag protocol model
==============================

The request and tag stage of txd keeps texel tiles in 64 slots, fetches
missing blocks from the L1 through an 8-entry miss queue, and returns quads
in request order while tiles fill in any order. We checked its protocol with
Rumur before the RTL was written, in two Murphi models under
``model/protocol``:

- ``txd_messages.m`` follows the messages between the filter, the request
  stage, the L1, the decode pipeline and the ring controls, one message per
  step, in any order the agents allow.
- ``txd_pipeline.m`` follows ``txd_req`` cycle by cycle, with the register
  stages, tables, stalls and bypasses of the RTL and nothing more.

``make model`` builds both with ``rumur``, compiles the C verifiers with
``cc -O2 -mcx16`` and runs them with two threads. It runs the pipeline model
in two sizes. It is not part of CI.

Both models check the same properties:

- Ownership. At most one miss entry names a set, the fill-pending bit of a
  slot is set exactly while its block is outstanding or in decode, and a
  miss never allocates a slot that a queued or issued request still reads.
- Data. Every response holds the texels of the key that its request asked
  for, never those of a neighbouring tile, and never data fetched before an
  invalidate that completed before the request was accepted. Both models
  check this when the data is read and, for every queued request, in every
  state.
- Order. Responses leave in request order. The filter in the model keeps
  its requests in a queue and compares each response with the oldest.
- Progress. From every reachable state a state with no request outstanding
  can be reached (a Rumur ``liveness`` property). A core reset could fake
  this, so resets are limited to one a run. Every state reached before that
  reset is also reached after a reset in the first step, where no reset is
  left.
- Unexpected messages. A block return for an id with no outstanding miss, a
  fill for a slot with no pending fill, a response with no request
  outstanding, or a block accepted or decoded while microcode is written, is
  an error.

The pipeline model also counts the events that show its sizes reach the
cases of interest (Rumur ``cover``), and a cover that is never reached fails
the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Seconds
     - Result
   * - messages
     - 3 keys on 2 sets, 2 miss entries, response queue 3, 2 blocks in
       decode, 1 core reset, 1 invalidate or microcode reload
     - 332,129
     - 7
     - pass
   * - pipeline, first size
     - 3 keys on 2 sets, 2 miss entries, response queue 2, 2 output places,
       4 requests outstanding, 1 core reset or 1 invalidate
     - 1,250,528
     - 158
     - pass
   * - pipeline, second size
     - 3 keys on 3 sets, 2 miss entries, response queue 3, 3 output places,
       6 requests outstanding, no reset or invalidate
     - 571,367
     - 86
     - pass

The first pipeline size is where requests collide on a set. Two output
places instead of three let a queued hit wait while a miss on its set
reaches compare, which four outstanding requests cannot show with three. The
second size is where a tile can leave both fill buffers before its waiters
issue, which needs three tiles referenced at once, so it also reaches the
fallback bank read, a bank read refused by a fill write, the block throttle
and a full miss queue with a free set.

What the pipeline model contains
--------------------------------

Each firing of the rule ``clock`` is one clock cycle. The filter offers a
request or none and takes a response or not, and the L1 offers one of the
blocks it holds or none. The model has these stages and tables of
``txd_req``:

- request skid, lookup (tag read, miss key compare), compare (tag compare,
  allocation, hold with the stored outcome);
- tag store, valid and fill-pending bits, miss entries with sent, accepted
  and tag-written flags, the miss port register;
- response queue with the waiter flag, issue stage, data stage and the
  output places with the credit rule, the bypass from compare;
- two fill buffers with their slot and complete flags, the bank, the block
  port with its spacing and throttle, invalidate.

We scaled the pipeline down where the scale does not change the protocol:

- A tile is two quads written in two cycles, and a block is accepted at most
  every two cycles, so that fills can take every bank cycle as in the design.
- A block accepted in cycle 0 writes its tile in cycles 1 and 2, instead of
  13 to 16.
- Texels are reduced to the key and memory version of the tile, one per
  quad, so that a tile half written or mixed from two tiles is seen.

What the models leave out
-------------------------

- Throughput. Neither model measures rate. The stream after a pause of
  ``flt_rsp_ready`` is measured by the unit testbench (see below).
- Quad origins, bank addresses and the swizzle. The pipeline model reads
  every quad of a tile for every request, which covers any origin.
- Back-pressure on the L1 miss port. In the pipeline model the L1 takes each
  miss in the cycle it is offered. The message model lets the L1 take it at
  any later step.
- Decode disable in the pipeline model. It only closes the request port
  there, and the message model covers it with the microcode reload.
- A reset and an invalidate in one run of the pipeline model, and any reset
  or invalidate in its second size. The message model has both in one run.
- More than one core reset or invalidate in one run.
- The ring domain. The ring reset and the microcode crossing are not
  modelled.

What they found
---------------

The first complete run of the pipeline model found a fault in the design as
first written. Tile A filled slot s and sat complete in one fill buffer. Its
slot was then refilled with tile B, which went into the other buffer. A
request waiting for B took the first buffer that named slot s and returned
A's texels. The fix drops the older copy: the first write of a tile into one
buffer clears the complete flag of the other buffer if it names the same
slot, so that at most one complete buffer names a slot. The model now checks
that as an invariant, and the RTL asserts it.

Every other rule below was chosen while the models were written. For each,
a variant of a model without the rule fails, which shows that the checks
catch it:

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failure
   * - lookup compares with the key in compare
     - pipeline
     - second miss for one tile
   * - allocation clears the valid bit of its set
     - messages, pipeline
     - a request returns the evicted tile
   * - queued requests make their set busy
     - pipeline
     - a queued hit returns the tile that replaced it
   * - lookup does not read while compare holds
     - pipeline
     - deadlock (tag writes never get the port)
   * - invalidate waits for an empty miss queue
     - messages
     - a request after the invalidate returns old data
   * - idle waits for the skid, lookup and compare stages
     - messages
     - a block is accepted while microcode is written
   * - the L1 drops its transfers with the core reset
     - messages
     - block return for an id with no outstanding miss

Two variants do not fail at these sizes. An issued read that still waits for
the bank keeps its set busy, but at the model's scale the fill of a new tile
in that set always comes after the read. In the design a read can be refused
for as long as fills stream, so we keep the rule. A miss entry that retired
at block acceptance before its tag write would cost a second miss for the
tile without returning wrong data, so the model passes, and we keep the
entry until both have happened.

Decisions for the specification
-------------------------------

- The key is {block, tile bits that the format uses, format}: all four tile
  bits for ASTC, bit 0 for the 8-byte formats, none otherwise. The set is
  {block[4:2] xor tile[3:1], block[1:0], block[5] xor tile[0]} and the tag is
  {block[23:5], tile[3:1], format}, so set and tag give back the key. The
  two blocks of one 16-byte word and the tiles of an ASTC footprint fall in
  different sets, and 16-byte formats use all 64 sets.
- Lookup compares the request key with every miss entry and with the request
  in compare, whatever its outcome. A match needs no tag read, and the tag
  port then takes a pending tag write. A stream of new tiles of four quads
  each therefore leaves three free tag cycles per tile.
- Lookup reads the tag only when compare did not hold a stalled request in
  the cycle before, because the stall may wait for a tag write.
- Compare stores its outcome when it stalls. Only compare allocates, so
  nothing can give its key a slot while it waits.
- A miss stalls compare while its set is pending, named by a miss entry,
  referred to by a queued request, or being read by the issue stage, and
  while the miss queue or response queue is full.
- A miss entry retires when its block has been accepted and its tag has been
  written, in either order. Its id is outstanding for returns from the miss
  transfer until the block is accepted.
- Invalidate completes when the miss queue is empty, no fill-pending bit is
  set and the skid, lookup and compare stages are empty. Its clear of the
  valid bits takes priority over a tag write in the same cycle.
- Idle requires the same, so that no request accepted before a decode
  disable can allocate a miss while microcode is written.
- The first write of a tile into a fill buffer drops a complete copy of the
  same slot from the other buffer. A buffer that takes the first write of a
  new tile in a cycle is not read for its old tile in that cycle.
- Every queued request whose slot is not pending is served from a fill
  buffer that holds its slot, hit or waiter, and otherwise from the banks.
- ``l1_blk_ready`` is held low while the oldest queued request waited for a
  fill that is done and its tile is in neither fill buffer, and while the
  issue stage holds the bank read of such a request.
- The output has three places (output register and two skid entries). A read
  from the queue head may issue when the places in use, counting the issue
  and data stages, are fewer than three plus the response taken in this
  cycle. The bypass from compare counts no response, to keep the late
  ``flt_rsp_ready`` away from the queue write. A hit with nothing older
  outstanding still returns in five cycles.

Stream rate and L1 latency
--------------------------

The 32-entry response queue holds eight tiles of four quads. A stream of new
tiles keeps one tile per four cycles while those eight tiles cover the round
trip from a tile's first request to its first response. The unit testbench
measures it with the L1 answering a fixed number of cycles after it takes
the miss:

.. list-table::
   :header-rows: 1

   * - L1 latency (cycles)
     - 2 to 10
     - 12
     - 14
     - 16
     - 20
   * - cycles per tile
     - 4.00
     - 4.11
     - 4.34
     - 4.57
     - 5.03

Testbench cases
---------------

Each case below is a sequence of port events for the top-level testbench.
The unit testbench under ``tests/unit/req`` runs each one against
``txd_req`` with its own stand-ins for the L1, the decode pipeline and the
banks (test name in parentheses). ``tests/unit/req/run.sh`` builds it with
Verilator and runs every test.

1. Refilled slot (``model``). Request tile A (BC7, block 0x070000), then
   tile B (BC7, block 0x070040), which shares A's set. B waits in the
   request stage until A's response has issued. A misses, fills and
   returns. B then misses, fills and must return B's texels. Requests for A
   and B again return their own texels.
2. Tag writes behind hits, then invalidate (``invalidate_tag_write``). Fill
   eight tiles. Request four new tiles on free sets and at once a stream of
   40 hits to the eight resident tiles, one a cycle, so that lookup reads
   the tag in every cycle and the four tag writes wait. After the four tiles
   have filled, pulse ``invalidate_request``. Once ``invalidate_pending``
   falls, request the four tiles again: each must make one L1 miss and
   return data fetched after the invalidate.
3. Request held during decode disable (``model``). Request tile A with a
   slow L1 (20 cycles), then tile B on A's set. Lower ``decode_enable``
   four cycles later. After ``idle`` rises and while decode stays disabled,
   no ``l1_miss_valid`` and no block acceptance may occur. Raise
   ``decode_enable``: B misses and returns its own texels.
4. Requests one cycle after a miss (``merge``). Four quads of one new tile
   on consecutive cycles make exactly one L1 miss, for a 16-byte format, for
   both halves of an 8-byte word and for an ASTC tile.
5. Queued hit and a miss on its set (``random``, ``soak``). A hit to
   resident tile A waits in the queue behind a waiter or a low
   ``flt_rsp_ready``, and a request for tile B on A's set follows. B must
   not allocate before A's read has issued, and A returns A's texels.
6. Pause during a stream (``pause``). Stream 96 new tiles of four quads,
   with the L1 answering in order after 8 cycles, and hold
   ``flt_rsp_ready`` low for 60 cycles after 120 responses. From 100 cycles
   after the pause the stream must run at one tile per four cycles (3.98
   measured). With the block throttle removed the same run gives 7.38, which
   is the half rate the throttle prevents.
7. Core reset in mid traffic (``reset``). Twelve tiles in flight, a core
   reset of three cycles with the L1 and the filter dropping their transfers,
   a request in the first cycle after the reset, then the same twelve tiles
   again, each returning its own texels.
8. Invalidate with misses outstanding (``invalidate``), decode disable with
   misses outstanding (``disable``), hit latency and hit rate (``hits``,
   five cycles and 1.02 cycles per quad), and random traffic with resets and
   invalidates (``soak``).

The unit testbench fails on a broken invariant. Without the fix for case 1
it stops on the assertion that at most one fill buffer holds the slot looked
up, and with assertions off its data check reports B's texels in a response
for A.
With invalidate no longer waiting for the miss queue, case 2 stops on the
assertion that no tag write lands in the cycle of the clear, and with
assertions off it reports data of version 0 after the invalidate. With
``idle`` no longer waiting for compare, case 3 reports a miss after idle.
A decode stand-in one cycle late (``+late_decode``) stops on the decode
latency assertion.
