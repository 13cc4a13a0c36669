Run M: a clean build of the committed flow, with clock leaves mended in the ECO stage
=====================================================================================

The build folder of every earlier run was gone at the start of this work, so
nothing could be resumed from run I's routed database. This record is run
M, a clean checkout's ``make signoff``: a new clone of the repository with an
empty ``build/``, started at commit 29c6049 (the flow of run I, commit
db6ef43, with comment changes only). While global routing ran, the clone was
moved to commit 3349da3, which adds the clock leaf step to the ECO stage
(``flow/eco_clocks.tcl``), then to 3644b5c, which runs the measurements
and the scan flush beside the sign-off run, and at the end to d37de01,
which splits the ECO stage into three sessions (below). Neither changes an input of a
stage before the ECO: the content stamps of ``mk/flow.mk`` left synthesis,
placement, the tree and global routing as built, and the ECO stage, whose
stamp covers ``flow/eco.tcl``, ``flow/eco_clocks.tcl`` and
``flow/extract.tcl``, ran with the new step. To take up the new
``make signoff`` recipe, the first ``make`` was stopped once detailed
routing had started; the router's own make finished alone, and ``make
signoff`` was started again in the same clone, where every stage up to
routing was up to date.

Stage times
-----------

``make -f mk/flow.mk flow-times`` in the clone (8 threads, detailed routing
12):

.. code-block:: text

   stage                      elapsed  peak MB threads
   1_2_yosys                  0:04:05     1152       -
   1_synth                    0:00:21     1039       8
   2_1_floorplan to 2_4_pdn   0:01:12     1432       8
   3_1 to 3_3 (placement)     0:11:05     2748       8
   3_4_place_resized          0:03:36     1780       8
   3_5_place_dp               0:02:12     1663       8
   4_1_cts                    0:47:50     3462       8
   total to the tree          1:10:29     3462

   5_1_grt                    0:49:32 (from the tree's end to the router's start)
   5_2_route                  1:57:54    47984      12

Global routing's stage time is read from the file dates, because the first
``make`` was stopped after it; its log is complete.

Detailed routing
----------------

The router converged in eight passes: 34,951, 4,878, 3,638, 178, 4, 1, 1
and 0 violations, 1 h 50 min 21 s of its own time (1 h 57 min 54 s with
pin access and the database writes), 19 h 7 min of CPU on 12 threads. Its
own peak was 46.9 GB and time's 48.0 GB. At 10% of the second pass the
machine had 3.7 GB left, so a 16 GB swap file was added by hand as a safety
net (16:18, during the second pass). Sampled once a minute to the end, the
kernel used none of it, and the least memory left was 859 MB, in the second
pass. The file stayed on through the ECO stage below and was removed at
18:46. Routing thus fits the machine's 48.3 GB at 12 threads, by under a
gigabyte at its worst.

The run repeats run I
---------------------

Every figure read so far equals run I's (``runs/flow_10_request_port.rst``,
``runs/flow_11_run_i_routed.rst``), as a fixed thread count should give:

.. code-block:: text

   figure                                        run I          this build
   port registers after the tree stage's step    -66.2..+30.8   -66.2..+30.8 ps (mean 408.1 ps)
   setup after the repair at global routing      -17.162 ps, 597 endpoints, end TNS -3,860.7 ps   the same
   hold after that repair                        +15.002 ps     +15.002 ps

The router does not repeat run I exactly: its first pass left 34,951
violations against run I's 35,005, and it took eight passes against run I's
six, with the same global routing database figures on both.

The clock leaf step, tried on the tree
--------------------------------------

