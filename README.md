# txd: texture block decoder

`txd` decodes 128-bit compressed texture blocks (BC1 to BC7 with BC6H signed
and unsigned, ETC2 and EAC, ASTC LDR with 2D footprints up to 12x12) into 4x4
tiles of 64-bit texels, keeps 64 tiles in four texel banks, and returns one
2x2 quad of texels per clock to the filter unit. It is one flat ASAP7 macro at
1.1 GHz with six SRAMs, placed once in each of the GPU's eight texture units.

![Final txd, run T](runs/layout_final_t.png)

Run T's final database (die 222.48 um x 185.76 um, routed with no
violation, after the ECO stage and the Vt swap, not signed off): the
microcode SRAM in the north-west, the four texel banks and the tag SRAM in
the east. Colours are
units: request (red), ring (olive), sequencer (green), extractor (blue),
partition (orange), unquantizer (purple), lanes (cyan), fill (magenta),
bank (brown), and the buffers that the flow added (grey).

The specification is in `doc/`: the design and its pipeline
(`specification.rst`), the ports and registers (`interface.rst`), the exact
decode rules (`decode_bc_etc.rst`, `decode_astc.rst`), the microcode
(`microcode.rst`), the protocol model (`protocol_model.rst`) and the review
table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

The present RTL is not signed off, and there is no release 1.2. Commit
2a5dc15 spaces the block port's transfers by the lane count (8 cycles with
two lanes), states the two-lane assertions for every lane count, expands
sRGB ASTC alpha with 0x80 as edition 1.4.0 of the Khronos Data Format
Specification does, and leaves `scan_en` free in the shift constraints so
that it is timed against the 10 ns tester clock. Run T built that commit
from an empty folder in one go (`make signoff SIGNOFF_RUN_FLAGS=--record`,
3 h 28 min of stages and a 21-minute sign-off run on the present machine,
`runs/flow_18_run_t.rst`). Its ECO stage laid 611 nets anew by the class
points and routed them without DRT-1231. The sign-off run ended in `SIGNOFF FAIL txd
(not signed off): 25 passed; failed: crossings, slack, electrical`. Setup
misses by 14.4 ps at SS on 151 endpoints of the d07 to d08 stage, whose
worst path loses about 100 ps to the clock skew of the pending clock tree
row, 14 pins are up to 4.6 ps over the slew limit at FF, and the reset
pins' crossing failed in shift mode. The last is mended in the sign-off
configuration (commit dfd5f49, 10 of 10 crossings items on run T). The
`scan_en` paths are the worst setup paths of shift mode, +2.71 ns at SS,
+3.56 ns at TT and +3.97 ns at FF.

