Placement of the d01 table RTL, with and without kept replicas
==============================================================

Two placements of the same RTL (commit d4f3806, the d01 table of commit
aa5a24e) on eight and six threads, and a third of the RTL with the block
gate fix (commit 1d5f376, run C, flow of commit b9798d4). Run A took the global placement of the
previous record on through setup repair and detailed placement. Its
synthesis script still let Yosys merge the replica flip-flops. Run B was
synthesized with the keep fix of commit f13bb2c, which keeps the drivers of
``*_rep*`` nets and the flip-flops named ``*_rep*``, and was carried from
synthesis to detailed placement in 70 minutes.

Timing is at the slow corner with placement parasitics and ideal clocks,
read by our own STA session on ``3_place.odb`` with the functional SDC as
the flow reads it (``scan_en`` free, no setup check from it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
   * - cells after synthesis
     - 157,687
     - 158,195
     - 157,838
   * - WNS
     - -47.0 ps
     - -46.8 ps
     - -25.3 ps
   * - worst path
     - ``flt_req_block[1]`` to ``u_req.port_owned``
     - the same
     - the same
   * - TNS
     - -4.40 ns
     - -1.95 ns
     - -1.11 ns
   * - worst decode stage
     - d09, -39.4 ps
     - d09, -28.7 ps
     - d11, -22.5 ps
   * - replica check (``make measure-replicas``)
     - fails, copies merged
     - passes, 118 bits in 7 copies
     - not run

Worst setup path per decode stage in run B, from
``scripts/measure/stage_balance.py``:

.. code-block:: text

   stage  regs  endpoint                                        startpoint                                       slack_ps
   d00     173  u_seq.d00_tile[0]$_DFF_P_/D                     l1_blk_id[0]                                          7.0
   d01     110  u_seq.d01_program[2]$_DFF_P_/D                  u_seq.d00_tile[0]$_DFF_P_/QN                        248.9
   d02     287  u_seq.d02_config[62]$_DFFE_PP_/D                u_seq.d01_weight_value_bits[1]$_DFFE_PP_/QN         247.2
   d03     262  u_extract.d03_raw[238]$_DFF_P_/D                u_seq.d02_view_rep1[1]$_DFFE_PP_/QN                  -5.7
   d05      56  u_unquant.d05_row_scale[11]$_DFF_P_/D           u_seq.d02_config[105]$_DFFE_PP_/QN                   12.3
   d06     180  u_extract.d06_colour_length[0]$_DFFE_PP_/D      u_extract.d05_colour_count[2]$_DFFE_PP_/QN           68.5
   d07     821  u_part.d07_fields[438]$_SDFFCE_PN0P_/D          u_extract.d06_config[81]$_DFFE_PP_/QN                -9.8
   d08     723  u_unquant.d08_data[210]$_SDFF_PN0_/D            u_part.d07_fields[526]$_SDFFCE_PP0P_/QN             -14.8
   d09    1194  g_lane[2].u_lane.d09_tap_product[76]$_DFF_P_/D  u_unquant.step[0]$_DFFE_PP_/QN                      -28.7
   d10     753  g_lane[0].u_lane.d10_weight[16]$_SDFF_PN0_/D    g_lane[0].u_lane.d09_tap_product[15]$_DFF_P_/QN      72.3
   d11     353  g_lane[0].u_lane.d11_rounded[38]$_DFF_P_/D      g_lane[0].u_lane.d10_delta[35]$_SDFF_PN0_/QN         -2.0
   d12     206  u_fill.fill_data[79]$_SDFF_PP0_/D               g_lane[1].u_lane.d11_rounded[75]$_DFF_P_/QN         -21.0
   spread 277.6 ps between d09 (worst) and d01 (best), limit 90.9 ps

Run C, the current RTL and flow, places with a WNS of -25.3 ps, within the
45 ps (5% of the period) that placement was to reach. Its worst stage per
decode stage:

.. code-block:: text

   stage  regs  endpoint                                      startpoint                                       slack_ps
   d00     173  u_seq.d00_valid$_SDFF_PN0_/D                  l1_blk_id[0]                                         13.6
   d01     110  u_seq.d01_program[2]$_DFF_P_/D                u_seq.d00_tile[0]$_DFF_P_/QN                        248.3
   d02     287  u_seq.d02_config[62]$_DFFE_PP_/D              u_seq.d01_weight_value_bits[1]$_DFFE_PP_/QN         242.5
   d03     262  u_extract.d03_raw[65]$_DFF_P_/D               u_seq.d02_view_rep1[1]$_DFFE_PP_/QN                  -6.6
   d05      56  u_unquant.d05_row_scale[11]$_DFF_P_/D         u_seq.d02_config[104]$_DFFE_PP_/QN                   22.4
   d06     180  u_extract.d06_colour_length[0]$_DFFE_PP_/D    u_extract.d05_colour_count[2]$_DFFE_PP_/QN           60.1
   d07     821  u_part.d07_fields[472]$_SDFFCE_PN0P_/D        u_extract.d06_config[81]$_DFFE_PP_/QN               -10.2
   d08     723  u_unquant.d08_data[151]$_DFF_P_/D             u_part.d07_fields[529]$_SDFFCE_PP0P_/QN              -6.9
   d09    1194  u_unquant.endpoints[209]$_SDFF_PN0_/D         u_part.d07_valid$_SDFF_PN0_/QN                      -15.4
   d10     753  g_lane[1].u_lane.d10_weight[34]$_SDFF_PN0_/D  g_lane[1].u_lane.d09_tap_product[59]$_DFF_P_/QN      20.0
   d11     353  g_lane[1].u_lane.d11_rounded[18]$_DFF_P_/D    g_lane[1].u_lane.d10_delta[17]$_SDFF_PN0_/QN        -22.5
   d12     206  u_fill.fill_data[44]$_SDFF_PP0_/D             u_fill.d11_kind[2]$_DFF_P_/QN                        -8.6
   spread 270.7 ps between d11 (worst) and d01 (best), limit 90.9 ps

The review rows R8 and R9 show in this table. With the ASTC seed hash moved
to d01 (R8), d08 keeps the per-texel partition and lies at -6.9 ps, and the
hash's d01 has 248 ps to spare. With the format and mode predecode moved into
d00 (R9), d00 lies at +13.6 ps where the plan left it 330 ps of slack.

In run B every decode stage lies within -29 ps, so the long paths that the
earlier records named are gone: d01 went from -619 ps to +249 ps with the
weight digit table, and d08 from -122 ps before repair to -15 ps. The stage
balance still fails, because d01 and d02 have about 250 ps to spare after
the half select moved out of d00 and the digit loop became a table.

The worst path of the block is not in the decode pipeline. The filter port
budget leaves 319 ps after the 590 ps input delay, and the set ownership
lookup from ``flt_req_block`` to ``port_owned`` needs 11 gates after 86 ps of
input buffering. It missed the 45 ps line by 1.8 ps in run B and by 2.0 ps
in run A, and met it at -25.3 ps in run C, where the input buffering took 62 ps
instead of 86 ps and repair left 9 gates, in SLVT, instead of 11.

Kept replicas cost 508 cells and halved TNS. Each of the four
``d08_control_rep`` copies drives 12 loads after placement against 48 for one
register; ``d02_view`` keeps its three copies of 27, 17 and 40 loads.

Not checked
-----------

No clock tree was built on these two runs, so hold and the clock-gate
checks rest on ideal clocks. The stage table leaves out 77 registers of the
decode units that no stage name reaches, among them the cells that Yosys
named after the sequencer's accept logic.