Before the routed database existed, ``flow/eco_clocks.tcl`` was tried on
this build's ``4_cts.odb`` in a session of its own, with placement
parasitics (so its slews and arrivals are estimates, and the clock slew
failure of run I's routed database does not show):

.. code-block:: text

   before    port registers 593 from -66.3 to +30.8 ps of the mean 408.1 ps (SS);
             worst leaf slew at SS 77.0 ps
   step      13 port registers moved to a leaf near the mean, 21 early registers
             of u_seq.d00_data given one or two BUFx2 each
   after     port registers from -28.6 to +25.1 ps; worst leaf slew 73.6 ps

The first version let a port clock buffer's leaf (a BUFx2 with one register)
take 21 registers, which put its slew at 97.2 ps; leaves now take at most
four registers, and only leaves driven by the tree's buffer sizes take any.
With the slew limit lowered to 14 ps to drive every branch of the step
(389 leaf drivers stepped up, 51 registers moved off leaves, 171 registers
buffered) and no parasitics estimate set, as in the ECO, the step and the
ECO's ``repair_design`` after it ran without the resizer's EST-0104, which a
session with placement estimates raises when a cell swap precedes a buffer.

The ECO stage on the routed database
------------------------------------

Extraction of the routed database took about 2 minutes. The ECO stage's own
log, with both corners reading the SPEF by name:

.. code-block:: text

   routed     SS setup -20.8 ps, TNS -142.7 ps; hold +24.9 ps
              FF setup +116.6 ps; hold +2.9 ps
              4 pins over the slew limit, no capacitance miss
   clocks     mean 387.0 ps (SS), 233.4 ps (FF); port registers 593 from
              -54.0 to +38.5 ps; worst leaf slew at SS 110.6 ps, 2 leaves
              over 80 ps
   step       51 registers moved off the 2 overloaded leaves; 1 port
              register moved toward the mean; 21 registers of
              u_seq.d00_data given two BUFx2 each; 4 registers of
              u_req.flt_rsp_data at +31.2 to +33.7 ps with no leaf near
              the mean within reach (inside sign-off's 45.45 ps)
   repaired   SS setup 0.0 ps, TNS 0; hold +24.9 ps
              FF setup +122.0 ps; hold +15.0 ps
              no slew or capacitance miss (estimated on new nets)
   377 cells new or resized (15 of them Vt swaps), 700 nets to route again,
   324 wires destroyed; repair_design 51 s, setup repair 49 s, hold 26 s

This routed database differs from run I's (setup -20.8 ps here against
-16.9 ps, 4 slew pins against 30), because the router did not repeat.

Its detailed routing keeps every net that still has its wires through the
first three passes (the router's incremental mode) and routes the rest, but
it still ran pin access (6 minutes) and a first pass over the whole block,
which took about 26 minutes, as long as the full route's, and left 2,265
violations. Memory went from 9.7 GB at the start of routing to 26.8 GB at
10% of the first pass, 41.3 GB at 20% and 47.3 GB at 30%, more than the
full route at the same point (5.1 GB at its start), because this session
also holds the timing graph and both corners' parasitics. From then on the
kernel kept the process at about 46.5 to 47.5 GB by moving up to 3.3 GB of
it to the swap file, and the machine's free memory stood under 1 GB in 40
of the minute samples. The second pass was at 70% with 1,979 violations
after 19 minutes when this routing was stopped by hand at 18:45, since it
could not end before the work had to be landed, to try the split below.

The ECO stage is now three sessions (commit d37de01): the repair, which
writes ``5_2_route_eco_placed.odb`` with the guides of its incremental
global routing; the routing and fill cells, in a session that reads only
that database (``flow/eco_route.tcl``); and the figures on a new
extraction (``flow/eco_figures.tcl``). It was tried at once on run M, with
no swap file: the repair session gave the same figures as above, line for
line, and wrote its database about 5 minutes 20 seconds after it started; the routing session
ran pin access in about 6 minutes and then, against the routing in the
repair's session:

.. code-block:: text

   memory                     in the repair's session    in its own session
   at the start of routing    9.7 GB                     4.8 GB
   first pass 10%             26.8 GB (1:42)             21.8 GB (1:24)
   first pass 20%             41.3 GB (4:47)             36.8 GB (4:06)
   first pass 30%             47.3 GB (7:34), swapping   43.2 GB (6:44), 4.0 GB left

It was stopped there at 19:06 so that the work could be landed. The routing
in the repair's session needed up to about 50.5 GB (47 GB resident and
3.3 GB in swap) after 30%, so its own session should need about 45.5 GB,
within the machine's memory by about 2 GB; that has not been seen yet.
Neither the routing session nor the figures session has run to its end.

Not run
-------

- The ECO's routing to the end, the finish, and so the whole sign-off run,
  the measurements, the scan flush and the hand-off views of run M. A
  kept build folder lets ``make signoff`` go on from the ECO stage.
- The routed layout and congestion pictures of run M: an openroad session
  beside the router would have taken the memory that the router needed.
