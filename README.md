# txd: texture block decoder

`txd` decodes 128-bit compressed texture blocks (BC1 to BC7 with BC6H signed
and unsigned, ETC2 and EAC, ASTC LDR with 2D footprints up to 12x12) into 4x4
tiles of 64-bit texels, keeps 64 tiles in four texel banks, and returns one
2x2 quad of texels per clock to the filter unit. It is one flat ASAP7 macro at
1.1 GHz with six SRAMs, placed once in each of the GPU's eight texture units.

![Final txd, run V](runs/layout_final_v.png)

Run V's final database (die 222.48 um x 185.76 um, routed with no
violation, SIGNOFF PASS in the sign-off run, not signed off: see Status): the microcode SRAM in the north-west, the four
texel banks and the tag SRAM in the east. Colours are
units: request (red), ring (olive), sequencer (green), extractor (blue),
partition (orange), unquantizer (purple), lanes (cyan), fill (magenta),
bank (brown), and the buffers that the flow added (grey).

The specification is in `doc/`: the design and its pipeline
(`specification.rst`), the ports and registers (`interface.rst`), the exact
decode rules (`decode_bc_etc.rst`, `decode_astc.rst`), the microcode
(`microcode.rst`), the protocol model (`protocol_model.rst`) and the review
table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

The design is not signed off. The requirements count it as signed off
when one `make signoff` from a clean checkout gives SIGNOFF PASS at every
level and the project's own scripts pass. Neither holds: the project's
clock tree measurement fails (126.6 ps of skew against 31 ps, the
pending row below), and no run of the present flow and RTL has gone from
a clean checkout to its verdict in one go.

The last sign-off run, run W, is `make signoff SIGNOFF_RUN_FLAGS=--record`
at commit 62e4ab1 (the present RTL: the spacing assertions restated so
that a block taken before a core reset does not count) in run T's build
folder (`runs/flow_20_run_w.rst`). Its sign-off run ended in:

