Run O: the ECO stage and sign-off under make's own control
=========================================================

Run N reached SIGNOFF PASS, but its four ECO sessions ran outside make, in
a scratch folder, and their results were copied into the kept build folder
with the ECO stage's content stamp written by hand. Run O takes that step
out. In the kept build folder of run M's clean build, the ECO results, the
final database, the ECO and swap stamps, the logs of those stages and the
earlier sign-off, measurement, scan and hand-off folders were moved aside,
and ``make signoff SIGNOFF_RUN_FLAGS=--record`` was run at commit 549f433.

Make rewrote the content stamps of every stage before the ECO and found
them unchanged, so it kept run M's stages from synthesis to detailed
routing (made from a clean checkout with the same flow files) and ran the
rest itself: the extraction, the ECO's repair, routing and figures
sessions, the Vt swap, the finish, the sign-off run, the measurements, the
scan flush and the hand-off views.

Stages
------

``make flow-times`` on the folder (run M's rows to ``5_2_route``, run O's
after it; 8 threads, routing 12):

.. code-block:: text

   stage                      elapsed  peak MB threads
   5_2_route                  1:57:54    46859      12
   5_2_route_rc               0:01:12      717       8
   5_2_route_eco              0:03:48     5904       8
   5_2_route_eco_route        1:02:38    46298      12
   5_2_route_eco_figures      0:02:57     4380       8
   5_4_route_swap             0:02:38     5925       8
   6_1_fill                   0:00:15     1117       8
   6_report                   0:05:42     5566       8
   total                      5:18:02    46859

The ECO's routing took five passes (2,229 / 1,763 / 1,749 / 14 / 0
violations), 57 minutes 12 seconds of router time, and found no antenna
violation. A 16 GB swap file was on as a safety net and memory was sampled
every 30 seconds. The least available memory was 1,254 MB, and the kernel
held between 100 and 796 kB of the swap file from the start of the routing
on. Run N's router took 49 minutes for the same passes; during run O's
routing a unit testbench was built and run beside it.

Every ECO figure equals run N's:

.. code-block:: text

   ECO routed slow setup -20.8 ps tns -142.7 ps hold 24.9 ps tns 0.0 ps
   ECO clocks: leaf driver clkbuf_1_0__f_u_seq.block_clk_clone7 moved 33.9 um to the centre of its registers
   ECO cells new or resized 378, held 173560 (threshold swaps 15)
   ECO final slow setup -5.4 ps tns -6.4 ps hold 21.3 ps tns 0.0 ps
   ECO clocks final: mean 387.1 ps (SS) 233.4 ps (FF); port registers 593 from -14.7 to +25.8 ps; worst leaf slew at SS 51.0 ps, 0 leaves over 80 ps
   ECO swap: 9 cells given their SLVT twin, 0 swaps undone
   ECO after slow setup 2.8 ps tns 0.0 ps hold 21.3 ps tns 0.0 ps

The final database is the same file as run N's: ``6_final.odb`` of both
runs has the SHA-256 sum ac0492f6...b70bf4. The GDS files differ in their
bytes, which we did not trace further.

Sign-off
--------

The sign-off run took 30 minutes on 8 jobs:

.. code-block:: text

   SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.002836 hold_slack_ns=0.009589 ... power_mw=39.359 ...

``runs/signoff.csv`` as written by the run equals the committed one from run
N, line for line. The project's own scripts beside it gave the same
results as on run N:

.. code-block:: text

   stage_balance: FAIL spread 132.0 ps over the limit of 90.9 ps
   latency: PASS 16 cycles for all 47 blocks, limit 16
   replicas: PASS 493 replica bits in 30 copies of 8 registers, 0 cloned bits
   vt_share: PASS SLVT 7.0% of 173938 cells, limit 32%
   outline: PASS frozen outline 222.48 x 185.76 um, utilization 55.40%
   reset_xcheck: PASS 0 unknown samples of 1346
   clock_tree: FAIL clk skew 132.2 ps against 31.0 ps
   scan_flush: PASS, 8 chains of 10616 flip-flops flush

Every failure run of the measurements failed as it should. The layout
picture (``layout_final_o.png``) and the routing usage map
(``congestion_o.png``, ``make measure-density`` on the final database with
no marker file, since the router left none) are of this database. Its
global routing usage at M2 is 0.57 on average and 0.99 at most, with 76 of
1,432 bins over 0.8.

