Run W: the restated spacing assertions on run V's layout
========================================================

Run W is the sign-off of the present RTL (commit 5aaf7a0: ``a_block_spacing``
in ``txd_req`` and ``accept_spacing`` in ``txd_seq`` no longer count a
transfer from before a core reset) on run V's layout, in run T's build
folder (``runs/flow_18_run_t.rst``, ``runs/flow_19_runs_u_v.rst``), on the
machine of runs T to V (15 cores, AMD EPYC family 26 model 2, 48,330 MB).
The checkout was at commit 62e4ab1.

The netlist
-----------

Synthesis reads the RTL with its assertions ignored, so a change of
assertions alone should leave the netlist as it was. Yosys was run by
``make FLOW_WORK=... .../1_2_yosys.v`` in folders of their own:

.. code-block:: text

   RTL                                        sha256 of 1_2_yosys.v
   runs T and V (commit 2a5dc15, run T)       85aa1ae695dfbe7e430620f419c8ff8e09a29d0aacae5138cd84c982a041282f
   commit 41395a2, synthesized again          85aa1ae695dfbe7e430620f419c8ff8e09a29d0aacae5138cd84c982a041282f
   commit 5aaf7a0                             85aa1ae695dfbe7e430620f419c8ff8e09a29d0aacae5138cd84c982a041282f
   first try: a counter of cycles since the   92534e2681c0cfdbc4a62382ff566eeebcc5f68031fb438131ddf6d3d3f07266
   reset in the RTL, read by the assertions

The first try's counter had no load once the assertions were ignored and
was dropped, but its cells had taken numbers from Yosys's internal names,
and ``diff`` of the two netlists' text ran to 604,817 lines (renumbered
nets). The
mend that landed keeps every term inside the assertions, as ``$past``
samples of ``rst_sync_n``.

The stages after synthesis followed the date of ``1_2_yosys.v`` until
commit 9fd51d8, which makes them follow a stamp of its content
(``stamps/netlist.sha``). Run T's folder predates that stamp, so it was
written once by hand from run T's netlist and given that file's date
(``sha256sum < 1_2_yosys.v > stamps/netlist.sha; touch -r``). Then, in
that folder:

- ``make flow-synth`` reran Yosys (2 min 53 s, since the RTL's content
  stamp had changed), found the new netlist's stamp unchanged and kept
  ``1_synth.odb``;
- ``make signoff SIGNOFF_RUN_FLAGS=--record`` found every stage to
  ``6_final.gds`` up to date and ran the sign-off run, the measurements
  and the scan flush beside it, then the hand-off targets (40 min 15 s in
  all).

The sign-off run
----------------

It took about 26 minutes on 8 jobs and ended in::

   SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The inputs that it lists give the same hashes of ``1_2_yosys.v``,
``6_final.odb`` and ``6_final.gds`` as run V's, and ``--record`` wrote
the 17 figures of ``runs/signoff.csv`` again with no change:

.. code-block:: text

   setup    +2.0 ps SS, +91.2 ps TT, +139.5 ps FF (functional mode)
   hold     +17.1 ps SS, +13.4 ps TT, +8.1 ps FF (both modes)
   ir       2.26% (15.8 mV); power 39.61 mW at TT
   bench    14 of 14 (among them the core_reset vectors), coverage 99.95% of
            lines and 99.55% of branches, mutants 30 of 30 and 20 of 20
   equiv    6 of 6: 10,622 registers' next states, clocks and resets, 327
            outputs and 411 macro inputs equal to the synthesized netlist

``scan_en`` in shift mode, worst path of each check (sign-off
``timing/shift/CORNER/sta.tsv``):

.. code-block:: text

   corner  setup                                                      hold
   SS      +2.7078 ns, to u_ring.u_ucode_fifo.storage[1][47]/SE       +48.2 ps, to u_unquant.endpoints[194]/SE
   TT      +3.5574 ns, the same                                       +48.0 ps, to g_lane[0].u_lane.d10_delta[67]/SE
   FF      +3.9717 ns, the same                                       +43.0 ps, to u_unquant.endpoints[534]/SE

Beside and after it
-------------------

Measurements: stage balance PASS (spread 51.7 ps), decode latency PASS
(16 cycles for all 47 blocks), replicas PASS, SLVT share PASS (9.0% of
174,129 cells), outline PASS (55.41%), four-state reset PASS, clock tree
FAIL (clk skew 126.6 ps against 31 ps, depth 12, the pending row); their
failure runs 40 of 40 as expected. Scan flush PASS (8 chains of 10,616
flip-flops), its failure runs 12 of 12.

The hand-off views follow the content of the final database and GDS,
which did not change, so make kept run V's views and the comparisons made
on them (timing models within 1.2, 1.7 and 1.6 ps of flat timing at SS,
TT and FF, abstract check passed); the views' failure runs (10 of 10
caught) and the latency report (PASS) ran again. ``make signoff`` ended
with status 1, from the clock tree measurement alone.

The new unit case
-----------------

``tests/unit/lanes`` (``make unit``) gained the ``reset_return`` vectors
at 2, 4 and 8 lanes, with a core reset of one cycle (long) and of less
than one (short) just after the first block transfer, and from the cycle
``rst_n`` rises a return with the id of the miss that the reset dropped.

.. code-block:: text

   RTL                                   result
   commit 41395a2                        18 passed, 2 failed: lanes2 long fires g_block_spacing[5],
                                         lanes2 short g_block_spacing[4]
   commit 5aaf7a0                        20 passed, 0 failed
   5aaf7a0 with the block port's         14 passed, 6 failed: g_block_spacing[4] fires at 2 lanes,
   spacing count halved (a bad input     [3] at 4 and 8 lanes, and the bench's own spacing check
   made by hand, not committed)          reports blocks 4 cycles apart with the assertions off

So the restated assertion still fires on transfers too close together
without a reset between them. ``accept_spacing`` was not seen to fire in
any of these runs: only a block with an outstanding miss reaches it, and
by reasoning (not by a run) no such block can follow a core reset within
its window, since its miss must first be asked for after the reset.

A dry run of ``.ci/run`` on a clean clone of 62e4ab1 with an empty HOME
passed in 12 min 10 s, beside run W's scan flush.

What is still open
------------------

- Not signed off: the clock tree measurement fails, and the layout comes
  from run T's folder carried on (runs V and W), not from one
  ``make signoff`` of a clean checkout.
- The stamp of the netlist in run T's folder was written by hand, once,
  as above; a folder built from empty writes it itself.
- Run V's open points stand (``runs/flow_19_runs_u_v.rst``): the ECO's
  routing loses about 20 ps against the repair's estimate, setup margin
  is 2.0 ps and the port register window 1.4 ps.
