Placement after the timing changes
==================================

Commit c831233 carries the front-end and back-end changes of the first
global placement record. It was synthesized (158,827 cells, 17,447 um2 of
standard cells), floorplanned and placed with the same scripts, on eight
threads. Worst setup path per decode stage at global placement, before any
repair, from ``scripts/measure/stage_balance.py`` on ``3_3_place_gp.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - First placement (ps)
     - This placement (ps)
   * - d00
     - -175.8
     - -20.4
   * - d01
     - +89.1
     - -802.5
   * - d02
     - -129.4
     - -43.3
   * - d03
     - -11.3
     - +2.3
   * - d05
     - +48.1
     - +39.6
   * - d06
     - -68.1
     - +72.8
   * - d07
     - -32.2
     - -40.8
   * - d08
     - -400.3
     - -135.4
   * - d09
     - -381.8
     - -52.2
   * - d10
     - -77.8
     - +58.8
   * - d11
     - +8.9
     - -39.5

Every stage but d01 and d07 improved. After repair_design and 1,360
iterations of repair_timing, the flow's log read:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   |   StTNS   |   EnTNS   | Viol | Worst
   1360*|       2 |     708 |      100 |      7 | 274 | +0.1% | -651.299 |  -12244.4 |  -50220.2 | 1282 | u_seq.d01_weight_digit_bits\[3\]$_DFFE_PP_/D

The d01 path is a chain of about fifty alternating NAND3 and NOR3 gates
from ``u_seq.d00_data[4]`` to ``u_seq.d01_weight_digit_bits[3]`` (arrival
1,651 ps). The function that looks up the trit or quint bits of the weight
sequence compared the grid size with every legal size in a loop, and the
last match won, so synthesis built a priority chain of about 240 terms.
Repair cannot shorten such a chain. The function now reads two tables built
at elaboration and indexed by {width, height, dual plane}, which is a
nine-input look-up. The bench (14 of 14) and the front end's unit bench
(2,920 blocks) pass on the change. It has not been placed yet, so the next
worst paths, d08 at -135 ps and d09 at -52 ps before repair, are what the
next placement will show.

The changed RTL (commit aa5a24e) was then synthesized (157,693 cells) and placed
to global placement with the same scripts. Worst decode-stage paths before
repair: d00 -18, d01 +262, d02 +268, d03 -43, d05 +45, d06 +54, d07 -3,
d08 -122, d09 -38, d10 +21, d11 -31 ps. The worst is now d08 (colour
unquantization from the d07 bundle into u_unquant.d08_data), and the
spread of 390 ps is still four times the 91 ps balance limit.

Not part of this record: detailed placement, clock tree, routing and hold.
The repair was still running when the figures above were taken.
