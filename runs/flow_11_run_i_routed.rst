Run I routed: router memory, ECO and sign-off
==============================================

Run I (commit db6ef43, RTL e771f52) was the best run at global routing
(setup -17.2 ps on 597 endpoints after the repair, hold met, no overflow;
``runs/flow_10_request_port.rst``). This record takes it through detailed
routing, the routed ECO stage and finishing with the committed flow files of
that commit, in a worktree checked out at db6ef43, and gives the sign-off
run on the result. It also gives the cause of run K's stuck repair at global
routing.

Run K's repair at global routing
--------------------------------

Run K's setup repair after global routing stood at -50.5 ps for most of its
iterations on one endpoint, ``g_lane[1].u_lane.d11_rounded[39]``. The path
was read on run K's tree database with placement parasitics at SS (own
OpenSTA session, not the flow's report):

.. code-block:: text

   launch  g_lane[1].u_lane.d10_delta[32]  clock at the register 484.9 ps
           through u_gate_d10.u_icg_clone2, behind clock_balance_buffer_384
           and _385 (BUFx4, 56.4 ps between them)
   capture g_lane[1].u_lane.d11_rounded[39] clock at the register 419.0 ps
           through u_gate_d11.u_icg_clone1, no balance buffer
   slack   -15.6 ps after the tree (design WNS -38.7 ps, TNS -11.2 ns in
           the same session)

The clock gate balance brings every early gate copy to the 97th percentile
of the register arrivals, whatever the setup slack of the paths that its
registers launch. Here it made a d10 launch 66 ps later than the d11
capture, and the repair could not take that from a 838 ps data path. This,
not the 46 ps of extra mean latency, is what held run K's repair.

Detailed routing and its memory
-------------------------------

The flow's detailed routing ran on run I's global routing database
(``make -f mk/flow.mk flow-route`` with the global routing result taken as
made), 12 threads, nothing else large on the machine.