Release 1.1 (run P, below) is the last signed-off layout, of the RTL before
2a5dc15, and it cannot be rebuilt from its checkout. A build of v1.1 (commit f584845) from an empty folder stopped in
the ECO stage's routing with DRT-1231, a pin without access point, on a
flip-flop that the ECO had not changed (`runs/flow_15_build_from_empty.rst`).
The cause is the router's own (`runs/flow_16_run_r.rst`): in the first
three passes of an incremental routing it takes a pin wherever a kept wire
of its net touches it inside a region, and stops if none of the access
points of the pin's class lies in that region; the first routing had ended
that net's wire on a region edge, 9 nm left of the first point of the
flip-flop's 1 um scan enable pin. The ECO stage now lays anew every kept
net with such a touch, judged against every point of the pin's class
(read with OpenROAD's Python), and checks before routing that none is
left; if the router still stops with DRT-1231, the routing runs again with
every net laid anew (specification, "Pin access of the ECO's routing").

Run S carried run R's build folder on with that change at commit c7d61ea
(`runs/flow_17_run_s.rst`): 703 pins on 690 nets were laid anew, the ECO's
routing converged in eight passes with no DRT-1231 (1 h 55 min of router
time, peak 47.5 GB), and `make signoff` went on through the Vt swap, the
finish, the sign-off run, the measurements, the scan flush and the hand-off
views: `SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and `make signoff` ended with status 1
only because the pending clock tree measurement fails. Its stages up to detailed routing were
built in two earlier sittings of the same folder (runs Q and R), so run S
is not a build from an empty folder in one go, and it is not a release:
the stages add up to 8 h 48 min on the present machine, longer than a
working session.

Release 1.1 was signed off by the sign-off command, with one of the
project's own measurements still failing. Run P, `make signoff` on the committed flow
(`runs/flow_14_make_eco.rst`), gave `SIGNOFF PASS txd: 28 passed`, and the
release run on its final database `SIGNOFF PASS txd: 29 passed` (Release
1.1, below). Setup, hold and output timing are met at every corner in
both modes, routing, DRC and LVS are clean, no pin is over the slew limit,
no clock pin is over 60 ps at TT and the port registers are within 25.8 ps
of the mean arrival. Of the project's own measurements, stage balance now
passes (37.9 ps against 90.9 ps) and the clock tree fails (132.2 ps of skew
against 31 ps). Its row stays in `signoff/pending` after three attempts.

Run P's stages to detailed routing are those of run M, which `make
signoff` built from a clean checkout. Make checked their content stamps
against the later commits, found them unchanged and kept them, and ran
the ECO stage, the Vt swap, the finish, the sign-off run, the measurements,
the scan flush and the hand-off views itself in the same build folder.
Release 1.1 thus rests on a kept build folder, and its figures below are
run P's.

RTL freeze was declared at commit 8c0f401, and the outline that 54%
utilization and 1.2:1 gave then is fixed (`flow/floorplan.py` keeps it
whatever the synthesized area). The failing report of run D called for one
re-spin of the RTL after freeze, built again from synthesis: copies of the
decode registers with the largest fanout, logic moved forward into d01 and
d02, and registers that drive the response port (hit latency 6 cycles).
After run F the request port changed again (commit e771f52): `flt_req_ready`
comes from a register, the conflict flags are formed in lookup, and
`flt_rsp_ready` is sampled before it reaches the owned bits. Both plans
were reviewed before their RTL was written (`doc/design_review.rst`, rows O,
P and Q).

| Quantity | Value |
|---|---|
| die | 222.48 um x 185.76 um, 41,327.9 um2 |
| core | 218.16 um x 181.44 um, 39,583.0 um2, 2.16 um inside the die on every side |
| utilization at floorplan | 54.55% at freeze (run D), 55.40% on the request port change (run M) |
| core aspect | 1.202 |

What is closed and what is open:

- Closed on run P's final database: setup (+2.8 ps at SS, +90.5 ps at TT,
  +128.7 ps at FF), hold (+21.2, +15.9 and +9.2 ps), the clock slew at TT
  (46.7 ps), port budgets and the port registers' window, slew,
  capacitance and fanout, routing (0 violations), DRC, LVS, IR drop,
  power, equivalence, the netlist-to-RTL proof, gate-level simulation,
  crossings, structure, goals; and, of the project's own scripts, stage
  balance (37.9 ps), decode latency (16 cycles for all 47 format codes),
  replicas, SLVT share (7.0%), outline, the four-state reset check and the
  scan flush (8 chains, 10,616 flip-flops). Also the reference model, the
  Rumur protocol models, the testbench (14 of 14 items), the unit
  testbenches, mutants (30 of 30 and 20 of 20) and coverage (99.95% of
  lines, 99.55% of branches).
- Open, with a row in `signoff/pending`: the clock tree (132.2 ps of skew;
  38.5 ps after the tree with run K's clock gate balance, which stalled
  that run's repair).
- The flow's last two steps on the routed database: the ECO stage
  repairs on routed parasitics, mends clock leaves and routes again in a
  session of its own (run M: setup at SS -20.8 to -3.6 ps routed, 4 slew
  pins to none, port registers 54.0 ps on run I to 25.8 ps), and the Vt swap
  (`flow/eco_swap.tcl`) gives cells their SLVT twin for the last
  picoseconds (-5.4 to +2.8 ps with 9 cells on run O) and the fan-in of
  stages with far more slack than the worst their RVT twin (2,926 cells on
  run P, stage spread 132.0 to 37.9 ps). Twins keep the routing.
- Memory: detailed routing peaks at 46.9 GB (router) and 48.0 GB (time)
  on 12 threads, and the ECO's routing at 46.3 GB; the machine's least
  free memory was 859 MB on run M and 1,254 MB on run O. A swap file added
  by hand as a safety net was sampled throughout; on run O the kernel held
  at most 796 kB of it. Routing fits the machine's 48.3 GB, but by about a
  gigabyte, and nothing else large may run beside it.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | setup +2.8 ps at SS, +90.5 ps at TT, +128.7 ps at FF (run P, as runs N and O); +2.3 ps at SS on run M final; -16.9 ps on run I routed without the ECO stage, -91.9 ps on run D | sign-off `slack`, runs/flow_14 |
| hold | met at every corner | +21.2 ps at SS, +15.6 ps at TT, +9.2 ps at FF, both modes (run P); +9.6 ps at FF on runs N and O; -26.6 ps at FF on run D | sign-off `slack`, runs/flow_14 |
| port budgets | 590 ps, 410 ps, 4 ns | met at every corner (run P); output setup -11.8 ps on run D | sign-off `slack` |
| port registers | within 5% of the period of the mean arrival | 25.8 ps at SS against 45.45 ps, none over (run P); 54.0 ps on run I | sign-off `clocks` |
| clock slew | 60 ps at TT | 46.7 ps, none over (runs N to P); 60.9 ps on 7 of 10,622 clock pins, one leaf, on run M final; 106.5 ps on 85 pins on run I | sign-off `clocks` |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency` on run P final |
| hit latency | at most 6 cycles | 6 since the response port registers (5 on run D) | bench workload run, goal `bench_max_hit_latency` |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% when the outline was fixed | 54.55% at floorplan (run D); 55.40% in the same outline with the request port change (run M) | `make measure-outline` |
| aspect | 1.2 | 1.202 | same |
| cells | 50,000 planned, 320,000 sign-off ceiling without buffers | 160,122 synthesized; 150,448 without buffers and ties and 173,938 placed on run P final | sign-off `size` |
| SLVT share | at most 32% | 7.0% (run P final) | `make measure-vt-share` |
| stage balance | every decode stage within 91 ps of every other | spread 37.9 ps (run P: d09 +2.8 ps, d05 +40.7 ps, d02 +39.9 ps) with RVT recovery on the routed database; 132.0 ps on runs N and O, 152.3 ps on run I, 317.5 ps on run D | `make measure-stage-balance` |
| clock tree | 31 ps of skew at SS (specification, Clock tree) | 132.2 ps (runs M to P), 132.5 ps on run I, 90.8 ps on run D; 38.5 ps after the tree with run K's clock gate balance (not in the flow) | `make measure-clock-tree` |
| static IR drop | 3% per rail | 2.22% (15.5 mV) worst rail (run P final) | sign-off `ir` |
| power | none set | 39.35 mW on the workload at TT (run P final), 39.36 mW (run O), 37.5 mW (run D) | sign-off `power` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off `mutants`, run P |
| coverage | 90% lines and branches | 99.95% and 99.55% | sign-off `coverage`, run P |

Figures that rest on the SRAM models are estimates, because their Liberty
files are typical only.

## Whole sign-off runs

Run A, an older build, had the first whole run
(`runs/signoff_01_first_whole_run.rst`). Run D, the frozen RTL, was routed
with two detailed routing passes, streamed to GDS and judged in both modes
at the three corners (`runs/signoff_02_run_d.rst`). Run I's routed
database, finished outside the make targets and without the ECO stage, was
judged in 44 minutes (`runs/flow_11_run_i_routed.rst`): SIGNOFF FAIL on
setup, slew, the port registers and the clock slew at TT.

Run M is the first whole run on a database that `make signoff` built from
a clean checkout (`runs/flow_12_clean_build.rst`). On the ECO's routed
database it gave SIGNOFF FAIL, 24 checks passed, with setup at -3.6 ps on
3 endpoints and 9 clock pins over the slew limit at TT; the Vt swap step
followed from that report. On the swapped database `make signoff
SIGNOFF_RUN_FLAGS=--record` gave SIGNOFF OPEN, 27 checks passed, open:
clocks (the pending clock slew row), in 27.5 minutes on 8 jobs; its
figures were recorded in `runs/signoff.csv` for release 1.0. Run N, with
the ECO clock step's long-leaf rule, gave SIGNOFF PASS, 28 checks passed,
in 29 minutes on 8 jobs (`runs/flow_13_long_leaf.rst`); its figures are
the ones now recorded in `runs/signoff.csv`.

Run O took the ECO stage under make's own control: `make signoff` in run
M's kept build folder, with the ECO results set aside, ran the ECO
sessions, the Vt swap, the finish and the sign-off run itself. Its final
database is the same file as run N's, and it gave SIGNOFF PASS, 28 checks
passed, in 30 minutes on 8 jobs. Run P added the stage balance to the Vt
swap step and gave SIGNOFF PASS, 28 checks passed, with stage balance
passing; its figures are the ones now recorded in `runs/signoff.csv`
(`runs/flow_14_make_eco.rst`).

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
(run S), and on run T 47.5 GB (detailed routing) and 47.6 GB (the ECO's
routing). Every
other flow stage peaked under 6 GB on those builds; the sign-off run's own
peak has not been measured. On a machine of 48.3 GB the least available
memory during routing was 859 MB (run M), 940 MB (the clean build of
release 1.1), 821 MB (run Q) and 120 MB (run R, nothing else running),
and during the ECO's routing 172 MB (run S, nothing else running); on run
T 323 MB and 142 MB. A 16 GB swap file was on in each and the kernel used
none of it on runs M, Q and S, at most 796 kB on run O and 165 MB during
run T's ECO routing. A first routing of run I without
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
freeze. A dry run on a clean clone of commit dfd5f49 with an empty HOME
passed in 13 minutes 3 seconds on the present machine, with run T's scan
flush failure runs, hand-off views and pin access test beside it. On the
earlier machine of family 23, commit 9021950 passed in 20 minutes 58
seconds with nothing else running.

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
an earlier machine (family 23) runs Q to S needed about 8 hours 48 minutes. A build folder that is kept lets `make signoff` go on from the
last stage that it wrote, but a release is built from an empty folder.

## Make targets

| Target | What it does |
|---|---|
| `make model-test` | reference model tests and cross-checks against independent decoders |
| `make vectors` | microcode image and bench vectors from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | unit testbenches of the request port (four and two lanes), the controls, the front end and the back end, and whole-block runs at two, four and eight lanes (about 3 minutes) |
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
