Runs G to K: the request port change, recovery, the port paths and the tree
===========================================================================

The machine that held run F was replaced, so every build of this record
started from an empty build folder on the committed flow, eight threads per
stage. The new machine builds about twice as fast: synthesis to detailed
placement took 21 minutes 28 seconds on run G against 52 minutes on run F.

- Run G: run F's RTL (f4d8190) on the flow of commit 8c85cac, to the tree.
- Run H: the request port change (commit e771f52) on the same flow, to the
  tree.
- Run I: the same RTL on the flow of commit db6ef43: area and leakage
  recovery at the start of the tree stage, and the port split and the 15 ps
  port step limits after the tree.
- Run J: run I's placement through the tree on the flow of commit 7db0371,
  which adds the clock gate balance.
- Run K: the same on the flow of commit 367090c, with recovery on the fan-in
  of d01 and d02 alone and the port step's undo of overshooting moves.

Run G repeats run F
-------------------

Run G's synthesis and placement gave exactly run F's figures: 161,008 cells,
the same stage table (spread 185.9 ps, d01 +183.2 ps, d02 +125.6 ps), the
replica check passing with 493 bits in 30 copies of 8 registers, and SLVT at
1.1%. A run at a fixed thread count repeats on another machine.

The tree step's return of overshooting port registers ran for the first
time:

.. code-block:: text

   Port registers on clk: 693, from -36.0 to +36.5 ps of the mean arrival 395.3 ps.
   Port registers returned to their own clock net: 104.
   Port registers now from -11.8 to +37.2 ps of the mean arrival 396.9 ps

Run F had ended them from -12.1 to +50.3 ps. The clock tree measured 81.3 ps
of skew (min 357.5, p10 371.3, median 397.0, p90 417.8, max 438.8 ps over
10,227 registers), against the specification's 31 ps. ``make
measure-clock-tree`` now fails on that. Setup repair after the tree ended at
-45.6 ps on ``u_req.port_owned_plain[1]`` (698 endpoints), and hold repair
reached its 15 ps margin. Run G was stopped in global routing, because run H
replaced its RTL.

Run H: the request port change
------------------------------

.. code-block:: text

   quantity                               run G      run H
   synthesized cells                    161,008    160,132
   utilization at floorplan (%)           55.53      55.42
   place stage table spread (ps)          185.9      179.5   (d01 +174.2, d02 +137.1)
   replicas after placement                PASS       PASS   (493 bits, 30 copies)

Placed with ideal clocks (own timing at SS, placement parasitics), every
input of the quad port meets with room:

.. code-block:: text

   endpoint                                     run F after tree   run H placed
   u_req.port_owned_plain[1] (removed)          -43.5              -
   u_req.lookup_tile[0] from flt_req_*          -24.6 (lookup_set)  +40.5
   u_req.skid_tile[0]                            -7.9 (skid_set)    +66.2
   u_req.request_ready from flt_req_valid        -                 +122.8
   u_port_gate enable from flt_rsp_ready        -17.5              +182.6
   u_req.u_output.ready_seen                     -                 +222.8
   flt_req_ready (output)                        +4.6                +7.7
   flt_rsp_valid (output)                        -                   +3.2

Both outputs are ANDed with the core reset synchronizer's output, whose
fanout tree sets the path (clock to output 62 ps, then 222 ps of buffers and
gates). After the tree the picture changed:

.. code-block:: text

   own timing at SS, propagated clocks, run H 4_cts.odb
   worst slack -53.3 ps, TNS -15.95 ns
   u_req.u_miss.entry_valid[4] from l1_blk_id     -45.3   (410 ps budget, as in every run)
   u_port_gate copies' enable from flt_rsp_ready  -15.1 to -32.4
   u_req.lookup_tile[3] from flt_req_format       -21.4
   flt_rsp_valid, flt_req_ready (outputs)          -9.3, -5.5
   decode stages d07 to d11                        -40.7 to -53.3
   hold at FF: u_req.u_output.ready_seen           -30.8   (repair stopped at -46.2 with both corners)

Three causes stand out in the paths:

- The clock latency is about 390 ps at SS, and the 5% derates take about
  39 ps from every path whose two clocks part near the root, on the port
  paths as well, since their delays count from the mean arrival. With 81 ps
  of skew on top, the decode stages lost 40 to 55 ps between placement and
  the tree.
