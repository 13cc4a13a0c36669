Texture block decoder (txd)
===========================

The texture block decoder takes 128-bit compressed blocks from the texture
L1, decodes each into a 4x4 tile of 64-bit texels, keeps 64 tiles in four
texel banks, and returns one 2x2 quad of texels per clock to the filter unit.
It decodes BC1 to BC7 (BC6H as unsigned and signed half float), ETC2 and EAC,
and ASTC LDR with 2D footprints up to 12x12, one 4x4 tile of the footprint per
request. The block is hardened once as a flat ASAP7 macro and placed eight
times in the GPU, once in each texture unit.

The ports, format codes, texel packing, ring packets and registers are
specified in "Interface of txd". The exact decode arithmetic of each format is
given in the decode rules for BCn, ETC2 and EAC and for ASTC, and the
microcode word in the microcode description. This document covers the
structure, the pipeline, the cache and its ordering rules, and the derived
throughput and latency.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock
     - 909 ps (1.1 GHz), set by the 4.4 Gtexel/s fill target at four texels a clock
   * - ring clock
     - 10 ns (100 MHz), asynchronous to the core clock
   * - corners
     - setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
   * - clock uncertainty
     - setup 27 ps, hold 8 ps
   * - port budgets
     - quad port 590 ps in and out, L1 ports 410 ps, ring 4 ns
   * - threshold voltage
     - LVT first (flip-flops and clock), SLVT at most 32% of cells
   * - floorplan
     - 54% utilization, width to height 1.2 to 1; outline fixed at RTL freeze (commit 8c0f401): die 222.48 um by 185.76 um (41,327.9 um2), core 218.16 um by 181.44 um. The outline is held since, so the RTL re-spin after freeze raised the utilization at floorplan to 55.08% (run E)
   * - static IR drop
     - at most 3% per rail
   * - decode latency
     - block accepted to last texels written: 16 cycles for every format
   * - hit latency
     - quad request to texels out: at most 6 cycles (6 by design, no spare cycle)
   * - throughput
     - one tile per 4 cycles on new tiles asked for by four quads each; one quad per cycle on hits
   * - size
     - about 160,000 cells and about 9,900 flip-flops, plus six SRAMs (planned at 50,000 cells; corrected at the first synthesis, see Size)

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Use
   * - ``clk``
     - clock
     - 909 ps
     - every unit but the ring node
   * - ``ring_clk``
     - clock
     - 10 ns
     - ring node, asynchronous to ``clk``
   * - ``rst_n``
     - reset
     - active low
     - core domain
   * - ``ring_rst_n``
     - reset
     - active low
     - ring domain
   * - ``func``
     - mode
     -
     - both clocks at their own periods, ``scan_en`` and ``scan_mode`` low
   * - ``shift``
     - mode
     -
     - both clocks at 10 ns, ``scan_mode`` high, ``scan_en`` high while the chains shift and timed against the 10 ns clocks

Each reset enters its domain through a two-stage synchronizer that asserts
asynchronously and releases on the domain's clock. These two flip-flops are
the only ones with an asynchronous reset and the only ones outside the scan
chains. Every other flip-flop is a scan flip-flop with a synchronous reset
from the synchronizer, because no ASAP7 scan flip-flop has an asynchronous
reset. The ready outputs of a domain are ANDed with its synchronizer output,
so no port accepts a transfer from the cycle in which its reset pin falls. In
``scan_mode`` the synchronizer outputs are replaced by the reset pins.

Clock gates are ICG cells behind the ``txd_clock_gate`` wrapper, with
``scan_en`` on the test pin. They gate the block register, the extractor, the
lanes, the fill buffers, the output places and the response port register.
The block register's gate
opens on every transfer at the L1 block port, accepted or not, because the
acceptance comes through the miss entry lookup, too late for a gate's enable
once the clock tree is built. A transfer comes at most once every four
cycles, so an accepted block stays in the register until the extractor has
copied it in cycle 2.

Clock tree
----------

Every ``clk`` register must be clocked within 15 ps of the mean arrival at
SS, a skew of at most 31 ps, as ``make measure-clock-tree`` reads it on the
database after the tree with placement parasitics. The figure comes from the
hold and port budgets:

- Hold. At FF an SDFH switches QN 31 ps after its clock (29.7 ps with the 5%
  early derate) and asks about 5 ps of hold, so after the 8 ps hold
  uncertainty a flip-flop that feeds another directly has 16.7 ps against a
  later capture clock. A BUFx2 adds about 12 ps at FF and costs about 24 ps
  of setup at SS. Run D's repair put 10,952 BUFx2 on 6,380 endpoints, under
  two each, and we take two buffers as the most that repair should need, so
  the capture clock may be 40.7 ps late at FF.
- Derates. The 5% derates take 10% of the latency that two registers do not
  share. A gate copy and an ungated leaf part at the root, so at FF, where the
  latency is about 225 ps, that is 22.5 ps, and 18.2 ps is left for the
  difference in arrival. The tree's delay at FF is 0.58 of that at SS, so the
  difference may be 31 ps at SS.
- Ports. Port delays count from the mean arrival, so a port register clocked
  early loses the difference on its input paths and one clocked late loses it
  on its output paths. The quad port leaves 292 ps inside the block on each
  side (909 ps less 590 ps and the 27 ps setup uncertainty). Sign-off accepts
  port registers within 45.45 ps (5% of the period) of the mean, and run D's
  output places, clocked 35 ps late, missed output setup by 11.8 ps. The
  15 ps of the hold bound keeps every port register within a third of that
  window.
- Setup. A path between two leaves loses their difference in arrival, and
  the derates take up to 38 ps more at SS where the leaves part at the root.
  The worst register paths were placed at -25.3 ps with ideal clocks, so the
  tree has no setup to give, and repair after the tree must win back whatever
  the skew costs.

The flow builds the tree after placement. Before the tree, the six SRAM
clock pins are taken off the clock net, and each clock gate is cloned until
every copy drives at most 32 registers, each copy placed in the middle of
its registers. A gate that drives a large group otherwise sits high in the
tree, and its enable path loses the difference between the gate's clock and
the registers'. The tree builder works with its own sink and gate clustering
and BUFx12 alone. After the tree each SRAM gets a buffer of its own at its
clock pin, fed from the net that feeds the register leaf buffer nearest to
the pin, so the SRAM is clocked with the registers around it rather than on
a macro tree of its own.

The builder balances a gated branch against a free one by whole buffers, so
after it the leaves lie up to 45 ps either side of the mean. Each buffer
that drives registers and no other buffer or gate is then sized toward the
mean of its clock's registers at SS (``flow/clock_leaves.tcl``), one step a
round between BUFx4 and BUFx24, for up to six rounds. Leaves within 5 ps of
the mean are left as they are. Wire parasitics are estimated again before
each round, and a round that widens the spread of leaf arrivals is undone
and ends the sizing.

Clock wire is estimated at M5's resistance, the middle of the M4 to M7
layers that the clock nets are routed on, against the platform's default of
51 ohm/um.

