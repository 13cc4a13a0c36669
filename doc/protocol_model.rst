Request and tag protocol model
==============================

The request and tag stage of txd keeps texel tiles in 64 slots, fetches
missing blocks from the L1 through an 8-entry miss queue, and returns quads
in request order while tiles fill in any order. We checked its protocol with
Rumur before the RTL was written, in two Murphi models under
``model/protocol``, and brought them up to the request unit as it now
stands, with ``flt_req_ready`` driven from a register and the response
transfer acting on the unit one cycle after it happens:

- ``txd_messages.m`` follows the messages between the filter, the request
  stage, the L1, the decode pipeline and the ring controls, one message per
  step, in any order the agents allow.
- ``txd_pipeline.m`` follows ``txd_req`` cycle by cycle, with the register
  stages, tables, stalls and bypasses of the RTL and nothing more.

``make model`` builds both with ``rumur``, compiles the C verifiers with
``cc -O2 -mcx16`` and runs them with two threads. It runs the pipeline model
in three sizes, the first of them as two models, and two variants of it
that must fail, each on a named check. It is not part of CI.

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
- Misses. The filter in each model predicts each miss as it sends the
  request. A request misses exactly when its key is not that of the last
  allocation on its set, counted in request order, or when a core reset or
  a completed invalidate has cleared the tags since. Where the request is
  decided (compare in the pipeline model, the tag stage in the message
  model), the model checks that it allocates exactly when the rule says so,
  and that no request accepted before it on its set is unanswered when it
  allocates. A miss that no waiting request asks for is an error.
- Port closing. In the pipeline model, a request in compare whose lookup
  conflicted has no request in the skid behind it, so at most one request
  waits behind it.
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
  an error. In the pipeline model, so is a read into full output places, a
  read into a full issued-request list whose head does not pop in that
  cycle, and a place popped with no place counted.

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
     - 5
     - pass
   * - pipeline, first size with a core reset
     - 3 keys on 2 sets, 2 miss entries, response queue 2, 2 output places
       and the port register, 4 requests outstanding, 1 core reset
     - 989,564
     - 128
     - pass
   * - pipeline, first size with an invalidate
     - as above with 1 invalidate in place of the reset
     - 1,563,859
     - 254
     - pass
   * - pipeline, second size
     - 3 keys on 3 sets, 2 miss entries, response queue 3, 3 output places
       and the port register, 5 requests outstanding, no reset or invalidate
     - 970,601
     - 157
     - pass
   * - pipeline, third size
     - as the first size with 1 output place and no reset or invalidate
     - 204,223
     - 31
     - pass
   * - pipeline, set released at issue
     - 2 keys on 1 set, 1 miss entry, response queue 1, 1 output place and
       the port register, 3 requests outstanding, no reset or invalidate
     - 60
     - 0
     - fails as it must, on the allocation check
   * - pipeline, port left open
     - as above
     - 462
     - 0
     - fails as it must, on the port closing invariant

The figures are those of one run of ``scripts/run_model.sh`` with
``MODEL_THREADS=3`` on a machine shared with a placement run (load average
about 11 on 15 cores). With the script's default of two threads the first
size with an invalidate took 260 seconds, which leaves little room under the
five-minute limit. With more than one thread the failing variants stop
after a different number of states from run to run.

The first pipeline size is where requests collide on a set. Two output
places instead of three let a queued hit wait while a miss on its set
reaches compare, which four outstanding requests cannot show with three. A
run of it has one core reset or one invalidate, never both, so we run it as
two models, one with each. Together they reach exactly the states of the
model as written. As one model it reached 2,369,720 states in 68 seconds and
had not finished its liveness proof after five and a half minutes, so we
stopped it. The second size is where a tile can leave both fill buffers
before its waiters issue, which needs three tiles referenced at once, so it
also reaches the fallback bank read, a bank read refused by a fill write,
the block throttle and a full miss queue with a free set.

The two failing variants are the smallest size that reaches A, B, A: two
keys on one set and three requests outstanding. The script fails if either
variant passes or stops on any other check than the one named for it.

The new checks and rules cost states. At the second size with four requests
outstanding, the models as first written reach 76,856 states. The
issued-request list and the output check at the issue stage bring that to
146,207, the port closing takes it down to 121,559, and the record of
fetched keys then doubled it to 252,290. With six requests outstanding the
second size had passed 5.6 million states after 246 seconds with its queue
still growing, so we cut it to five, which still reaches every cover of that
size. The registered ready, the conflict formed in lookup, the kept
exemption and the sampled transfer took the first size from 1,656,453
states to 2,369,720.

The port register holds one more response, so a buffer read waits for a
place only behind the port register and every place. With two places that
takes five requests outstanding, and the first size at five had explored
4.75 million states in 219 seconds and was still proving liveness after
almost nine minutes. The third size therefore has one output place, which
reaches that case with four requests outstanding. It is also the only size
that reaches a read into a full issued-request list in the cycle in which
its head pops. Its covers are marked ``--C``.

What the pipeline model contains
--------------------------------

