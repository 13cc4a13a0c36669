Run R: DRT-1231 found in the router's regions, and the ECO's routing laid out round it
======================================================================================

Run R is run Q's build folder carried on. Run Q (``runs/flow_15_build_from_empty.rst``)
began from an empty folder at commit f584845 and was stopped in its third
pass of detailed routing. Run R ran ``make signoff
SIGNOFF_RUN_FLAGS=--record`` again in that folder, at commit 2e70615, from
20:49:13 on 2026-12-22 on the same machine (15 cores, AMD EPYC family 23
model 1, 48,330 MB). The content stamps of every stage up to global routing
are the same at f584845 and 2e70615, so make kept run Q's databases up to
``5_1_grt.odb`` and began again with detailed routing. Run R is therefore
not a build in one go, and nothing of it is a release.

Detailed routing
----------------

``flow-times`` with the memory samples of ``make signoff`` (12 threads):

.. code-block:: text

   stage                      elapsed  peak MB threads least free MB swap MB
   5_2_route                  2:46:37    47493      12           120       0

Six passes, 35,005 / 4,698 / 3,642 / 116 / 6 / 0 violations: the passes of
run I and of the clean build of v1.1, and run Q's first two again. The
first pass took 39 min 6 s, with a CI dry run beside it from 21:10 to
21:36; the second 58 min 6 s. The router's peak was 47,493 MB, and the
machine's least available memory 120 MB at 22:21:21, in the second pass,
with nothing else running; the 16 GB swap file was not used. This machine
holds the router with no room to spare.

The ECO stage repeated the clean build of v1.1 figure for figure
(``5_2_route_eco``, 8 min 3 s, peak 6,099 MB):

.. code-block:: text

   ECO routed slow setup -16.9 ps tns -109.6 ps hold 24.4 ps tns 0.0 ps
   ECO routed slew 30 capacitance 0
   ECO clocks routed: mean 386.7 ps (SS) 233.2 ps (FF); port registers 593 from -54.0 to +38.3 ps; worst leaf slew at SS 109.8 ps, 2 leaves over 80 ps
   ECO clocks: 51 registers moved off overloaded leaves, 0 leaf drivers one size up, 1 port registers moved toward the mean, 21 early port registers given clock buffers
   ECO repaired slow setup 0.7 ps tns 0.0 ps hold 24.8 ps tns 0.0 ps
   ECO repaired fast setup 121.7 ps tns 0.0 ps hold 15.0 ps tns 0.0 ps
   ECO cells new or resized 382, held 173560 (threshold swaps 7)
   ECO nets rerouted 704, wires destroyed 324

The ECO's routing with the preferred-point check
------------------------------------------------

The ECO's routing session of 2e70615 ran the router's pin access on the
ECO's placed database (9 min 35 s) and compared every pin's preferred
access points with those that ``flow/eco.tcl`` recorded on the routed
database:

.. code-block:: text

   ECO pin access: 0 pins on kept wires with a moved cell or point, their 0 nets laid anew; 0 pins to route without a point

Its first pass then stopped between 60% (20 min 21 s, 46.1 GB) and 70%, as
the clean build of v1.1 had:

.. code-block:: text

   [ERROR DRT-1231] Pin u_unquant.g_index\[1\].d07_window_index_rep\[31\]$_DFFE_PP_/SE does not have access point

The router's threads went on after the error, and the session was stopped
by hand at 00:22.

The cause
---------

What the database shows (read with OpenROAD from ``5_2_route_eco_placed.odb``):

- The SDFHx1 stands at (95.526, 129.060) um, R0, as after the first
  routing. Its scan enable pin has an M2 shape from 0.211 to 1.229 um along
  the cell at y 0.036 to 0.054 um, and M1 shapes at both ends. Its
  preferred access point is (1215, 45) from the cell's origin on M1, at
  (96.741, 129.105) um, the same as after the first routing.
- Its net, ``net41049`` (47 pins), keeps its wires, since the ECO did not
  touch it. One of them is an M2 segment that ends at (95.760, 129.105) um
  on the pin's M2 shape, at its left end, with no via there.
- The global routing cells are 570 database units (0.57 um) wide and begin
  at 0. The gridline at 95.760 um is cell line 168, which is 24 times 7.

What the router's source says (``FlexDR.cpp``, ``FlexDR_init.cpp``): its
first three passes run in regions of 7 by 7 cells, from cell 0, then 5,
then 2 (offsets 0, -2 and -5), and when the database has routed nets those
three passes keep the wires of every net that has them. At the start of a
region, a kept net brings every pin that one of its wire points or vias
inside the region (the edges count) lies on, and the router gives each
such pin the access points that lie inside the region. A pin with none
stops it with DRT-1231.

