Request and tag protocol model
==============================

The request and tag stage of txd keeps texel tiles in 64 slots, fetches
missing blocks from the L1 through an 8-entry miss queue, and returns quads
in request order while tiles fill in any order. We checked its protocol with
Rumur before the RTL was written, in two Murphi models under
``model/protocol``, and brought them up to the request unit as it now
stands:

- ``txd_messages.m`` follows the messages between the filter, the request
  stage, the L1, the decode pipeline and the ring controls, one message per
  step, in any order the agents allow.
- ``txd_pipeline.m`` follows ``txd_req`` cycle by cycle, with the register
  stages, tables, stalls and bypasses of the RTL and nothing more.

``make model`` builds both with ``rumur``, compiles the C verifiers with
``cc -O2 -mcx16`` and runs them with two threads. It runs the pipeline model
in three sizes, and two variants of it that must fail. It is not part of CI.

Both models check the same properties:

- Ownership. At most one miss entry names a set, the fill-pending bit of a
  slot is set exactly while its block is outstanding or in decode, and a
  miss never allocates a slot that a queued or issued request still reads.
  In the pipeline model the owned bit of a set is also checked against the
  requests past compare that wait on it.
- Data. Every response holds the texels of the key that its request asked
  for, never those of a neighbouring tile, and never data fetched before an
  invalidate that completed before the request was accepted. Both models
  check this when the data is read and, for every queued request, in every
  state.
- No second miss. The models keep the testbench's record of keys whose L1
  miss was taken while a request for them waited, and drop a key once no
  accepted request for it is unanswered. A miss for a key in the record is
  an error, and so is a miss that no waiting request asks for. The record
  is cleared by a core reset and when an invalidate completes. The
  testbench also lets a key miss again while an invalidate is pending, but
  the models need no such exception and do not make it.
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
     - 401,581
     - 9
     - pass
   * - pipeline, first size
     - 3 keys on 2 sets, 2 miss entries, response queue 2, 2 output places
       and the port register, 4 requests outstanding, 1 core reset or 1
       invalidate
     - 1,656,453
     - 246
     - pass
   * - pipeline, second size
     - 3 keys on 3 sets, 2 miss entries, response queue 3, 3 output places
       and the port register, 5 requests outstanding, no reset or invalidate
     - 1,109,795
     - 148
     - pass
   * - pipeline, third size
     - as the first size with 1 output place and no reset or invalidate
     - 232,101
     - 28
     - pass
   * - pipeline, set released at issue
     - 2 keys on 1 set, 1 miss entry, response queue 1, 1 output place and
       the port register, 3 requests outstanding, no reset or invalidate
     - 732
     - 0
     - fails as it must (second miss)
   * - pipeline, port left open
     - as above
     - 946
     - 0
     - fails as it must (second miss)

The times are those of a run on a shared machine. Run alone, the first two
sizes took 75 and 51 seconds.

The first pipeline size is where requests collide on a set. Two output
places instead of three let a queued hit wait while a miss on its set
reaches compare, which four outstanding requests cannot show with three. The
second size is where a tile can leave both fill buffers before its waiters
issue, which needs three tiles referenced at once, so it also reaches the
fallback bank read, a bank read refused by a fill write, the block throttle
and a full miss queue with a free set.

The two failing variants are the smallest size that reaches A, B, A: two
keys on one set and three requests outstanding. With two requests
outstanding neither variant reaches the error. The script fails if either
variant passes or stops on another error.

The new checks and rules cost states. At the second size with four requests
outstanding, the models as first written reach 76,856 states. The
issued-request list and the output check at the issue stage bring that to
146,207, the port closing takes it down to 121,559, and the record of
fetched keys doubles it to 252,290. With six requests outstanding the second
size had passed 5.6 million states after 246 seconds with its queue still
growing, so we cut it to five, which still reaches every cover of that size.

The port register holds one more response, so a buffer read waits for a
place only behind the port register and every place. With two places that
takes five requests outstanding, and the first size at five had explored
4.75 million states in 219 seconds and was still proving liveness after
almost nine minutes. The third size therefore has one output place, which reaches
that case with four requests outstanding. Its cover is marked ``--C``.

What the pipeline model contains
--------------------------------

Each firing of the rule ``clock`` is one clock cycle. The filter offers a
request or none and takes a response or not, and the L1 offers one of the
blocks it holds or none. The model has these stages and tables of
``txd_req``:

- request skid, lookup (tag read, miss key compare, conflict flags),
  compare (tag compare, allocation, hold with the stored outcome);
- tag store, valid, fill-pending and owned bits, miss entries with sent,
  accepted and tag-written flags, the miss port register;
- response queue with the waiter flag, the issued-request list with the
  keys of hits issued from compare, issue stage, data stage, the output
  places and the port register, the bypass from compare;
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
- Key and set bits. Keys are abstract, so the models do not see which tile
  bits a format uses (none for the unsupported ASTC codes) or that the port
  compares raw fields and takes a request with unused tile bits set as a new
  key. That comparison can only close the port more often.
- Back-pressure on the L1 miss port. In the pipeline model the L1 takes each
  miss in the cycle it is offered. The message model lets the L1 take it at
  any later step.
- Decode disable in the pipeline model. It only closes the request port
  there, and the message model covers it with the microcode reload.
- A reset and an invalidate in one run of the pipeline model, and any reset
  or invalidate in its second size. The message model has both in one run.
- More than one core reset or invalidate in one run.
- Six requests outstanding with three tiles on their own sets, and five
  with two output places and shared sets, which both ran past five minutes.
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