Each firing of the rule ``clock`` is one clock cycle. The filter offers a
request or none and drives ``flt_rsp_ready`` high or low, and the L1 offers
one of the blocks it holds or none. The model has these stages and tables
of ``txd_req``:

- the ready register, request skid, lookup (tag read, miss key compare, and
  the conflict formed in every cycle from the owned bits, the compare
  registers, the issued-request list and ``kept_exempt``), compare (tag
  compare, allocation, hold with the stored outcome and the stored
  conflict), and the compare key, which stays after compare empties;
- tag store, valid, fill-pending and owned bits, miss entries with sent,
  accepted and tag-written flags, the miss port register;
- response queue with the waiter flag, the issued-request list with the
  keys of hits issued from compare, issue stage, data stage, the output
  places and the port register, the bypass from compare, and the sampled
  transfer, on which the issued list pops, the set is released and the place
  count takes its pop, one cycle after the transfer;
- two fill buffers with their slot and complete flags, the bank, the block
  port with its spacing and throttle, invalidate.

We scaled the pipeline down where the scale does not change the protocol:

- A tile is two quads written in two cycles, and a block is accepted at most
  every two cycles, so that fills can take every bank cycle as in the design.
- A block accepted in cycle 0 writes its tile in cycles 1 and 2, instead of
  13 to 16.
- Texels are reduced to the key and memory version of the tile, one per
  quad, so that a tile half written or mixed from two tiles is seen.
- The sampled transfer is kept as the two terms that the design forms from
  its three flip-flops (``taken_seen`` and ``popped_seen``), and the place
  count is kept with the pop of the last cycle still in it, as in the RTL.

What the models leave out
-------------------------

- Two lanes. The pipeline model has the timing of four and eight lanes, with
  a tile's fill writes in consecutive cycles and a block every tile's worth
  of writes. With two lanes the writes of a tile leave a free bank cycle
  between them and a block is taken every eight cycles. The whole-block unit
  runs under ``tests/unit/lanes`` cover that case.
- Throughput. Neither model measures rate. The stream after a pause of
  ``flt_rsp_ready`` is measured by the unit testbench (see below).
- Quad origins, bank addresses and the swizzle. The pipeline model reads
  every quad of a tile for every request, which covers any origin.
- Key and set bits. Keys are abstract, so the models do not see which tile
  bits a format uses (none for the unsupported ASTC codes) or the tile mask
  at the port.
- Back-pressure on the L1 miss port. In the pipeline model the L1 takes each
  miss in the cycle it is offered. The message model lets the L1 take it at
  any later step.
- Decode disable in the pipeline model. It only closes the request port
  there, and the message model covers it with the microcode reload.
- A core reset that lasts more than one cycle. Both models clear the unit
  in one step, so they do not show what the port valid and place flags do
  while reset is held. The unit testbench's ``reset_output`` test covers
  that.
- A reset and an invalidate in one run of the pipeline model, and any reset
  or invalidate in its second and third sizes. The message model has both
  in one run.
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

The top-level testbench later found a second L1 miss for one key. In the
design as it then stood, a set was free again once its last request had left
the issue stage, so for A, B, A on one set B evicted A after the first A's
bank read but before its response was taken. We fixed it by keeping a set
owned until the filter has taken the last response on it, and by closing
the request port from a conflicting lookup until the request left compare.
The models then kept the testbench's record of keys fetched while a request
for them waited, and both parts of the fix were needed to pass it.

With ``flt_req_ready`` from a register, the port closes one cycle after a
conflict, so a second A offered right behind B is accepted. The first A is
answered before B allocates, and the second A, which comes after B in
request order, misses again after B. Both designs allocate only in compare,
in request order, so the same accepted sequence gives the same misses in
both and no L1 traffic is added. The record would call it a second miss, so the models now check the exact
per-set rule above instead. That rule rests on the owned bits and the
in-order compare. The variant with the set released at issue still fails
it, on the allocation check, when B allocates while the first A is
unanswered.

Bringing the model to the new design gave these results:

- The first form we wrote of the port closing invariant said that no
  request is accepted while a request that conflicted in an earlier cycle
  is still in lookup or compare. The design fails it, as the interface
  allows. A request K enters lookup in cycle r+1 on a set that an older
  request owns, and nothing exempts K. In the trace the owner asks for K's
  key too, but it was queued, so its issued entry carries no key, and
  another key entered compare last. The filter takes the owner's response
  in cycle r and the set is released at the end of r+1. K still waits in
  lookup in r+2, behind a stalled miss on the other set, but no longer
  conflicts, so ready is high in r+3 and a request is accepted behind K.
  K's set then has no older request, so nothing depends on the port staying
  closed. The invariant we kept states what the closing does give, one
  request at most behind a conflicting request in compare.
