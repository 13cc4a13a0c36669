Run T: the two-lane, sRGB alpha and scan_en mends built from an empty folder
============================================================================

Run T is a new clone of commit 2a5dc15 with an empty ``build/``, built by
``make signoff SIGNOFF_RUN_FLAGS=--record`` in one go from 19:04:42 on
2026-12-23, on a machine of 15 cores (AMD EPYC family 26 model 2, with
AVX-512) and 48,330 MB, with a 16 GB swap file added first as a safety net.
Commit 2a5dc15 holds the block port's spacing from the lane count, the
two-lane assertions, sRGB ASTC alpha expanded with 0x80 and the shift
constraints that leave ``scan_en`` free. Nothing large ran beside the
routing stages. The tools are those of runs Q to S (``openroad.bin`` md5
ea1e7aa1c70fe015734c02e6ba753ac9, ``yosys.bin``
f61247d15c5f0cd9d1e5284916bdb836).

The build went through every stage without a stop, and the sign-off run
on its final database ended in::

   SIGNOFF FAIL txd (not signed off): 25 passed; failed: crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

So run T is not a release, and there is no release 1.2.

Stage table
-----------

``make -f mk/flow.mk flow-times FLOW_MEMORY=build/memory.log`` (8 threads,
routing 12):

.. code-block:: text

   stage                      elapsed  peak MB threads least free MB swap MB
   1_2_yosys                  0:01:55     1166       -         47122       0
   3_3_place_gp               0:04:59     2758       8         44670       0
   4_1_cts                    0:33:29     3362       8         43549       0
   5_1_grt                    0:28:45     5156       8         41741       0
   5_2_route                  0:53:19    47467      12           323       0
   5_2_route_eco              0:04:35     6107       8         41678       0
   5_2_route_eco_route        1:00:00    47628      12           142     165
   5_2_route_eco_figures      0:02:28     4342       8          4591     165
   5_4_route_swap             0:06:42     5953       8         41783       2
   6_report                   0:05:15     5406       8         42041       2
   total                      3:27:51    47628                   142     165

The other stages took under 2.5 minutes each. The sign-off run followed at
about 22:38 and ended at 22:59 (21 minutes on 8 jobs), with the
measurements and the scan flush beside it, then the hand-off views.

Routing
-------

Detailed routing converged in seven passes (35,152 / 4,798 / 3,547 / 110 /
1 / 1 / 0), 53 min 19 s. The ECO stage laid anew 3 pins on 3 nets for moved
cells and 624 pins on 611 nets touched by a kept wire in a first-pass region
without a point of their class, its check found none left, and its routing
converged in five passes (9,689 / 2,034 / 1,897 / 11 / 0) without DRT-1231
in 1 h 0 min. This netlist differs from runs I to S (160,193 synthesized
cells against 160,122), so its first pass says nothing about the router's
variation between run M and the others.

Timing
------

Setup at SS through the flow:

.. code-block:: text

   step                                         run T                     runs I and Q to S
   after the tree                               -35.9 ps                  not recorded here
   repair at global routing                     -68.1 ps, 1,425 endpoints -17.2 ps, 597 endpoints
   routed, before the ECO                       -60.3 ps, TNS -7,094.8    -16.9 ps, TNS -109.6
   ECO repaired (estimated new nets)            -6.1 ps, TNS -11.3        +0.7 ps
   after the ECO's routing                      -37.0 ps, TNS -1,983.1    -1.8 ps (run S)
   after the Vt swap (118 cells to SLVT)        -14.4 ps, TNS -915.4      +2.0 ps (run S)

The repair at global routing reached -44.6 ps and then ended at -68.1 ps in
its last row, where 3,848 further cells changed threshold. The Vt swap
stopped at ``u_unquant.d08_data[213]``, whose worst path had no LVT cell
left. Sign-off read:

.. code-block:: text

   fail setup/func/SS   -0.014397 ns, u_part.d07_fields[529]/QN to u_unquant.d08_data[213]/D;
                        151 of 21542 endpoints miss, by 0.9306 ns in all
   fail slew/func/FF    14 pins over; worst u_unquant.cell28112/C 0.3246 ns (at most 0.32)
   fail slew/shift/FF   the same 14 pins
   pass hold            +23.5 ps SS, +18.7 ps TT, +7.4 ps FF (both modes)

The worst path is 38 cells of SLVT logic from the partition unit's d07
fields into the unquantizer's d08 registers. Its launch register sits on
the ungated register tree behind five delay buffers at the root (arrival
402 ps at SS), and its capture register behind a clone of the d08 clock
gate (arrival 301 ps), so the path loses about 100 ps to skew. This is the
skew of the pending clock tree row. The layout picture
(``runs/layout_final_t.png``) is close to run S's, with the unquantizer in
two regions on either side of the partition unit.

The ECO's estimate and its routed result differ by 31 ps here against
2.5 ps on run S. Which of the 611 nets laid anew, or of the 491 new or
resized cells, lost it was not traced.

scan_en in shift mode
---------------------

With ``scan_en`` free in shift mode, the worst setup paths of that mode at
every corner start at ``scan_en`` and appear in the sign-off timing report
(``timing/shift/CORNER/setup.rpt``):

