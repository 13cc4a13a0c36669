Run D: the current RTL from synthesis to GDS
============================================

Run D is the first build of the sources as they stand at RTL freeze (commit
8c0f401 and the flow of commit 2a303fb), taken from synthesis to GDS in one
session with ``make -f mk/flow.mk``: eight threads to placement, six for the
clock tree and fourteen for routing and finishing. Two settings were given
on the command line for routing only, to reach GDS in the session, and are
not in the committed flow: ``SKIP_INCREMENTAL_REPAIR=1`` (no repair after
global routing) and ``DETAILED_ROUTE_END_ITERATION=1`` (two detailed routing
passes). ``make signoff`` runs the committed flow, which has neither.

RTL changes called for by the earlier runs
------------------------------------------

Two RTL changes were made before this build, each from a report line.

.. list-table::
   :header-rows: 1

   * - Report line
     - Change
     - Result in run D
   * - run A's whole sign-off run: output setup at SS -74 ps on ``flt_rsp_data``, 257 of 335 outputs
     - the output places' read pointer in eight copies, each selecting 32 data bits (commit d83ec6d)
     - placed with ideal clocks, ``flt_rsp_data[0]`` has 45.4 ps to spare; after the tree -11.7 ps at worst, because the copies are clocked 35 ps after the mean
   * - placement of d83ec6d: ``u_req.port_owned`` -59.9 ps from ``flt_req_block[0]`` (three fanout buffers, 115 ps, then twelve gates)
     - the request's conflict flags registered in parts, with the format select after the register (commit 8c0f401)
     - the request port endpoints lie at -21 ps placed and -45 ps after the tree; ``flt_req_ready`` was the worst endpoint part way through the repair after placement (-34 ps) and was not among the 40 worst after it

Placement
---------

Synthesis gave 158,257 cells (17,348 um2 of standard cells) in five
minutes. The floorplan is the one that 54% and 1.2:1 give:

.. code-block:: text

   quantity              2_floorplan.odb  4_cts.odb
   die width (um)                222.480    222.480
   die height (um)               185.760    185.760
   die area (um2)                41327.9    41327.9
   core width (um)               218.160    218.160
   core height (um)              181.440    181.440
   standard cells (um2)          18333.9    20128.5
   utilization (%)                 54.55      59.08
   core aspect (w/h)              1.2024     1.2024

Global placement took 12 minutes. The flow's repair after placement ended at
WNS -20.1 ps and TNS -2.20 ns. Our own timing of ``3_place.odb`` at SS with
ideal clocks and placement parasitics reads WNS -25.3 ps and TNS -2.90 ns,
spread over the lanes' ``d09_tap_product``, ``u_unquant.d08_data`` and
``endpoints``, ``d07_fields`` and the request port flags (``port_issued``
-21.2 ps, ``port_owned_astc[0]`` -18.5 ps).

Clock tree
----------

The tree step took 38 minutes, most of it in repair. A variant with clock
gate copies of at most 16 registers (605 copies in place of 324) was started
beside it on the same placement and stopped at the start of its repair,
because it was worse there on both counts:

.. list-table::
   :header-rows: 1

   * - Copies of at most
     - Copies
     - WNS before repair
     - Failing endpoints
     - Worst endpoint
   * - 32 registers (kept)
     - 324
     - -134.0 ps
     - 1,522
     - ``u_req.u_queue.g_entry[29]`` gate enable
   * - 16 registers
     - 605
     - -159.9 ps
     - 1,828
     - ``u_req.u_queue.g_issued[2]`` gate enable

Setup repair after the tree ended at WNS -52.4 ps, TNS -10.06 ns and 766
failing endpoints, worst on ``u_req.port_owned_plain[0]``; it spent most of
its 3,600 passes on the request port flags without moving WNS. Hold repair
started from 6,380 endpoints at -84 ps (15 ps margin included) and ended at
-25.8 ps with the margin, on ``u_bank.read_parity[0]``'s scan input; it
added 3.5% of cell area.

Clock arrival from ``make measure-clock-tree`` on ``4_cts.odb`` (SS,
placement parasitics):

