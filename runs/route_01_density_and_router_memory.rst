Routing study on run D: where the router works, padding and router memory
========================================================================

Run D's detailed routing left 35,632 violations after its first pass (11,727
of them end-of-line keep-out on M2) and 4,857 after the second, which took 68
minutes on 14 threads and peaked at 47.8 GB. Before the next build we looked
for the cause on run D's own databases, tried the fix that the first reading
suggested, and measured what sets the router's memory. Every experiment
started from run D's files (RTL 8c0f401), in a scratch work folder, with the
committed flow files of the time.

Maps
----

``make measure-density`` (``scripts/measure/density_map.py``) bins a
database at 5 um and writes three pictures and a table: signal pins per um2,
cell density, global routing usage (guide length times the layer's pitch over
the bin's area, from the guides that global routing stores) and the router's
markers from ``5_route_drc.rpt``.

.. code-block:: text

   database 5_1_grt.odb (run D), 45 x 38 bins, 181,803 cells
   pins per um2: mean 16.68, max 26.44
   cell density: mean 0.553, max 0.976
   global routing usage, mean/95th percentile/max: M2 0.58/0.81/1.00, M3 0.44/0.70/0.94,
       M4 0.29/0.70/0.95, M5 0.14/0.54/1.50, M6 0.07/0.41/1.49, M7 0.01/0.04/0.45
   bins with M2 usage over 0.8: 93 of 1398
   markers 4857 (after the second pass)
   correlation of pins and markers by bin: 0.333
   correlation of cell density and markers by bin: 0.265
   correlation of global routing usage and markers by bin: 0.497

Pin density is even across the core, so it does not single out the places
where the router fails. The markers follow global routing usage. The most
used bins, and most of the markers, lie in the partition and integer-sequence
unit (``u_part``, 35 to 65 um east, 105 to 120 um north) and in two patches
of the unquantizer (80 to 110 um east, at 40 and at 145 um north). Their cell
density is ordinary (0.48 to 0.70): the wide field selects of these units
ask for more wire than their area gives. ``runs/congestion_d.png`` is the
usage map and ``runs/markers_d.png`` the marker map (north up, 5 um a pixel
square, blue low and red high).

.. image:: congestion_d.png

Cell padding in detailed placement
----------------------------------

One site of padding on each side was applied to run D's tree database by
detailed placement, then global routing (no repair) and the first detailed
pass ran on six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Padding of one site
   * - detailed placement: average and largest move
     - -
     - 0.5 um, 26.5 um (HPWL +13% before mirroring)
   * - global routing wire length (um)
     - 1,073,082
     - 1,176,132
   * - M2 demand at global routing
     - 360,488 (54.7%)
     - 374,636 (56.8%)
   * - first detailed pass, violations at 30%
     - 6,871
     - 7,139
   * - router memory at 30%
     - 31.3 GB (14 threads)
     - 29.9 GB (6 threads)

Padding added wire and no relief, as the maps had suggested, and the pass was
stopped at 30%. Padding is not in the flow.

Global placement settings
-------------------------

Run D's global placement ended with the placer's own congestion estimate at
0.966 against its target of 1.01 and inflated only 0.05% of the cell area:
the placer does not see the hot spots, because its estimate does not read
the layer adjustments of ``flow/grt.tcl``.

- Layer adjustments read before global placement, with
  ``-routability_use_grt``: the placer stopped after 12 minutes with a
  floating-point exception (signal 8) inside ``repair_design`` during
  timing-driven placement. No result.
- Target congestion 0.90 (``-routability_target_rc_metric 0.90``): final
  congestion 0.966 and 0.16% inflation, the same placement in effect. The
  run then stopped at the end of global placement with ``EST-0104
  inconsistent parasitics state`` in the new scan port buffer step, which
  inserted buffers after the stitching had edited the database directly. The
  step now estimates parasitics again before it inserts them, and so does
  the clock tree step after the chain reorder.

Neither setting is in the flow. Relief for ``u_part`` and the unquantizer
patches has to come from the placement of those units (padding or a density
limit on their cells alone); that is not tried yet.

Router memory
-------------

.. list-table::
   :header-rows: 1

   * - Point of the first pass
     - 14 threads (run D)
     - 6 threads (padding run)
     - 6 threads, ``glibc.malloc.arena_max=2``
   * - 10%
     - 15.8 GB, 2 min 2 s
     - 14.0 GB, 4 min 20 s
     - 14.3 GB, 7 min 1 s
   * - 20%
     - 26.4 GB, 4 min 3 s
     - 25.1 GB, 9 min 7 s
     - stopped
   * - 30%
     - 31.3 GB, 6 min 44 s
     - 29.9 GB, 16 min 23 s
     - stopped
   * - end of pass
     - 41.2 GB (peak 43.6 GB), 44 min 46 s
     - stopped
     - stopped

The router's memory grows with the share of the design that it has routed
and hardly with its threads: six threads saved 1.3 to 1.8 GB against
fourteen and took 2.1 to 2.4 times as long. Two malloc arenas saved nothing,
so the growth is not allocator fragmentation. Run D's peak of 47.8 GB in
its second pass is therefore what this design needs in the router, at any
thread count, and the machine's 48 GB does not hold it with room to spare.
The thread count of detailed routing is chosen for time, and the records
give the peak of each routed run.

What was not run
----------------

- No experiment was routed past 30% of the first pass.
- Padding or a density limit on ``u_part`` and the unquantizer cells alone.
- The router's memory with fewer violations to repair (a placement with less
  congestion), which is the one lever on memory that the figures leave open.

Sign-off's routing and drc checks on run D
------------------------------------------

Both checks had been stopped unfinished in every whole run so far. Here they
ran to the end on run D's routed database and GDS, side by side with ``-j 6``
and the configuration's patience of 4, while other work shared the machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Time
     - Result
   * - routing
     - 3,390 s (56.5 min)
     - 4 of 29 items pass: no open among 176,725 signal nets, nothing outside the die or above M7; 4,323 markers from the checker's own run in 25 rule items (Lef58EolKeepOut M2 1,968, Metal_Spacing M3 685, Lef58SpacingEndOfLine M2 413, Short M2 205, EolKeepOut M4 209 and M3 171, cut spacing V3 111), and 360 shorts traced
   * - drc
     - 3,076 s (51.3 min)
     - 3 of 8 items pass (the GDS holds every wire, via and cell of the database, and the deck ran 258 rules); on 88 of the die's 437 windows, 81 markers in 5 rules that stock blocks never break (M4.S.2 36, M4.AUX.3 26, M4.S.1 14, V4.S.1-2-3 4, M2.S.6 1), and 59,242 in 16 rules that stock blocks break too, which are not judged

The routing check's classes are the router's own, so a routed database with
a clean router report is what it needs. The drc check finds far fewer
markers than the router, mostly on M4, where the router's patches and bends
meet the deck's rules. A whole sign-off run should plan about an hour for
these two checks on six jobs.
