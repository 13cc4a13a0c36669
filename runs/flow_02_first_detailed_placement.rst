First detailed placement
========================

The netlist of the first synthesis (commit 639b997) went on from global
placement through ``repair_design``, setup repair and detailed placement.
Timing is at the slow corner with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - WNS
     - -370 ps
     - -223 ps
   * - TNS
     - -290 ns
     - -230 ns
   * - setup endpoints failing
     - 1,891
     - 1,879
   * - hold WNS (74 endpoints, before the tree)
     - -
     - -10 ps
   * - cells and macros over the core
     - 58%
     - 58.0%
   * - SLVT share of cells
     - -
     - 4.1%

The worst path per decode stage after the repair, from
``scripts/measure/stage_balance.py``:

.. code-block:: text

   stage  regs  endpoint                                      startpoint                                     slack_ps
   d00     173  u_seq.d00_block[11]$_DFF_P_/D                 l1_blk_id[1]                                     -177.3
   d01      98  u_seq.d01_hash[31]$_DFFE_PP_/D                u_seq.d00_block[14]$_DFF_P_/QN                     88.6
   d02     286  u_seq.d02_config[67]$_DFFE_PP_/D              u_seq.d01_weight_count[1]$_DFFE_PP_/QN           -159.0
   d03     255  u_extract.d03_raw[87]$_DFF_P_/D               u_seq.d02_view_rep2[1]$_DFFE_PP_/QN               -17.3
   d05      23  u_extract.d05_colour_count[4]$_DFFE_PP_/D     u_seq.d02_config[61]$_DFFE_PP_/QN                  49.4
   d06     115  u_extract.d06_colour_length[3]$_DFFE_PP_/D    u_seq.d02_config[61]$_DFFE_PP_/QN                 -63.5
   d07     761  u_part.d07_fields[65]$_SDFFCE_PN0P_/D         u_extract.d06_config[84]$_DFFE_PP_/QN             -48.1
   d08     566  u_unquant.d08_window_row[35]$_DFF_P_/D        u_part.d07_fields[597]$_DFFE_PP_/QN              -222.7
   d09     477  g_lane[2].u_lane.d09_tap[11]$_DFF_P_/D        u_unquant.step[0]$_SDFFE_PP0P_/QN                -223.3
   d10     617  g_lane[1].u_lane.d10_weight[23]$_SDFF_PN0_/D  g_lane[1].u_lane.d09_factor[18]$_DFF_P_/QN       -107.4
   d11     621  g_lane[0].u_lane.d11_product[79]$_DFF_P_/D    g_lane[0].u_lane.d10_weight[21]$_SDFF_PN0_/QN     -15.2
   spread 312.0 ps between d09 (worst) and d01 (best), limit 90.9 ps

Repair took the d08 and d09 paths from about -370 ps to -223 ps, with 3,962
cells resized (3,389 of them to SLVT) and 219 buffers added. The d09 path
starts at ``u_unquant.step``, a step count with no replica that reaches the
taps of all four lanes through a chain of buffers. The RTL changes that
followed are in the global placement record.

Layout
------

The units lie along the data flow: the sequencer and extractor behind the L1
pins in the west, the ring under its pins in the north-west, the lanes and
the fill west of the bank block, and the request unit around the bank channel
and in the east strip. The unquantizer was split in two regions with lanes
between them, which lengthened the d08 and d09 wires.

Flow faults found
-----------------

- With ``scan_mode`` free in the flow SDC, the reset bypass made paths from
  ``scan_mode`` (an input timed against ``clk``) to ``ring_out_valid``. The
  crossing bound of 909 ps less the ring output delay of 4 ns left -3,091 ps
  of required time, so the floorplan repair reported -3,629 ps. The flow SDC
  now holds ``scan_mode`` at 0, since it is static during test, and leaves
  only ``scan_en`` free.
- ``scripts/check_floorplan.py`` failed chain 7 on this database: it ended on
  ``u_ring.u_enable_echo_sync.sync_stage1``. The two last flip-flops of the
  ring chain were both first stages, and the stitch script only traded the
  last two. It now moves the last flip-flop that is no first stage to the
  end. Stitched again on this run's pin placement database, chain 7 ends on
  ``u_ring.ring_out_data[0]``.
- Setup repair over all 1,891 endpoints ran for more than an hour without
  moving WNS, and was stopped. It now repairs the worst tenth, which took
  23 minutes here.

Not checked
-----------

No clock tree was built, so hold and port budgets rest on ideal clocks, and
the stage table has no fill stage because no register is named for it.