- Hold repair padded the shared input nets. ``flt_req_format[1]`` took four
  hold buffers (about 100 ps) ahead of the tile mask, because the same net
  also feeds ``skid_format``, which captures it with no logic. On
  ``flt_rsp_ready`` the repair found no room at all, because the net also
  feeds the gate copies' enable, whose setup fails, and it left
  ``ready_seen`` at -46 ps of hold. The flow now gives such flip-flops a
  buffer of their own before the repair (``flow/port_split.tcl``, 52 nets on
  run H's placement).
- The port gate's enable is one INVx1 driving eight gate copies, with
  208 ps of slew. The repair after the tree covers the worst tenth of the
  failing endpoints only and did not reach it.

The port step, which moved registers up to 25 ps late for useful skew,
alone took the port registers past the tree's 15 ps bound. It now keeps to
15 ps.

Recovery after placement
------------------------

The stage spread at placement is d01 and d02 alone. With LVT and SLVT
only, recovery had nothing to give (run F's record). With RVT loaded, the
same recovery commands were run by hand on run G's placement, at two threads:

.. code-block:: text

   setup uncertainty in recovery   none (27 ps)   +60 ps   +100 ps   +140 ps
   cells resized                   7,719          4,996    4,545     4,220
   d01 / d02 slack (ps)            2.8 / 0.6      27.1 / 47.7   50.7 / 62.1   82.1 / 70.0
   TNS (ps), WNS unchanged -3.3    -525           -101     -66       -72
   stage spread (ps)               10.8           50.9     65.2      85.3
   leakage (mW)                    2.32           2.33     2.33      -

``-setup_margin`` and ``-slack_margin`` changed nothing: recovery spends
slack to about zero whatever margin it is given, and without one it takes
every stage to the edge (TNS -525 ps). A tighter uncertainty during the
recovery is what holds it back. The flow uses +100 ps, which leaves d01 and
d02 at about 50 to 60 ps and costs the least TNS of the settings tried. The
leakage gained is small (2.36 to 2.33 mW at placement); the step is there to
spend the slack of d01 and d02, and it is the measure that closes the
spread at placement.

In the flow the step ran first in placement, before detailed placement
(run I). There it had resized 6,900 cells in 51 minutes, printing a line
every hundred, and was stopped. The same commands on run G's detailed
placement with both corners loaded took 304 s on two threads (4,391 cells,
TNS -64 ps). The step now opens the tree stage, on the detailed placement
(``flow/recover.tcl``). There, on run I, it took about 18 minutes on eight
threads and ended on its own limit:

.. code-block:: text

   [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery
   [INFO RSZ-0141] Resized 3079 instances.
   worst slack max -6.11
   tns max -129.71

Why the flow's run is slower than the standalone one was not found.

Clock gate balance
------------------

The tree builder treats the 334 gate copies as macro sinks and balances them
against the ungated registers in whole buffers. Their clock pins end six to
ten buffers below the root, at 270 to 360 ps, so the mean arrival of a
copy's registers runs from 360.2 to 437.5 ps on run G, while inside one copy
the registers agree within 1.3 ps at the median. That alone sets both tails
of the 81.3 ps. Distance from the root and the leaf loads add little, and
the leaf sizing could not close it (spread of leaf means 89.9 to 87.4 ps).

A new step before the leaf sizing puts BUFx4 buffers in series at the clock
input of every early gate copy and ungated leaf buffer, toward the 97th
percentile of the register arrivals, in whole-buffer rounds whose offsets
are all read before any edit. Trials on run G's placement, tree steps
without the repairs, four threads:

.. code-block:: text

   trial                                   skew   min    p10    median  p90    max    buffers  depth
   run G as built                          81.3   357.5  371.3  397.0   417.8  438.8  1,761    8-13
   series buffers                          59.4   411.5  418.1  431.3   438.7  470.9  2,598    10-15
   offsets read before edits, with trims   53.1   409.8  414.7  424.8   431.3  462.8  2,528    10-15
     same, before the port step            30.2   409.6  414.1  424.0   430.0  439.7  2,511    10-14
   without the size trims                  61.1   411.5  416.6  428.3   436.6  472.5  2,517    10-14
     same, before the port step            29.7   411.3  416.3  427.7   434.8  441.0  2,511    10-14

Moving copies onto later nets of the tree was tried first and rejected: the
added wire loaded the shared nets, and one variant left 370 registers
without a clock. Stepping the last buffer's size gained nothing, so the
flow leaves it out. On this tree all of the excess over 31 ps came from the
port step, which then still clocked 400 to 470 registers up to 25 ps late
(40 ps after a move). The full tree stage with the repairs and the old port
step gave 53.0 ps, setup -54.5 ps after repair (run G -45.6 ps) and hold
-17.2 ps after repair (run G +15.0 ps), on the L1 input captures
``u_seq.d00_data`` that the port step had moved about 30 ps late. The mean
arrival rose from 397.0 to 424.1 ps, which costs about 2.7 ps more of the
derates between branches. Run J builds the tree on run I's placement with
the balance step, the 15 ps port step and the port split together.

Runs I and J after the tree
---------------------------

Run I is the request port RTL with recovery over the whole design at the
start of the tree stage, the port split and the 15 ps port step, and no
clock gate balance. Run J is run I's placement through the tree with the
balance step added (commit 7db0371). Both read the same recovered netlist
(3,079 cells resized; the step is deterministic).

.. code-block:: text

   figure (SS, placement parasitics)        run H          run I          run J
   clk skew (ps)                            -              136.7          55.3
   clk arrival min / p10 / median / p90     -              341 / 380 / 411 / 433   438 / 444 / 455 / 461
   clk arrival max (ps)                     -              477.9          493.2 (u_port_gate branch)
   tree buffers, depth                      -              1,826, 7-13    2,762, 10-15
   port registers after the port step       -18.6..+29.3   -66.2..+30.8   -12.2..+39.2
   setup after the stage's repair (flow)    -45.6 ps, 976  -29.6 ps, 645  -28.0 ps, 586
   hold after repair (15 ps margin)         not met        -28.3 ps, not met   +15.0, met (3,333 buffers)
   own timing: WNS, TNS                     -53.3, -15.95 ns   -          -28.95, -6.45 ns
   d01 / d02 after the tree (ps)            -              +134.2 / +135.8     +137.7 / +137.0
   stage spread after the tree (ps)         191.5          165.8          166.6
   tree stage run time                      22:40          49:53          44:42

On run J the quad port paths after the tree are ``lookup_tile[0]`` -16.7 ps
(run H -21.4 ps), the port gate copies' enable -8.5 ps at worst (run H
-32.4 ps), and both outputs met (``flt_req_ready`` +15.3 ps,
``flt_rsp_valid`` +27.9 ps). The balance took the skew from 136.7 to 55.3 ps
on the same placement; p10 to p90 is 17 ps. The tail above is the response
port gate's branch, which the port step's gate copy moves took to 39 ps
after the mean; the step now undoes such moves (commit 367090c, run K). The
SRAM clock pins now sit 10 to 32 ps before the mean.

The recovery over the whole design did not lower d01 and d02: it stopped on
its own limit and resized cells elsewhere. It now works on their fan-in
alone (commit 367090c). On run I's placement, by hand on two threads, that
took 78 s for 270 cells and left d01 and d02 at +10.9 and +67.2 ps, spread
73.3 ps at placement.

Run K: recovery on the d01 and d02 fan-in, and the port step's undo
-------------------------------------------------------------------

Run K is run I's placement through the tree on the flow of commit 367090c.
In the flow, the recovery on the fan-in of d01 and d02 resized 747 cells in
about 15 minutes (by hand on two threads it had resized 270 in 78 s, so the
result depends on the thread count). The port step then undid the gate copy
moves (3) and kept every port register within 11.2 ps of the mean.

.. code-block:: text

   figure (SS, placement parasitics)        run J               run K
   clk skew (ps)                            55.3                38.5
   clk arrival min / p10 / median / p90     438 / 444 / 455 / 461   441 / 446 / 454 / 462
   response port gate branch (ps)           460.8 to 493.2      443.6 to 465.4
   port registers after the port step       -12.2..+39.2        -10.2..+11.2
   setup after the stage's repair (flow)    -28.0 ps, 586       -37.8 ps, 830 (u_port_gate copy enable)
   end TNS after the stage's repair         -6.3 ns             -11.1 ns
   hold after repair (15 ps margin)         +15.0, met          -5.7 ps on a scan input, not met
   d01 / d02 after the tree (ps)            +137.7 / +137.0     -17.1 / +47.0
   stage spread after the tree (ps)         166.6               93.5 (d08 -37.4, d06 +56.1)
   tree stage run time                      44:42               40:59

Run K brings the skew and the stage spread close to their limits, and
costs setup: without the gate copy moves the response gate's enable from
``flt_rsp_ready`` fails again (-37.8 ps), and the recovery took d01 below
zero, past the 100 ps that the raised uncertainty was meant to keep. The
enable is one INVx1 driving eight gate copies (208 ps of slew on run H), so
the next step there is a stronger enable tree rather than skew. The
recovery's target needs a margin that holds, for example a Vt swap of our
own that stops at a slack figure.

Global routing of run I
-----------------------

Run I's global routing (no gate balance) had no overflow (M2 55.1%, M3
45.9%, 1,072,665 um of wire). Its repair on the global routing
parasitics, at both corners, ended as follows:

.. code-block:: text

   setup  final |  WNS -17.162 ps  end TNS -3,860.7 ps  597 endpoints  u_unquant.d08_data[203]
   hold   final |  +15.002 ps (margin met), 454 hold buffers in the last pass

The stage took 56 minutes 46 seconds and peaked at 5.3 GB. This is the best
setup figure of any run so far at global routing, on a tree without the
gate balance (skew 136.7 ps).

Run K's global routing was started at the end of the session and stopped
in its repair. It had no overflow (1,072,192 um of wire). At iteration 3,260
of the repair, about 20 minutes in, setup stood at -50.5 ps on
``g_lane[1].u_lane.d11_rounded[3]`` (end TNS -24.2 ns, 1,690 endpoints),
where run I stood at -18.5 ps (-13.7 ns) at the same iteration. The tree of
run K is 46 ps later on the mean than run I's (454.1 against 408.1 ps), all
of it in unshared balance buffers, which the derates charge on every path
between branches; that accounts for about 5 ps, and the rest is not yet
explained. The flow that closes setup best so far is therefore run I's,
and the balance step's cost at global routing must be read before it is
kept.

Not run
-------

- Detailed routing of runs G to K.
- Global routing of run J, and the end of run K's.