The tree does not meet the target yet. On run D's placement, before timing
repair, it reads:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew
     - Mean arrival
     - Levels
     - Setup failing at SS
     - Hold failing at FF
   * - builder alone (run D)
     - 85.4 ps
     - 381.2 ps
     - 7 to 11
     - 1,522, worst -134.0 ps
     - 2,168, worst -75.7 ps
   * - with the leaves sized
     - 76.7 ps
     - 383.2 ps
     - 7 to 11
     - 1,593, worst -139.8 ps
     - 2,216, worst -66.9 ps

Most of the spread lies between the copies of one gate, whose clock pins
arrive over a range of 93 ps, and both ends of it are copies of the fill
buffer gates in the east strip. Leaf sizing narrows the middle of the range
but cannot reach those ends. Three other arrangements were measured on the
same placement and are not used. Gate copies clustered within 20 um gave
99.5 ps of skew. Copies of even size (283 in place of 324) gave 105.3 ps.
Copies on ICGx4 that drive their registers with no tree of their own
(``-clk_nets``) left the gated branches unbalanced, and hold at SS fell to
-130.6 ps.

On run E's placement the spread is wider. Before timing repair it reads:

.. list-table::
   :header-rows: 1

   * - Tree (run E's placement)
     - Skew
     - Earliest
     - Latest
     - Mean arrival
   * - builder alone
     - 95.5 ps
     - 336.1 ps
     - 431.6 ps
     - 392.6 ps
   * - leaves sized as in run E
     - 106.7 ps
     - 340.7 ps
     - 447.4 ps
     - 395.4 ps
   * - leaves sized as now
     - 90.8 ps
     - 334.3 ps
     - 425.1 ps
     - 390.6 ps

Run E itself read 103.6 ps after timing repair. There are two causes:

- The gate copies are sinks of the builder's tree for macros and gates, and
  their clock pins arrive from 261 to 347 ps. Below each copy the builder
  puts three levels of buffers, which add 66 to 116 ps. The earliest
  registers belong to the request queue entries 1, 8 to 13 and 20, one copy
  each, whose gates are clocked at 264 to 267 ps and their registers at 341
  to 365 ps.
- The leaf sizing made the latest registers. ``clkbuf_5_25_0_clk_regs``
  drives one register and three leaf buffers. It was stepped down to BUFx4
  for its early register and the leaves below it to BUFx5, which put 40
  registers of the request unit's read and output side (``read_valid``,
  ``output_valid``, the output places) at 444 to 447 ps. The rounds also ran
  on stale wire estimates and did not settle (174 leaves still resized in
  the sixth round). With fresh estimates the spread still grows from the
  second round on, because a larger late leaf loads its parent and delays
  its siblings, so the sizing now keeps only the first round there.

The figures for the sized trees were taken without the port register moves
below, and with no timing repair.

Port registers
~~~~~~~~~~~~~~

Sign-off holds every register on a port path within 45.45 ps (5% of the
period) of the mean arrival, at every corner. These are the registers that
capture a path from a data input or launch a path to an output, 693 of them
on run E. After run E's tree they lay from -40.9 to +48.7 ps of the mean at
SS, and six were outside the window (``output_valid``, ``output_count`` and
the read places, all below the resized leaves). ``flow/port_clocks.tcl``
runs after the leaf sizing and before the SDC is read again:

- A port register more than 15 ps from the mean at SS is moved to a leaf net
  of its own branch (the ungated tree, or any copy of its own gate) within
  40 um whose registers arrive within 10 ps of the mean. An early register
  with no such leaf gets a BUFx2 of its own on its clock pin.
- A capture register whose input paths miss setup is clocked later, to at
  most 15 ps after the mean, as far as the paths that it launches keep
  10 ps of slack. It moves to a later leaf nearby, or shares a BUFx2 with
  the other such registers of its leaf. On run E the request port's capture
  flags (``port_owned_astc``, ``port_owned_plain``, ``port_issued``,
  ``port_ahead``) needed it, because their tag compare followed the 590 ps
  input budget and missed setup by 30 to 48 ps. These flags have since been
  replaced by flags formed in lookup ("Hit path and ordering").
- A gate copy whose enable comes from an input and misses setup has its
  clock pin moved to a later net of the gate tree, as far as its latest
  register stays within 15 ps of the mean and the paths that its registers
  launch keep 10 ps. The response port gate (``u_req.u_output.u_port_gate``)
  needs it, because its copies are clocked 66 to 116 ps before their
  registers and the enable from ``flt_rsp_ready`` missed setup by 31 ps.
  Gate copies get no buffer, because a BUFx2 at one copy's clock pin moved
  its registers 22 to 30 ps, more than the buffer's own delay.
- A moved register that ends more than 40 ps from the mean, because its
  move changed the load of the leaf that it joined, goes back to its own
  clock net. On run F one group ended 50.3 ps after the mean without this.

The moves keep to the 15 ps of the clock tree target. Runs E to H allowed
20 ps before a move and 25 ps of useful skew, which alone is past that
target. The request flags that needed the most are gone ("Hit path and ordering").

Hold at FF on the moved registers is left to the hold repair that follows.
Applied to run E's database after the tree, with placement parasitics and
no repair after it, the script gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E after the tree
     - With ``flow/port_clocks.tcl``
   * - Port registers at SS, earliest
     - -40.9 ps
     - -19.7 ps
   * - Port registers at SS, latest
     - +48.7 ps
     - +36.9 ps
   * - Port registers outside 45.45 ps at SS
     - 6
     - 0
   * - Port registers at FF, earliest and latest
     - -14.7 and +21.1 ps
     - -11.1 and +21.6 ps
   * - ``clk`` skew at SS
     - 103.6 ps
     - 99.9 ps
   * - Setup at SS, worst and total
     - -48.1 ps, -10.18 ns
     - -51.4 ps, -9.80 ns
   * - Endpoints below 0 at SS
     - 809
     - 770
   * - ``port_owned_astc``, ``port_owned_plain``
     - -48.1, -38.4 ps
     - -51.4, -38.5 ps
   * - ``port_issued``, ``port_ahead``
     - -42.8, -30.0 ps
     - -28.4, -14.3 ps
   * - Response port gate enable, worst copy
     - -30.6 ps
     - -30.8 ps
   * - Hold at FF, endpoints below 0
     - 0
     - 92, worst -23.2 ps

The window now holds with 8.5 ps to spare at SS. The latest port registers
are ``set_owned`` registers that share one BUFx2 for useful skew, which
added up to 36 ps against the 20 ps the script assumes, and the lookup
registers of a gate copy that was moved later. The useful skew helped
``port_issued`` and ``port_ahead`` but not ``port_owned_astc[1]``, which
kept its leaf, and the response port gate's uncloned copy was not moved, so
its enable still misses by 30.8 ps. Repair, routing and sign-off have not
been run with the script.

