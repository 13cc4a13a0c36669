First synthesis of the full RTL
===============================

This run synthesized the RTL of commit 639b997, the first in which every unit
was filled in, with ``flow/synth.tcl`` (ABC area script, LVT only, flip-flops
mapped to DFFHQN). It took 6 min 56 s, of which ABC used 219 s.

Cells per unit
--------------

The units keep their hierarchy until after mapping, so the synthesis report
``synth_units.txt`` counts each one. The four lanes are summed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``txd_req``
     - 9,000
     - 17,304
     - 4,142
     - 2,410
   * - ``txd_ring``
     - 1,500
     - 2,917
     - 566
     - 369
   * - ``txd_seq`` and ``txd_extract``
     - 8,000
     - 12,634
     - 987
     - 1,387
   * - ``txd_part``
     - 8,000
     - 16,497
     - 827
     - 1,746
   * - ``txd_unquant``
     - 6,000
     - 51,359
     - 1,331
     - 5,229
   * - ``txd_lane`` (4)
     - 12,000
     - 52,117
     - 1,816
     - 5,676
   * - ``txd_fill``
     - 4,000
     - 4,200
     - 257
     - 454
   * - ``txd_bank``, reset synchronizers
     - 1,500
     - 1,721
     - 8
     - 178
   * - total
     - 50,000
     - 158,665
     - 9,871
     - 17,451

The netlist holds 10,513 buffers and 18,441 inverters, most of them from
ABC's buffering, so the count without buffers and ties is about 148,100. The
flip-flops are close to the planned 9,000, but the logic is three times the
plan, almost all of it in the unquantizer and the lanes. The signoff
ceiling allows 150,000 cells without buffers at synthesis, so this netlist is
within 2% of it.

ABC script
----------

An earlier state of the RTL (167,252 cells with the area script) was also
synthesized with the stock speed script. ABC then ran 733 s against 249 s,
for 154,481 cells and 3% less area. The area script stays, because CI
synthesizes on every landing.

Core size
---------

``flow/floorplan.py size`` derives the core from this netlist. Every flip-flop
is counted as its scan twin SDFH, because the swap follows right after the
core is made.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells (LEF area)
     - 17,431 um2
   * - growth from DFFHQN to SDFH
     - 720 um2
   * - six SRAMs
     - 3,258 um2
   * - core at 54% utilization
     - 39,646 um2
   * - core, snapped to 0.432 um by 2.16 um
     - 218.16 um by 181.44 um (54.09%, aspect 1.202)
   * - die, with a 2.16 um margin
     - 222.48 um by 185.76 um

The specification's first estimate was 160 um by 133 um. The outline is not
frozen yet, and it follows the synthesized area until it is.
