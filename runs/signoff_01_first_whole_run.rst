First whole sign-off run
========================

Run A (``flow_06_first_clock_tree_and_routing.rst``) routed with two
detailed routing passes, filled and streamed, judged by ``signoff run
signoff/txd.toml -D work=build/runA`` in two parts on the same database: every
check but ``drc`` and ``lvs`` with ``-j 8`` as soon as ``6_final.odb``
existed, and ``drc`` and ``lvs`` with ``-j 4`` once the GDS was merged.
Both modes (``func`` and ``shift``) and the kit's three corners were judged.
The layout is older than the sources: it has the block gate enable of commit
d4f3806 and the synthesis script before commits f13bb2c and 3771009.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or class
   * - lock, design, bench, coverage, size
     - pass
     - bench 14 of 14; coverage 99.86% lines, 99.44% branches
   * - mutants
     - pass
     - 30 of 30 and 19 of 20; survivor ``u_req.held_exempt`` stuck at 0
   * - gatesim
     - pass
     - 20 of 20 runs on the synthesized and the final netlist
   * - equiv, structure, crossings
     - pass
     - 8 of 8 crossing items
   * - rtl
     - fail
     - 684 of 10,716 registers: layout older than the RTL (class: stale build)
   * - placement, macros, grid, parasitics, corners
     - pass
     -
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - clocks, sdc, constrained, exceptions
     - pass
     - 16, 21, 19 and 3 items
   * - slack
     - fail
     - setup SS -144 ps (block gate enable, 1,561 of 20,303 endpoints, -46 ns); output setup SS -74 ps (``flt_rsp_data``, 257 of 335); setup TT -4.9 ps; hold met in both modes at every corner
   * - electrical
     - fail
     - 524 pins over the slew limit at SS (0.736 ns against 0.32 ns on gate copies' enable nets) and 3 to 4 over the capacitance limit
   * - power
     - pass
     - 4 of 4 items
   * - ir
     - pass
     - 2.11% on VDD and 1.87% on VSS (limit 3%), fed over the 20 M9 pin shapes of each rail
   * - lvs
     - fail
     - 390 shorts, from the router's 710 shorts (class: unfinished routing)
   * - routing, drc
     - not finished
     - both were still running, tile by tile and window by window, when the session ended; the router's own report had 7,365 violations, so both are expected to fail
   * - rebuilt, frozen
     - not applicable
     - nothing listed
   * - goals, levels, faults, record
     - not reported
     - queued behind routing in the same run; ``runs/signoff.csv`` for the record check is not written yet

Each failing item has a row in ``signoff/pending`` with its figure.

Diagnosis
---------

The setup failure at SS is the block gate's enable path of
``flow_06_first_clock_tree_and_routing.rst``, which the current RTL no longer
has. The output failure is new at this stage: after the tree the output
places of the request unit launch late against a 590 ps output budget, and no
repair ran after global routing in run A. The slew failures are the enable
nets of the clock gate copies, which the clock tree step now repairs. The
shorts and the router's other 6,655 violations come from stopping detailed
routing after two passes, at 41 to 47 GB and an hour a pass; the next build
needs the router to finish. Hold was met in both modes at every corner with
the 10,640 hold buffers of the tree step.
