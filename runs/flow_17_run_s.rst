Run S: the ECO's routing with every access point of a pin's class, run R's folder carried on
=========================================================================================

Run S is run R's build folder carried on (``runs/flow_16_run_r.rst``), so
its stages up to detailed routing are run Q's and run R's: run Q began
from an empty folder at commit f584845 and run R routed it at 2e70615.
Run S ran ``make signoff SIGNOFF_RUN_FLAGS=--record`` again in that folder
at commit c7d61ea, from 02:56:49 on 2026-12-23, on the same machine (15
cores, AMD EPYC family 23 model 1, 48,330 MB), with a 16 GB swap file on
as a safety net. Commit c7d61ea changes the ECO stage's scripts, whose
content stamp covers extraction, the ECO's repair and its routing, so make
ran those again on run R's routed database and went on from there. Run S
is therefore not a build in one go, and nothing of it is a release.

The change
----------

Run R's ECO routing laid anew every kept net that touched a pin in a
region of the router's first three passes holding none of the pin's
preferred access points: 29,343 pins on 23,255 nets, about 40% of the
nets, which made the ECO's routing about as long as the first detailed
routing. The router's rule, as its source reads (``FlexDR_init.cpp``,
``initNet_term_helper``), is wider: a pin that a kept wire brings into a
region gets every access point of its class (the cell's pin access index)
that lies inside the region, and only a pin with none stops it with
DRT-1231.

OpenROAD's Tcl gives a pin's preferred point only, and its Python gives a
master pin's table of classes only as a pointer to a C++ vector of
vectors. ``flow/eco_access_regions.py`` reads that table with ctypes, on
the block that the ECO's routing session writes after its pin access, and
stops unless the preferred point of every pin on a wired net is found in
its class. Read in a session of its own on run R's ECO placed database
(the first routing's points), it found 578,202 preferred points in their
classes and listed 703 pins on 690 nets in 53 s, among them the pin of
the v1.1 failure:

.. code-block:: text

   u_unquant.g_index\[1\].d07_window_index_rep\[31\]$_DFFE_PP_/SE  net41049  95760 129105  95769,129105 95805,129105 ... 96741,129105 ...  0

The wire ends on the region edge at 95.760 um; the pin's class has its
first point 9 nm to the right, in the next region.
``flow-eco-access-test`` gained a fourth bad input, a preferred point
taken from another master's pin; on gcd the reading stopped with
``eco_access_regions: the preferred point of _271_/A is not in its class
0; the pin access table was not read right``, and the other three cases
stopped the check as before. On txd the test has not run.

The ECO stage
-------------

The extraction and the ECO's repair repeated run R's figures (the same
routed database and the same repair scripts):

.. code-block:: text

   ECO repaired slow setup 0.7 ps tns 0.0 ps hold 24.8 ps tns 0.0 ps
   ECO repaired fast setup 121.7 ps tns 0.0 ps hold 15.0 ps tns 0.0 ps
   ECO cells new or resized 382, held 173560 (threshold swaps 7)
   ECO nets rerouted 704, wires destroyed 324

The ECO's routing
-----------------

The routing session's pin access took 7 min 59 s (489 s with its
writes). The pin lists and the check before routing:

.. code-block:: text

   ECO pin access: 0 pins on kept wires with a moved cell or point, their 0 nets laid anew; 0 pins to route without a point
   eco_access_regions: 703 pins touched by a kept wire in a region without any of their points; 578202 preferred points found in their classes
   ECO pin access: 703 pins touched by a kept wire in a first-pass region without any of their points, their 690 nets laid anew
   eco_access_regions: 0 pins touched by a kept wire in a region without any of their points; 571830 preferred points found in their classes
   ECO pin access check: 0 pins on kept wires with a moved point, 0 pins to route without one, 0 pins touched by a kept wire in a region without their point

Each reading (the block written, read by OpenROAD's Python, the list read
back) took about a minute.

The router then converged in eight passes, with no DRT-1231, in 1 h 54 min
51 s of its own time (19 h 47 min of CPU on 12 threads):

.. code-block:: text

   pass         1      2      3    4    5    6    7    8
   violations   4,631  1,859  1,828  6    3    2    2    0
   elapsed      34:53  42:41  18:21  (the last five 18 min together)

Its peak was 47,541.6 MB in the second pass (the router's own figure),
and the machine's least available memory 172 MB at 04:16:21, in the
second pass, with nothing else running; the swap file was not used. Against run R's
first version of the step, which laid 23,255 nets anew, the first pass
left 4,631 violations instead of 33,793 and took 34 min 53 s instead of
44 min 48 s; the second took about as long (42 min 41 s against 44 min 32
s), since the router's first three passes visit every region of the block
whether it keeps wires or not. The whole ECO routing here was 1 h 55 min;
run M's ECO routing, which kept most wires, took 1 h 11 min on a faster
machine (five passes, 2,229 / 1,763 / 1,749 / 14 / 0).

After the routing
-----------------

The figures session on the ECO's routed database, then the Vt swap and
the balance step:

.. code-block:: text

   ECO final slow setup -1.8 ps tns -3.3 ps hold 22.7 ps tns 0.0 ps
   ECO final fast setup 125.3 ps tns 0.0 ps hold 11.6 ps tns 0.0 ps
   ECO clocks final: mean 387.1 ps (SS) 233.4 ps (FF); port registers 593 from -15.2 to +25.6 ps; worst leaf slew at SS 50.7 ps, 0 leaves over 80 ps
   ECO swap: 7 cells given their SLVT twin, 0 swaps undone
   ECO balance before: d00 +22.5, d01 +121.0, d02 +135.5, d03 +4.8, d05 +41.2, d06 +28.1, d07 +12.5, d08 +4.2, d09 +13.9, d10 +5.6, d11 +14.3
   ECO balance after: d00 +22.5, d01 +40.6, d02 +40.3, d03 +4.2, d05 +41.2, d06 +27.9, d07 +12.5, d08 +4.2, d09 +13.9, d10 +5.6, d11 +14.3
   ECO after slow setup 2.0 ps tns 0.0 ps hold 22.4 ps tns 0.0 ps
   ECO after fast setup 125.3 ps tns 0.0 ps hold 11.6 ps tns 0.0 ps

Sign-off
--------

The sign-off run (8 jobs, 3,742 s to its last check) on the final
database:

.. code-block:: text

   SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack 2.0 ps, hold slack 11.6 ps, 43,763 timed
endpoints, wire length 813,236 um, cell area 19,990.6 um2, power 39.357
mW. The run wrote these into the folder's ``runs/signoff.csv``; that file
is not committed, since it belongs to the release. The project's own
measurements beside it: stage balance 39.2 ps within 90.9 ps, decode
latency 16 cycles for all 47 blocks, 493 replica bits in 30 copies,
SLVT 7.0% of 173,942 cells, outline 55.40% utilization, four-state reset
0 unknown samples of 1,346, and the clock tree FAIL at 132.4 ps of skew
against 31.0 ps (pending, as before). The scan flush passed (``8 chains
of 10616 flip-flops flush``).

``make signoff`` then wrote the hand-off views (``make handoff``, ended
08:09): the timing models within 1.1 ps (SS), 1.5 ps (TT) and 1.3 ps
(FF) of flat timing (``compare_liberty``: PASS at each), ``check_lef:
PASS``, ``handoff failures: PASS 10 of 10 as expected``, and ``latency
report: PASS decode 16 cycles for 47 codes, bench figures within limits``.
Sizes: GDS 207.5 MB, LEF 95.4 kB, Liberty 497.4 to 498.8 kB, netlists
21.7 and 38.7 MB, SPEF 255.9 MB per corner. The views are not committed.
``make signoff`` ended with ``make: *** [Makefile:74: signoff] Error 1``,
and the only failed target in its log is ``measure-clock-tree``, the
clock tree row that stays pending; the scan flush failure runs gave
``scan_flush_failures: 12 passed, 0 failed``.

Stage table
-----------

``make -f mk/flow.mk flow-times FLOW_MEMORY=build/memory.log`` in the
folder. The stages to global routing are run Q's and were not sampled
(the tool says so for each of them and fails); detailed routing is run
R's; the rest is run S's (8 threads, routing 12):

.. code-block:: text

   stage                      elapsed  peak MB threads least free MB swap MB
   3_3_place_gp               0:11:44     2748       8             -       -
   3_4_place_resized          0:04:11     1781       8             -       -
   3_5_place_dp               0:02:35     1662       8             -       -
   4_1_cts                    1:15:29     3454       8             -       -
   5_1_grt                    1:26:39     5181       8             -       -
   5_2_route                  2:46:37    47493      12           120       0   (run R)
   5_2_route_rc               0:01:45      717       8         45997       0
   5_2_route_eco              0:05:38     6096       8         41784       0
   5_2_route_eco_route        2:08:23    47541      12           172       0
   5_2_route_eco_figures      0:05:29     4377       8          3954       0
   5_4_route_swap             0:15:19     5989       8         41693       0
   6_1_fill                   0:00:27     1116       8         41693       0
   6_report                   0:13:46     5444       8         42296       0
   6_1_merge                  0:00:36     1156       -         43332       0
   total                      8:47:33    47541                   120    2958

The total's swap figure is run R's: a CI dry run beside run R's ECO
routing. On this machine a build from an empty folder would thus take
about 8 h 50 min of stages, then the sign-off run (about an hour with the
measurements and the scan flush beside it) and the views.

What run S shows and what it does not
-------------------------------------

- The ECO stage went through on a routed database other than run M's (the
  router's result of runs I, Q and R), and the stages after it to the
  sign-off run and the scan flush went through with it.
- It is not a build from an empty folder in one go: the folder was built in
  three sittings (runs Q, R and S) across commits f584845, 2e70615 and
  c7d61ea, whose stamps kept each earlier stage. It is not a release.
- ``flow-eco-access-test`` has not run on txd.
- The router's variation (run M's 34,951 violations in its first pass and
  eight passes against 35,005 and six on runs I, Q, R and the clean build
  of v1.1) is still not explained. What was tried this time: the route
  settings of run M's flow (3349da3) and of run I's (db6ef43) and of v1.1
  (f584845) are the same (``flow/route.mk`` differs in comments only,
  ``flow/grt.tcl`` and ``flow/config.mk`` not at all). On gcd, two
  routings and a third with glibc's AVX2 and FMA code paths turned off
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``) wrote the same DEF byte
  for byte. Run M's stage times (placement 11 min, tree 48 min, routing
  1 h 58 min) lie between those of this machine and of the machine of the
  clean v1.1 build, so run M may have run on a third kind of processor;
  that is a guess from times, as no record names run M's processor. The
  same test on txd's first pass (about an hour with the whole machine's
  memory) has not run.

CI
--

A dry run of ``.ci/run`` at commit c7d61ea on a clean clone with an empty
HOME passed in 25 min 58 s, with run S's scan flush failure runs and its
hand-off views beside it; over the 20-minute budget because of them (the
CI run of the last landing took 19 min 38 s).

Layout
------

``make -f mk/flow.mk flow-image`` on the final database (north up):

.. image:: layout_final_s.png