- We ran every size once more with the port left open and the port closing
  invariant taken out, to learn whether the closing still protects another
  check under the per-set rule. It does not. Every size passed every other
  check, as the table below shows, and the smallest size reached the same
  covers as with the closing. The closing therefore guarantees two things
  only. A request that conflicts has at most one request behind it while it
  waits in compare, where the skid alone would let two wait, and
  ``flt_req_ready`` follows the interface cycle by cycle. Data, ownership,
  the miss rule, order and progress do not depend on it. The design keeps
  the closing all the same.

  .. list-table::
     :header-rows: 1

     * - Size
       - States with the closing
       - States with the port left open
       - Seconds, port left open
       - Result, port left open
     * - first, with a core reset
       - 989,564
       - 1,089,346
       - 131
       - pass
     * - first, with an invalidate
       - 1,563,859
       - 1,751,507
       - 258
       - pass
     * - second
       - 970,601
       - 1,033,745
       - 154
       - pass
     * - third
       - 204,223
       - 223,923
       - 31
       - pass
     * - smallest (2 keys on 1 set)
       - 2,414
       - 2,578
       - 0
       - no check failed, and two covers that this size cannot reach
         were not reached, as with the closing
- A read into a full issued-request list meets the pop of its head only at
  the third size, where it is reached (cover "full issued list written as
  its head pops"). The list holds two entries more than there are output
  places, five for the three places of the design, and no size overflows
  it when the write may take the slot that pops in the same cycle.
- Every cover named for this change is reached at the first size: a request
  accepted behind a conflicting request, a request exempt by the key that
  left compare, a kept exemption used, a kept exemption cleared by an
  allocation for another key, and a set owned again in its release cycle.

The first two rows below are checked by ``make model`` on every run. The
other rules were chosen while the models were first written, and for each
of them a variant of a model without it failed, which showed that the checks
catch it. Those variants were run on the models before this change and have
not been run again.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failure
   * - a set stays owned until the cycle after its last response is taken
       (released at issue instead)
     - pipeline
     - miss allocates while an older request on its set is unanswered
   * - a conflicting lookup closes the request port
     - pipeline
     - one request at most behind a conflicting request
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
one request at its port, so it needed neither part of the A, B, A fix. With
queued requests no longer making their set busy, it fails the allocation
check after 3,021 states. A miss entry that retired at block acceptance
before its tag write would cost a second miss for the tile without returning
wrong data, so the model as first written passed. We keep the entry until
both have happened, and have not run that variant against the per-set rule.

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
- A set is owned from the compare of a request on it until the end of the
  cycle after the filter has taken the last response on it, counting queued
  and issued requests. A compare on the set in that cycle keeps it owned. A
  miss stalls compare while its set is pending, named by a miss entry or
  owned, and while the miss queue or response queue is full.
- A request in lookup conflicts when compare holds a request on its set with
  another key, or when its set is owned and its key is not exempt. The key
  of the last request that entered compare, whether or not it has left, and
  the key of a hit issued from compare that is still in the issued-request
  list are exempt. A request that waits in lookup keeps an exemption it had,
  until the request in compare allocates its set for another key. The
  conflict is formed in every cycle, for requests from the port and from the
  skid alike.
- ``flt_req_ready`` is low in the cycle after the request in lookup conflicts
  and in the cycle after compare holds a conflicting request that does not
  leave. The closing keeps at most one request behind a conflicting request.
  The miss rule does not depend on it.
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
  and the places in use hold fewer than three, and counts no response of the
  same cycle. The port register loads when it is empty or its response is
  taken, and a place is popped into it on that load. Only the port register's
  gate, its valid flip-flop and the sampling flip-flop see
  ``flt_rsp_ready``. The issued list pops, the set can be released and the
  place count takes the pop in the next cycle. A hit with nothing older
  outstanding returns in six cycles.

Stream rate and L1 latency
--------------------------

The 32-entry response queue holds eight tiles of four quads. A stream of new
tiles keeps one tile per four cycles while those eight tiles cover the round
trip from a tile's first request to its first response. The specification
gives the rate against the L1 latency ("Throughput and latency").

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
   measured before this change). With the block throttle removed the same
   run gave 7.38, which is the half rate the throttle prevents.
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
   key, so exactly four L1 misses are made and every response holds its own
   texels. Then request A, B, A, A the same way: the second A misses again
   after B and the third merges with it, so exactly three misses are made.
   The second A must be accepted before the first A is answered in at least
   one round.
10. Request behind a conflicting request (``port``). Request H, a resident
    tile, then J on H's set with another key, then K in the cycle after J is
    accepted. K is accepted, the port is low from the second cycle after J
    is accepted until two cycles after H is answered, and high in the cycle
    after that. With the port left open, the model accepts a second request
    behind J into the skid.
11. Reopening while a request still waits in lookup (``lookup_release``).
    A request K waits in lookup on an owned set that does not exempt it,
    while compare holds a stalled miss on another set. When the owner's
    response is taken in cycle r, the set is released at the end of r+1, K
    stops conflicting, and the port is high in r+3 with K still in lookup.
    The test holds the miss behind a full response queue and checks K's
    conflict in every cycle from the one after its acceptance to r+3, the
    port from two cycles after that acceptance to r+3, and K's miss and
    texels. It then runs the case again with a miss that conflicts on a
    set whose owner is answered in r-1, so that only K's conflict keeps
    the port low in r+2. In a scratch copy of the RTL that releases the
    owned bits one cycle late, both runs failed.