.. code-block:: text

   setup/shift/SS   +2.7074 ns, scan_en to u_ring.u_ucode_fifo.storage[1][47]/SE
   setup/shift/TT   +3.5563 ns, the same path
   setup/shift/FF   +3.9694 ns, the same path

Hold in shift mode is +23.5, +18.7 and +7.4 ps at SS, TT and FF on paths
that do not start at ``scan_en``, so every ``scan_en`` path holds at least
that much. No ``scan_en`` hold path is printed in the report, and its own
hold slack was not read.

The same change made ``crossings`` fail in shift mode: the search follows
the functional inputs there now, and ``scan_mode`` carries each reset pin
straight to the registers (``ring_rst_n to u_ring.control_enable``, stage
1 of 2 feeding 298 more). Commit dfd5f49 gives the reset pins an entry of
scheme other in shift mode, and ``signoff run --only crossings`` on run T
then passed 10 of 10 items. The full sign-off run above read the
configuration of 2a5dc15.

Tests of the mends
------------------

- Two lanes: ``tests/unit/lanes`` on the RTL of 832306f failed (blocks taken
  4 cycles apart, then 12 of 12 requests unanswered after 1,000 cycles;
  ``a_quads_in_order`` at the second fill write with assertions on) and on
  2a5dc15 passed 11 of 11 runs, with 25 cycles from a miss's block
  transfer to its response at two lanes and 21 at four and eight.
- sRGB alpha: the top-level vectors of the specification's lock, on the
  RTL of 832306f, failed 8 of 10 bench runs (workload, astc, both stress
  runs, core_reset, ring_reset, ring, invalidate; bc and etc passed); on
  2a5dc15 the bench passed 14 of 14 items, and the changed model makes the
  same vectors byte for byte. The model's cross-checks compare with
  Debian's astcenc 5.2.0 (232 tests pass).
- Sign-off on run T: bench 14 of 14, mutants, coverage (99.95% of lines,
  99.55% of branches), equivalence, the RTL proof, gate-level simulation,
  LVS, DRC, IR drop (2.22%), routing and clocks passed.

Measurements, scan flush and views
----------------------------------

Beside the sign-off run: stage balance PASS (spread 71.5 ps), decode
latency PASS (16 cycles for all 47 blocks), replicas PASS, SLVT share PASS
(8.7%), outline PASS (55.41%), four-state reset PASS, clock tree FAIL (clk
skew 127.0 ps against 31 ps, the pending row). Scan flush PASS (8 chains of
10,616 flip-flops), its failure runs 12 of 12. Hand-off views: the timing
models within 1.2, 1.7 and 1.6 ps of flat timing at SS, TT and FF
(tolerance 5 ps), the abstract check passed, and the views' failure runs
caught 9 of 10. The miss: the failure run that moves the first setup arc of
the SS model by 15 ps moved only its rise constraint, and on run T's model
the rise of ``flt_req_valid`` (-125.8 ps) stays under its fall (-107.7 ps),
which the comparison takes, so nothing changed. The failure run now moves
both edges, and on run T's views it then caught 10 of 10. ``make
signoff`` ended with status 1 (the sign-off run, the clock tree and that
miss).

The ECO's pin access check on txd
----------------------------------

``make -f mk/flow.mk flow-eco-access-test`` ran on run T's ECO placed
database after the sign-off run (12 threads, 23 min 53 s for the four
cases), and the check stopped on every bad input, naming the cell:

.. code-block:: text

   moved    kept wire, moved access point: place30753/A (net _003738_) was {130896 132030 MX} {{45 81 M1}}, now {131004 132030 MX} {{27 117 M1}}
   cleared  no access point: g_lane\[0\].u_lane.cell11234/Y (net _003301_)
   region   kept wire in a region without the pin's point: g_lane\[0\].u_lane.d11_rounded\[79\]$_DFF_P_/QN (net _000014_) touched at 144765 6975
   class    eco_access_regions: the preferred point of place30753/A is not in its class 0; the pin access table was not read right

What failed or was not done
---------------------------

- Setup at SS (-14.4 ps, 151 endpoints) and slew at FF (14 pins): the
  layout is not signed off, so release 1.2 was not made and the README's
  figures of release 1.1 stay.
- The sign-off run's ``crossings`` failure is mended in the configuration
  only, and judged by itself, not in a whole run.
- ``runs/signoff.csv`` of run T's folder is not committed, since it
  belongs to a release.
- The integration notes were not measured again.
- Comments in ``rtl/txd_fill.sv`` and ``rtl/txd_unquant.sv`` still give
  four-lane cycle numbers, and nothing bars a lane count other than 2, 4
  and 8. They were left so that the RTL stays that of run T.

Router variation
----------------

On this machine the small design (gcd) was taken from synthesis to detailed
routing twice on 2 threads, once as is and once with glibc's AVX-512, AVX2
and FMA code paths turned off (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,
-AVX512VL,-AVX512BW,-AVX512DQ,-AVX512CD,-AVX2,-FMA,-FMA4``). Every stage's
database was the same file (``5_2_route.odb`` md5
20b18a11a70fb0bcc84e6c4456615e57, ``3_3_place_gp.odb``
7cb0571e3cc5a72dff390dbfdd50843f), so glibc's choice of code path does not
change the flow's result there. Run M's variation stays unexplained.