The moves above are chosen on placement estimates of the clock wires, and
the routed wires differ. Run I's routed database, whose tree stage left its
port registers from -66.2 to +30.8 ps of the mean, failed sign-off in two
ways that those estimates hid: ``u_seq.d00_data[88]`` arrived 54.0 ps
before the mean at SS, and a leaf of the response gate's fifth copy, which
the moves had taken from 32 to 58 sinks, gave 106.5 ps of clock slew at TT
against the 60 ps limit. The ECO stage therefore mends the clock leaves
again on the routed parasitics (``flow/eco_clocks.tcl``), before its timing
repair, and its routing lays the changed leaf nets anew:

- A leaf whose worst sink slew at SS is over 80 ps sheds registers, furthest
  first, to leaves of the same gate branch within 40 um that arrive within
  8 ps of it at SS and FF, until it drives at most 36 sinks; one that sheds
  nothing or not enough has its driver stepped one size up. BUFx12f's
  output transition at SS is 1.46 times its transition at TT over a leaf's
  load (its Liberty tables from 46 fF up), so 80 ps at SS is about 55 ps at
  TT.
- A port register more than 30 ps from the mean at SS or FF moves to a
  leaf of its branch within 40 um that arrives within 12 ps of the mean at
  both corners. An early one with no such leaf gets one or two BUFx2 of its
  own on its clock pin, as many as its offset rounds to at 20 ps each.
- A leaf takes a register only if it is driven by one of the tree's buffer
  sizes, its slew at SS is at most 60 ps, it drives fewer than 36 sinks, and
  it has taken fewer than four.

On run I's tree with placement parasitics (a trial of the step alone, not
the routed figures), the step moved 13 port registers, gave 21 registers of
``u_seq.d00_data`` clock buffers, and took the port registers from -66.3 to
+30.8 ps to -28.6 to +25.1 ps. Without the last rule a one-register BUFx2
leaf took 21 registers and 97 ps of slew at SS.

On run M the ECO's routing ended with the port registers from -15.3 to
+25.8 ps of the mean and no clock leaf over 80 ps at SS, but 9 clock pins
of one leaf were over the slew limit at TT (62.2 ps; 66.1 ps at SS). That
leaf is a BUFx12f of the block gate's seventh copy, 38 um from its 30
registers. At the far end of a long leaf wire the slew is set by the wire,
whose resistance does not change with the corner, so the ratio of 1.46
between the driver's transitions does not hold there: this leaf's ratio
is 0.94. The step's threshold of 80 ps at SS therefore does not catch
such a leaf, and it left this one with the 30 registers that the tree
gave it. The step now also shortens long leaves:

- A tree leaf over 60 ps at SS that sheds and takes no register, and
  whose driver is more than 15 um from the centre of its registers, has
  its driver moved to that centre. The driver is legalized with the other
  changed cells, and both of its nets are routed anew.

On run M's routed database this moved only that BUFx12f, by 33.9 um.
After the ECO's routing its registers' worst slew at SS was 51.0 ps, and
the Vt swap below found no clock pin over 57 ps at TT (run N in the run
table).

Early launch and the ECO's margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run T's final database the worst setup paths at SS started at a few
registers with long fan-out cones: ``u_part.d07_fields[526]`` and
``[529]`` launched 101 of the 148 failing paths, all into
``u_unquant.d08_data``, and the worst of them had 38 SLVT cells and no LVT
one left for the Vt swap. Both registers were clocked at 402 ps at SS, on
leaves of the ungated register tree, while their D inputs had 282 and
285 ps of setup slack. ``u_req.u_queue.head[0]`` and
``u_unquant.step[0]`` and ``[1]`` launched most of the others, with the
same kind of room at their inputs. The ECO stage therefore clocks such
registers one level up the tree before its repair
(``eco_clock_early_launch`` in ``flow/eco_clocks.tcl``):

- A register that starts a path under 10 ps of setup slack at SS has its
  clock pin moved from its leaf net to the net at the input of the leaf's
  driver, which arrives one buffer delay earlier (25 to 37 ps at SS on run
  T's routed database), if its data inputs keep 40 ps of setup slack after
  the move, no other clock step moved it, and it is not a port register.
- Its leaf driver's input sees at most 55 ps of slew at SS and lies within
  40 um of it, since the register takes that slew plus a few picoseconds,
  and the trunk net's slew grows when registers join it and it is routed
  anew. At most six registers join one net, and at most 64 move in all.
- The paths from it that now reach their captures earlier are left to the
  hold repair.

The repair then aims at 15 ps of setup slack at SS, in its hold pass too,
and mends slews within 10% of their limit, because run T's ECO lost 31 ps
of setup between its estimate and its routing and left 14 pins over the
slew limit at FF. On run T's routed database, in trial sessions of the
repair alone (estimates for the nets that it changes), the early launch
moved 55 of 85 launch registers and took TNS at SS from -7.09 to -2.68 ns
before any repair. The repair then reached +0.3 ps with no margin (423
cells resized, against -6.1 ps and 2,057 cells without the early launch),
+15.1 ps with 15 ps (1,597 cells, most by a threshold swap) and +8.3 ps
with 25 ps (4,126 cells).

Run U, the ECO stage redone in run T's build folder without the slew rule,
read -12.0 ps after the ECO's routing and +2.2 ps after the Vt swap, but
four moved registers were over the clock slew limit at TT (up to
145.9 ps). Run V, with the rule, moved 47 registers, repaired to +7.8 ps
(short of the margin, at the tag SRAM's path into a clock gate's enable),
read -12.1 ps after the routing and +2.0 ps after the Vt swap, and signed
off with the worst clock pin at 51.6 ps at TT
(``runs/flow_19_runs_u_v.rst``).

Pin access of the ECO's routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reaches each pin at one of the access points that its pin access
step gives it, and that step runs afresh in every routing on the placement
as it then stands. A cell's preferred point follows the cells around it: on
a small design of the platform, a cell moved by two sites had both its
pins' preferred points moved (from (45, 45) to (27, 81) and from (117, 45)
to (135, 81) in database units from its origin). In its incremental mode
the router keeps the wires of every net that the ECO did not touch, and a
region of its first pass takes the pins that those wires touch inside it,
and a pin none of whose access points lies inside that region stops the
router with DRT-1231 (a pin without access point), as the router's source
for the start of a region reads. A clean build of release 1.1
stopped with that error at 70% of the ECO's first pass, on the scan enable pin of a
flip-flop that the ECO had not changed. Its neighbours, one site away on
either side, were those of the flow's own placement, whose routing had
reached the pin (``runs/flow_15_build_from_empty.rst``). The ECO had
neither moved that pin's access point nor laid its net anew: the cause is
the router's regions, below (``runs/flow_16_run_r.rst``).

The ECO stage therefore works on access points as follows:

- ``flow/eco.tcl`` records each pin's cell place and preferred access
  points as the first routing left them in the routed database.
- ``flow/eco_route.tcl`` runs the router's pin access on the ECO's
  placement, before routing. A net that keeps its wires but has a pin whose
  cell or preferred point moved loses its wires, so that the router lays it
  anew from its guides.
- A check then stops the stage before routing, naming the pins, if a pin of
  a standard cell on a net to be routed has no access point, or if a kept
  wire still meets a pin whose point moved. The router takes the points of
  that pin access as they stand (``-no_pin_access``), so the check sees the
  points that the router uses.