```
SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

`make signoff` on run W ended with status 1, from the clock tree
measurement alone. Just before it, `make flow-synth` in the same folder
reran Yosys on the present RTL, which gave the netlist of runs T to V
byte for byte (sha256 85aa1ae6...), so make kept every stage after it and
`make signoff` redid the sign-off run, the measurements and the scan
flush with their failure runs, the hand-off views' failure runs and
the latency report. The
stages up to detailed routing are run T's build of commit 2a5dc15 from
an empty folder (`runs/flow_18_run_t.rst`); the ECO stage onward, with
its early launch (specification, "Early launch and the ECO's margins"),
is run V's at commit a652005 (`runs/flow_19_runs_u_v.rst`). So the layout
is run V's, it is not a release (there is no release 1.2), and
`runs/signoff.csv` holds its figures, which run W wrote again unchanged.
Run T's ECO repair, redone in a trial session on 6 threads against the
flow's 8 on this machine, gave its figures to the last digit, but why the
router gave other results between runs I and M on the earlier machine
was not found.

`scan_en` in shift mode, worst path of each check at sign-off on run W
(`timing/shift/CORNER/sta.tsv` of the sign-off run; its setup paths are
the first ones of `timing/shift/CORNER/setup.rpt`): setup +2.7078 ns at
SS, +3.5574 ns at TT and +3.9717 ns at FF, all to
`u_ring.u_ucode_fifo.storage[1][47]`; hold +48.2 ps at SS, +48.0 ps at TT
and +43.0 ps at FF.

Beside and after the sign-off run, `make signoff` on run W ran the
project's measurements (all pass but the pending clock tree row; their
failure runs 40 of 40) and the scan flush (8 chains of 10,616
flip-flops; its failure runs 12 of 12). The hand-off views follow the
content of the final database and GDS, which run W did not change, so
make kept run V's views and their comparisons (timing models within 1.2,
1.7 and 1.6 ps of flat timing at SS, TT and FF against a tolerance of
5 ps; abstract check passed), and ran the views' failure runs (10 of 10
caught) and the latency report (PASS) again.

Release 1.1 (run P, below) is the last release, of the RTL before 2a5dc15.
It cannot be rebuilt from its checkout: a build of v1.1 (commit f584845)
from an empty folder stopped in the ECO stage's routing with DRT-1231
(`runs/flow_15_build_from_empty.rst`, cause and fix in
`runs/flow_16_run_r.rst` and the specification, "Pin access of the ECO's
routing").

RTL freeze was declared at commit 8c0f401, and the outline that 54%
utilization and 1.2:1 gave then is fixed (`flow/floorplan.py` keeps it
whatever the synthesized area). The failing report of run D called for one
re-spin of the RTL after freeze, built again from synthesis: copies of the
decode registers with the largest fanout, logic moved forward into d01 and
d02, and registers that drive the response port (hit latency 6 cycles).
After run F the request port changed again (commit e771f52): `flt_req_ready`
comes from a register, the conflict flags are formed in lookup, and
`flt_rsp_ready` is sampled before it reaches the owned bits. Both plans
are in the review table (`doc/design_review.rst`, rows O, P and Q).

| Quantity | Value |
|---|---|
| die | 222.48 um x 185.76 um, 41,327.9 um2 |
| core | 218.16 um x 181.44 um, 39,583.0 um2, 2.16 um inside the die on every side |
| utilization at floorplan | 54.55% at freeze (run D), 55.40% on the request port change (run M) |
| core aspect | 1.202 |

What is closed and what is open:

- Closed on run V's final database: setup (+2.0 ps at SS, +91.2 ps at TT,
  +139.5 ps at FF), hold (+17.1, +13.4 and +8.1 ps, both modes), the clock
  slew at TT (51.6 ps, `u_part.d07_fields[528]`, a register that the early
  launch moved), port budgets and the port registers' window (44.1 ps
  against 45.45 ps at SS), slew, capacitance and fanout, routing (0
  violations), DRC, LVS, IR drop (2.26%), power, equivalence, the
  netlist-to-RTL proof, gate-level simulation, crossings, structure,
  goals; and, of the project's own scripts, stage balance (51.7 ps),
  decode latency (16 cycles for all 47 format codes), replicas, SLVT share
  (9.0%), outline, the four-state reset check and the scan flush (8
  chains, 10,616 flip-flops). Also the reference model, the Rumur protocol
  models (four-lane timing only), the testbench (14 of 14 items), the unit
  testbenches, mutants (30 of 30 and 20 of 20) and coverage (99.95% of
  lines, 99.55% of branches).
- Open, with a row in `signoff/pending`: the clock tree (126.6 ps of skew
  on run V against 31 ps; 38.5 ps after the tree with run K's clock gate
  balance, which stalled that run's repair). The early launch widens the
  skew on purpose for 47 registers, within that spread.
- Open, not judged by any check: comments in `rtl/txd_fill.sv` and
  `rtl/txd_unquant.sv` still give four-lane cycle numbers, and nothing in
  the RTL bars a lane count other than 2, 4 and 8. They were left so that
  the RTL stays the one that runs T to V laid out.
- The flow's last steps on the routed database: the ECO stage mends clock
  leaves and clocks the launch registers of the worst paths one level up
  the tree, repairs on routed parasitics to 15 ps of setup margin, and
  routes again in a session of its own; the Vt swap (`flow/eco_swap.tcl`)
  then gives cells their SLVT twin for the last picoseconds (run V: -12.1
  to +2.0 ps with 91 cells) and the fan-in of stages with far more slack
  than the worst their RVT twin. Twins keep the routing. The ECO's routing
  lost 27 ps (run U) and 20 ps (run V) of setup against the repair's
  estimate; which nets lost it was not traced.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | setup +2.0 ps at SS, +91.2 ps at TT, +139.5 ps at FF (run V); -14.4 ps at SS on run T; +2.8 ps at SS on release 1.1 (run P) | sign-off `slack`, runs/flow_19 |
| hold | met at every corner | +17.1 ps at SS, +13.4 ps at TT, +8.1 ps at FF, both modes (run V); +9.2 ps at FF on run P | sign-off `slack`, runs/flow_19 |
| port budgets | 590 ps, 410 ps, 4 ns | met at every corner (run V) | sign-off `slack` |
| port registers | within 5% of the period of the mean arrival | 44.1 ps at SS against 45.45 ps, none over (run V); 25.8 ps on run P | sign-off `clocks` |
| clock slew | 60 ps at TT | 51.6 ps, none over (run V); 145.9 ps on 4 pins on run U, whose early launch had no slew rule | sign-off `clocks` |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency` on run V final |
| hit latency | at most 6 cycles | 6 since the response port registers (5 on run D) | bench workload run, goal `bench_max_hit_latency` |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% when the outline was fixed | 54.55% at floorplan (run D); 55.40% in the same outline with the request port change (run M) | `make measure-outline` |
| aspect | 1.2 | 1.202 | same |
| cells | 50,000 planned, 320,000 sign-off ceiling without buffers | 160,187 synthesized; 150,581 without buffers and ties and 174,129 placed on run V final | sign-off `size` |
| SLVT share | at most 32% | 9.0% (run V final) | `make measure-vt-share` |
| stage balance | every decode stage within 91 ps of every other | spread 51.7 ps (run V) with RVT recovery on the routed database; 37.9 ps on run P, 317.5 ps on run D | `make measure-stage-balance` |
| clock tree | 31 ps of skew at SS (specification, Clock tree) | 126.6 ps (run V), 132.2 ps (runs M to P); 38.5 ps after the tree with run K's clock gate balance (not in the flow) | `make measure-clock-tree` |
| static IR drop | 3% per rail | 2.26% (15.8 mV) worst rail (run V final) | sign-off `ir` |
| power | none set | 39.61 mW on the workload at TT (run V final), 39.35 mW (run P) | sign-off `power` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off `mutants`, runs V and W |
| coverage | 90% lines and branches | 99.95% and 99.55% | sign-off `coverage`, runs V and W |

