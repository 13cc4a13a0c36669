Design review
=============

The plan was reviewed against the requirements before any design work, in
three passes that each worked concrete cases by reading and arithmetic: one
followed ordinary traffic, one limits, errors and mode changes, and one the
budgets. A later reading of the plan added the cases S1 to S5, and the
review of the decode stage changes after run D the cases P1 to P7, and the
review of the request port change after run F the cases Q1 to Q14. Each row
gives the failing case, its severity, the fix that the specification now
carries, and the test or run that must show the fix. Test names are the testbench's
runs (``+test=NAME``) and its directed cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Fills take every bank cycle at one tile per four cycles. A hit accepted
       behind a forwarded miss meets three fill writes and returns after 8
       cycles, and four quads of a new tile cost 4 writes and 3 reads, so
       0.57 quads a cycle.
     - Two fill buffers capture each tile, and every waiter of a tile is
       served from them after its last write. Hit latency is defined for a
       hit with no older request waiting.
     - workload run: ``FIGURE max_hit_latency`` at most 6, ``FIGURE tile_cycles``
       at most 4; tag pipeline model
   * - R2
     - high
     - Two 8-byte blocks share one 16-byte word, so both requests had one key
       and one returned its neighbour's texels (BC1, BC4, ETC2 RGB8 and RGB8A1,
       EAC R11).
     - For 8-byte formats tile bit 0 selects the half of the word, is part of
       the key, and d00 decodes that half.
     - directed case: neighbouring 8-byte blocks in one word
   * - R3
     - high
     - Quads 0 and 1 of a new tile accepted in cycles 0 and 1: quad 1 reads
       the old tag before quad 0's tag write, and either stalls for a whole
       miss or issues a second miss.
     - Outstanding miss keys in flip-flops are compared with every request
       and with the allocation of the same cycle, ahead of the tag SRAM. The
       miss entry answers for its set until the tag write.
     - tag pipeline model with back-to-back requests on one set; directed
       case: four quads of one new tile back to back, one L1 miss
   * - R4
     - high
     - After a core reset alone, an old L1 return for id 0 arrives after a new
       miss has reused id 0 and fills the new tile with the old texels.
     - ``rst_n`` is shared with the L1 and the filter, which drop their
       transfers. A return with no outstanding id is accepted and dropped.
     - directed case: core reset in mid-traffic with the L1 and filter models
       reset, request in the first cycle after; message model with reset
   * - R5
     - high
     - The ring has no ready. A ring reset in mid-packet drops the header, and
       the next data flit is parsed as a header that can write control or
       microcode.
     - Head flag on the ring. A node discards flits after reset until a head.
       The master and all nodes share ``ring_rst_n`` and the master sends
       nothing during it.
     - directed case: ring reset in mid-packet, packet in the first cycle
       after
   * - R6
     - high
     - A four-phase microcode handshake overruns at one word per three ring
       cycles, a toggle handshake writes word 0 with zeros after a ring reset,
       and a core reset during a reload loses a word without a flag.
     - Asynchronous FIFO of {address, word}. The node refuses microcode
       accesses, with a status flag, while decode is enabled, while the core
       is in reset or while the FIFO is full.
     - directed cases: broadcast reload at full ring rate with read-back, each
       reset alone during a reload; crossings check
   * - R7
     - medium
     - An invalidate while a miss is outstanding either waits forever under
       steady traffic or, with decode disabled, stops the fills.
     - Invalidate closes the request port until the miss queue is empty, then
       clears the valid bits in one cycle. Decode disable lets outstanding
       misses fill. The reload order is stated and both show as pending.
     - directed cases: invalidate with misses outstanding; microcode reload in
       the stated order
   * - R8
     - high
     - ASTC partition selection in d08 held the seed hash's two 32-bit carry
       chains (about 1.0 ns) before the per-texel part (about 0.55 ns).
     - The seed hash depends only on block bits 22 to 11 and moves to d01.
       d08 keeps the per-texel part.
     - placed timing at SS, worst path per stage
   * - R9
     - medium
     - d00 held only the miss queue lookup, with about 330 ps of slack
       against lane stages near zero, beyond the 91 ps balance rule.
     - Format and mode predecode move into d00. Registers are named by
       function stage, and the balance report groups by these names.
     - stage balance report on placed timing
   * - R10
     - medium
     - The BC6H delta transform and BC7 p-bits came after the unquantization
       that needs them, leaving three carry chains in d09.
     - Sign extension, delta transform and p-bits move to d07, BC6H and BC7
       unquantization to d08, colour endpoint modes and ETC2 and EAC to d09.
     - directed cases: BC6H transformed modes, signed and unsigned, and BC7
       p-bit modes; stage balance report
   * - R11
     - medium
     - The cell limit of 100,000 lets synthesis reach 150,000 cells under the
       1.5 times rule.
     - None. The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned size is tracked at
       every synthesis and corrected in the specification if the design
       stays off it.
     - cell count at each synthesis in the run table
   * - R12
     - medium
     - Two lanes write the last quad in cycle 20 and take eight cycles a
       tile; eight lanes add about 12,000 cells for no rate.
     - Four lanes, with the figures for 2 and 8 stated in the specification.
     - first synthesis cell count; latency figures in the specification
   * - R13
     - low
     - An unsupported format code had no defined output, and the quad port
       leaves about 290 ps inside the block once uncertainty is taken, not
       320.
     - Unsupported codes return four all-zero texels. The plan uses 290 ps.
     - directed case: unsupported format code
   * - S1
     - high
     - A 40-cycle pause of ``flt_rsp_ready`` during a stream of new tiles lets
       eight tiles fill while the two fill buffers keep only the last two. On
       resume the older waiters need bank reads, each admits a new request
       whose fills then take the bank cycles, and the stream stays at half a
       quad per cycle long after the pause.
     - ``l1_blk_ready`` is held low while the oldest waiting request's tile is
       filled but no longer in a fill buffer, so the backlog drains at full
       rate and buffered service resumes.
     - directed case: 40-cycle response pause in a new-tile stream, then one
       quad per cycle
   * - S2
     - high
     - If a miss entry retires at block acceptance and invalidate waits only
       for the miss queue, a tile accepted before the invalidate finishes its
       fill afterwards and sets its valid bit, so data fetched before the
       invalidate hits after it.
     - An entry retires at block acceptance after its tag write. Invalidate
       and the idle status wait until the miss queue is empty and no
       fill-pending bit is set.
     - directed case: invalidate with a tile in the decode pipeline; tag
       pipeline model
   * - S3
     - high
     - Microcode FIFO pointers cleared by either reset: a core reset loses an
       accepted word without a flag, and a short core reset between ring
       edges leaves unequal pointers that replay old entries into the SRAM.
     - Both FIFO pointers and the microcode write logic are reset by
       ``ring_rst_n`` only, synchronized into each domain.
     - directed case: core reset alone with words in the FIFO, then
       read-back
   * - S4
     - high
     - A read reply and a forwarded packet meet on ``ring_out_data``; a
       broadcast status read makes every node reply into the others.
     - Reads are never broadcast, the master sends nothing after a read until
       its reply returns, and every read gets a reply, refused or not, with
       an opcode that every node forwards.
     - directed case: status read followed directly by a write to another
       node
   * - S5
     - medium
     - Signed BC4, BC5 and EAC had no defined encoding at the filter port,
       whose LDR texels are RGBA8 unorm.
     - Signed formats return two's complement snorm8, -1.0 as 0x81, with the
       rounding from 11 bits stated in the interface specification.
     - directed case: signed BC4, BC5 and EAC values of -1.0
   * - P1
     - high
     - The decode stage moves after run D leave d01 (+150.8 ps, partition
       hash) and d02 above the 90.9 ps spread, with d00 bound at about
       +12.5 ps by the tile bit from the request unit.
     - The moves are setup repairs, not the balance fix. The spread stands in
       ``signoff/pending`` (``stage_balance``, 317.5 ps in run D) until area
       and leakage recovery on d01 and d02 and the repair after global
       routing bring it within 90.9 ps.
     - ``make measure-stage-balance`` on the next routed run
   * - P2
     - high
     - A move of the extractor width masks into d02 rested on
       ``d02_operation[19]``, which is source bit 6 of group 0, not a width
       bit, so it shortened no d03 path.
     - Dropped. Each group's source and destination shift selects are kept
       twice, each copy switching half of the shifter bits.
     - ``make measure-replicas``, and d03's worst path with its startpoint in
       the next placed run
   * - P3
     - medium
     - With the weight range adder in d01, the +6 of the high-precision bit
       must still be left out in the 6+A by 6+B layout, where bit 9 is a grid
       height bit.
     - d00 registers the high-precision bit already cleared for that layout.
     - astc run, front unit bench
   * - P4
     - medium
     - The one-hot weight and colour range selects exist beside the binary
       ranges. A reserved range code gives a weight range above 11, and the
       colour search can find no range.
     - The weight select is zero above 11 and the colour select falls back to
       range 6 as the binary range does. Assertions in d06 compare each select
       with the one-hot form of its range.
     - astc run, front unit bench, the assertions
   * - P5
     - medium
     - A one-hot output kind would remove only the 3-bit compare from d12,
       because the kind still drives the same loads.
     - Dropped. Each lane's output conversion reads its own copy of the kind.
     - bc and unsupported format cases, d12's worst path in the next placed run
   * - P6
     - high
     - The RTL is frozen at commit 8c0f401, and the copies and moves change
       it.
     - The RTL is changed in place as one re-spin after freeze and built
       again from synthesis, with the outline kept as fixed. The copies are
       kept apart from the moves so that they can land first.
     - the sign-off equivalence check on the next netlist
   * - P7
     - medium
     - Decode latency and the unit benches were left out of the checks.
     - ``make measure-latency``, the front and back unit benches and the
       top-level bench run after the change, coverage and mutants at the end.
     - latency 16 for every format code
   * - O1
     - high
     - The port register changes the RTL frozen at commit 8c0f401.
     - The RTL is changed in place as one re-spin after freeze and built
       again from synthesis. The outline stays as it is.
     - bench and goals on the tree that make builds, die goals unchanged
   * - O2
     - high
     - The fifth issued-request entry adds a 34-bit key compare on
       ``flt_req_block`` to ``u_req.port_issued``, which failed setup at SS by
       53.1 ps in run D.
     - Five entries are kept. Four entries and a slot register at the port
       would drop the exemption of the response in the port register, and a
       request for its key would close the port.
     - setup at SS on ``u_req.port_issued`` in the next placed run, no worse
       than -53.1 ps
   * - O3
     - high
     - ``flt_rsp_ready`` reaches clock-gate enables, which are clocked ahead of
       their registers, and also ``set_owned`` (-29.8 ps at SS in run D) and
       the issued-request list.
     - The gate enable is ``!valid || flt_rsp_ready`` alone, and the
       specification lists every endpoint of ``flt_rsp_ready``.
     - setup at SS from ``flt_rsp_ready`` to the gate enables, read pointer,
       count, port valid and ``set_owned`` after the clock tree
   * - O4
     - high
     - The pipeline model had no port register, although the response
       transfer releases sets and retires issued entries a cycle later.
     - The model has the port register and an issued list of OUTPUTS+2
       entries, with covers for a full list and a held port register.
     - ``make model``, results in the protocol model notes
   * - O5
     - medium
     - Issued-list pointers of three bits wrap at 8, not at 5.
     - The pointers wrap at the depth, and the RTL asserts that they stay
       below it and covers a full list.
     - all ten bench runs fail on ``a_issue_room`` with four entries or a
       wrap at four
   * - O6
     - medium
     - The 256 data flip-flops sit behind gate clones, whose leaves come late,
       at the ports where skew and output hold are checked.
     - The port gate branch is balanced to the mean arrival in the clock tree
       step.
     - ``port_skew/func``, ``output_setup/func/SS`` and ``output_hold/func/FF``
       in the next sign-off run
   * - O7
     - medium
     - The hit latency uses its last cycle, and documents and the request
       unit bench still stated five.
     - Six cycles are stated in the interface and the specification, with no
       spare cycle on the hit path, and the unit bench expects six.
     - workload run ``FIGURE max_hit_latency`` 6; unit bench ``hits`` fails on
       the RTL of 8c0f401
   * - O8
     - medium
     - Ready falling with one, two or three places in use, ready low every
       other cycle and a core reset while the port register holds a response
       were not tested.
     - Directed cases in the workload and core reset runs, and an assertion
       that the port register holds while valid and not taken.
     - workload and core_reset runs; the filter's hold check fails with the
       load forced on
   * - O9
     - low
     - About 276 more scan flip-flops make the chain lengths and the size
       figures stale.
     - Both are taken from the next placed run.
     - scan flush and the CI floorplan and scan script
   * - Q1
     - high
     - After the tree of run F every failing setup class is at the quad port.
       The conflict flags formed as a request is accepted missed by up to
       43.5 ps (``port_owned_plain[1]``), the issued-list compare by 22.7 ps
       and the lookup key by 24.6 ps. Clocking the capture registers later
       did not help, because they launch the lookup paths.
     - ``flt_req_ready`` comes from a register. The conflict flags are formed
       in lookup from registered state, and the skid and lookup registers
       hold the raw block, format and quad with the tile already masked, so
       that lookup forms set and tag with one XOR level.
     - setup at SS from ``flt_req_*`` and on ``request_ready`` in the next
       placed run
   * - Q2
     - high
     - With a registered ready, requests A, B, A offered back to back admit
       the second A behind B while A's miss is outstanding. It misses again
       after B, which the benches' and models' record of fetched keys calls a
       second miss.
     - A per-set rule replaces that record: a request misses when its key is
       not that of the last allocation on its set, and a miss allocates only
       once every older request on its set is answered. The same accepted
       requests make the same misses as before.
     - stress A, B, A, B and A, B, A, A; unit ``evict``; allocation checked at
       compare in the unit bench and the pipeline model
   * - Q3
     - high
     - ``flt_rsp_ready`` reached the 64 owned bits (-22.9 ps), the issued list,
       the place count and the read pointer.
     - It reaches the port register's gate copies, the port valid flip-flop
       and one flip-flop that samples it. The release, the issued-list pop,
       the count and the pointer act on the sampled transfer a cycle later.
     - setup at SS from ``flt_rsp_ready`` after the tree; unit ``pause`` and
       ``hits``
   * - Q4
     - high
     - The new flip-flops that remember the last transfer (``was_valid``,
       ``had_place``) had no reset in the plan, and a core reset during a
       transfer could hold a phantom place through the reset.
     - Both are reset, and an assertion ties a seen pop to a counted place.
     - unit ``reset`` with a reset during a transfer; four-state reset check
   * - Q5
     - medium
     - Flags formed from the current state alone lose the exemption of a
       request for the key of the request that left compare in its
       acceptance cycle, so gapped quads of one tile would close the port.
     - Lookup also compares its key with the compare registers, which hold
       the last request through compare, while a reset-cleared bit says they
       are loaded.
     - unit and stress cases with a one-cycle gap, ready high and
       ``tile_cycles`` 4.00
   * - Q6
     - medium
     - ``held_exempt`` stuck at 0 survived the mutants of run D, and the kept
       exemption that replaces it, and the deletion of its clear clause, would
       survive the planned tests.
     - Directed cases with a cycle-exact ready check for the bit stuck at 0
       and at 1 and for the clear clause.
     - mutants; unit ``exempt``; stress runs
   * - Q7
     - medium
     - The plan reopened the port three cycles after the owner's last
       response in every case, but a request accepted behind a conflicting
       request that conflicts too keeps the port closed until it leaves
       compare.
     - The interface states both cases.
     - unit ``port`` and the stress cases A, B, A and its other-set variant
   * - Q8
     - medium
     - No test made a request pass compare on a set in the cycle in which the
       set is released. Clearing before setting would let another key refill
       the slot before the request's read.
     - A cover for that cycle and a directed case followed by another key on
       the set.
     - unit ``port``; pipeline model cover
   * - Q9
     - medium
     - Under the per-set rule no data or miss check sees the port closing.
     - Cycle-exact port cases run in the stress runs, where the mutants are
       drawn, as well as in the unit bench, and the pipeline model has a
       direct invariant for the closing: at most one request waits behind a
       conflicting request in compare. With the closing removed, every other
       check of the models still passes, so the specification gives the
       closing only that purpose.
     - mutants; ``make model`` with the variant "port left open"
   * - Q10
     - medium
     - The format decode before the set formed in lookup reaches the tag SRAM
       address, the owned-bit select and the miss-entry compares with their
       fanout.
     - The format class decode and tile mask are done at the port, before the
       registers.
     - setup at SS on the tag SRAM address, the compare gate enable and
       ``request_ready`` in the next placed run
   * - Q11
     - low
     - An issued entry taken from the queue holds an unrelated tag, so a probe
       without ``issued_known`` could exempt a request by a false key.
     - The probe keeps ``issued_known``.
     - unit case with that false key on an owned set
   * - Q12
     - low
     - The response gate enable keeps ``flt_rsp_ready`` with gate copies
       clocked ahead of their registers, and the new sampling flip-flop
       takes the port with no logic in front.
     - The enable's loads drop to the gate copies, the valid flip-flop and
       the sampling flip-flop. The row is not closed before placed
       timing shows it.
     - setup at SS on the gate copies and hold at FF on the sampling
       flip-flop after the tree
   * - Q13
     - medium
     - The first mutant run of the change left one survivor: the exemption by
       the last request to enter compare reduced to its tag compare, so that a
       key of another set with the same tag was exempt.
     - A stress case in which such a key meets its set held by another key,
       with a cycle-exact ready check. The design is unchanged.
     - mutants; the stress case fails on that mutant in a scratch copy
   * - Q14
     - medium
     - The first interface text kept the port low until a conflicting request
       left compare. A request that conflicts in lookup stops conflicting two
       cycles after its set's last older response is taken, and the port then
       opens while it is still in lookup.
     - The interface counts the closing from the last cycle in which the
       request conflicts, and the pipeline model's invariant states what the
       closing guarantees.
     - ``make model``; unit ``lookup_release``, which failed in a scratch
       copy that releases the owned bits one cycle late