``make -f mk/flow.mk flow-eco-access-test`` runs the check on bad inputs
made from the ECO's placed database: a cell moved by two sites under its
kept wires, a cell whose pins lost their preferred points, the database
with the kept wires of the regions' test left in place, and a preferred
point taken from another master (below). The check must stop and name the
cell in each.

The check compares preferred points only. A kept wire that the first
routing joined to a pin at another of its access points, which the new pin
access no longer gives, would pass that comparison. Such joins are common:
on the platform's small design (gcd, routed by the stock flow), 708 of the
1,149 pins that a wire reaches on M1 had no point of the wire at their
preferred access point. For a net laid anew the router takes the pins of a
region from the global routing's pin regions, which the check does not
see.

What stopped the clean build of release 1.1 was not a moved access point.
The router runs its first three passes in regions of 7 by 7 global routing
cells (0.57 um each here), the region grid starting at cell 0, 5 and 2 in
turn, and in those passes, while it keeps wires, it takes for each kept net
every pin that a wire of the net ends on or meets by a via inside the
region, gives it every access point of its class (the cell's pin access
index) that lies inside the region, and stops with DRT-1231 if there is
none. The first routing ends wires on the edges of its first pass's
regions, and in its later passes the regions lie elsewhere, so such a wire
never stopped it. On run R's ECO placed database the scan enable net
``net41049`` ends on M2 at (95.760, 129.105) um, on the gridline that
bounds two regions of the first pass, over the left end of the SDFHx1's
scan enable pin, which runs 1 um along M2; the pin's class has its access
points from 95.769 um rightwards, all in the next region, and its
preferred point at (96.741, 129.105) um. Pin access gave all 580,330 pins
the same preferred points as the first routing there.

