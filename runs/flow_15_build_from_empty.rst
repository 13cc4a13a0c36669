Run Q: a build from an empty folder, and pin access in the ECO stage
====================================================================

Release 1.1 (run P) rests on run M's stages up to detailed routing, kept
in a build folder across later commits. A clean checkout of v1.1 (commit
f584845) built from an empty folder with ``make signoff`` on a 15-core,
48 GB machine did not get through. This record gives what that build
reported, the change to the ECO stage that followed, and run Q, a new
build from an empty folder, as far as it got before this work was landed.

The clean build of v1.1
-----------------------

Its folder is not on this machine; the figures are those that the build
reported. Stage times from ``flow-times`` (8 threads, routing 12):

.. code-block:: text

   stage                  elapsed   peak MB
   1_2_yosys              0:02:27     1,152
   3_3_place_gp           0:05:43     2,750
   4_1_cts                0:34:12     3,457
   5_1_grt                0:38:15     5,186
   5_2_route              1:10:05    46,790
   5_2_route_eco          0:02:57     5,906
   5_2_route_eco_route    stopped at 0:18:59, 45,856

Its detailed routing converged in six passes (35,005 / 4,698 / 3,642 / 116
/ 6 / 0 violations), the passes of run I. Its ECO stage read ``ECO routed
slow setup -16.9 ps tns -109.6 ps hold 24.4 ps`` with 30 slew pins, the
figures of run I's ECO stage, moved 51 registers off two overloaded clock
leaves, buffered 21 early port registers, inserted 337 hold buffers, and
ended at ``ECO repaired slow setup 0.7 ps`` and 15.0 ps of hold at FF, with
382 cells new or resized. Its routing then stopped at 70% of its first
pass, 2 h 59 min after ``make signoff`` started, with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_unquant.g_index\[1\].d07_window_index_rep\[31\]$_DFFE_PP_/SE does not have access point

In the ECO's placed database that SDFHx1 stood at (95.526, 129.060) um,
R0, one site from each of ``u_unquant.cell46165`` and
``u_unquant.cell45995``. The least available memory of that machine was
940 MB, in the second pass of detailed routing.

DRT-1231 and the ECO stage
--------------------------

What the router's source says: at the start of each region of a pass, the
router takes for each net the pins that it must reach there. A net whose
wires it keeps (the incremental mode of the ECO's routing, for every net
that the ECO did not touch) brings the pins that those wires touch inside
the region. Each such pin is given the access points of its pin access
that lie inside the region, and a pin with none stops the router with
DRT-1231. A kept wire meets its pins at the access points of the first
routing's pin access, and the ECO's routing computes pin access afresh.

What was tried here, on the platform's small design (gcd, routed by the
stock flow, 1,183 pins): a cell moved by two sites had both its pins'
preferred access points moved, from (45, 45) to (27, 81) and from
(117, 45) to (135, 81) database units from its origin; the pin access of
the unchanged design, run twice, gave every pin the same point.

What run Q shows of the failing pin, on its global routing database,
which so far repeats that build (below): the SDFHx1 stands at the same
place, (95.526, 129.060) um, R0, and ``u_unquant.cell46165`` (NAND2x1,
95.148 to 95.472 um) and ``u_unquant.cell45995`` (OA21x2, 96.930 to
97.308 um) are already its neighbours there, one site away on each side.
The ECO did not place them; the flow's own placement left those gaps, and
its routing reached the pin. On that placement the router's pin access
gives the scan enable pin its preferred point at (1215, 45) on M1, at the
cell's right end, 0.16 um from the right neighbour. The pin's net,
``net41049``, has 47 pins.