Hand-off views and release run
------------------------------

``make signoff`` went on to the hand-off views of this database, whose
checks gave the same figures as release 1.0: the timing models within
1.1 ps (SS), 1.5 ps (TT) and 1.4 ps (FF) of flat timing, the LEF check
passed, the failure runs failed 10 of 10 as expected, and the latency
report passed. ``make signoff`` ended with status 2, because stage balance
and the clock tree failed.

In the same clone, with runs/signoff.csv as committed,
``signoff run signoff/txd.toml --release`` took 33 minutes 38 seconds on 8
jobs:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1997 s
   SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against ``runs/signoff.csv``. With no open
sign-off item left, the release bars that failed release 1.0 on the clock
slew row pass.

Run P: stage balance in the Vt swap step
----------------------------------------

Stage balance was the last failing measurement besides the clock tree.
On run O, d01 and d02 had +117.2 and +134.9 ps against d09 at +2.8 ps, a
spread of 132.0 ps against 90.9 ps. Their paths need no more speed, and
their cells were already LVT, so the spread is slack that recovery can
spend. Recovery before the tree had been tried three ways (runs E, I and
K, listed in the specification); run K's reached 93.5 ps but its repair
at global routing paid for it. On the routed database no repair follows,
and an RVT twin keeps the LEF geometry, so the Vt swap step (commit
5de0010) now gives the fan-in of a stage over the limit RVT twins, most
slack first, down to 40 ps on every path through a swapped cell.

A trial in a session of its own on run O's swap inputs swapped 2,926 of
3,044 fan-in cells (108 undone). In that session the incremental worst
slack read -569.8 ps after the swaps, where a full timing update gives
+2.8 ps, so the step updates timing in full before its figures.

``make signoff SIGNOFF_RUN_FLAGS=--record`` at commit 5de0010 in the same
build folder redid only the Vt swap (its content stamp changed; 6 minutes
50 seconds against 2 minutes 38 seconds without the balance), the finish
and what follows:

.. code-block:: text

   ECO balance before: d00 +22.7, d01 +117.2, d02 +134.9, d03 +5.3, d05 +40.6, ...
   ECO balance: 2926 of 3044 fan-in cells given their RVT twin, 108 undone at the 40 ps floor
   ECO balance: worst setup 2.8 to 2.8 ps at SS, hold 9.6 to 9.2 ps
   ECO after slew 0 capacitance 0
   SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   stage_balance: PASS spread 37.9 ps within 90.9 ps over 12 stages

.. list-table::
   :header-rows: 1

   * - Figure
     - Run O
     - Run P
   * - d01, d02 worst setup at SS
     - +117.2, +134.9 ps
     - +40.2, +39.9 ps
   * - Stage spread
     - 132.0 ps (d09 to d02)
     - 37.9 ps (d09 to d05)
   * - Setup at SS
     - +2.8 ps
     - +2.8 ps
   * - Hold at FF
     - +9.6 ps
     - +9.2 ps
   * - Power at TT on the workload
     - 39.359 mW
     - 39.354 mW
   * - RVT cells
     - 2,565
     - 5,491

Recovery closed the spread, and no logic moved between stages. The other
measurements are unchanged (latency, replicas, SLVT share 7.0%, outline,
four-state reset and scan flush pass), and the clock tree still fails at
132.2 ps. ``runs/signoff.csv`` is recorded from this run. The wires and
placement are run O's, so its pictures stand for run P too.

Release run on run P
~~~~~~~~~~~~~~~~~~~~

The hand-off views of run P passed their checks with the same figures as
run O's (models within 1.1, 1.5 and 1.4 ps of flat timing at SS, TT and
FF, LEF check, failure runs 10 of 10, latency report). In the same clone at
commit 909d70c, ``signoff run signoff/txd.toml --release`` took 29 minutes
on 8 jobs, beside the end of ``make signoff``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

- A whole ``make signoff`` from an empty build folder through the present
  ECO stage and Vt swap. Runs O and P keep run M's stages to detailed
  routing, whose inputs make found unchanged.
- The integration notes' figures (clock arrivals, power share, scan
  lengths) were not measured again on run P.
