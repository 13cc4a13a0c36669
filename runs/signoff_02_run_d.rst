Whole sign-off run of run D
===========================

Run D (``flow_07_run_d_to_gds.rst``) is the frozen RTL, routed with two
detailed routing passes, filled and streamed. It was judged by ``signoff run
signoff/txd.toml`` in two parts on the same layout, once the GDS was merged:
every check but ``routing`` and ``drc`` with ``-j 10 --record`` (30 minutes),
and ``routing`` and ``drc`` with ``-j 3`` beside it. Both modes (``func`` and
``shift``) and the kit's three corners were judged. The second part was
stopped unfinished after 27 minutes, to land the session.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or class
   * - lock, design, bench, coverage, size
     - pass
     - bench 14 of 14; coverage 99.86% lines, 99.44% branches; about 148,360 cells against 150,000, buffers and ties aside
   * - mutants
     - pass
     - 30 of 30 and 19 of 20; survivor ``u_req.held_exempt`` stuck at 0
   * - gatesim
     - pass
     - 20 of 20 runs on the synthesized and the final netlist
   * - equiv, rtl, structure, crossings
     - pass
     - rtl proves 31,189 of 31,712 compare points and runs 20,000 random cycles on the rest; its only failure was the stale pending row, now removed
   * - placement, macros, grid, parasitics, corners
     - pass
     -
   * - clocks
     - pass
     - port registers within 42.6 ps of the mean arrival at SS (limit 45.5 ps), clock slew 37.9 ps at TT (limit 60)
   * - sdc, constrained, exceptions, goals
     - pass
     - tile 4 cycles, quad 1 cycle, hit latency 5 cycles
   * - power
     - pass
     - 37.5 mW on the workload at TT
   * - ir
     - pass
     - 2.21% on VDD and 1.72% on VSS (limit 3%), worst at ``u_tags.u_ram``
   * - slack
     - fail
     - see below (class: unrepaired routing parasitics, tree skew at the ports)
   * - electrical
     - fail
     - 214 pins over the slew limit at SS (183 TT, 250 FF), worst 0.403 ns against 0.32 ns in the partition unit; 8 scan ports with no buffer (class: no repair after global routing; scan stitched after port buffering)
   * - lvs
     - fail
     - 208 shorts (class: unfinished routing)
   * - routing, drc
     - not finished
     - stopped after 6 routing tiles and 15 DRC windows; the windows read held 757 to 1,204 items each, and the router's own report had 4,857 violations
   * - record
     - written
     - 16 figures in ``runs/signoff.csv``; the check compares nothing on its first run
   * - antenna, rebuilt, frozen, levels, faults
     - not applicable
     - the kit has no antenna rules, and nothing is listed for the others

Timing by mode and corner (setup is reg-to-reg and input paths; output is
output setup; the shift mode shifts at 100 MHz):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS, endpoints
     - Output setup
     - Hold WNS
     - Hold TNS, endpoints
   * - func SS
     - -91.9 ps
     - -23.73 ns, 1,276 of 20,410
     - -11.8 ps (35 of 335, -0.12 ns)
     - -17.5 ps
     - -0.073 ns, 10
   * - func TT
     - +46.8 ps
     - 0
     - +70.3 ps
     - -19.7 ps
     - -0.236 ns, 35
   * - func FF
     - +89.5 ps
     - 0
     - +115.3 ps
     - -26.6 ps
     - -0.586 ns, 72
   * - shift SS
     - +5,225 ps
     - 0
     - +5,587 ps
     - -17.5 ps
     - -0.073 ns, 10
   * - shift TT
     - +5,441 ps
     - 0
     - +5,696 ps
     - -19.7 ps
     - -0.236 ns, 35
   * - shift FF
     - +5,559 ps
     - 0
     - +5,756 ps
     - -26.6 ps
     - -0.586 ns, 72

Diagnosis
---------

The worst setup path at SS runs from ``u_extract.d06_config[72]`` to
``u_part.d07_fields[20]`` through a buffer that drives 93 loads, and the
wire after it takes 196 ps:

.. code-block:: text

    93   89.0815    0.0734    0.0406    0.6819 v place38313/Y (BUFx10_ASAP7_75t_L)
     1    0.4887    0.0783    0.1958    0.8777 ^ u_part.cell7701/Y (NAND2x1_ASAP7_75t_L)
   ...
                                       -0.0919   slack (VIOLATED)

The stage table of ``make measure`` on the routed database shows the same
spread: d07 -91.9 ps, d08 -82.3 ps, d12 -58.7 ps, d09 -50.9 ps, d03
-49.7 ps, against -45.0 ps at worst after the tree with placement
parasitics. Run D was routed without the repair after global routing, which
buffers and resizes with the routed wire lengths, so nets like this one kept
their placement-time buffering. That repair, and one on the routed
database, come before anything else in the next build.

The request port, the worst class after the tree, now passes at TT and FF
and is no longer among the worst paths at SS. The output setup misses come
from the read pointer copies, which the tree clocks about 35 ps after the
mean arrival (clocks reports them 26 to 27 ps after the mean at TT and FF).

Hold misses at all three corners lie on scan inputs between neighbouring
leaves (``scan_in[5]`` into ``g_lane[1].u_lane.d11_rounded[79]``,
``u_req.read_data[194]`` into ``u_bank.read_parity[0]``). Hold repair after
the tree stopped 25.8 ps short with its 15 ps margin (RSZ-0064), and nothing
repaired hold after routing.

The 8 scan ports without a buffer are new in this run: the flow buffers the
ports during placement, when the RTL still ties ``scan_out`` low and the
ring chain's ``scan_in[7]`` has no load, and the chains are stitched to
them afterwards.

The shorts and the rest of the router's violations come from stopping
detailed routing after two passes.

Own scripts on the same layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figure
   * - stage balance
     - fail
     - spread 317.5 ps between d07 (-91.9 ps) and d02 (+225.5 ps), limit 90.9 ps
   * - decode latency
     - pass
     - 16 cycles for all 47 blocks
   * - replicas
     - pass
     - 142 bits in 15 copies of 3 registers, none merged or cloned
   * - SLVT share
     - pass
     - 4.5% of 176,909 cells
   * - outline
     - pass
     - 54.55% and 1.202 at floorplan
   * - four-state reset
     - pass
     - 0 unknown samples of 1,346
   * - clock tree
     - pass
     - clk mean 355.4 ps, skew 90.8 ps, 11 levels; ring_clk mean 111.4 ps, skew 11.9 ps (routed parasitics)
   * - scan flush
     - pass
     - 8 chains of 10,055 flip-flops on the routed netlist, 26 minutes

``make measure-failures`` gave the expected exit code in 34 of 34 cases,
among them the two clock tree cases on run D's own placed database (fails,
no tree) and routed database (passes).
``make scan-flush-failures`` on a copy of the routed netlist with three
chains broken gave 12 of 12 cases as expected: exactly those three chains
fail, and a missing netlist and an unreadable line are errors.
