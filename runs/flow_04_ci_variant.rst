CI variant
==========

CI builds the ``ci`` variant of the flow to global placement and then runs
``flow/check_placed.tcl``, ``scripts/check_floorplan.py`` and signoff's early
run on that database (``make -f mk/flow.mk flow-ci``, called by
``scripts/ci_flow.sh``). It judges constraints, floorplan, scan chains and
supplies, not timing, so it leaves out what only timing needs: the
floorplan's timing repair and metrics reports, and the timing-driven and
routability-driven modes of global placement, which also stops at 30%
overflow. Synthesis and the floorplan are those of the full flow.

On commit c831233 with the current synthesis script, on eight threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Full flow
     - CI variant
   * - synthesis
     - 8 min 23 s
     - 7 min 28 s
   * - floorplan, macros, taps and grid
     - 6 min 40 s
     - 1 min 27 s
   * - global placement without and with pins
     - 21 min 57 s
     - 4 min 42 s
   * - ``check_placed.tcl`` and ``check_floorplan.py``
     - -
     - 1 min 40 s
   * - signoff's early run
     - -
     - 3 min 20 s
   * - total
     - 37 min to global placement
     - about 19 min

The variant misses the specification's aim of 15 minutes by about 4, with the
netlist at three times the planned size. Synthesis alone takes 7.5 minutes.
A lighter ABC script in CI (``strash; map``) saved 1 min 40 s of synthesis but
gave 192,000 cells and a larger core, so the variant would no longer check
the floorplan of the full flow; it was not kept.

All three checks passed on this database. Every check was also seen to fail
once on a bad input:

- ``check_placed.tcl`` on an SDC with one query that matches nothing
  (``flt_nothing_*``): it reported the query and the 38 endpoints left
  unconstrained. On a database with ``u_bank1`` moved over ``u_bank0`` and one
  cell's VDD pin disconnected, it reported both.
- ``check_floorplan.py`` on the same database with ``u_bank0`` turned to R0
  and a configuration with ``MAX_ROUTING_LAYER = M8``: it reported the
  orientation, the channel, the rows in the keep-outs and the layer. On the
  first detailed placement it caught chain 7 ending on a synchronizer's first
  stage, which was a real fault of the stitch script.