.. code-block:: text

   clock     registers    min    p10  median   mean    p90    max  skew
   clk            9649  339.3  360.1   382.7  381.2  401.3  421.1  81.8
   ring_clk        412  125.8  126.4   131.6  131.3  133.0  140.7  14.9

   clock     buffers  loads  gate_copies  depth_min  depth_max
   clk          1597    735          324          7         11
   ring_clk       34     24            0          3          3

   SRAM clock pin     arrival  offset from the clk mean
   u_bank0.u_ram/clk    426.2   +45.0
   u_bank1.u_ram/clk    425.2   +44.0
   u_bank2.u_ram/clk    393.9   +12.6
   u_bank3.u_ram/clk    407.5   +26.3
   u_tags.u_ram/clk     383.8    +2.6
   u_ucode.u_ram/clk    411.1   +29.9

The register skew is 81.8 ps against 121 ps in run A. Our own timing of
``4_cts.odb`` (SS, placement parasitics, propagated clocks) reads WNS
-45.0 ps (``u_req.port_issued``) and TNS -9.38 ns for setup, and -24.9 ps
for hold on two lane scan inputs.

The port registers are where the tree costs most. The registers that take
the request port's flags are clocked before the mean arrival, from which the
590 ps input budget counts, and the eight read pointer copies that drive
``flt_rsp_data`` are clocked about 35 ps after it. The tree builder knows
nothing of port budgets, so the next step is to hang the port registers on
leaves near the mean arrival after the tree.

Routing
-------

Global routing took the per-layer capacities of ``flow/grt.tcl`` in place of
the platform's flat 0.25, and had no overflow. Against run A, M2 and M3 gave
up about a quarter and a seventh of their demand to M4 to M7:

.. code-block:: text

   Layer   Resource    Demand   Usage   Overflow   run A demand
   M2        659299    360488  54.68%          0         479943
   M3       1005732    458205  45.56%          0         536118
   M4       1010169    313478  31.03%          0         234453
   M5       1118690    170568  15.25%          0          94628
   M6        768222     95088  12.38%          0          50791
   M7        776315      5396   0.70%          0            931
   Total    5338427   1403223  26.29%          0        1396864

Detailed routing on fourteen threads took 45 minutes for its first pass
(35,632 violations, against 58 minutes and 33,493 on twelve threads in run
A) and 68 minutes for its second, 1 hour 53 minutes in all at a peak of
47.8 GB. So the move off M2 and M3 did not lower the first pass's count,
which is mostly end-of-line keep-out on M2 (11,727) where the cell pins are
reached; it is a matter of pin density, not of long wires. After the second
pass 4,857 violations were left, against 7,365 in run A:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      2      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    111      0     33      0     14      0      1
   EOL                  0    413      0     48      0     50      0      2      0      0      0
   Metal Spacing       77     98      0    713      0     70      0     13      0      3      0
   Recheck             10    233      0    177      0     28      0      1      0      0      0
   Short                0    207      1    120      0     56      1      2      0      0      0
   eolKeepOut           0   1968      0    172      0    209      0     24      0      0      0
   Total wire length = 810075 um (M2 176729, M3 276151, M4 206174, M5 93625)

The platform pads no cell in detailed placement, so M2 pin access is the
lever for the next build: a one-site pad beside each cell, judged by the
first pass's M2 count, before more passes are paid for.

Finishing
---------

Fill, the final report with extraction and the GDS merge took about 12
minutes, and ``6_final.gds`` is 208 MB. The sign-off run on this layout is
``signoff_02_run_d.rst``. After routing, the clock tree script reads clk at
a mean of 355.4 ps with 90.8 ps of skew and ring_clk at 111.4 ps with
11.9 ps, with the routed parasitics.

Not done in this run
--------------------

- No repair after global routing, and no repair or ECO on the routed
  database: the setup, hold and slew misses of the sign-off run are what the
  tree step left, on routed wires.
- Detailed routing stopped after two passes with 4,857 violations.
- The port registers were not moved to leaves near the mean arrival.