The first attempt was stopped by the kernel's out-of-memory killer half way
through the second pass, at 48.9 GB resident (time's peak), on a machine of
48.3 GB with no swap; it had run 55 minutes. The router's memory was then
measured at 10% of the first pass on six threads with two changes, each
against the flow's run (12 threads, 5.0 GB before routing, 15.7 GB at 10%):

.. code-block:: text

   change                                    before routing   at 10%    growth
   jemalloc in place of glibc's allocator    2.2 GB           12.5 GB   10.3 GB
   no maze log (-output_maze left out)       3.6 GB           13.2 GB    9.6 GB

Neither changes the growth, which is the routed design itself (the
allocator and the thread count were ruled out in
``runs/route_01_density_and_router_memory.rst`` too). The second attempt
ran the same command with a 16 GB swap file added to the machine by hand as
a safety net. The kernel swapped out 36 pages (144 kB) over the whole run,
so the route ran in memory, with its peak within about 1 GB of the
machine's size. The swap file was removed again after the run,
and no machine that the project gets back has one,
so the flow's detailed routing does not yet fit the machine with room to
spare; this stays in the routing row of ``signoff/pending``.

.. code-block:: text

   pass   violations   time      memory at end / peak (router's own figures)
   0      35,005       30:11     40.1 / 43.2 GB
   1       4,698       39:50     42.6 / 47.6 GB
   2       3,642       25:07     42.0 / 47.6 GB
   3         116       12:57     41.4 GB
   4           6        3:51     41.4 GB
   5           0        0:14     41.4 GB
   total               1:52:15 (pin access and preparation included), 19 h 37 min of CPU

The router converged with no violation well inside its own iteration
limit, the first routed database of this project that has none. Run D had
stopped after two passes with 4,857. Wire: 812,087 um (M2 177,162, M3
278,194, M4 203,600, M5 95,759, M6 55,051, M7 2,320 um), 1,647,289 vias.

.. image:: layout_route_i.png

The routed ECO stage
--------------------

The flow went on to extraction (5_2_route.spef) and the ECO stage
(``flow/eco.tcl``). Its figures on the routed parasitics, from its own log
(both corners loaded, each reading the SPEF by name):

.. code-block:: text

   routed            SS setup -16.9 ps, TNS -109.6 ps; hold +24.4 ps     FF setup +116.2 ps; hold +1.9 ps
                     30 pins over the slew limit, no capacitance miss
   after its repair  SS setup +0.7 ps; hold +24.8 ps                     FF hold +15.0 ps
                     no slew or capacitance miss (estimated on new nets)
   406 cells new or resized (7 of them Vt swaps), 771 nets to route again, 366 wires destroyed
   repair_design 62 s, setup repair 61 s, hold repair 28 s

Its detailed routing, which repeats pin access and a full first pass over
the block, was stopped after pin access to free the machine for the
sign-off run below; it is the next step. The ECO therefore has no routed
result yet, and the figures after its repair are estimates.

Sign-off of the routed database
-------------------------------

To judge the routed database before the ECO, it was finished outside the
flow's make targets: the stock fill step, ``do-5_route``, ``do-finish`` and
``do-gds`` of the flow scripts, run on a copy of ``5_2_route.odb`` in a work
folder of its own (``build/noeco``), with the committed configuration. The
fill step took 27 s, the final report 9 min 37 s (5.7 GB) and the GDS 34 s.
The whole ``signoff run signoff/txd.toml -j 6 -D work=build/noeco`` took 44
minutes (2,641 s); drc ended after 2,004 s and routing last.

.. code-block:: text

   SIGNOFF FAIL txd (not signed off): 21 passed; failed: routing, drc, lvs,
   slack, clocks, record; open: electrical

``routing``, ``drc`` and ``lvs`` fail only because their pending rows have
nothing left to hold: the routing check, the last to end, found no
violation, the drc check ran on its 88 windows with no marker in the rules
that it judges, and LVS found no short and no open (black-box SRAMs, metal
traced to the cells' pins). These are the first clean routing, DRC and LVS
results of the project. What fails:

.. code-block:: text

   slack       setup at SS -16.9 ps on 13 of 21,542 endpoints (TNS -91.5 ps),
               u_unquant.d08_data[81] to u_unquant.endpoints[516]; hold met at
               every corner (+1.9 ps at FF); output setup met
   electrical  29 pins over the slew limit at SS (29 at TT, 30 at FF), worst
               0.353 ns against 0.32 ns at u_unquant.cell43872/B; the scan
               ports are buffered
   clocks      port registers: u_seq.d00_data[88] at 332.7 ps against a mean
               of 386.7 ps (54.0 ps, limit 45.45 ps), 21 of 593 over;
               clock slew at TT 106.5 ps at u_req.flt_rsp_data[140]/CLK
               against 60 ps, 85 of 10,622 pins over
   record      the figures moved from run D's (runs/signoff.csv), which a
               final run records again

With the pending rows rewritten from this run, ``signoff run --only
slack,clocks,electrical`` on the same database gives all three checks OPEN
(SIGNOFF PARTIAL), so each failing item has its row and no row is left
empty.

The ECO's repair covers the setup and slew rows. The clock rows are new:
run D passed them. They come from run I's tree, which has 132.5 ps of skew
(below), and from the port step after it. The worst port register,
``u_seq.d00_data[88]``, sits on a leaf of the block gate's branch
(``clkbuf_1_0__f_u_seq.block_clk``, BUFx10, 11 sinks) that the port step,
limited to 15 ps, did not move it from. The worst clock slew is at a leaf of
the response gate's fifth copy (``clkbuf_2_1__f_u_req.u_output.port_clk_clone5``,
BUFx12f) that drives 58 sinks, where the gate copy had 32 registers when
the tree was built; the port step moves port registers onto other leaves
and checks their arrival, not the load that a move adds to a leaf (read
from the routed database with an own odb script).

Own measurements on the routed database (``make measure`` with the routed
database and its final-report SPEF):

.. code-block:: text

   stage balance   FAIL  spread 152.3 ps (d09 -16.9 ps, d02 +135.5 ps), limit 90.9 ps
   decode latency  PASS  16 cycles for all 47 blocks
   replicas        PASS  493 bits in 30 copies of 8 registers, none cloned
   SLVT share      PASS  7.0% of 173,562 cells
   outline         PASS  222.48 x 185.76 um, aspect 1.202, utilization 55.40%
   four-state reset PASS 0 unknown samples of 1,346
   clock tree      FAIL  clk skew 132.5 ps (min 330.6, p10 358.8, median 389.9,
                         p90 411.6, max 463.1 ps), limit 31 ps; 1,826 buffers,
                         334 gate copies, depth 7 to 13

Hand-off views from the routed database
---------------------------------------

``make handoff`` was run on the same routed database and sign-off run
(``HANDOFF_RESULTS`` and ``HANDOFF_SIGNOFF`` pointed at them, 4 threads);
these views are therefore the routed database before the ECO stage, and not
signed off.

.. code-block:: text

   view                      size
   GDS                       207.1 MB
   abstract LEF              95.4 kB    check_lef PASS
   Liberty SS / TT / FF      498.8 / 497.9 / 497.4 kB
   netlist, without and with physical cells   21.7 / 38.7 MB
   SPEF SS / TT / FF         255.5 MB each (one set of extraction rules)
   SDC func, shift           4.8 / 3.3 kB
   latency report            PASS, 16 cycles for all 47 codes, bench figures within limits

   Liberty against flat timing (780 arcs a corner, tolerance 5 ps):
   worst difference 1.1 ps at SS, 1.5 ps at TT, 1.3 ps at FF, all PASS
   failure runs (each script on a copy with one fault): 10 of 10 as expected

Figures that rest on the SRAM timing views are estimates, since those views
are typical only.

Scan flush on the routed netlist
--------------------------------

``make scan-flush`` on the routed netlist (``6_final.v`` of the finished
database): PASS, 8 chains of 10,616 flip-flops flush, in about 26 minutes.

A balance held by launched slack (run L, not in the flow)
---------------------------------------------------------

To keep run K's skew without its late launches, the clock gate balance was
changed in a worktree (not committed): a gate copy or leaf takes no more
delay than the worst setup slack at the outputs of its registers, less
10 ps, and a unit whose launched paths fail after a round gives one buffer
back. Run L is run K's flow with that change, from run I's placement, through the
tree stage (41 min 16 s, 3.6 GB) and into the repair after global routing.

.. code-block:: text

   figure (SS, placement parasitics)       run I         run K         run L
   balance buffers                          -             2,511 (run J) 720 in front of 385 of 565 units
   units held by their launched slack       -             -             215 in the first round, 185 in the last
   clk skew after the tree (ps)             136.7         38.5          116.2
   port registers after the port step       -             -10.2..+11.2  -77.2..+19.0
   setup after the stage's repair (flow)    -29.6, 645    -37.8, 830    -22.9, 353 (u_part.d07_fields[396])
   end TNS after the stage's repair (ns)    -6.45         -11.1         -2.90
   hold after repair (15 ps margin)         -28.3         -5.7          +15.0, met (2,190 buffers)

Holding the delay within the launched slack gives the best setup after the
tree of any run so far, but leaves about a third of the units where the
builder put them, so the skew and the port registers stay near run I's: the
queue entry gates, whose registers launch the request port's critical
paths, sit 50 to 60 ps before the mean. It does not meet the clock rows as
it stands; those early units need their paths shortened, or their
registers moved to later branches, before their clocks can be delayed.

Run L's global routing had no overflow (1,073,317 um of wire). Its repair
was stopped at iteration 1,800, about 20 minutes in, so that no run was
left going when the work was landed:

.. code-block:: text

   repair after global routing    start (WNS, end TNS, endpoints)     iteration 1,800
   run I                          -70.3 ps, -48.6 ns, 1,630           -28.4 ps, -24.0 ns
   run L                          -70.9 ps, -30.9 ns, 1,234           -52.8 ps, -16.0 ns

Run L has less total negative slack but a worse worst path, which stood for
hundreds of iterations on ``u_seq.d01_config[168]`` and lane d09 and d11
endpoints: the recovery on the d01 and d02 fan-in, from run K's flow, leaves
d01 with no margin, as it did on run K.

Not run
-------

- The ECO stage's detailed routing, and so ``5_route.odb``, the committed
  flow's finish and a whole sign-off run of the committed flow on run I.
  The ECO's repair took under three minutes; its routing repeats a full
  first pass, which took 30 minutes in the routing above.
- A clean checkout's ``make signoff``: with about five hours to global
  routing and two more to route, it does not fit in one working day beside the work
  that it judges, and routing has no room to spare in memory.
- ``signoff run --record``: ``runs/signoff.csv`` still holds run D's
  figures, which the record check therefore fails.

Next
----

1. The ECO stage's routing on run I's routed database, then the flow's
   finish and a whole sign-off run; then a clean checkout's ``make
   signoff`` of the flow as it now stands.
2. The clock rows: the port registers (54.0 ps) and the clock slew at TT
   (106.5 ps at the response data registers) come from run I's tree. A
   skew target that the balance can meet without late launches, or port
   registers clocked from leaves near the mean, is the next tree change,
   judged at global routing against run I.
3. Stage balance: d02 has 135.5 ps to spare routed; recovery on the d01 and
   d02 fan-in reached the limit in run K but did not hold its margin.
