Integration of txd
==================

The texture block decoder is one flat ASAP7 macro, ``txd``, placed eight
times in the GPU, once in each texture unit. Every instance is the same
layout with the same views. The instances are joined to each other only by
the configuration ring, which runs from the ring master through all eight
nodes and back. Each figure below names the run it comes from. Run M is a
clean build of commit 63f528a, whose RTL includes the re-spin after the
freeze and the later request port change. Its figures come from the final
database after the ECO stage and the Vt swap. Sign-off on run M ends in
SIGNOFF OPEN with 27 checks passed. The only open sign-off item, listed in
the README, is the clock slew at TT (60.9 ps against 60 ps on 7 of 10,622
clock pins, all on one leaf). Run D is the frozen RTL (commit 8c0f401)
routed to GDS and not signed off. Its figures are kept where run M has not
produced the same figure.

Release 1.1 is run P. It shares run M's stages up to detailed routing, and
its ECO stage, run again with the long-leaf rule, moved one clock leaf
driver by 33.9 um, left 378 cells new or resized and rerouted 702 nets.
Its Vt swap then changes cell masters only. Sign-off on run P passes. We have not measured the figures of this document again on run P,
apart from its timing models, whose port arcs were compared with its flat
timing (README, Release 1.1). Figures that rest on the clock arrivals
(port budgets counted from the mean, the ring's arrivals) can differ from
run M's by the ECO's change of that leaf.

Outline and pins
----------------

The abstract (``lef/txd.lef``) has its origin at the lower left corner of the
die. The outline is 222.48 um by 185.76 um (41,327.9 um2), fixed at RTL
freeze, and the core lies 2.16 um inside the die on every side. The L1 ports
face west and the filter's quad port east, so the block sits between the L1
and the filter of its texture unit, with the ring and the clocks reaching it
from the north.

Signal pins are on the die edge, on the layer they are routed on in the
block. The table is taken from the abstract of run M.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Bits
   * - west
     - M4
     - ``l1_miss_valid``, ``l1_miss_ready``, ``l1_miss_block[23:0]``, ``l1_miss_format[5:0]``, ``l1_miss_id[2:0]``, ``l1_blk_valid``, ``l1_blk_ready``, ``l1_blk_data[127:0]``, ``l1_blk_format[5:0]``, ``l1_blk_id[2:0]``
     - 174
   * - east
     - M4
     - ``flt_req_valid``, ``flt_req_ready``, ``flt_req_block[23:0]``, ``flt_req_tile[3:0]``, ``flt_req_quad[3:0]``, ``flt_req_format[5:0]``, ``flt_rsp_valid``, ``flt_rsp_ready``, ``flt_rsp_data[255:0]``
     - 298
   * - north
     - M5
     - ``ring_in_valid``, ``ring_in_head``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_head``, ``ring_out_data[31:0]``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 72
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18

Each occupied layer from M1 to M7 is one obstruction over the whole block,
so the top routes no signal across the block below M8. ASAP7 has no antenna
rules, and the abstract carries no antenna values.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the only supplies. In the abstract each is one pin
made of the block's vertical M9 straps and horizontal M8 straps, 1.6 um wide
at a pitch of 10.8 um (run M: 20 and 21 M9 straps, 17 M8 straps each). The
top's grid must land on the M9 straps of every instance over the whole
block, not at its edge, because the static drop was judged with the block
fed over all of its M9 pins.

The specification allows 3% static drop per rail from the bump to the cell.
Sign-off on run M measured the block's own share at the typical corner
(0.70 V, 39.4 mW on the workload), which leaves the rest to the top's grid
down to the block's M9 pins. The SRAMs' power comes from their typical-only
views, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block (run M, estimate)
     - Left to the top
   * - ``VDD``
     - 2.22% (15.5 mV)
     - 0.78% (5.5 mV)
   * - ``VSS``
     - 1.72% (12.1 mV)
     - 1.28% (8.9 mV)

The block's share grows with any later change to its grid or its power, so
the top should be built to the ``VDD`` figure on both rails.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed against it
   * - ``clk``
     - 909 ps
     - ``l1_*``, ``flt_*``, ``scan_in[6:0]``, ``scan_out[6:0]``, and ``scan_en`` in shift mode
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ``ring_in_*``, ``ring_out_*``, ``scan_in[7]``, ``scan_out[7]``

Both clocks enter on the north edge and have no generated clock inside the
block. In shift mode both run at 10 ns.

Functional mode holds ``scan_en`` at 0. Shift mode leaves it free, so its
tree to every scan flip-flop and clock gate is timed there against the 10 ns
``clk`` with the shift budget of 4 ns. ``scan_mode`` is static and is held
in both modes, so no path starts from it.

The port budgets are counted from the mean clock arrival at the block's
registers, not from the clock pin. A budget of 590 ps on an input means that
the data must arrive at the pin at most 590 ps after the clock edge reaches
the block's average register, so that 909 - 590 - 27 = 292 ps are left
inside the block. The top therefore balances its own registers at the block's
ports to the block's mean arrival. Sign-off measured these means on run M
(with the SDC's BUFx4 driver on the clock pin):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``ring_clk`` mean arrival
   * - SS
     - 387.1 ps
     - 110.2 ps
   * - TT
     - 288.9 ps
     - 82.2 ps
   * - FF
     - 233.4 ps
     - 66.1 ps

.. list-table::
   :header-rows: 1

   * - Interface
     - Input budget (max, min)
     - Output budget (max, min)
   * - filter quad port (``flt_*``)
     - 590 ps, 0 ps
     - 590 ps, 0 ps
   * - L1 ports (``l1_*``)
     - 410 ps, 0 ps
     - 410 ps, 0 ps
   * - ring (``ring_in_*``, ``ring_out_*``)
     - 4 ns, 0 ns
     - 4 ns, 0 ns
   * - scan pins
     - 410 ps, 0 ps
     - 410 ps, 0 ps

The minimum budgets of 0 ps mean that the top must hold each input until
the block's mean clock arrival. The timing models count from the clock pin
instead, and carry the clock tree's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``ring_clk`` (run M at SS, derated, rising edge: ``clk`` 285 to 468 ps,
``ring_clk`` 83 to 104 ps). A top that is timed with the models therefore
checks the real margin at each port rather than the budgets.

Resets
------

Each reset pin asserts asynchronously and is released through a two-stage
synchronizer in its own domain. Neither pin has an input delay. The path from
each pin to its synchronizers and to the ready outputs must settle within one
``clk`` period (909 ps, the SDC's ``set_max_delay``). While a domain is in
reset, its ready and valid outputs are low from the cycle in which the pin
falls, so no transfer is accepted or offered.

- ``rst_n`` is the texture unit's core reset. The L1 and the filter must be
  reset with it and drop their outstanding transfers, because the block
  forgets its misses and queued requests. A block return that arrives after
  the reset for an id with no outstanding miss is accepted and dropped.
  The microcode and the control register are kept, so decode resumes with
  the old microcode once the reset ends.
- ``ring_rst_n`` is shared by the ring master and all eight nodes. The master
  sends nothing while it is low and in the two ``ring_clk`` cycles after it
  rises, and may send a header in the third. A ring reset alone clears the
  control register, which disables decode, and empties the microcode FIFO,
  so a word in flight is lost. The microcode SRAM keeps its words. The
  master must enable decode again afterwards, and repeat a reload that the
  reset cut short.

The reset rules and the first access after each reset are specified in
"Interface of txd" (section Reset under Ring) and in the specification's
section "Reset of one domain alone".

Ring and microcode
------------------

The eight nodes form one ring of 32-bit flits on ``ring_clk`` with no flow
control: ``ring_out_*`` of one instance connects to ``ring_in_*`` of the
next, and the last returns to the master. A node forwards every flit one
``ring_clk`` cycle after it arrived, and takes a packet whose hop count is
zero or whose broadcast bit is set, so the instances need no node number. The
master reaches the k-th instance after it, counting from 0, with hop count k,
and never broadcasts a read. A reply comes back to the master around the
ring. Packets, opcodes and the control and status registers are specified in
"Interface of txd" (section Ring), and the microcode word in "Extractor
microcode".

The microcode must be loaded after power-up before decode is enabled. A
load or reload follows this order, for each instance or by broadcast:

#. Control write 0x0 to disable decode.
#. Status reads until disable pending is 0.
#. Microcode writes of the image (at most 128 words), at most one write
   every three ring cycles.
#. Status reads until microcode pending is 0. If refused is 1, clear it with
   a control write and repeat the reload.
#. Control write 0x3 to enable decode and invalidate the cache together.

While decode is disabled the request port is closed (``flt_req_ready``
low), so the filter's requests wait until the final control write.

Scan
----

Every flip-flop but the reset synchronizer stages is on one of eight chains.
The lengths below are traced by the scan flush on run M's final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - 1,458 each
   * - 7
     - ``ring_clk``
     - 410

Shift mode holds ``scan_mode`` high, with ``scan_en`` high while the chains
shift, and shifts both domains at 100 MHz (10 ns), so a full load of the longest chain takes 1,458 cycles
(14.6 us). ASAP7's scan flip-flop has only an inverted output, so every
stage inverts, and a chain of even length returns its input unchanged.
``scan_mode`` replaces each reset synchronizer by its reset pin, so the
tester drives both resets directly.

Views
-----

``make handoff`` writes the views from the flow's final database into
``build/handoff/``. The GDS, netlists and SPEF are built and never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and modes
     - Leaves out
   * - layout
     - ``gds/txd.gds``
     - -
     - nothing (a copy of the flow's GDS)
   * - abstract
     - ``lef/txd.lef``
     - -
     - routing detail below M8, antenna values, implant layers
   * - timing models
     - ``lib/txd_SS.lib``, ``lib/txd_TT.lib``, ``lib/txd_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), functional mode
     - shift mode, power, minimum clock-to-output, the asynchronous paths from the reset pins to the ready outputs
   * - netlist
     - ``netlist/txd.v``
     - -
     - taps, fill and decap cells, and the supplies
   * - physical netlist
     - ``netlist/txd_physical.v``
     - -
     - nothing (every cell, with ``VDD`` and ``VSS``)
   * - parasitics
     - ``spef/txd_SS.spef``, ``spef/txd_TT.spef``, ``spef/txd_FF.spef``
     - SS, TT, FF
     - nets outside the block
   * - constraints
     - ``sdc/func/txd.sdc``, ``sdc/shift/txd.sdc``
     - functional and shift mode
     - nothing (both source the sign-off command's ``sdc.tcl`` for the mean arrival)
   * - latency report
     - ``latency.rst``
     - -
     - -

The timing models are written by OpenSTA's ``write_timing_model``, one
OpenROAD session a corner, from the sign-off parasitics of that corner and
the functional SDC without its driving cell. A driving cell on the clock
pin would add its delay to every arc, and on data inputs the top's driver
would be counted twice. ``write_timing_model`` sets the SDC's derates
aside while it works, so each session writes its delays to SDF, scales them
by the SDC's factors (5% on cells and nets, 10% on the SRAMs, early on the
minimum and late on the maximum) and reads them back before it writes the
model. ASAP7 has one set of extraction rules, so the three SPEF files are the
same, and the corners differ in their cells only.

Two more steps keep the model's arcs on flat timing:

- The SDF of each corner gives every unconditional cell delay the smallest
  minimum and the largest maximum of the conditional delays between the same
  pins, and every hold check its minimum value at both ends.
  Read back as written, the minimum paths took the unconditional delay of the
  AO and OA cells and the hold checks took their late-slew value, where flat
  timing takes the fastest condition and the early slews. On run D at SS
  that put an ``AO32x1`` on the hold path of ``l1_blk_data[7]`` at 32.1 ps
  against 21.5 ps flat.
- ``write_timing_model`` builds each output table as the annotated arrival
  plus the driver cell's own delay from the output pin's capacitance (the
  block's net, written as the pin's ``capacitance``) upward. A timer adds
  that capacitance to the top's load. The annotated arrival already holds the
  SDC's 5 fF, so the raw tables counted the top's load twice.
  ``scripts/handoff/anchor_outputs.py`` moves each output table back by the
  driver's delay over the SDC's load, so that the model gives the flat
  arrival at 5 fF beyond the pin's capacitance.

Note the following before timing a top with the models:

- A clock-to-output arc holds one value, the late one. The earliest arrival
  of an output group can be over 200 ps lower (run M at SS:
  ``ring_out_valid`` 219.9 ps against 589.1 ps), so hold at the top on the
  block's outputs must be judged flat, or against the earliest figures that
  the comparison prints for each port group (``flat_min_ps``). At FF, where
  hold binds, run M gave:

  .. list-table::
     :header-rows: 1

     * - Outputs
       - Model, largest
       - Flat, earliest
     * - ``flt_rsp_data``
       - 331.8 ps
       - 261.2 ps
     * - ``flt_rsp_valid``, ``flt_req_ready``
       - 386.8 ps
       - 269.5 ps
     * - ``l1_miss_*``, ``l1_blk_ready``
       - 501.7 ps
       - 298.9 ps
     * - ``ring_out_*``
       - 313.5 ps
       - 118.7 ps

- The output tables count the top's load beyond each output pin's own
  capacitance, which the top's timer must add to the net, as OpenSTA does.
  On a small top with run D's SS model and 5 fF on each output, OpenSTA read
  16.6 fF on ``scan_out[0]`` (11.6 fF of it the pin) and gave 498.0 ps,
  against 497.4 ps flat. For ``flt_rsp_data[216]`` both gave 636.3 ps.
- At 5 fF beyond the pin's capacitance the model gives the flat arrival. For
  another load the table follows the driver cell alone, without the port
  wire and the 5% derate. A model of run D written without the output load
  and read at 5 fF beyond the pin showed what this leaves out at SS:
  ``scan_out[7]`` 12.4 ps short of flat timing, ``scan_out[6:0]`` 6.4 ps,
  ``l1_miss_block`` 5.8 ps and every other output 3.1 ps at most. These
  ports have long wires to the pin, and the seven core ``scan_out`` ports
  have no buffer on run D. A top that loads them beyond 5 fF adds about
  2.5 ps per fF on ``scan_out[7]`` and 1.3 ps per fF on the other two
  groups. The sign-off's electrical check finds a buffer at every port of
  run M, and these figures have not been measured again on it.
- The top's clocks must be propagated. With an ideal clock, OpenSTA takes
  the block's ``max_clock_tree_path`` off every clock-to-output arc
  (run D's ``scan_out[0]`` at SS: 98.3 ps instead of 498.0 ps).
- The SRAM views are typical only. No port arc of run D or run M has its
  worst path at an SRAM pin, but every figure that rests on one is an
  estimate.
- The scan pins are timed in functional mode only. Shift mode is timed by
  the block's own sign-off at 10 ns.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` compares every port arc of each model with the flat timing
of the routed block at the same corner, with the same SDC, parasitics and
derates (``scripts/handoff/compare_liberty.py``). It takes input setup and
hold against each clock, and clock-to-output at the SDC's 5 fF beyond each
output pin's capacitance, for every port bit. It fails when an arc is missing
on either side or differs by more than 5 ps. ``tests/handoff/run_failures.py``
runs it on copies of the SS model with one fault each, which it must catch:
one setup arc moved by 15 ps, and the largest output pin capacitance
(``l1_miss_block[2]`` on run M) set to zero.

The figures are the worst difference (model less flat) of each kind over all
port bits of run M:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output
     - Arcs over 5 ps
   * - SS
     - +0.6 ps
     - +1.1 ps (``l1_blk_data``)
     - +0.4 ps (``flt_rsp_data``)
     - 0 of 780
   * - TT
     - +0.2 ps
     - +1.5 ps (``l1_blk_data``)
     - +0.7 ps (``flt_rsp_data``)
     - 0 of 780
   * - FF
     - 0.0 ps
     - +1.4 ps (``l1_blk_data``)
     - +0.7 ps (``flt_rsp_data``)
     - 0 of 780

The remaining differences are pessimistic and under 2 ps, apart from a few
arcs 0.005 ps the other way, which is within the rounding of the flat
timing. They probably come from cell conditions that flat timing drops under
the SDC's case analysis and the widened SDF delays keep, but we have not
traced them.

Before the two steps above the same comparison on run D, read at 5 fF
without the pin capacitance, failed 301, 287 and 269 of the 780 arcs at SS,
TT and FF. Most clock-to-output arcs were 6 to 14 ps late, ``scan_out[6:0]``
was up to 35.1 ps early and the hold arcs up to 5.1 ps low. Read as a timer
reads it, with the pin capacitance added, the old SS model was late on every
output group, by 26.5 ps at most (``scan_out[6]``). The setup arcs agreed
within 1 ps before and after.

No port arc of run D or run M has its worst path at an SRAM pin at any
corner, so no figure here is marked as an estimate.

Latency
-------

``make handoff`` writes the latency report (``latency.rst``) from the
decode latency driver and from the ``FIGURE`` lines of the testbench in the
sign-off run, naming the log and command of each figure. For run M it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Limit
     - Source
   * - decode latency, block accepted to last fill write
     - 16 cycles for each of the 47 format codes (two of them unsupported)
     - 16 cycles, the same for every code
     - ``scripts/measure/latency.py`` driver, Verilator on the RTL of run M
   * - hit latency
     - 6 cycles
     - 6 cycles
     - largest ``FIGURE max_hit_latency`` of the 10 bench runs on the RTL and the 40 gate-level runs on the routed netlist
   * - tile rate on new tiles, four quads each
     - 4.000 cycles a tile
     - 4 cycles
     - ``FIGURE tile_cycles`` of the workload run, on the RTL and on the routed netlist (4 starts)
   * - quad rate on hits
     - 1.000 cycle a quad
     - 1 cycle
     - ``FIGURE quad_cycles`` of the same runs

The decode latency is fixed by the pipeline and measured on the RTL, which
also carries assertions on it. It is not measured on the routed netlist,
where the gate-level runs of the testbench pass with the same traffic. The
filter's FIFOs are sized to the 16-cycle decode latency.