Figures that rest on the SRAM models are estimates, because their Liberty
files are typical only.

## Whole sign-off runs

Every run that decided something has a row in `runs/runs.rst` and a
record in `runs/`. The last four, on the present netlist: run T, from an
empty folder, `SIGNOFF FAIL txd (not signed off): 25 passed; failed:
crossings, slack, electrical` (setup -14.4 ps at SS, 14 slew pins at FF;
the crossings entry for the reset pins in shift mode came after it);
run U, its build folder with the early launch and the ECO's margins,
`SIGNOFF FAIL txd (not signed off): 27 passed; failed: clocks` (four
clock pins over 60 ps at TT, all moved by the early launch); run V, the
same with the early launch's slew rule, `SIGNOFF PASS txd: 28 passed`
(`runs/flow_18_run_t.rst`, `runs/flow_19_runs_u_v.rst`). Run V's
sign-off run took about 25 minutes on 8 jobs. Runs T to V laid out the
RTL of commit 2a5dc15; run W, the same folder with the present RTL
(its spacing assertions restated, the netlist unchanged), gave run V's
verdict and figures (`runs/flow_20_run_w.rst`).

## Release 1.1

Release 1.1 is run P's final database, made by `make signoff` with the
flow of commit 5de0010 (Status, above). In the same clone, at commit
909d70c with run P's figures in `runs/signoff.csv`, `signoff run
signoff/txd.toml --release` (29 minutes on 8 jobs) ended in:

```
SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The record check passed against `runs/signoff.csv`. `make signoff`
itself ended with a failing status, because the project's clock tree
measurement fails (132.2 ps of skew against 31 ps). Release 1.0 was run
M's final database and was not signed off: its release run failed
`clocks` on the pending clock slew row at TT, which runs N to P closed.