The ECO's routing therefore also lays anew every kept net that touches one
of its pins (a point of its wire inside the pin's box) in a region of the
first three passes that holds none of the access points of that pin's
class (``eco_access_regions`` in ``flow/eco_common.tcl``), and its check
stops the stage if such a wire is still kept. OpenROAD's Tcl gives a pin's
preferred point only; its Python gives the table of a master pin's
classes only as a pointer to a C++ vector of vectors. So the ECO's routing
session writes its block after the pin access, and
``flow/eco_access_regions.py`` (run by ``openroad -python``) reads that
table with ctypes, in the standard library's layout of three pointers per
vector. It checks its reading: the preferred point of every pin on a wired
net must be found in the pin's class, or it stops the stage. On run R's
ECO placed database (read in a session of its own, with the first
routing's points) it found 578,202 preferred points in their classes and
listed 703 pins on 690 nets, among them the pin above, in 53 s. The first
version of this step judged by preferred points only and listed 29,343
pins on 23,255 nets there, which made the ECO's routing about as long as a
full detailed routing (``runs/flow_16_run_r.rst``). On gcd's routed
database it lists 1 pin.

``make -f mk/flow.mk flow-eco-access-test`` has a fourth bad input for
this reading: a pin of a cell whose nets keep their wires is given another
master's access point as its preferred one, and the reading must stop and
name the cell. On gcd and on txd (run T's ECO placed database) all four
bad inputs stopped the check with the cell's name.

The make rule of the ECO's routing also answers DRT-1231 itself: if
the routing with kept wires stops with that error, the routing runs again
with no wire kept (``ECO_ROUTE_RELAY=all``), every signal net laid anew
from the ECO's global routing guides as in the first detailed routing, which
has never stopped with that error in this project. Any other failure stops
the build. The stage table then lists the stopped routing and the relay. On
gcd the relay routed all 429 nets to no violation in four passes; on this
block it costs about a full detailed routing.

Vt swap on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's repair works on estimates for the nets that it changes, and the
routing moves other wires too, so the routed result misses by a few
picoseconds where the repair had met (run M: setup -3.6 ps on 3 endpoints
at SS after a repair to 0.0 ps). The last step before the final database
(``flow/eco_swap.tcl``) mends such misses without routing: it gives cells
their SLVT twin, which in the kit's LEFs has the same outline, pins and
obstructions as the LVT cell and differs only in its Vt layers, so the
wires and the extraction stay valid. It reads the figures session's
extraction at SS, TT and FF:

- A clock net with a register over 57 ps of slew at TT gets its driver's
  SLVT twin.
- While an endpoint is under 2 ps of setup slack at SS, the LVT cell with
  the largest delay on its worst path, registers aside, gets its SLVT twin.
- A swap that leaves hold at any corner under 5 ps (or under what it was,
  if that was less), or that does not raise the slack it was made for, is
  undone.

On run M's ECO database (a trial in a session of its own before the step
was committed) it swapped the leaf driver above and 8 data cells: setup at
SS from -3.6 to +2.3 ps, hold from +24.5 to +20.0 ps at SS and +11.5 ps at
FF unchanged, port registers -15.2 to +25.9 ps. The leaf's slew at TT went
only from 62.2 to 60.9 ps, since its wire sets it; that miss stays open.

The same step then balances the decode stages. A stage whose worst setup
path at SS lies more than 80.9 ps (the balance limit of 90.9 ps less 10 ps)
above the design's worst gets area and leakage recovery on its fan-in. Its
LVT cells take their RVT twin, whose LEF also differs only in the Vt
layers, in order of slack, most first. A swap that leaves any path through
the cell under 40 ps at SS is undone. Registers and cells with no timed
path through them keep their Vt. A slower cell adds to hold on its own
paths, but its input capacitance also changes its driver's other loads a
little, so the step reports hold at every corner after it and has no guard
of its own. On
run O's database (a trial in a session of its own before the step was
committed) it swapped 2,926 of the 3,044 cells in the fan-in of d01 and
d02 and undid 108. d01 went from +117.2 to +40.2 ps and d02 from +134.9
to +39.9 ps, the design's worst setup stayed at +2.8 ps, hold at FF went
from 9.6 to 9.2 ps, and no slew or capacitance limit was broken. The
stage spread measured on that database was 37.9 ps. Run P, in which
``make signoff`` ran the committed step, gave the same figures.

Scan
----

Every flip-flop but the stages of the reset synchronizers is a scan
flip-flop.
The flow swaps them in after the floorplan (``flow/scan_swap.tcl``) and
stitches eight chains by location after global placement
(``flow/scan_stitch.tcl``): seven in the ``clk`` domain and one in the
``ring_clk`` domain. No chain mixes domains, and none ends on a
synchronizer's first stage. The clock gates take ``scan_en`` on their test
pin, so every register shifts. Once the clock tree is built, the chains are
stitched again leaf by leaf (``flow/scan_reorder.tcl``, below).

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flip-flops
     - Inverted
   * - 0
     - ``clk``
     - 1,377
     - yes
   * - 1 to 6
     - ``clk``
     - 1,378 each
     - no
   * - 7
     - ``ring_clk``
     - 410
     - no

The chain lengths are those of run D. ASAP7's SDFH has only an inverted
output, so each stage inverts, and a chain of odd length returns its input
inverted.

The flow buffers the ports at the start of global placement, before the
chains exist, when the ``scan_in`` ports have no load and the ``scan_out``
ports are tied low. The stitch step therefore puts a BUFx2 at the pin of
every ``scan_in`` and ``scan_out`` port that has no buffer, and stops if one
is left without. ``scan_mode`` is held constant in both modes and, like the
other inputs under case analysis, gets no buffer.

Stitched by location alone, most shift hops join flip-flops on different
clock leaves, and the difference between two leaves' arrivals can exceed the
31 ps that an SDFH takes from clock to QN at FF. In run D the hold repair
after the tree put 8,690 of its 10,952 buffers on shift paths and still left
72 scan inputs failing hold at sign-off. After the tree the chains are
therefore stitched again:

- The ``clk`` flip-flops are grouped by the net on their clock pin (the
  leaf).
- The groups are taken from west to east and cut into columns of the
  stitched chain lengths, so that only a group at a column edge is split
  between two chains. The columns go to the chains in the order of their
  ``scan_in`` pins from west to east.
- Within a chain the groups run north through its western half and south
  through its eastern half, and the flip-flops of one group follow nearest
  first.
- The ``ring_clk`` chain keeps its flip-flops and is ordered the same way.
- Lengths, ports and the rule on synchronizer stages are kept. Buffers that
  drive nothing after the change are removed, and every chain is traced
  again and must match the new order.

We measured both orders on a copy of run D's tree, with the FF libraries,
placement parasitics and no buffers on the shift paths.

.. list-table::
   :header-rows: 1

   * - Order
     - Hops across leaves
     - Worst shift hold slack
     - Hops below 0 ps
     - Hops below the 15 ps repair margin
   * - by location
     - 7,499 of 10,047
     - -51.8 ps
     - 1,582
     - 5,358
   * - by leaf
     - 1,121 of 10,047
     - -46.7 ps
     - 216
     - 851

The hops left between leaves go to hold repair. The worst of them runs from
a leaf behind a clock gate to a free leaf whose clock arrives 65 ps later.
The scan flush below passes on a netlist written from the restitched copy.

``make scan-flush`` checks the chains on the gate-level netlist. It traces
each chain from ``scan_in[k]`` through SI and QN to ``scan_out[k]``, and
takes the length, domain and inversion from that trace. It then simulates
the netlist in Icarus with the kit's cell models in shift mode, with
``scan_mode`` and ``scan_en`` high, both resets released, ``clk`` at 10 ns
and ``ring_clk`` at 14 ns, and shifts into each chain a sequence of rotated
0011 groups for twice the longest chain of its domain plus 16 cycles. A
chain passes when its output repeats the input after exactly its length,
with the inversion that its stages give and no unknown bit. Scan flip-flops
on no chain, flip-flops left unswapped and clock gates whose test pin is not
``scan_en`` fail the run. The flip-flop models get a 20 ps output delay in
this simulation, because with a zero-delay clock tree a late leaf would
otherwise capture its neighbour's new value. ``make scan-flush-failures``
breaks three chains in a copy of the netlist and requires exactly those to
fail. On the 160,000-cell netlist a flush takes about 28 minutes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
     - Stages
   * - ``txd_req``
     - quad request port, tag pipeline, miss keys, 8-entry miss queue, L1 ports, response queue, fill buffers, output registers
     - hit path
   * - ``txd_ring``
     - ring node, control and status registers, microcode FIFO crossing
     - ``ring_clk``
   * - ``txd_seq``
     - half select, format and mode decode, seed hash, microcode sequencer
     - d00 to d02
   * - ``txd_extract``
     - programmable bit-field extractor
     - d03 to d06
   * - ``txd_part``
     - integer-sequence decode, index planes, BC6H delta transform, BC7 p-bits, partition per texel
     - d07, d08
   * - ``txd_unquant``
     - endpoint unquantization and colour endpoint modes, ETC2 and EAC palettes
     - d08, d09
   * - ``txd_lane``
     - weight unquantization and infill, interpolation, ``LANES`` instances of four channels
     - d10 to d15
   * - ``txd_fill``
     - output conversion and fill write registers
     - d13 to d16
   * - ``txd_bank``
     - bank port arbitration, read path and quad swizzle
     - fill and hit paths

The sizing parameter is ``LANES``, 4 by design. The RTL also accepts 2 and 8.
With 2 lanes a tile takes eight lane cycles, its last quad is written in
cycle 20 and the tile rate halves, which misses the latency and the
throughput targets. With 8 lanes the banks still accept one quad a cycle, so
the tile rate stays at one per four cycles for about 12,000 more cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - ``u_ucode``
     - ``fakeram7_128x64``
     - 128 x 64
     - format microcode, written from the ring
   * - ``u_tags``
     - ``fakeram7_64x28``
     - 64 x 28
     - one tag a set
   * - ``u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - 256 x 64 each
     - decoded texels

Every macro sits behind a wrapper (``txd_sram_ucode``, ``txd_sram_tags``,
``txd_sram_bank``). The SRAM Liberty files are typical only and carry no
power, so every timing and power figure that rests on them is an estimate.

A bank word holds one texel. Texel (x, y) of the tile in slot s lies in bank
2*(y mod 2) + (x mod 2) at word 4s + 2*(y div 2) + (x div 2), so every 2x2
quad, aligned or not, reads exactly one word from each bank.

Decode pipeline
---------------

A block is accepted at most once every four cycles (every eight with two
lanes), and after acceptance it never stalls. Cycle 0 is the cycle of the L1 block transfer. Registers are
named by the stage of their function (``d03_`` for extraction, although one
such register serves four cycles of a block), and the stage balance report
groups paths by these names.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - d00
     - accept the whole 16-byte word, format and id; format predecode; ASTC weight range field and high-precision bit; slot and tile from the miss queue entry of the id
   * - d01
     - half select for the 8-byte formats; mode decode (BC6H and BC7 modes, ETC2 mode, ASTC block mode, partition count, dual plane); ASTC partition seed hash from block bits 22 to 11; ASTC weight range and its one-hot select; weight bit counts from the grid size; microcode address
   * - d02
     - microcode read and micro-word decode into extractor selects; ASTC weight data length, its limits and the colour data length that follows from it
   * - d03 to d06
     - bit-field extraction, one micro-word a cycle; BC6H and BC7 shape and anchors, ASTC colour range and its one-hot select (d06)
   * - d07
     - integer-sequence decode of ASTC colours and weights, ETC2 index planes, anchor indices, BC6H sign extension and delta transform, BC7 p-bit insertion
   * - d08
     - partition of each tile texel (ASTC from the seed hash, BC6H and BC7 from the tables); BC7 unquantization and BC6H unquantization of region 0; ASTC colour unquantization; ASTC bilinear factors of all 16 texels (the window indices are formed in cycle 7 from the grid geometry, which is known from cycle 5)
   * - 8+q
     - quad q (0 to 3): ASTC weight window, the 3x3 grid weights around the quad, unquantized
   * - d09
     - ASTC colour endpoint modes, ETC2 and EAC base colours and palettes, BC1 to BC5 endpoints, BC6H unquantization of region 1, into the endpoint set ``d09_endpoints``
   * - 9+q
     - quad q: lane tap select, table weights, endpoint slots, tap and factor products
   * - 10+q
     - quad q: infill sum and endpoint read
   * - 11+q
     - quad q: one multiply-add per channel, (e0 * 256 + w * (e1 - e0) + 128)
   * - 12+q
     - quad q: shift, clamp and output conversion into the fill write registers
   * - 13+q
     - quad q: bank write

Quad q is the aligned quad with origin (2*(q mod 2), 2*(q div 2)), and it is
written to word 4s + q of every bank. The last write of a block is in cycle
16 for every format, which the RTL asserts.

The first plan put the half select in d00. It moved to d01, because the
block return's id selects the tile bit through the miss queue lookup, and
that path left no time for a 128-bit select behind a 410 ps port budget. The
first plan also put weight unquantization and infill at 10+q, the multiply at
11+q and the sum at 12+q. Unit-level timing of that split missed 909 ps in
d08, d09 and the lane, so the work moved within the same 16 cycles: the
weight window and factors are formed from cycle 7 on, and the lane keeps one
multiply-add per channel in 11+q. The latency and the bank write cycles are
unchanged.

Registers whose fanout set the worst path of a stage in the first routed run
(run D) are replicated by the group of logic that reads them. Each copy
carries ``keep``, so that synthesis does not merge it with its twins, and the
RTL asserts that every copy equals the bits it keeps of the register it
copies while its value is in use. The copies of the sequencer, the extractor
and the partition unit reach the next unit as fields of the extractor
operations (``source_copy``, ``destination_copy``), the block description
(``weight_select_copy``) and the field bundle (``precision_copy``), where the
bits that a copy does not keep read as zero.

A copy keeps only the bits that its group reads:

- Weight group g decodes values 16g to 16g+15. A range reaches value 16g only
  if 16g+1 of its values fit the 96 weight bits. Ranges 0 to 4 reach value 32
  (33 values of range 4 take 86 bits and of range 5 take 99), and ranges 0
  and 1 reach value 48 (49 values of range 1 take 79 bits and of range 2 take
  98). Groups 2 and 3 therefore keep select bits 4 to 0 and 1 to 0.
- The three BC7 copies of the precision keep bits 3 to 0, because the BC7
  unquantizer reads four bits and a BC7 colour precision with its p-bit is 5
  to 8.

With one range selected, a value that lies past the weight bits is zero with
or without its select bit, so the decode is unchanged. Run E still carried
all 20 of these bits. Its floorplan removed 13 of them as dead logic (bit 4
of the BC7 precision copies, bits 5, 8 and 11 of weight group 2 and bits 2,
3, 5, 6, 8, 9 and 11 of weight group 3). The other seven kept their loads,
because the trit and quint fields are shared between ranges, although they
never change a value.

Loads before are those of run D's routed database, counted through buffers
and inverters to the first other cell (the scan input is one of them), for
the worst bit. Loads after are counted per copy from the RTL structure, with
the select trees built as run D's synthesis built them. The figures after
layout come from the next routed run.

.. list-table::
   :header-rows: 1

   * - Register (stage)
     - Copies
     - Each copy serves
     - Bits kept
     - Loads before
     - Loads after, per copy (RTL)
   * - ``d02_source_rep``, ``d02_destination_rep`` (d02), from ``d02_operation``
     - 2 (the select and its copy)
     - the upper half of the bits that each step of a group's source or destination shifter can reach
     - all 7 and 8
     - 128 on source bit 6 (154 in group 2), 192 on destination bit 7
     - about 64 on source bit 6, about 96 on destination bit 7
   * - ``d06_weight_select_rep`` (d06), the one-hot weight range select
     - 4
     - 16 of the 64 weight values in the sequence decode
     - 12 in groups 0 and 1, 5 in group 2, 2 in group 3
     - 29 on a bit of ``d06_config.weight_range``, whose decoded select of one range drove 93
     - about 24 on a select bit (a quarter of the 93), with no decode in front
   * - ``d07_window_index_rep`` (d07), from ``d07_window_index``
     - 5
     - bits b and b+5 of every weight pair in the window select
     - all 54
     - 324 on bit 1 of an index (164, 84, 44 and 23 on bits 2 to 5)
     - 68 on bit 1 (36, 20, 12 and 7 on bits 2 to 5)
   * - ``d07_precision_rep`` (d07), from ``d07_fields.precision``
     - 4
     - the six BC6H unquantizers, or the colour channels of two BC7 endpoints
     - 5 in the BC6H copy, 4 in each BC7 copy
     - 497 on bit 0 (139 and 105 on bits 1 and 2)
     - 6 of the 24 unquantizers that read the register before
   * - ``d11_kind_rep`` (d11), from ``d11_kind``
     - 4
     - the output conversion of one lane
     - all 3
     - 84 on bit 1 (54 on bit 0)
     - one of four conversions, about 21 on bit 1

After the first routed run (run D) we moved four pieces of logic across
existing registers, again at the same latency:

- The ASTC weight range adder moved from d00 to d01. d00 now registers the
  3-bit range field and the high-precision bit, which is already cleared in
  the 6+A by 6+B layout, where bit 9 belongs to the grid height. In run D
  the adder set d00's worst path (+8.8 ps behind the 410 ps port budget).
- d01 also decodes the weight range into a one-hot select for the weight
  sequence decode, which compared the range with every index in d07 (the
  first 180 ps of d07's worst path, -91.9 ps). A range above 11 comes only
  from a reserved range code. Its select is zero, so its weights decode to
  zero, as the compare gave before.
- The extractor takes the ASTC colour range as a one-hot select straight from
  its fit vector in d06, with range 6 also when nothing fits, as the binary
  range does. The colour decode of d07 lost its range compare (-31.5 ps in
  run D).
- The weight length limits (at least 24, at most 96 bits) and the colour
  data length moved from d06 and d03 into d02, behind the weight length,
  because d02 had +225.5 ps in run D. A block outside the limits is marked in
  error in d02. For ASTC the error bit is read only from d06 on, so the d06
  error is the same as before.

The RTL asserts in d06 that each select is the one-hot form of the range
that the field bundle carries. These moves repair setup paths, and they do
not balance the stages. In run D the spread was 317.5 ps (d02 +225.5 ps
against d07 -91.9 ps). d01's worst path is the first part of the partition hash,
which no forward move can lengthen without a 32-bit carry chain. The spread
therefore also needs area and leakage recovery on d01 and d02 and the
repair after global routing, which run D skipped, both in the flow.

Recovery with LVT and SLVT alone found nothing to give, because the cells on
d01 and d02 were already the smallest allowed. The flow therefore loads RVT
for the recovery before the tree alone and keeps it out of synthesis and
every repair, so that LVT stays first. Recovery spends slack to about zero
whatever margin it is given, so it runs against a setup uncertainty 100 ps
above the constraint's. On run G's placement, by hand, this left d01 and
d02 at 50.7 and 62.1 ps and the spread at 65.2 ps. In the flow, over the
whole design, it stopped on its own limit of failed tries (RSZ-0142) and
left d01 and d02 at +134.2 and +135.8 ps after the tree of run I. On the
fan-in of d01 and d02 alone it reached a spread of 93.5 ps after the tree of
run K, but together with the clock gate balance of that run it cost setup
at global routing (runs/flow_10_request_port.rst,
runs/flow_11_run_i_routed.rst). The flow therefore keeps run I's recovery
before the tree and balances the stages on the routed database, where no
repair follows, with RVT twins in the Vt swap step (Vt swap on the routed
database, above).

Size
----

The plan estimated 50,000 cells. The first synthesis of the full RTL (the
first synthesis record in runs/) gave 158,665 cells, of which 10,513 were
buffers, and 9,871 flip-flops:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - ``txd_req``
     - 9,000
     - 17,304
   * - ``txd_ring``
     - 1,500
     - 2,917
   * - ``txd_seq`` and ``txd_extract``
     - 8,000
     - 12,634
   * - ``txd_part``
     - 8,000
     - 16,497
   * - ``txd_unquant``
     - 6,000
     - 51,359
   * - ``txd_lane`` (four)
     - 12,000
     - 52,117
   * - ``txd_fill``
     - 4,000
     - 4,200
   * - ``txd_bank`` and synchronizers
     - 1,500
     - 1,721

The flip-flops are close to the plan, and the logic is three times it. Most
of the difference is in the unquantizer and the lanes, which decode every
format family in one pass with no cycle to spare: four ASTC colour endpoint
decoders of about 3,650 cells each, eighteen colour unquantizers, the weight
window with its 32-to-1 selects, and a multiply-add per channel in each lane.
The two fill buffers alone take about 8,000 cells of the request unit. We
take about 160,000 cells as the planned size from here on. The sign-off
limit on the synthesized netlist is 1.5 times the locked ceiling of 100,000
cells without buffers, and the first netlist, at about 148,000 such cells,
is within 2% of it, so any growth must be paid for elsewhere.

Run D's netlist had 158,251 cells. The register copies and the stage moves
made after it add about 370 flip-flops net (the five window index copies
hold 270 bits where one index held 54), and with the adders of the window
index copies about 1,200 cells. That figure is counted from the RTL and stands until the next
synthesis.

Hit path and ordering
---------------------

A quad request is accepted in cycle 0, reads its tag in cycle 1, compares
and forms the four bank addresses in cycle 2, reads the banks in cycle 3,
swizzles the four texels into quad order and writes them to an output place
in cycle 4, and moves them into the port register in cycle 5, so that they
are on ``flt_rsp_data`` in cycle 6. Responses return in request order through
the response queue, and the output places cover the reads in flight when
``flt_rsp_ready`` falls.

The tag cache is direct mapped with 64 sets, and the set is the slot. The key
of a request is {block, tile, format}, 34 bits, where the tile bits that the
format does not use are zero: all four for ASTC, bit 0 for the 8-byte
formats, none otherwise, including the unsupported codes.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - set
     - {block[4:2] xor tile[3:1], block[1:0], block[5] xor tile[0]}
   * - tag
     - {block[23:5], tile[3:1], format}

Set and tag give back the key. The two blocks of one 16-byte word and the
tiles of one ASTC footprint fall in different sets, and the 16-byte formats
use all 64 sets. Valid and fill-pending bits are flip-flops, so a reset
clears them in one cycle.

The miss queue keeps the key and set of each outstanding miss in flip-flops
at the tag stage. Every request is compared with these keys and with the
request in the compare stage, whatever its outcome, ahead of the tag SRAM. A
match means that the tile is already being fetched, so the request waits
without a second miss and needs no tag read, and the tag port then takes a
pending tag write. A stream of new tiles of four quads each so leaves three
free tag cycles per tile. A miss entry retires once its block has been
accepted and its tag written, in either order, and its id stays outstanding
for returns until the block is accepted.

The skid and lookup registers hold the block, format and quad as they came
from the port, and the tile with the bits that the format does not use
already cleared. A port input then passes the format decode, the tile mask
and a 2:1 select at most before a flip-flop, and set and tag are formed in
lookup with one level of XOR. Keys are compared in this masked form.

Only the compare stage allocates, in request order, and it stores its
outcome when it stalls. A set is owned from the compare of a request on it
until the end of the cycle after the filter has taken the last response on
it, counting queued and issued requests. A compare on the set in that last
cycle keeps it owned. A miss stalls compare while its set is pending, named
by a miss entry or owned, and while the miss queue or the response queue is
full. Misses therefore follow two rules, which the testbenches and the
pipeline model check:

- A request misses exactly when its key is not the key of the last miss
  allocated on its set, counted in request order, or when a core reset or a
  completed invalidate has cleared the tags since that miss.
- A miss allocates only when every request accepted before it on its set has
  been answered.

So no miss for a key is issued while a request for that key, accepted before
the request that misses, is still unanswered. Requests for one key merge into
one miss as long as no request for another key of the set comes between them
in request order. For requests A, B, A on one set, the second A misses again
after B, also when it was accepted before the first A was answered.

A request in lookup conflicts when compare holds a request on its set with
another key, or when compare holds no request on its set, the set is owned
and the request is not exempt. It is exempt when its key is that of the last
request that entered compare, whether or not that request has left, or that
of a hit issued straight from compare that is still in the issued-request
list. The list keeps such a hit until the cycle after its response is taken.
A request that waits in lookup also keeps, from one cycle to the next, an
exemption that it had, and loses it when the request in compare allocates
its set for another key. Every request that waits on an owned set asks for
the tile that the set holds or will hold, so an exempt request asks for that
tile too. The flags are worked out in lookup in every cycle from registered
state, for requests from the port and from the skid alike. Hits issued from
the response queue have no tag in the list and exempt nothing.

``flt_req_ready`` is a register, loaded low when the request in lookup
conflicts or when compare holds a conflicting request that does not leave in
that cycle, next to the queue, skid, disable and invalidate terms. The port
therefore closes one cycle after a conflict, and one request offered in the
cycle after a conflicting request is accepted can still be accepted. That
request is checked in lookup like any other. We keep the closing so that at
most one request waits behind a conflicting one, and so that the port
behaves cycle by cycle as the interface states. The miss rules above rest on
the in-order compare and the owned bits, not on the closing. For example,
when a new tile's miss waits in compare for a full miss queue and a second
request for that tile waits behind it, the port opens in the cycle after the
stalled miss allocates, and a request offered then is accepted before the L1
returns that miss.

Fill writes take the bank port first. Two fill buffers in flip-flops capture
each tile as it is written, a new tile in the buffer that holds the older of
the two, so that they always hold the last two tiles written. Every queued request whose slot is not pending,
hit or waiter, is served from a fill buffer that holds its slot, and
otherwise from the banks. The first write of a tile into a fill buffer drops
a complete copy of the same slot from the other buffer, so a refilled slot
never returns its previous tile. Because no waiter returns before its tile's
last write, every fill write that a hit meets comes while an older request is
still waiting. A hit with no older request waiting and ``flt_rsp_ready`` high
therefore returns in six cycles in every traffic mix, and hit latency is
defined for such a hit.

``l1_blk_ready`` is held low while the oldest queued request waited for a
fill that is done and whose tile is in neither fill buffer, and while the
issue stage holds the bank read of such a request. After a pause of
``flt_rsp_ready`` in a stream of new tiles, the backlog then drains from the
banks at one quad a cycle and buffered service resumes, instead of each bank
read admitting a new fill that takes the next bank cycles.

The output has three places and a port register. ``flt_rsp_valid`` and
``flt_rsp_data`` come straight from the port register's flip-flops, with
valid ANDed with the reset synchronizer output. The issue stage checks the
places only: a read issues when the read stage and the places hold fewer
than three. The places are written and read in turn, and an AND-OR of them
under a one-hot read pointer feeds the port register. The port register
loads whenever it is empty or its texels are taken, and a place, if one is in
use, is popped into it on that load. With ``flt_rsp_ready`` high the place
written in one cycle is popped in the next, so the read stage and the places
hold two and a read issues every cycle. After a pause the port delivers from
the first cycle in which ready is high again.

We added the port register because the output budget of 590 ps leaves about
290 ps inside the block. With the AND-OR in front of the port, run D missed
output setup at SS by 11.8 ps on 35 of 335 outputs, behind read pointer
copies that the tree clocked 26 to 35 ps after the mean arrival. The AND-OR
now ends at the port register, a full-cycle path, so one read pointer drives
all 768 select inputs and the eight copies are gone. The cost is one cycle of
hit latency, which leaves the hit path with no spare cycle against the
6-cycle limit.

``flt_rsp_ready`` is the latest input of the block. It reaches only the
enable of the port register's clock gate, the port valid flip-flop and a
flip-flop that samples it. The gate enable is only ``!valid ||
flt_rsp_ready``, because a gate is clocked ahead of its registers. A load
with no place in use copies a stale place and clears valid. Everything else
acts on the transfer one cycle later, from the sampled ready, the port valid
of the cycle before and a flag that a place was in use then. The place count
and the read pointer take the pop of a cycle one cycle late, and the output
works from the effective count and pointer, which equal an immediate update
in every cycle. The issue stage checks the read stage and these effective
places. The issued-request list pops, and the set is released, in the cycle
after the transfer. A core reset clears the port valid and place flags, so
that no pop is seen after it.

The issued-request list keeps a request from issue until the cycle after its
response is taken. In that cycle the read stage and the places hold at most
two further requests, so five entries suffice, provided that an issue may
write the entry that is popped in the same cycle, which the list allows. Its
pointers wrap at five. Each entry compares its tag and slot with the set and
tag formed in lookup, an internal path. The response queue, the
issued-request list, the miss queue and the skid, lookup and compare
registers each load through a clock gate of their own rather than a hold
multiplexer. The skid gate opens in every cycle in which the skid is empty
and the lookup gate in every cycle in which lookup is free, so that no port
input reaches a gate enable.

Hazards
-------

- A miss to a set that is owned, named by a miss entry or still being
  filled stalls the request port until the set is free.
- A request to a tile whose fill is pending issues no second miss, unless a
  request for another key of its set was accepted between the two. It then
  misses again after that request, as the miss rules in "Hit path and
  ordering" state.
- A full miss queue or response queue stalls the request port.
- ``rst_n`` is the texture unit's core reset, shared with the L1 and the
  filter, which drop their outstanding transfers with it. A block return whose
  id has no outstanding miss is accepted and dropped.
- Decode disable closes the request port and lets outstanding misses fill.
  Invalidate closes the request port until the miss queue is empty, no
  fill-pending bit is set and the skid, lookup and compare stages are empty,
  then clears every valid bit in one cycle, ahead of any tag write of that
  cycle, and opens the port again. Idle requires the same, so no request
  accepted before a decode disable can allocate a miss while microcode is
  written. The status register shows both as pending until done.
- Microcode is reloaded in this order: disable decode, wait for idle, write
  the words, then enable decode and invalidate in one control write.
- An unsupported format code decodes to four all-zero texels, and a reserved
  mode to its format's error colour.

Reset of one domain alone
-------------------------

A core reset alone clears the tags, the queues and the pipeline, and keeps
the microcode and the control register, which live in the SRAM and the ring
domain. The microcode FIFO and its write logic are reset by ``ring_rst_n``
only, so a core reset neither loses an accepted word nor replays an old one.
A ring reset alone clears the ring node and the control register, which
disables decode, and empties the microcode FIFO, so a word in flight is lost
and never written in part. After a ring reset the node discards ring flits
until a head flit.

Throughput and latency
----------------------

Decode latency is fixed by the stage table: accept in cycle 0, last bank
write in cycle 16. The figures of this section are those of the built four
lanes ("Units" gives the timing with two).

Hit latency is six cycles for a hit with no older request waiting and
``flt_rsp_ready`` high, from the stages in "Hit path and ordering". That is
the limit, so a further cycle anywhere on the hit path breaks it. The port
register adds no gap to the rate: with ``flt_rsp_ready`` high a read issues
every cycle, and after a pause the places refill the port register in the
cycle it is taken.

A stream of new tiles, each asked for by four quads, runs at one tile per four
cycles. Blocks are accepted every four cycles, and the four fill writes of a
tile use every bank cycle. The four quads of each tile wait for its last
write and are served from a fill buffer, so they need no bank cycle, and the
response port delivers one quad a cycle.

Hits to resident tiles each take one bank cycle. During a fill stream the
bank port has 4 cycles in every 4 and the fills use 4 per tile, so in mixed
traffic the bound is

   tile_rate * 4 + bank_hits <= 1 per cycle,

where bank_hits counts quads read from the banks; quads served from a fill
buffer do not count.

The 32-entry response queue holds eight tiles of four quads, so a stream of
new tiles keeps one tile per four cycles while those eight tiles cover the
round trip from a tile's first request to its first response. Beyond that,
the eight miss entries bound the rate. ``make measure-stream`` measures it on
the top-level testbench with a stream of 128 new tiles at each fixed L1
latency, counted from the miss transfer to the first cycle in which its block
is valid, and takes the steady rate over tiles 16 to 120 (RTL of commit
2a5dc15):

.. list-table::
   :header-rows: 1

   * - L1 latency (cycles)
     - 2 to 12
     - 14
     - 16
     - 20
   * - cycles per tile
     - 4.00
     - 4.25
     - 4.50
     - 5.00

On the request unit's own testbench (``stream_gapped``, L1 delay of 2 to
16), a stream with one idle request cycle after the first quad of each tile
runs at 4.99 cycles per tile, which is the rate at which it is offered, so
its port never closes.

The protocol of the request and tag stage was model-checked with Rumur before
its RTL was written. The models, their sizes, what they leave out and what
they found are described in the protocol model notes.
