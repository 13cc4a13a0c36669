Run E: the re-spun RTL through placement, the tree and global routing
=====================================================================

Run E is the first build of the RTL re-spin after freeze (commit bb6c4e7)
with the flow of commit dfd9c20 and the floorplan checks of 1465a8d, built
with ``make -f mk/flow.mk`` on the committed settings only: eight threads to
global routing, the outline held as fixed at freeze. In this session it
went through placement and the tree, and its global routing with repair
ran to the end of the repair and then stopped in the stock recovery step
(below). The run shows what the re-spin and the new tree steps did to the
failures that run D's sign-off found.

Synthesis and floorplan
-----------------------

.. code-block:: text

   quantity                           run D      run E
   synthesized cells                158,257    160,824
   synthesized cell area (um2)       17,348     17,768
   utilization at floorplan (%)       54.55      55.08   (frozen outline)
   SLVT share after placement (%)         -        0.8

The first synthesis of the re-spin stopped in elaboration: the extractor's
shift steps, written as a loop over 256 bits in each of seven and eight
steps, ran out of the frontend's unroll limit of 4,000 once the selects had
copies. The selects are now formed as masks (``rtl/txd_extract.sv``), and the
front unit bench passes 2,458 of 2,458 on the change. The first floorplan
then sized a new outline from the larger area (224.64 um by 187.92 um);
``flow/floorplan.py`` now keeps the frozen one, and the utilization moves
instead.

Placement
---------

Placement took 38 minutes on eight threads (``make flow-times``). The repair
after placement ended at WNS -2.7 ps (run D: -20.1 ps). The stage table at
placement (SS, ideal clocks, placement parasitics, ``make
measure-stage-balance``):

.. code-block:: text

   stage  regs  slack_ps  endpoint
   d00     172      7.1   u_seq.d00_tile[0]
   d01     121    165.1   u_seq.d01_config[168]
   d02     304    123.6   u_seq.d02_config[79]
   d03     255      3.5   u_extract.d03_raw[82]
   d05      56     32.7   u_unquant.d05_row_scale[11]
   d06     234     61.6   u_extract.d06_colour_range[1]
   d07    1049      3.1   u_part.d07_fields[410]
   d08     723     -1.8   u_unquant.d08_data[191]
   d09    1197     -7.7   g_lane[2].u_lane.d09_tap_product[87]
   d10     753     21.6   g_lane[2].u_lane.d10_weight[24]
   d11     362     -7.8   g_lane[0].u_lane.d11_rounded[59]
   d12     206      7.6   u_fill.fill_data[75]
   spread 172.9 ps between d11 and d01, limit 90.9 ps

The copies and the moves brought every stage from d03 to d12 within 62 ps
of zero, against run D's -91.9 ps in d07 (routed). The spread is now set by
d01 and d02, which the plan expected, and the flow's repair after global
routing now runs area and leakage recovery on paths with slack
(``flow/route.mk``).

The replica report finds 13 of the 514 copied bits gone after placement:
bit 4 of three ``d07_precision_rep`` copies and 10 bits of two
``d06_weight_select_rep`` copies. Each drove one inverter whose output went
nowhere, so the floorplan's dead logic removal took them. Those copies carry
bits that their consumers never read; the RTL should copy only the bits that
each consumer group uses. ``make measure-replicas`` fails on it.

Clock tree
----------

The tree step took 27 minutes. The new steps after the tree ran as intended:
scan chains reordered by leaf (1,166 hops across leaves in the 10,230
clk flip-flops, against 7,693 in the order of stitching), leaf buffers sized, SRAMs hung
on their nearest leaf. Hold repair started from 1,827 endpoints at -62.9 ps
and reached its 15 ps margin with 3,682 hold buffers, against run D's
10,952 buffers and an end at -25.8 ps. Setup repair ended at -43.9 ps on
``u_req.port_owned_astc[1]`` with 775 failing endpoints.

.. code-block:: text

   make measure-clock-tree, 4_cts.odb, SS, placement parasitics
   clock     registers    min    p10  median   mean    p90    max   skew
   clk           10234  340.7  375.7   392.9  395.4  416.6  444.3  103.6
   ring_clk        412  128.3  128.9   132.4  132.0  132.9  137.9    9.6

   own timing, SS, propagated clocks: setup WNS -47.4 ps, TNS -10.1 ns; hold WNS +20.3 ps

The skew is worse than run D's 81.8 ps, against the target of 31 ps in the
specification. The latest registers are ungated (up to 444.3 ps), and the
response port's valid register is clocked at 471.8 ps, 76 ps after the mean,
which sign-off's port register window of 45.45 ps will not take. The worst
setup endpoints are the request port's flags (``port_owned_astc[1]``
-47.4 ps, ``port_issued`` -42.1 ps), whose inputs arrive after the 590 ps
budget, and the response port gate copies' enables from ``flt_rsp_ready``
(-29.9 ps), as the design review of the port registers warned. The data
outputs themselves now pass with 200 ps to spare (``flt_rsp_data[0]``
+200.8 ps, run D -11.8 ps).

Global routing
--------------

Global routing with the committed repair took 93 minutes and then stopped.
Pin access took 19 minutes, routing one, and the repair 69 minutes:

.. code-block:: text

   GRT-0096 M2 54.75%, M3 46.22%, M4 30.72%, M5 15.97%, M6 11.51%, M7 0.63%, no overflow
   repair_timing  start  WNS -58.0 ps, end TNS -54.9 ns, 1,839 endpoints
                  final  WNS -53.4 ps, end TNS -15.9 ns, 1,165 endpoints
                  581 buffers, 6,045 cells resized (5,457 threshold swaps), 886 pin swaps
   hold           107 endpoints, to the 15 ps margin with 108 buffers
   [ERROR STA-0103] -scene keyword required with multi-scene analysis.

The repair spent most of its passes on the request port's flags, whose worst
endpoint (``u_req.port_owned_astc[1]``) did not move from -53.3 ps after the
first few passes; the rest of the design gained (end TNS -54.9 to -15.9 ns).
The stock recovery step that follows calls ``report_power``, which stops
with two corners loaded, so the database was not written. Recovery now runs
in ``flow/grt_recover.tcl`` with ``repair_timing -recover_power`` alone; a
test of that command on run E's tree database with both corners loaded ran
without the error. Global routing was started again on the same tree with
the new step, and had not finished when the session ended.

The request port's flags are the one class that repair cannot reach: their
inputs arrive 590 ps after the mean clock edge and the compare against five
issued entries follows. ``flow/port_clocks.tcl`` (next tree) clocks such
capture registers up to 25 ps later; applied after the fact to this tree it
took ``port_issued`` from -42.8 to -28.4 ps but left ``port_owned_astc[1]``
at about -51 ps, so the input side still needs work in the RTL or the
budget's use.

Not run or not yet known
------------------------

- Detailed routing of run E, the ECO stage, and the figures after them:
  stage balance with recovery, replicas, clock tree after routing.
- Sign-off of run E beyond two checks on its synthesized netlist and
  placement: equivalence with the RTL passed (6 of 6, 105 s), and the
  netlist-to-RTL check passed (7 of 7, 1,211 s; 441 of 33,520 compare
  points rest on 20,000 random cycles, the rest are proved).
- The recovery command alone on run E's tree database, with both corners
  loaded and two threads, had not finished after 25 minutes (17,700
  iterations) when its test was stopped; its run time at global routing is
  not known.