The top-level testbench later found a second L1 miss for one key that the
models as first written could not see, because they had no such check. In
the design as it then stood, a set was free again once its last request had
left the issue stage. The pipeline model with that rule restored and the new
check fails at the smallest size with the port events below, for A and B
on one set. Cycles count from the first cycle after reset, as Rumur prints
the trace with one thread. With two threads it may print another trace of
the same length.

1. A is accepted in cycle 1 and B in cycle 2. A misses, and the L1 takes
   its miss in cycle 5 and returns the block in cycle 6.
2. A's read issues, and its texels are on the output from cycle 12, where
   ``flt_rsp_ready`` stays low. B, stalled in compare, allocates in cycle 11
   as A's read leaves the issue stage, and the port opens again.
3. A is requested again and accepted in cycle 12, while the first A is
   still unanswered.
4. The L1 takes B's miss in cycle 13 and returns it in cycle 14. The filter
   takes the first A response in cycle 17, and B's response then waits at
   the output.
5. Once B's read has left the issue stage, the second A allocates, and the
   L1 takes a second miss for A in cycle 21 while the second A, accepted
   before the first was answered, still waits.

The fix has two parts, and the model fails without either of them. A set is
now owned from compare until the filter has taken the last response on it,
so B allocates only after cycle 17. That alone is not enough. With the
port left open, A, B and A are accepted in cycles 1 to 3, the first A is
answered in cycle 12, and B's miss and response follow. The second A waited
behind B all along and misses in cycle 25. A request whose lookup conflicts
with an older request on its set therefore closes the request port until it
allocates, so that no request for the evicted key can already wait behind
it.

The first two rows below are that fix, and ``make model`` builds and runs
both variants. The other rules were chosen while the models were written.
For each rule, a variant of a model without it fails, which shows that the
checks catch it:

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failure
   * - a set stays owned until its last response is taken (released at
       issue instead)
     - pipeline
     - second miss for a tile while a request for it waits
   * - a conflicting lookup closes the request port
     - pipeline
     - second miss for a tile while a request for it waits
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

The message model keeps a set busy until the response is taken and holds
one request at its port, so it needed neither fix. Its new check was seen to
fail once with the record never cleared (a tile that is fetched again after
all its requests were answered). A miss entry that retired at block
acceptance before its tag write would cost a second miss for the tile
without returning wrong data, so the model as first written passed. We keep
the entry until both have happened, and have not run that variant against
the new check.

Decisions for the specification
-------------------------------

- The key is {block, tile bits that the format uses, format}: all four tile
  bits for ASTC, bit 0 for the 8-byte formats, none otherwise, including the
  unsupported codes. The set is {block[4:2] xor tile[3:1], block[1:0],
  block[5] xor tile[0]} and the tag is {block[23:5], tile[3:1], format}, so
  set and tag give back the key. The two blocks of one 16-byte word and the
  tiles of an ASTC footprint fall in different sets, and 16-byte formats use
  all 64 sets.
- Lookup compares the request key with every miss entry and with the request
  in compare, whatever its outcome. A match needs no tag read, and the tag
  port then takes a pending tag write. A stream of new tiles of four quads
  each therefore leaves three free tag cycles per tile.
- Lookup reads the tag only when compare did not hold a stalled request in
  the cycle before, because the stall may wait for a tag write.
- Compare stores its outcome when it stalls. Only compare allocates, so
  nothing can give its key a slot while it waits.
- A set is owned from the compare of a request on it until the filter has
  taken the last response on it, counting queued and issued requests. A
  miss stalls compare while its set is pending, named by a miss entry or
  owned, and while the miss queue or response queue is full.
- A request in lookup conflicts when its set is owned or in compare and its
  key is not that of the request in lookup or compare or of a hit issued
  from compare, and also when the request just ahead of it is on its set
  with another key. A conflict closes the request port from that lookup
  until the request leaves compare. The flags are worked out in the cycle
  the request is accepted and updated while it waits in lookup, and a
  request that comes from the skid is taken as a conflict.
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
  new tile in a cycle is not read for its old tile after that cycle, and a
  buffer read that waits in the issue stage then moves to the banks.
- Every queued request whose slot is not pending is served from a fill
  buffer that holds its slot, hit or waiter, and otherwise from the banks.
- ``l1_blk_ready`` is held low while the oldest queued request waited for a
  fill that is done and its tile is in neither fill buffer, and while the
  issue stage holds the bank read of such a request.
- The output has three places and a port register that drives
  ``flt_rsp_data``. The issue stage completes a read only when the data stage
  and the places hold fewer than three, and counts no response of the same
  cycle, so the late ``flt_rsp_ready`` reaches no issue or queue enable. The
  port register loads when it is empty or its response is taken, and a place
  is popped into it on that load. A response is answered, and its set can be
  released, when it leaves the port register. A hit with nothing older
  outstanding returns in six cycles.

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
   request stage until A's response has been taken. A misses, fills and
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
   not allocate before A's response has been taken, and A returns A's
   texels.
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
   six cycles and 1.00 cycles per quad), and random traffic with resets and
   invalidates (``soak``).
9. Two keys on one set in turn (``evict``, and the top-level stress run).
   Request A (BC7), B (BC3, block A + 0x1000), A and B back to back, with a
   slow L1 and ``flt_rsp_ready`` low at times. Each request evicts the other
   key, so exactly four L1 misses are made, every response holds its own
   texels, and no key misses while an older request for it is unanswered.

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
