First clock tree and routing
============================

Run A (``flow_05_placement_of_the_table_rtl.rst``) was taken on from
detailed placement through the clock tree, global and detailed routing to
GDS, to find every failing check of a whole sign-off run. Its RTL (commit
d4f3806) still has the block gate enable that this run showed to be too
late, and its synthesis merged the replicas. Both are fixed in later commits.

Clock tree
----------

Three trees were built. The first used the stock placement of the clock
gates. After it, the repair met the flow's ``scan_en`` paths at -208 ps,
because the flow's SDC timed ``scan_en`` at 909 ps with ``scan_en`` free. The
SDC then took the setup check off ``scan_en`` (commit f13bb2c). The second
tree showed the clock gates high in the tree: the gate clock pins were
reached at about 140 ps against 296 to 392 ps for the registers, and the
block gate's enable path missed by 225 ps. The third, kept, clones each gate
into copies of at most 32 registers before the tree (79 gates into 324
copies), which brought the gate clock pins to 214 to 248 ps.

The SRAM clock pins were taken off the net before the tree and each given a
buffer beside the register leaf nearest to its pin:

.. code-block:: text

   Clock pin of u_bank0.u_ram on its own buffer beside clkbuf_leaf_188_clk_regs, ... 43.9 um away.
   Clock pin of u_bank1.u_ram on its own buffer beside clkbuf_leaf_185_clk_regs, ... 45.0 um away.
   Clock pin of u_bank2.u_ram on its own buffer beside clkbuf_leaf_180_clk_regs, ... 7.9 um away.
   Clock pin of u_bank3.u_ram on its own buffer beside clkbuf_leaf_176_clk_regs, ... 13.2 um away.
   Clock pin of u_tags.u_ram on its own buffer beside clkbuf_leaf_177_clk_regs, ... 9.1 um away.
   Clock pin of u_ucode.u_ram on its own buffer beside clkbuf_leaf_86_clk_regs, ... 9.0 um away.

The registers near the two west banks are all behind clock gates, so those
two SRAMs hang on a free leaf 44 um away.

Register clock latency on ``4_cts.odb`` at the slow corner with placement
parasitics, measured with the sign-off SDC helper's own latency procedure
(midway between early and late, active edge):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Minimum
     - 10th percentile
     - Median
     - 90th percentile
     - Maximum
   * - clk
     - 9,600
     - 320 ps
     - 351 ps
     - 378 ps
     - 393 ps
     - 441 ps
   * - ring_clk
     - 412
     - 128 ps
     - 129 ps
     - 130 ps
     - 131 ps
     - 138 ps

The tree builder keeps the free registers on a separate branch
(``clkbuf_regs_0_clk``) behind five delay buffers that balance it with the
gated branches. At the fast corner the ICG and the buffers scale apart, so
neighbouring registers under different branches differ by up to 70 ps, and
hold repair took 10,640 buffers (3.4% of the cell area). Of the 400 worst
hold endpoints on the unrepaired tree, 138 were scan inputs, 120 data inputs
and 142 SRAM pins, whose models ask 50 ps of hold.

Timing after the tree
---------------------

Our own STA session on ``4_cts.odb`` (both corners, placement parasitics):

.. code-block:: text

   worst slack max -138.22
   tns max -26154.83
   worst slack min 12.61
   u_seq.u_block_gate.u_icg_clone5/ENA (ICGx1_ASAP7_75t_L) 1086.84 1225.06 -138.22 (VIOLATED)
   u_req.port_owned$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          1208.51 1299.48  -90.97 (VIOLATED)
   u_req.set_owned[19]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  1203.35 1260.25  -56.90 (VIOLATED)

The block gate's enable is ``blk_accept``, which comes from ``l1_blk_id``
through the miss entry lookup after the 410 ps port budget. Its gate is
clocked about 150 ps before the mean register, and a useful-skew trial with
three to five buffers in front of the gate copies won back only 21 ps a
buffer while it made the hold of ``l1_blk_data`` into ``d00_data`` worse by
the same. The RTL fix (commit 1d5f376) opens the gate on every L1 transfer
instead. Setup repair after the tree stopped at -137 ps on this path with
1,291 endpoints failing, and setup and hold repair together took 50 minutes.

The repair left slew misses on the enable nets of the gate copies (up to
719 ps at ``g_lane[3].u_lane.u_gate_d09`` copies, limit 320 ps), because the
copies were new loads after the last ``repair_design``. The clock tree step
now runs ``repair_design`` before the timing repair; run A was routed
without it.

Run C, with the block gate fix (commit 1d5f376) and ``repair_design`` after
the tree, started its repair after the tree at -156.7 ps on another gate's
enable (``u_req.u_queue.g_issued[0].u_gate`` copies) with 2,009 endpoints
failing, and had reached -57.0 ps after 2,190 moves, with the worst paths now
in d08 and the EAC modifier table, when it was stopped to leave memory to run
A's detailed routing (41.7 GB). Its block gate no longer appears among the
failing paths.

Routing
-------

Global routing was run without its incremental repair
(``SKIP_INCREMENTAL_REPAIR = 1``), to reach GDS in this session; the timing
above is therefore what the router started from. It had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              989672        479943           48.50%             0 /  0 /  0
   M3             1311000        536118           40.89%             0 /  0 /  0
   M4             1006407        234453           23.30%             0 /  0 /  0
   M5              998233         94628            9.48%             0 /  0 /  0
   M6              669644         50791            7.58%             0 /  0 /  0
   M7              679764           931            0.14%             0 /  0 /  0
   Total          5654720       1396864           24.70%             0 /  0 /  0
   Total wirelength: 1066590 um, routed nets: 176414

Detailed routing on twelve threads took 58 minutes and 41 GB for its first
pass, which ended with 33,493 violations, and its second pass was half done
after 31 minutes with 34,514. At that rate the router would not have ended
in this session, so it was stopped and run again with a single pass
(``DETAILED_ROUTE_END_ITERATION = 1``) on fourteen threads, to give a routed
layout, however dirty, for the first whole sign-off run. The router's
violations stay in that layout and are counted by the routing and DRC
checks.

The limit of one pass in fact gave two (passes 0 and 1), which took 2 hours
13 minutes on fourteen threads at a peak of 47.5 GB (with 16 GB of swap
added to the machine for it). The router ended with 7,365 violations:

.. code-block:: text

   3688 violation type: Lef58EolKeepOut
   1494 violation type: Metal Spacing
    830 violation type: Lef58SpacingEndOfLine
    710 violation type: Short
    446 violation type: Recheck
    192 violation type: Lef58CutSpacingTable
      5 violation type: Cut Short
   Total wire length = 812088 um (M2 211941, M3 320303, M4 194163, M5 54477, M6 30662, M7 539)
   Total number of vias = 1720369

Fill, the final report and the GDS merge took another 12 minutes. The final
report's own drop analysis read a worst VDD drop of 17.3 mV and a worst VSS
rise of 19.2 mV at 0.63 V; sign-off's figures follow.
