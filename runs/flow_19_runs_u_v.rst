Runs U and V: early launch in the ECO stage on run T's routed database
=====================================================================

Runs U and V carry run T's build folder on (``runs/flow_18_run_t.rst``):
its stages up to detailed routing, built from an empty folder at commit
2a5dc15, are kept, since no file that they read has changed since, and
``make signoff SIGNOFF_RUN_FLAGS=--record`` redoes the extraction of the
routed database, the ECO stage, the Vt swap, the finish, the sign-off run,
the measurements and the scan flush. Both ran on the machine of run T (15
cores, AMD EPYC family 26 model 2, 48,330 MB, a 16 GB swap file added by
hand as a safety net), with nothing large beside the routing.

Run T's ECO repair, redone in a trial session on 6 threads (the flow
runs it on 8), gave run T's figures to the last digit (-6.140 ps,
2,057 cells resized).

What run T's final database showed
----------------------------------

Read in a session of its own on run T's final database and parasitics at
SS, the 148 endpoints under 0 ps had only nine launch registers:

.. code-block:: text

   paths  launch register                       its clock at SS  setup slack at its D
    59    u_part.d07_fields[529]                401.8 ps          +285.0 ps
    42    u_part.d07_fields[526]                402.1 ps          +282.1 ps
    27    u_req.u_queue.head[0]                 393.2 ps          +172.0 ps
    10    u_unquant.step[0]                     390.4 ps          +256.2 ps
     5    u_unquant.step[1]                     389.2 ps          +187.5 ps
     2    u_part.d07_valid                      390.6 ps          +400.8 ps
     1    u_seq.d02_view_rep0[1]                403.1 ps          +511.8 ps
     1    u_part.d07_fields[528]                403.2 ps          +284.2 ps
     1    u_extract.d06_colour_length[5]        401.0 ps          +107.9 ps

Each sat on a leaf whose driver's input arrived about 30 ps earlier. The
d08 registers that they missed were clocked at 330 to 395 ps. Hence the
early launch in the ECO stage (specification, "Early launch and the ECO's
margins"): such a register's clock pin moves up to the net at its leaf
driver's input. Trial sessions of the ECO's repair on run T's routed
database (estimates for the nets that the repair changes):

.. code-block:: text

   trial                                   moved  TNS before repair  repaired setup  cells resized
   run T's ECO (no early launch)            -      -7.09 ns           -6.1 ps         2,057
   early launch, repair margin 0           55      -2.68 ns           +0.3 ps           423
   early launch, repair margin 15 ps       55      -2.68 ns           +15.1 ps        1,597
   early launch, repair margin 25 ps       55      -2.68 ns           +8.3 ps         4,126

Run U (commits d052e8a and 6a4307e)
-----------------------------------

The ECO stage moved 55 of the 85 launch registers under 10 ps (29 kept
for their input slack, one SRAM), repaired to 15 ps of setup margin in
both passes and slews within 10% of their limit, and laid 1,491 nets anew
(560 cells new or resized, 1,361 threshold swaps). A first start with the
margin on the setup pass alone was stopped after its repair read +8.7 ps,
the hold buffers having taken the rest (commit 6a4307e).

.. code-block:: text

   step                                         run U                    run T
   routed, before the ECO                       -60.3 ps, TNS -7,094.8   the same database
   ECO repaired (estimated new nets)            +15.1 ps                 -6.1 ps
   after the ECO's routing                      -12.0 ps, TNS -80.0      -37.0 ps, TNS -1,983.1
   after the Vt swap                            +2.2 ps (6 cells)        -14.4 ps (118 cells)

The ECO's routing converged in seven passes (10,274 / 1,978 / 1,886 / 20
/ 2 / 2 / 0) in 46 min 58 s, peak 47,566 MB by ``time``, with at least
296 MB of the machine's memory available and no swap in use. The routing lost
27 ps against the estimate, about as much as on run T (31 ps), with a
quarter as many resized cells on the worst paths; which nets lost it was
not traced.

The sign-off run ended in::

   SIGNOFF FAIL txd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   fail slew/func/TT     145.9 ps (at most 60), u_fill.g_convert[0].d11_kind_rep[1]/CLK; 4 of 10622 pins over
   fail slew/shift/TT    the same
   setup                 +2.2 ps SS, +90.8 ps TT, +139.4 ps FF (functional mode)
   hold                  +17.5 ps SS, +13.7 ps TT, +7.7 ps FF (both modes)

Every clock pin over 57 ps at TT was a register that the early launch had
moved: five on ``clknet_5_10_0_clk_regs`` (54.0 to 61.7 ps after the Vt
swap gave the trunk's driver its SLVT twin) and
``u_fill.g_convert[0].d11_kind_rep[1]`` on ``clknet_5_25_0_clk_regs``, whose
leaf drivers' inputs had 118 to 122 ps at SS already on run T's routed
database. A moved register takes its leaf driver's input slew plus 0 to
6 ps, and a trunk net's slew grows when registers join it and it is laid
anew: at SS ``clknet_5_10_0``'s leaf driver inputs went from 61 to 66 ps
to 68 to 81 ps, and ``clknet_5_0_0``'s from 54 to 59 ps to 59 to 70 ps
(its six moved registers then read at most 54.2 ps at TT). Commit a652005
moves a register only if its leaf driver's input sees at most 55 ps at SS
and lies within 40 um, with six registers at most on a net.

Measurements beside run U's sign-off run: stage balance PASS (spread
51.0 ps), decode latency PASS (16 cycles for all 47 blocks), replicas PASS,
SLVT share PASS (8.3%), outline PASS (55.41%), four-state reset PASS, clock
tree FAIL (clk skew 132.9 ps against 31 ps, the pending row), scan flush
PASS (8 chains of 10,616 flip-flops), its failure runs and the
measurements' failure runs as expected. The hand-off views were not built
for run U: ``make signoff`` was stopped after the sign-off run.

