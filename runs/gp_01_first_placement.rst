First global placement
======================

The netlist of the first synthesis (commit 639b997) was placed on the
designed floorplan: die 222.48 um by 185.76 um (aspect 1.198), core area
39,583 um2 at 52.3% effective utilization, the microcode SRAM in the
north-west with its pins facing east, the four banks in a 2x2 block on the
east edge with the west column mirrored so that all bank pins face a 14 um
channel, and the tag SRAM in the east strip. Global placement took 17.5
minutes on eight threads, timing-driven. The placed database passed the
flow's own checks (placement, macros, supply connections).

Worst setup path per decode stage, from ``scripts/measure/stage_balance.py``
on ``3_3_place_gp.odb`` before any timing repair, with ideal clocks and
placement parasitics:

.. code-block:: text

   stage  regs  endpoint                                       startpoint                                     slack_ps
   d00     173  u_seq.d00_block[13]$_DFF_P_/D                  l1_blk_id[0]                                     -175.8
   d01      98  u_seq.d01_hash[31]$_DFFE_PP_/D                 u_seq.d00_block[14]$_DFF_P_/QN                     89.1
   d02     286  u_seq.d02_config[67]$_DFFE_PP_/D               u_seq.d01_weight_count[5]$_DFFE_PP_/QN           -129.4
   d03     255  u_extract.d03_raw[238]$_DFF_P_/D               u_seq.d02_view_rep1[0]$_DFFE_PP_/QN               -11.3
   d05      23  u_extract.d05_colour_count[4]$_DFFE_PP_/D      u_seq.d02_config[60]$_DFFE_PP_/QN                  48.1
   d06     115  u_extract.d06_colour_range[1]$_SDFFCE_PP0P_/D  u_seq.d02_config[60]$_DFFE_PP_/QN                 -68.1
   d07     761  u_part.d07_fields[76]$_SDFFCE_PN0P_/D          u_extract.d06_config[85]$_DFFE_PP_/QN             -32.2
   d08     566  u_unquant.d08_window_row[34]$_DFF_P_/D         u_part.d07_fields[599]$_DFFE_PP_/QN              -400.3
   d09     477  g_lane[3].u_lane.d09_tap[5]$_DFF_P_/D          u_unquant.step[1]$_SDFFE_PP0P_/QN                -381.8
   d10     617  g_lane[2].u_lane.d10_weight[8]$_SDFF_PN0_/D    g_lane[2].u_lane.d09_factor[18]$_DFF_P_/QN        -77.8
   d11     621  g_lane[0].u_lane.d11_product[80]$_DFF_P_/D     g_lane[0].u_lane.d10_weight[24]$_SDFF_PN0_/QN       8.9
   spread 489.4 ps between d08 (worst) and d01 (best), limit 90.9 ps

The report does not group the fill registers (``fill_*``, stage 12+q), so
that stage is missing from the table.

Cause and fix
-------------

- d00: the L1 block's id selected the tile bit through the miss queue lookup
  and then a 128-bit half select, behind a 410 ps port budget. The whole
  word is now registered in d00 and the half select moved to d01.
- d02: the ASTC weight bit length was a multiply and a table in series. The
  per-range bit counts are now registered in d01.
- d08: the weight window's row and column indices and their 32-to-1 selects
  were formed in one cycle. The indices are now formed in cycle 7 from the
  grid geometry and stepped for each quad, and dual-plane weights share one
  select.
- d09 and the lane: the tap select, the bilinear sum and the weight table
  fed the endpoint pair in one cycle. The bilinear factors are now formed in
  cycle 8, the products in 9+q, the sum in 10+q, and each channel does one
  multiply-add in 11+q.

These changes are in commits fa0ecc5 and 7283383. Their unit-level timing,
without wires, met 909 ps in every back-end stage (worst +43 ps in lane
d09), with d01 still at about -120 ps in the front end's own placement of an
intermediate state. The placement of the changed RTL is the next run.