So the region of the first pass that ends at line 168, from 91.770 to
95.760 um, takes the scan enable pin through that wire end on its edge, and
holds none of the pin's access points, which lie at the pin's right end in
the next region. Nothing that the ECO changed takes part. The first
routing laid that wire end on the edge of one of its own first pass's
regions, where the net crossed the edge, and took pins from the global
routing's pin places in that pass, not from wires; its later passes had
their edges elsewhere. The ECO's first pass has the first routing's region
edges again and takes pins from the kept wires. The preferred-point check
could not see it, since no point moved.

The fix
-------

Commit 2cbef67 (specification, "Pin access of the ECO's routing"):

- ``eco_access_regions`` (``flow/eco_common.tcl``) lists every pin of a
  standard cell that a point of a kept wire of its net touches (inside the
  pin's box) in a region of any of the three grids that holds none of the
  pin's preferred points, and ``flow/eco_route.tcl`` destroys those nets'
  wires, so that the router lays them anew from the ECO's guides and takes
  their pins from the global routing. The report
  ``5_2_route_eco_access.rpt`` lists them.
- ``eco_access_check`` stops the stage before the routing if such a kept
  wire is left.
- ``make -f mk/flow.mk flow-eco-access-test`` has a third bad input, the
  ECO's placed database with those wires kept.

Only preferred points are known to the database, so a pin that another of
its points would serve is counted too. Run read-only on run R's ECO placed
database (with the routed database's preferred points, which the pin
access left unchanged), it took 130 s and listed 29,343 pins on 23,255
nets, among them:

.. code-block:: text

   u_unquant.g_index\[1\].d07_window_index_rep\[31\]$_DFFE_PP_/SE  net41049  {95760 129105}  {{96741 129105}}  0
   u_unquant.g_index\[4\].d07_window_index_rep\[31\]$_DFFE_PP_/SE  net41047  {85545 141516}  {{84573 141525}}  -5

the first the pin of the error, the second one that the third pass (offset
-5) would have met. On gcd, all three bad inputs stopped the check with the
cell's name (region: ``_496_/CI (net _005_) touched at 3069 5823, points
{2745 5823}, region grid offset -2``; moved: ``_271_/Y``; cleared:
``_300_/Y``). On txd, ``flow-eco-access-test`` has not run.

Commit 6f8c501, before the cause was found, made the ECO's routing rule
answer DRT-1231 by routing again with no wire kept (``ECO_ROUTE_RELAY=all``,
every net laid anew from the ECO's guides). On gcd that relay routed all
429 nets to no violation in four passes. On txd it has not run; it would
cost about a full detailed routing. ``flow-times`` lists a stopped session
followed by the relay, and fails on a failed stage without one (tried on
made-up logs: both cases).

The ECO's routing with the fix
------------------------------

Started at 00:24 on 2026-12-23 with commit 2cbef67 in the same folder; make
ran the extraction and the ECO's repair again, since their stamp holds the
ECO scripts.

.. code-block:: text

   ECO pin access: 0 pins on kept wires with a moved cell or point, their 0 nets laid anew; 0 pins to route without a point
   ECO pin access: 29343 pins touched by a kept wire in a first-pass region without their preferred point, their 23255 nets laid anew
   ECO pin access check: 0 pins on kept wires with a moved point, 0 pins to route without one, 0 pins touched by a kept wire in a region without their point

The first pass went past the point of the error and ended with 33,793
violations in 44 min 48 s (peak 44.7 GB); the second ended with 3,536 in
44 min 32 s (peak 45.4 GB), against 2,265 and 1,979 on run M's ECO
routing, which kept most wires. No DRT-1231 was raised in either. A CI
dry run beside the first pass drove the kernel to put 2,958 MB in the swap
file. The third pass, the last whose regions the check covers (offset -5),
was past 50% at 02:31 (3,153 violations at 30%, no DRT-1231) when the
routing was stopped by hand so that this work could be landed. So the ECO's routing has not
ended, and run R has no final database, sign-off run, measurements, scan
flush or views. Laying 40% of the nets anew makes the ECO's routing about
as long as the first detailed routing (the first two passes together 1 h
29 min here), against 57 min for run O's whole ECO routing.

The router's variation
----------------------

Four detailed routings of the same global routing figures at 12 threads,
on three machines (run I, the clean build of v1.1, run Q's first two
passes and run R), gave the same passes; run M's gave 34,951 and eight
passes. Run R adds one more repeat and nothing on run M's cause, which is
not found. The ECO stage no longer rests on a particular routed database
in the way that stopped v1.1: the regions' check reads the wires that it
is given.

CI
--

Dry runs of ``.ci/run`` on clean clones with an empty HOME: commit 6f8c501
passed in 25 min 46 s with run R's first pass of detailed routing beside
it, and commit 2cbef67 in 26 min 26 s with the ECO's routing beside it.
Both are over the 20-minute budget because of the routing beside them; on
this machine with nothing else running, 9021950 took 20 min 58 s.