scan_en in shift mode, run U (sign-off ``timing/shift/CORNER/sta.tsv``,
worst ``scan_en`` path of each check):

.. code-block:: text

   corner  setup      hold
   SS      +2.7078 ns +47.9 ps
   TT      +3.5572 ns +47.4 ps
   FF      +3.9722 ns +43.0 ps

Run V (commit a652005)
----------------------

The same folder, with the early launch's slew rule: a register moves only
if its leaf driver's input sees at most 55 ps at SS and lies within 40 um,
six registers at most on a net. The ECO moved 47 of the 85 launch
registers (24 kept for their input slack, 13 for the slew of the net
above, one SRAM), among them ``u_part.d07_fields[525]`` to ``[529]``,
``u_unquant.step[0]`` and ``[1]`` and ``u_req.u_queue.head[2]``. Its
repair ended at +7.8 ps, short of the 15 ps margin, at
``u_req.u_lookup_gate.u_icg/ENA`` (the tag SRAM's output into a clock
gate's enable), with 552 cells new or resized and 2,403 threshold swaps,
and 1,481 nets were laid anew.

.. code-block:: text

   step                                         run V
   routed, before the ECO                       -60.3 ps, TNS -7,094.8
   ECO repaired (estimated new nets)            +7.8 ps
   after the ECO's routing                      -12.1 ps, TNS -154.6
   after the Vt swap                            +2.0 ps (91 cells), no clock pin over 57 ps at TT

Stage times of the part that ran (``time``'s lines in the logs, 8
threads, routing 12):

.. code-block:: text

   stage                      elapsed  peak MB
   5_2_route_rc               0:01:08      719
   5_2_route_eco              0:06:02     6132
   5_2_route_eco_route        0:51:44    47209
   5_2_route_eco_figures      0:01:50     4383
   5_4_route_swap             0:05:46     6019
   6_report                   0:04:00     5450

The ECO's routing converged in seven passes (12,238 / 2,071 / 1,886 / 23
/ 6 / 6 / 0). During it the machine's least available memory was 359 MB
(at 03:00), and up to 952 MB of the swap file was in use. The sign-off run
took about 25 minutes on 8 jobs and ended in::

   SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   setup    +2.0 ps SS, +91.2 ps TT, +139.5 ps FF (functional mode)
   hold     +17.1 ps SS, +13.4 ps TT, +8.1 ps FF (both modes)
   clocks   slew 51.6 ps at TT (u_part.d07_fields[528], moved by the early launch);
            port registers 44.1 ps from the mean at SS against 45.45 ps
   ir       2.26% (15.8 mV); power 39.61 mW at TT
   bench 14 of 14, coverage 99.95% of lines and 99.55% of branches,
   mutants 30 of 30 and 20 of 20, equivalence, the RTL proof, gate-level
   simulation, LVS, DRC, routing, crossings 11 of 11

``scan_en`` in shift mode, worst path of each check (sign-off
``timing/shift/CORNER/sta.tsv``; the setup paths are also the first of
``timing/shift/CORNER/setup.rpt``):

.. code-block:: text

   corner  setup                                                      hold
   SS      +2.7078 ns, to u_ring.u_ucode_fifo.storage[1][47]/SE       +48.2 ps, to u_unquant.endpoints[194]/SE
   TT      +3.5574 ns, the same                                       +48.0 ps, to g_lane[0].u_lane.d10_delta[67]/SE
   FF      +3.9717 ns, the same                                       +43.0 ps, to u_unquant.endpoints[534]/SE

Measurements beside the sign-off run: stage balance PASS (spread 51.7 ps),
decode latency PASS (16 cycles for all 47 blocks), replicas PASS, SLVT
share PASS (9.0% of 174,129 cells), outline PASS (55.41%), four-state
reset PASS, clock tree FAIL (clk skew 126.6 ps against 31 ps, the pending
row), scan flush PASS (8 chains of 10,616 flip-flops); the measurements'
failure runs 40 of 40 and the scan flush's 12 of 12 as expected. Hand-off
views after the sign-off run: the timing models within 1.2, 1.7 and 1.6 ps
of flat timing at SS, TT and FF (tolerance 5 ps), the abstract check
passed, the views' failure runs caught 10 of 10, and the latency report
passed. ``make signoff`` ended with status 1, from the clock tree
measurement alone. The layout picture is ``runs/layout_final_v.png``.

What is still open
------------------

- Run V is run T's build folder carried on, not a build from an empty
  folder in one go with commit a652005, and it is not a release.
- The ECO's routing lost 27 ps (run U) and 20 ps (run V) of setup against
  the repair's estimates; the nets that lost it were not traced. Run V's
  repair did not reach its 15 ps margin, and the Vt swap closed the rest
  with 2.0 ps to spare.
- The port registers' window has 1.4 ps to spare at SS
  (``g_lane[1].u_lane.d10_base[15]``, for which the ECO's clock step found
  no leaf within reach near the mean).
- Comments in ``rtl/txd_fill.sv`` and ``rtl/txd_unquant.sv`` still give
  four-lane cycle numbers, and nothing bars a lane count other than 2, 4
  and 8.