What was not done: the ECO stage has not run on this database, so it is
not known whether the ECO moved the pin's preferred point (the net keeping
its wires) or touched ``net41049`` so that it was laid anew. In the second
case the check below would pass and the router could stop again, since for
a net laid anew the router takes the pins of a region from the global
routing's pin regions, which the check does not see. Run Q's routed
database, if its routing repeats run I's to the end as its first pass
did, is the database on which that build stopped, and the ECO stage run on
it settles the question. The change below covers kept wires at a moved
point and pins with no point at all; it does not cover a kept wire joined
at a point other than the preferred one that the new pin access no longer
gives.

The ECO stage now (commits c0591fa and 99cda24, specification section
"Pin access of the ECO's routing"):

- ``flow/eco.tcl`` records every pin's cell place and preferred access
  points from the routed database before it changes anything.
- ``flow/eco_route.tcl`` runs the router's pin access on the ECO's
  placement first, destroys the wires of each net that has a pin whose cell
  or preferred point moved, writes those pins to
  ``5_2_route_eco_access.rpt``, and stops with the pins' names if a pin of
  a standard cell on a net to be routed has no access point or a kept wire
  still meets a moved one. The router then takes those points
  (``-no_pin_access``).
- ``make -f mk/flow.mk flow-eco-access-test`` runs the check on two bad
  inputs made from the ECO's placed database.

The check and its bad inputs were run on the small design only, in the
same scripts with its file names: the check stopped on a cell moved by two
sites under its kept wires (``kept wire, moved access point: _271_/Y (net
_049_) was {4212 1890 MX} {{117 45 M1}}, now {4320 1890 MX} {{135 81
M1}}``) and on a cell whose pins had their preferred points cleared (``no
access point: _300_/Y (net _027_)``). There, after a cell was moved and its
nets' wires destroyed, the check found no pin to flag and the ECO's routing
with ``-no_pin_access`` ended with no violation. On txd neither has run.

Run Q
-----

A new clone of the repository at commit f584845 with an empty ``build/``,
on this machine (15 cores, AMD EPYC family 23 model 1 without AVX-512,
48,330 MB), ``make signoff SIGNOFF_RUN_FLAGS=--record`` from 14:38:35. A
16 GB swap file was added first as a safety net, and the machine's memory
was sampled every 30 seconds. At 15:13:49, during the tree stage, the
clone was moved to commit c0591fa, and later to the commits after it up to
105df40. These change the ECO stage's scripts, which no stage before the
ECO reads, and targets and scripts that the build does not run: the
content stamps of every stage up to routing are the same at f584845 and at
105df40, and the ECO stage would run with the new check. The make that
was running had read the Makefile of f584845, so its sign-off recipe is
the older one, without the memory sampler.

Tools on this machine: ``openroad.bin`` md5 ea1e7aa1c70fe015734c02e6ba753ac9
(26Q2), ``yosys.bin`` f61247d15c5f0cd9d1e5284916bdb836 (0.69+post),
``yosys-abc`` 2975d6da6e31c3ce2e2d44b6333808cf.

Stage table (``flow-times`` with the memory samples; 8 threads, routing
12). Beside the tree stage ran a CI dry run (15:17 to 15:41) and two
syntheses of the same commit (15:48 to 16:08), which lowered the least
free memory there and lengthened the stage:

.. code-block:: text

   stage                      elapsed  peak MB threads least free MB swap MB
   1_2_yosys                  0:04:52     1152       -         45964       0
   1_synth                    0:00:28     1039       8         46880       0
   2_1 to 2_4 (floorplan)     0:01:41     1432       8         46880       0
   3_1 to 3_3 (placement)     0:13:30     2748       8         45191       0
   3_4_place_resized          0:04:11     1781       8         45308       0
   3_5_place_dp               0:02:35     1662       8         46160       0
   4_1_cts                    1:15:29     3454       8         39847       0
   5_1_grt                    1:26:39     5181       8         42776       0
   total to global routing    3:09:33     5181                 39847       0

   5_2_route                  1:55:57    46873      12           821       0   stopped in its third pass

