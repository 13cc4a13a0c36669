Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, against 909 ps.
A dash means that the stage reached does not give the figure. Area is the
standard-cell area from synthesis without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - first synthesis
     - 639b997
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 17,451
     - 158,665
   * - first global placement
     - 639b997
     - global placement
     - -400 (decode stages)
     - not recorded
     - -
     - not run
     - -
     - 17,451
     - 158,665
   * - first detailed placement
     - 639b997
     - detailed placement
     - -223
     - -230
     - -10 ps, 74 endpoints, no tree
     - not run
     - -
     - 17,451
     - 158,665
   * - CI variant
     - c831233
     - global placement, no timing-driven modes, about 19 min
     - not meaningful
     - -
     - -
     - not run
     - -
     - 17,433
     - 158,408

   * - placement after the timing changes
     - c831233
     - detailed placement
     - -619 (d01)
     - -15.9 (773 endpoints)
     - -10 ps, 76 endpoints, no tree
     - not run
     - -
     - 17,447
     - 158,827

   * - global placement with the d01 table
     - aa5a24e
     - global placement, before repair
     - -122 (d08)
     - not recorded
     - -
     - not run
     - -
     - 17,343
     - 157,693

   * - run A, detailed placement, replicas merged
     - d4f3806
     - detailed placement
     - -47.0 (request port)
     - -4.40
     - -
     - not run
     - -
     - 17,343
     - 157,687

   * - run B, detailed placement, replicas kept
     - d4f3806 with f13bb2c's synthesis
     - detailed placement
     - -46.8 (request port)
     - -1.95
     - -
     - not run
     - -
     - 17,413
     - 158,195

   * - run C, detailed placement
     - 1d5f376 with b9798d4's flow
     - detailed placement
     - -25.3 (request port)
     - -1.11
     - -
     - not run
     - -
     - 17,391
     - 157,838

   * - run A, clock tree
     - d4f3806
     - clock tree, setup and hold repair
     - -138 (block gate enable)
     - -26.2
     - +12.6 ps, 10,640 hold buffers
     - not run
     - -
     - 17,343
     - 157,687

   * - run A, routed and streamed, whole sign-off run
     - d4f3806
     - GDS, two detailed routing passes
     - -144 (sign-off, SS, block gate enable)
     - -46.1
     - met in both modes at every corner
     - 0 at global route
     - 7,365 router violations, 390 shorts at LVS
     - 17,343
     - 157,687
   * - run D, placement
     - 8c0f401
     - detailed placement
     - -25.3 (own timing, ideal clocks)
     - -2.90
     - -
     - not run
     - -
     - 17,348
     - 158,257
   * - run D, clock tree
     - 8c0f401
     - clock tree, setup and hold repair
     - -45.0 (own timing, placement parasitics, u_req.port_issued)
     - -9.38
     - -24.9 ps at SS, own timing
     - not run
     - -
     - 17,348
     - 158,257
   * - run D, routed and streamed, whole sign-off run
     - 8c0f401
     - GDS, two detailed routing passes, no repair after global routing
     - -91.9 (sign-off, SS, d06 to d07)
     - -23.7
     - -26.6 ps at FF, 72 endpoints
     - 0 at global route
     - 4,857 router violations, 208 shorts at LVS
     - 17,348
     - 158,257
   * - run E, placement
     - bb6c4e7
     - detailed placement
     - -7.8 (own timing, ideal clocks, d11); flow's repair -2.7
     - -
     - -
     - not run
     - -
     - 17,768
     - 160,824
   * - run E, clock tree
     - bb6c4e7, flow dfd9c20
     - clock tree, setup and hold repair
     - -47.4 (own timing, placement parasitics, u_req.port_owned_astc[1])
     - -10.1
     - +20.3 ps at SS, own timing; repair reached its 15 ps margin
     - not run
     - -
     - 17,768
     - 160,824
   * - run E, global routing
     - bb6c4e7, flow dfd9c20
     - global routing with repair; stopped in the stock recovery step (STA-0103), run again with flow/grt_recover.tcl
     - -53.4 after the repair (global routing parasitics, u_req.port_owned_astc[1]), 1,165 endpoints
     - -15.9
     - repair reached its 15 ps margin (108 buffers)
     - 0
     - -
     - 17,768
     - 160,824
   * - run F, placement
     - f4d8190, flow 4aed65a
     - detailed placement
     - -2.7 (own timing, ideal clocks, d09); flow's repair -7.16
     - -
     - -
     - not run
     - -
     - 17,692
     - 161,008
   * - run F, clock tree
     - f4d8190, flow 4aed65a
     - clock tree, setup and hold repair (6,531 hold buffers)
     - -43.5 (own timing, placement parasitics, u_req.port_owned_plain[1])
     - -7.24
     - repair ran to its margin; not read after it
     - not run
     - -
     - 17,692
     - 161,008
   * - run G, clock tree
     - f4d8190, flow 8c85cac
     - clock tree, setup and hold repair; stopped in global routing
     - -45.6 (flow's repair, u_req.port_owned_plain[1]), 698 endpoints
     - not read
     - repair reached its 15 ps margin (5,603 hold buffers)
     - not run
     - -
     - 17,692
     - 161,008
   * - run H, clock tree
     - e771f52, flow c2e307b without recovery
     - clock tree, setup and hold repair; stopped in global routing
     - -53.3 (own timing, placement parasitics, g_lane[1].u_lane.d10_weight[33]); ideal clocks at placement -5.2
     - -15.95
     - -30.8 ps at FF on u_req.u_output.ready_seen, which repair could not reach
     - not run
     - -
     - 17,740
     - 160,132
   * - run I, clock tree
     - e771f52, flow db6ef43
     - recovery over the whole design, clock tree, setup and hold repair; global routing started
     - -29.6 (flow's repair, g_lane[2].u_lane.d09_tap_product[65]), 645 endpoints; skew 136.7 ps
     - -6.45 (flow's end TNS)
     - -28.3 ps on a fill buffer scan input, margin not met
     - not read
     - -
     - 17,740
     - 160,132
   * - run J, clock tree
     - e771f52, flow 7db0371, run I's placement
     - clock gate balance, clock tree, setup and hold repair
     - -28.0 (flow's repair), 586 endpoints; own timing -28.95; skew 55.3 ps
     - -6.45 (own timing)
     - +15.0 ps margin met (3,333 hold buffers)
     - not run
     - -
     - 17,740
     - 160,132
   * - run I, global routing
     - e771f52, flow db6ef43
     - global routing with repair
     - -17.2 (flow's repair, global routing parasitics, u_unquant.d08_data[203]), 597 endpoints
     - -3.86 (flow's end TNS)
     - +15.0 ps margin met
     - 0
     - -
     - 17,740
     - 160,132
   * - run K, clock tree
     - e771f52, flow 367090c, run I's placement
     - recovery on the d01 and d02 fan-in, clock gate balance, clock tree, setup and hold repair
     - -37.8 (flow's repair, u_port_gate copy enable), 830 endpoints; skew 38.5 ps; stage spread 93.5 ps
     - -11.1 (flow's end TNS)
     - -5.7 ps on a scan input, margin not met
     - not run
     - -
     - 17,740
     - 160,132
   * - run I, routed
     - e771f52, flow db6ef43
     - detailed routing to convergence (1 h 52 min, 12 threads, peak 47.6 GB); sign-off before the ECO stage
     - -16.9 (sign-off, u_unquant.endpoints[516]), 13 endpoints; skew 132.5 ps; stage spread 152.3 ps
     - -0.09 (sign-off)
     - met at every corner (+1.9 ps at FF)
     - -
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 17,740
     - 160,132
   * - run L, clock tree
     - e771f52, flow of run K with the balance held by launched slack (not committed), run I's placement
     - recovery on the d01 and d02 fan-in, balance, clock tree, setup and hold repair; global routing repair stopped at iteration 1,800 (-52.8 ps, end TNS -16.0 ns, against run I's -28.4 ps and -24.0 ns there)
     - -22.9 (flow's repair, u_part.d07_fields[396]), 353 endpoints; skew 116.2 ps
     - -2.90 (flow's end TNS)
     - +15.0 ps margin met
     - 0
     - -
     - 17,740
     - 160,132

   * - run M, routed (clean checkout)
     - e771f52, flow 3349da3 (run I's flow with the ECO stage's clock leaf step)
     - a clean checkout's ``make signoff``: synthesis to detailed routing (eight passes, 1 h 58 min, 12 threads, peak 48.0 GB), ECO repair
     - -20.8 (ECO stage, routed parasitics), 0.0 after its repair (estimated on new nets)
     - -0.14 (ECO stage, routed)
     - +2.9 ps at FF routed, +15.0 after the ECO's repair
     - 0
     - 0 (router)
     - 17,740
     - 160,132
   * - run M, ECO routed
     - e771f52, flow d37de01
     - the ECO's routing in its own session (five passes, 1 h 11 min, 12 threads, peak 46.8 GB), fill, figures, GDS; whole sign-off run: SIGNOFF FAIL, 24 checks passed
     - -3.6 (sign-off, u_extract.d03_raw[130]), 3 endpoints; 9 clock pins over 60 ps at TT
     - -0.005 (sign-off)
     - met at every corner (+11.5 ps at FF)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 17,740
     - 160,122
   * - run M, Vt swap
     - e771f52, flow 63f528a
     - Vt swap on the routed database (9 cells to SLVT, no routing), GDS; ``make signoff``: SIGNOFF OPEN, 27 checks passed, open: clock slew at TT; hand-off views; release run
     - +2.3 (sign-off); 7 clock pins at 60.9 ps at TT; skew 132.2 ps; stage spread 132.6 ps
     - 0
     - met at every corner (+11.5 ps at FF)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 17,740
     - 160,122

   * - run N, long leaf
     - e771f52, flow b943e34 (run M's stages to detailed routing)
     - ECO stage with the long-leaf rule (one leaf driver moved 33.9 um), its routing (five passes, 49 min of router time, peak 46.3 GB), figures, Vt swap; finish and sign-off by ``make signoff``
     - +2.8 (sign-off); no clock pin over 60 ps at TT (46.7 ps); skew 132.2 ps; stage spread 132.0 ps; SIGNOFF PASS
     - 0
     - met at every corner (+9.6 ps at FF)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 17,740
     - 160,122
   * - run O, ECO under make
     - e771f52, flow 549f433 (run M's stages to detailed routing)
     - ``make signoff`` in run M's build folder with the ECO results set aside: extraction, ECO repair, routing (five passes, 57 min of router time, peak 46.3 GB), figures, Vt swap, finish, sign-off, measurements, scan flush and views; final database the same file as run N's
     - +2.8 (sign-off); no clock pin over 60 ps at TT (46.7 ps); skew 132.2 ps; stage spread 132.0 ps; SIGNOFF PASS
     - 0
     - met at every corner (+9.6 ps at FF)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 17,740
     - 160,122
   * - run P, stage balance
     - e771f52, flow 5de0010 (run O to the ECO's figures)
     - Vt swap step with the stage balance (2,926 fan-in cells of d01 and d02 to RVT), finish, sign-off, measurements, scan flush and views by ``make signoff``
     - +2.8 (sign-off); stage spread 37.9 ps; skew 132.2 ps; SIGNOFF PASS
     - 0
     - met at every corner (+9.2 ps at FF)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 17,740
     - 160,122
   * - run Q, build from an empty folder
     - e771f52, flow f584845 to the tree, then 105df40 (the ECO's pin access check; no stage input before the ECO changed)
     - ``make signoff`` from an empty folder, stopped 20% into the third pass of detailed routing (35,005 and 4,698 violations after the first two, as run I) when the work was landed; the tree stage and the repair at global routing repeated run I's figures, the router's first pass too (35,005)
     - -17.162 (global routing repair, 597 endpoints)
     - -3.861 (global routing repair)
     - +15.002 ps after the repair at global routing (454 hold buffers), as run I
     - 0
     - 4,698 after the router's second pass
     - -
     - 160,128
   * - run R, run Q carried on
     - e771f52, flow 2e70615 from detailed routing (run Q's stages to global routing kept), 2cbef67 from the ECO stage
     - ``make signoff`` in run Q's folder: detailed routing in six passes as run I (35,005 / 4,698 / 3,642 / 116 / 6 / 0; peak 47.5 GB, least available memory 120 MB), the ECO stage as the clean build of v1.1, its routing stopped with DRT-1231 on the same pin; traced to the router's first-pass regions, fixed, and the ECO stage run again: 29,343 pins on 23,255 nets laid anew, first two passes without DRT-1231 (33,793 and 3,536 violations), stopped in the third pass when the work was landed
     - +0.7 (the ECO's repair, estimated)
     - 0.0 (the ECO's repair)
     - +15.0 ps at FF after the ECO's repair
     - 0
     - 0 after detailed routing
     - -
     - 160,128
   * - run S, run R carried on
     - e771f52, flow c7d61ea from the ECO stage (run Q's stages to global routing and run R's detailed routing kept)
     - ``make signoff SIGNOFF_RUN_FLAGS=--record`` in run R's folder: the ECO's repair as before, 703 pins on 690 nets laid anew by the class points, the ECO's routing in eight passes without DRT-1231 (4,631 / 1,859 / 1,828 / 6 / 3 / 2 / 2 / 0; 1 h 55 min; peak 47.5 GB, least available memory 172 MB), Vt swap (7 cells), finish, sign-off run: SIGNOFF PASS, 28 passed; scan flush passed
     - +2.0 (sign-off)
     - 0
     - +11.6 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 19,990.6
     - 160,128
   * - run T, a new clone
     - 2a5dc15 (two-lane block spacing, sRGB ASTC alpha with 0x80, scan_en free in shift mode)
     - ``make signoff SIGNOFF_RUN_FLAGS=--record`` from an empty folder in one go, 3 h 28 min of stages: detailed routing in seven passes (35,152 first, 53 min, peak 47.5 GB), 611 nets laid anew by the class points, the ECO's routing in five passes without DRT-1231 (1 h 0 min, peak 47.6 GB, least available memory 142 MB), Vt swap (118 cells); sign-off run: SIGNOFF FAIL, 25 passed; failed: crossings, slack, electrical
     - -14.4 (sign-off, 151 endpoints); 14 pins over the slew limit at FF
     - -0.931
     - +7.4 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 19,995.0
     - 160,187
   * - run U, run T carried on
     - 2a5dc15, flow 6a4307e from the ECO stage (run T's stages to detailed routing kept)
     - ``make signoff SIGNOFF_RUN_FLAGS=--record`` in run T's folder: the ECO stage's early launch (55 registers clocked one level up), repair to 15 ps of setup margin (+15.1 ps estimated), the ECO's routing in seven passes (47 min), Vt swap (6 cells); sign-off run: SIGNOFF FAIL, 27 passed; failed: clocks (4 clock pins of moved registers over 60 ps at TT, up to 145.9 ps)
     - +2.2 (sign-off)
     - 0
     - +7.7 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 20,001.2
     - 160,187
   * - run V, run T carried on
     - 2a5dc15, flow a652005 from the ECO stage
     - the same with the early launch's slew rule (47 registers moved), repair to +7.8 ps estimated, the ECO's routing in seven passes (52 min, least available memory 359 MB), Vt swap (91 cells); sign-off run: SIGNOFF PASS, 28 passed; scan flush passed
     - +2.0 (sign-off)
     - 0
     - +8.1 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 20,000.8
     - 160,187
   * - run W, run T carried on
     - 5aaf7a0 (spacing assertions restated across a core reset; netlist unchanged), checkout 62e4ab1
     - ``make flow-synth`` (Yosys again, netlist byte for byte run T's, every later stage kept), then ``make signoff SIGNOFF_RUN_FLAGS=--record``; sign-off run: SIGNOFF PASS, 28 passed, figures as run V's; scan flush passed
     - +2.0 (sign-off)
     - 0
     - +8.1 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's routing and drc checks); LVS clean
     - 20,000.8
     - 160,187

Records
-------

- ``flow_01_first_synthesis.rst``: cells by unit against the plan, ABC script.
- ``gp_01_first_placement.rst``: worst path per decode stage at global
  placement, and the RTL changes that followed.
- ``place_02_timing_changes.rst``: the same table after those changes, the
  d01 priority chain that they introduced, and its fix.
- ``flow_02_first_detailed_placement.rst``: the same netlist after setup
  repair and detailed placement, and the flow faults that its checks found.
- ``flow_03_placement_after_rtl_fixes.rst``: the placement of
  ``place_02_timing_changes.rst`` taken to detailed placement, the flow's
  checks on it, and the layout picture.
- ``flow_04_ci_variant.rst``: what the CI variant leaves out, its time
  against the full flow, and how each of its checks was seen to fail.
- ``flow_05_placement_of_the_table_rtl.rst``: the d01 table RTL placed with
  and without kept replicas, the worst path per decode stage, and the request
  port path that binds.
- ``flow_06_first_clock_tree_and_routing.rst``: the clock tree design, its
  latencies, the block gate enable that it exposed, hold repair, global and
  detailed routing of run A.
- ``signoff_01_first_whole_run.rst``: every check of the first whole
  sign-off run, with the class of each failure.
- ``flow_07_run_d_to_gds.rst``: the frozen RTL from synthesis to GDS (run
  D), the two RTL changes that run A called for, the clock gate copy size,
  clock arrival by branch, global routing layers and the router's count.
- ``signoff_02_run_d.rst``: the whole sign-off run of run D, timing by mode
  and corner, and the own scripts on the same layout.
- ``route_01_density_and_router_memory.rst``: pin, cell and routing usage
  maps of run D against the router's markers, one-site padding, two global
  placement settings, the router's memory by thread count, and sign-off's
  routing and drc checks run to the end on run D.
- ``flow_08_run_e.rst``: the RTL re-spin after freeze through placement, the
  tree and global routing, with the stage table at placement.
- ``flow_09_run_f.rst``: the narrowed replicas through placement and the
  tree, the port step's overshoot, the ECO stage timed on run D, and area
  and leakage recovery measured on run E's tree.
- ``flow_10_request_port.rst``: run G on a new machine, the request port
  change placed and after the tree (run H), recovery after placement with
  RVT, and the port split after the tree.
- ``flow_11_run_i_routed.rst``: run K's stalled repair traced to the clock
  gate balance, run I's detailed routing to convergence and the router's
  memory, the ECO stage's repair on routed parasitics, and the whole
  sign-off run and own measurements on the routed database.
- ``flow_12_clean_build.rst``: run M, a clean checkout's build of the
  committed flow: stage times, detailed routing and its memory, the clock
  leaf step of the ECO stage on the tree and on the routed database, the
  ECO's routing and its memory, the first sign-off run on it, the Vt swap
  step, and the sign-off run, measurements and release run on the final
  database.
- ``flow_13_long_leaf.rst``: run N, the ECO clock step's long-leaf rule on
  run M's routed database, how its sessions were run, and its sign-off.
- ``flow_14_make_eco.rst``: run O, the ECO stage, the Vt swap and the whole
  sign-off run under make's own control on run M's routed database, and
  the release run on its final database; run P, the stage balance in the
  Vt swap step.
- ``flow_15_build_from_empty.rst``: the clean build of v1.1 that stopped
  with DRT-1231 in the ECO's routing, the router's source on that error,
  the ECO stage's pin access and its check, and run Q, a build from an
  empty folder with the stage table and the machine's memory, synthesis
  and pin access repeated, and the router's first pass against runs I
  and M.
- ``flow_16_run_r.rst``: run R, run Q's folder carried on through detailed
  routing and the ECO stage, DRT-1231 traced to the router's first-pass
  regions in an incremental routing, the ECO's fix and its check, and the
  ECO's routing with it.
- ``flow_17_run_s.rst``: run S, run R's folder carried on with the
  regions' check judged on every access point of a pin's class, the ECO's
  routing to convergence, the sign-off run (SIGNOFF PASS), the stage table
  with memory, and what was tried on the router's variation. Layout
  picture ``layout_final_s.png``.
- ``flow_18_run_t.rst``: run T, the two-lane, sRGB alpha and scan_en mends
  built from an empty folder in one go, its stage table with memory, the
  setup and slew misses at sign-off and their path, the scan_en slacks in
  shift mode, and the tests of the mends. Layout picture
  ``layout_final_t.png``.
- ``flow_19_runs_u_v.rst``: runs U and V, run T's build folder carried on
  with the ECO stage's early launch and margins: the launch registers of
  run T's failing paths, the trial repairs, run U's clock slew misses and
  the slew rule that followed, run V's sign-off (SIGNOFF PASS), its stage
  times and memory, and the scan_en slacks. Layout picture
  ``layout_final_v.png``.
- ``flow_20_run_w.rst``: run W, the restated spacing assertions on run V's
  layout: the netlist against runs T and V, the content stamp of the
  netlist, the sign-off run (SIGNOFF PASS) and what ran beside it, and the
  new whole-block unit case before and after the mend.
