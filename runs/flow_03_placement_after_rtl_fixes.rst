Detailed placement after the stage fixes
========================================

This is the run of ``place_02_timing_changes.rst`` (commit c831233) taken on
to the end of placement: setup repair of the worst tenth and detailed
placement. The whole flow took 66 minutes on eight threads, of which global
placement took 19 and setup repair 13. The floorplan script gave the same
core as for the first netlist, 218.16 um by 181.44 um at 54.15%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 639b997
     - Commit c831233
   * - WNS
     - -223 ps
     - -619 ps
   * - TNS
     - -230 ns
     - -15.9 ns
   * - setup endpoints failing
     - 1,879
     - 773
   * - hold WNS before the tree
     - -10 ps (74 endpoints)
     - -10 ps (76 endpoints)
   * - cells and macros over the core
     - 58.0%
     - 55.8%
   * - SLVT share of cells
     - 4.1%
     - 1.6%

Worst setup path per decode stage on ``3_place.odb``, from
``scripts/measure/stage_balance.py`` (slow corner, placement parasitics,
ideal clocks):

.. code-block:: text

   stage  regs  endpoint                                        startpoint                                       slack_ps
   d00     173  u_seq.d00_tile[0]$_DFF_P_/D                     l1_blk_id[1]                                        -16.8
   d01     110  u_seq.d01_weight_digit_bits[3]$_DFFE_PP_/D      u_seq.d00_grid_width[1]$_DFF_P_/QN                 -619.0
   d02     287  u_seq.d02_config[44]$_DFFE_PP_/D                u_seq.d01_config[16]$_DFFE_PP_/QN                   -45.3
   d03     262  u_extract.d03_raw[204]$_DFF_P_/D                u_seq.d02_view_rep1[1]$_DFFE_PP_/QN                   1.9
   d05      56  u_unquant.d05_row_scale[11]$_DFF_P_/D           u_seq.d02_config[105]$_DFFE_PP_/QN                   38.6
   d06     180  u_unquant.d06_grid[1]$_DFF_P_/D                 u_unquant.d05_tile[3]$_DFF_P_/QN                     71.6
   d07     821  u_part.d07_fields[398]$_SDFFCE_PN0P_/D          u_extract.d06_config[82]$_DFFE_PP_/QN               -37.4
   d08     341  u_unquant.d08_data[199]$_SDFF_PN0_/D            u_part.d07_fields[526]$_SDFFCE_PP0P_/QN             -33.5
   d09     661  g_lane[3].u_lane.d09_tap_product[76]$_DFF_P_/D  u_unquant.step[1]$_DFFE_PP_/QN                      -54.3
   d10     753  g_lane[0].u_lane.d10_weight[34]$_SDFF_PN0_/D    g_lane[0].u_lane.d09_tap_product[13]$_DFF_P_/QN      58.8
   d11     349  g_lane[0].u_lane.d11_rounded[75]$_DFF_P_/D      g_lane[0].u_lane.d10_delta[66]$_SDFF_PN0_/QN        -46.6
   spread 690.6 ps between d01 (worst) and d06 (best), limit 90.9 ps

Repair took d08 from -135 ps to -34 ps, and
every stage but d01 now lies between -55 ps and +72 ps. The d01 path
already missed by 544 ps at the floorplan, before any wire, and repair could
not shorten it; its fix is in commit aa5a24e. The flow's checks passed on
this database: ``scripts/check_floorplan.py`` (54.15% at aspect 1.202,
channel 13.95 um, east strip 20.43 um, no cell in a keep-out, eight chains,
chain 7 ending on ``u_ring.invalidate_busy_synced``) and
``flow/check_placed.tcl``.

Layout
------

``layout_placed.png`` is this placement, drawn by ``make flow-image``
(``flow/layout_image.py``) at 4 pixels per um. Cells are coloured by unit:
request red, ring olive, sequencer green, extractor blue, partition orange,
unquantizer purple, lanes cyan, fill magenta and bank brown, with the
buffers that the flow added grey. The SRAMs are dark grey inside their
keep-outs, and pins are black ticks on the die edge.

The units follow the data flow from the L1 pins in the west to the banks in
the east. The bank unit's address muxes and write data sit in the channel
between the bank columns, and the request unit wraps the bank block from the
north and east.

Not checked
-----------

No clock tree was built, so hold, port budgets and the clock-gate timing
rest on ideal clocks. The fill stage (12+q) has no named registers, so the
stage table leaves it out.