Figures that repeat earlier builds: the tree stage's port step ended with
the port registers from -66.2 to +30.8 ps of the mean arrival 408.1 ps
(before the step -65.3 to +36.9 ps of 407.2 ps), and the repair at global
routing ended at -17.162 ps on 597 endpoints, end TNS -3,860.7 ps, and
hold at +15.002 ps with 454 hold buffers: run I's and run M's figures. Synthesis gave 160,128 instances; two more syntheses
of the same commit on this machine, one in another checkout path, gave the
same netlist byte for byte (md5 2afc1024bc549aee9061cc50881b58b7). The
run table gives 160,132 cells for runs H, I and M; whether that was the
same count was not settled.

The router's pin access on ``5_1_grt.odb`` was run twice more in sessions
of their own at 12 threads (``make -f mk/flow.mk flow-access-repeat``,
with ``ACCESS_REPEAT_AGAINST=none`` and then against the first file),
both beside the flow's detailed routing: the two files of 580,330 pins'
preferred points are the same byte for byte, and the statistics of both
(544 unique instances, 15,894 generated and 12,960 valid via access
points, no pin without one) equal those that the flow's routing printed.

Detailed routing (12 threads) started at 17:48:44. Its pin access took
10 min 22 s, with the repeats above beside it, and its first pass 45 min 5
s, ending with 35,005 violations at 40.8 GB (peak 43.1 GB), as run I's
first pass and that of the clean build of v1.1. Its second pass took 49
min 41 s and left 4,698 violations, run I's figure again, with the
router's peak of 46,873 MB (``time``'s the same) and the machine's least
available memory of 821 MB; the swap file was not used. The routing was
stopped at 19:44:23, 20% into its third pass, so that this work could be
landed.

The router's variation
----------------------

Run I, run M and the clean build of v1.1 gave the same figures through the
repair at global routing. The routers of run I and of the clean build of
v1.1 gave the same six passes (35,005 first), and that build's ECO stage
read run I's routed figures; run M's router gave 34,951 and eight passes,
and its ECO stage read other figures (-20.8 ps, 4 slew pins). Run Q's
router repeated run I's first pass (35,005) on this machine, where that
pass took 45 minutes against run I's 30 and the clean build's routing took
1 h 10 min in all. On this machine the router's pin access repeated
exactly, with another router running beside it. What differed in run M's
routing, from its record: the make that started the router was stopped
once routing had begun, a swap file was added in its second pass, and
trial sessions of the ECO's clock step ran on the tree database while the
routing ran. Which of these, if any, changed its first pass was not
found: repeating the full router on one database takes about two hours and
the machine's whole memory, and was not done.

Whatever the cause, the ECO stage no longer assumes the wires of one
routed database. It was changed so that it does not take the first
routing's pin access for granted, but it has not yet run on a routed
database of txd.

What did not finish
-------------------

Run Q was stopped in detailed routing after 5 h 6 min of ``make
signoff``. It has no routed database, so the ECO stage, its pin access
check, ``make -f mk/flow.mk flow-eco-access-test``, the sign-off run, the
measurements, the scan flush and the views have not run on it, and
release 1.2 does not exist.

On this machine the stages are slower than on the machine of the clean
build of v1.1 (placement 11:44 against 5:43, global routing 1:26:39
against 38:15) and than on run M's (global routing 49:32 there, with
nothing beside it here). Run Q reached detailed routing after 3 h 10 min,
against 1 h 58 min for that build. Scaled from run M's and run O's later
stages, a whole ``make signoff`` here takes about 8 hours of stages,
sign-off run and views, and the release run another half hour. That is longer than the
part of a working session in which a build can run and still be landed,
so the build from an empty folder and release 1.2 are still to come.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit 2659cc9 with an empty
HOME passed in 23 min 21 s, with run Q's tree stage and the syntheses
above running beside it. A second on commit 9021950, after run Q was
stopped and with nothing else running, passed in 20 min 58 s (13 to 14
minutes on earlier commits on the machine of release 1.1).