The hand-off views are built by `make handoff`, which `make signoff` runs
after its sign-off run, into `build/handoff/`. None of them is committed.
Sizes are run P's:

| View | File | Size |
|---|---|---|
| GDS | `gds/txd.gds` | 207.5 MB |
| abstract (pins on the edges as routed, VDD and VSS on M8 and M9, obstructions to M7) | `lef/txd.lef` | 95.4 kB |
| timing models, functional mode, SS, TT and FF | `lib/txd_SS.lib`, `lib/txd_TT.lib`, `lib/txd_FF.lib` | 498.8, 497.9 and 497.4 kB |
| gate-level netlist, without and with physical cells | `netlist/txd.v`, `netlist/txd_physical.v` | 21.7 and 38.7 MB |
| parasitics, SS, TT and FF | `spef/txd_SS.spef`, `spef/txd_TT.spef`, `spef/txd_FF.spef` | 255.9 MB each (one extraction, since the kit's wires do not change with the corner) |
| constraints, functional and shift modes | `sdc/func/txd.sdc`, `sdc/shift/txd.sdc` | 4.8 and 3.3 kB |
| latency report | `latency.rst` | 5.7 kB |

Each model's port arcs were compared with flat timing of the routed block
at its corner: the worst differences are 1.1 ps at SS, 1.5 ps at TT and 1.4 ps at FF against a tolerance of 5 ps. The hand-off failure runs, which give the
comparison and the LEF check planted faults, failed as expected
(10 of 10).
Arcs through the SRAMs rest on their typical-only views and are estimates.
The integration notes (`doc/integration.rst`) give the top owner's figures
from run M and have not been measured again on run P, whose own views
were compared with its flat timing as above.

## Tools

The project needs the tools that this machine provides: `signoff` (the
sign-off command, which judges everything the project builds), Verilator,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Icarus Verilog, KLayout, and Python 3.11
with the packages in `model/requirements.txt` and
`model/requirements-astc.txt`. `make model` also needs Debian's `rumur`,
and `make model-test` Debian's `astcenc` (5.2.0 or later), the decode
reference of the ASTC comparison.

Memory: `make signoff` needs a machine of at least 48 GB with a swap
file as a safety net, and nothing else large may run beside detailed
routing or the ECO's routing. Measured peaks, 12 threads: detailed routing
46.9 GB in the router's own figure and 48.0 GB in `time`'s (run M), 46.8 GB
(a clean build of release 1.1), 46.9 GB by both through its second pass
(run Q), 47.5 GB (run R); the ECO's routing 46.3 GB (run O) and 47.5 GB
(run S), on run T 47.5 GB (detailed routing) and 47.6 GB (the ECO's
routing), and for the ECO's routing 47.6 GB on run U and 47.2 GB on run V. Every
other flow stage peaked under 6 GB on those builds; the sign-off run's own
peak has not been measured. On a machine of 48.3 GB the least available
memory during routing was 859 MB (run M), 940 MB (the clean build of
release 1.1), 821 MB (run Q) and 120 MB (run R, nothing else running),
and during the ECO's routing 172 MB (run S, nothing else running); on run
T 323 MB and 142 MB. A 16 GB swap file was on in each and the kernel used
none of it on runs M, Q and S, at most 796 kB on run O and 165 MB during
run T's ECO routing. During the ECO's routing of run U the least available
memory was 296 MB with no swap in use, and of run V 359 MB with up to
952 MB of swap in use. A first routing of run I without
swap was stopped by the kernel at 48.9 GB. `make signoff` samples the
machine's memory into `build/memory.log`, and `make -f mk/flow.mk
flow-times FLOW_MEMORY=build/memory.log` gives each stage's least
available memory beside its peak.

## Test command

```
signoff run signoff/txd.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` installs what it uses, runs the model tests and the unit
testbenches (`make unit`), checks that the generated vectors equal their
generator's output, and runs the command
above beside the flow to global placement with its own checks and `signoff
run --early` on the placed database. Coverage is part of it since RTL
freeze. A dry run on a clean clone of commit 62e4ab1 with an empty HOME
passed in 12 minutes 10 seconds on the present machine, beside run W's
scan flush (commit da23a21: 11 minutes 16 seconds with nothing else
running). On the earlier machine of family 23, commit 9021950 passed in
20 minutes 58 seconds with nothing else running.

`make signoff` rebuilds the level from the sources to GDS, runs the whole
`signoff run signoff/txd.toml` with the project's own measurements and the
scan flush (each with its failure runs) beside it, and then the hand-off
views; `SIGNOFF_RUN_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`. The flush and its failure runs take about half an hour
on Icarus, so they stay out of CI. From a clean checkout, run M's stages
took 5 hours 28 minutes (8 threads, routing 12): 1 hour 10 minutes to the
tree, 50 minutes of global routing, 1 hour 58 minutes of detailed routing,
and the ECO stage's repair, routing (1 hour 11 minutes), figures and Vt
swap, then the finish. Under make in runs O and P, the ECO's routing took
1 hour 3 minutes and the Vt swap with the stage balance 7 minutes, for
5 hours 23 minutes of stages in all. The sign-off run adds 28 to 31
minutes and the hand-off views follow. On the present machine (15 cores of AMD EPYC family 26) run T's stages took
3 hours 28 minutes from an empty folder: 33 minutes of clock tree, 29 of
global routing, 53 of detailed routing and 1 hour of the ECO's routing. On
an earlier machine (family 23) runs Q to S needed about 8 hours 48 minutes. From the routed database on, run V's extraction, ECO stage (6 minutes), ECO routing (52 minutes), figures, Vt swap (6 minutes) and finish took 1 hour 11 minutes. A build folder that is kept lets `make signoff` go on from the
last stage that it wrote, but a release is built from an empty folder.

## Make targets

| Target | What it does |
|---|---|
| `make model-test` | reference model tests and cross-checks against independent decoders |
| `make vectors` | microcode image and bench vectors from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | unit testbenches of the request port (four and two lanes), the controls, the front end and the back end, and whole-block runs at two, four and eight lanes, among them a core reset right after a block transfer with a return for a dropped miss after it (about 3 minutes) |
| `make model` | Rumur protocol models (outside CI) |
| `make -f mk/flow.mk flow-place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make -f mk/flow.mk flow-final` | on to the clock tree, routing and GDS |
| `make -f mk/flow.mk flow-eco` | routing, then the repair and ECO stage on the routed database |
| `make -f mk/flow.mk flow-times` | run time, peak memory and threads of each stage of a run; with `FLOW_MEMORY=build/memory.log`, each stage's least available memory and swap in use |
| `make -f mk/flow.mk flow-eco-access-test` | the ECO's pin access check on four bad inputs made from the ECO's placed database (a moved cell, a pin without access point, kept wires touching pins in a first-pass region without any point of their class, a preferred point from another master); fails if the check passes any |
| `make -f mk/flow.mk flow-access-repeat` | the router's pin access again on `5_1_grt.odb`, compared pin by pin with the routing's points or another repeat's |
| `make measure-density` | pin, cell, routing usage and router marker maps by bin |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC and the latency report |
| `make signoff` | GDS, the whole sign-off run, the measurements, the scan flush and the hand-off views |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist |
| `make measure-stream` | stream rate against the L1 latency and the wait from a block return to its response, on the top-level testbench |
| `make measure` | the project's own measurements: stage balance, decode latency, replicas, SLVT share, outline, four-state reset check, clock arrival by branch |
