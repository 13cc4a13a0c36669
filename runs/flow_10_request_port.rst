Runs G, H and I: the request port change, recovery and the port paths
=====================================================================

The machine that held run F was replaced, so every build of this record
started from an empty build folder on the committed flow, eight threads per
stage. The new machine builds about twice as fast: synthesis to detailed
placement took 21 minutes 28 seconds on run G against 52 minutes on run F.

- Run G: run F's RTL (f4d8190) on the flow of commit 8c85cac, to the tree.
- Run H: the request port change (commit e771f52) on the same flow, to the
  tree.
- Run I: the same RTL with area and leakage recovery after placement and the
  port split and port step limits after the tree (commit 1babc1a).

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

Not run
-------

- Global and detailed routing of runs G and H.
- The effect of the port split and the 15 ps port step on hold and on the
  input paths, and of recovery after the tree: run I.
