# txd: texture block decoder

`txd` decodes 128-bit compressed texture blocks (BC1 to BC7 with BC6H signed
and unsigned, ETC2 and EAC, ASTC LDR with 2D footprints up to 12x12) into 4x4
tiles of 64-bit texels, keeps 64 tiles in four texel banks, and returns one
2x2 quad of texels per clock to the filter unit. It is one flat ASAP7 macro at
1.1 GHz with six SRAMs, placed once in each of the GPU's eight texture units.

![Routed txd, run I](runs/layout_route_i.png)

Run I routed (die 222.48 um x 185.76 um, detailed routing converged with no
violation): the microcode SRAM in the north-west, the four texel banks and
the tag SRAM in the east. Colours are units: request (red), ring (olive),
sequencer (green), extractor (blue), partition (orange), unquantizer
(purple), lanes (cyan), fill (magenta), bank (brown), and the buffers that
the flow added (grey).

The specification is in `doc/`: the design and its pipeline
(`specification.rst`), the ports and registers (`interface.rst`), the exact
decode rules (`decode_bc_etc.rst`, `decode_astc.rst`), the microcode
(`microcode.rst`), the protocol model (`protocol_model.rst`) and the review
table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

Not signed off. RTL freeze was declared at commit 8c0f401, and the outline
that 54% utilization and 1.2:1 gave then is fixed (`flow/floorplan.py`
keeps it whatever the synthesized area). The failing report of run D called
for one re-spin of the RTL after freeze, built again from synthesis: copies
of the decode registers with the largest fanout, logic moved forward into
d01 and d02, and registers that drive the response port (hit latency 6
cycles). After run F, whose setup failed after the tree only at the quad
ports, the request port changed again (commit e771f52): `flt_req_ready`
comes from a register, the conflict flags are formed in lookup, and
`flt_rsp_ready` is sampled before it reaches the owned bits. Both plans
were reviewed before their RTL was written (`doc/design_review.rst`, rows O,
P and Q).

| Quantity | Value |
|---|---|
| die | 222.48 um x 185.76 um, 41,327.9 um2 |
| core | 218.16 um x 181.44 um, 39,583.0 um2, 2.16 um inside the die on every side |
| utilization at floorplan | 54.55% at freeze (run D), 55.42% on the request port change (run H) |
| core aspect | 1.202 |

Run D, the frozen RTL, was built from synthesis to GDS and judged by a whole
sign-off run (`runs/flow_07_run_d_to_gds.rst`, `runs/signoff_02_run_d.rst`).
Run I, the request port change built by the flow of commit db6ef43, is the
first run routed to convergence: detailed routing ended with no violation
after five passes, in 1 hour 52 minutes on 12 threads
(`runs/flow_11_run_i_routed.rst`). A whole sign-off run on its routed
database, finished without the ECO stage, found routing, DRC and LVS clean,
hold and output setup met at every corner, and setup at -16.9 ps on 13
endpoints. The flow's tree stage is run I's again since commit fad742f:
run K's clock gate balance brought the skew to 38.5 ps but delayed launches
past their captures, and its repair at global routing stalled at -50.5 ps;
a balance held within each unit's launched slack (run L) gave the best setup
after any tree (-22.9 ps) but left 116.2 ps of skew, and its repair at
global routing stood at -52.8 ps on d01 where run I's stood at -28.4 ps.
What is closed and what is open:

- Closed: reference model for every format, cross-checked against
  independent decoders; Rumur models of the request protocol with the
  registered ready and the sampled response transfer; the full RTL; the
  testbench (14 of 14 items, ten runs, with cycle-exact request port cases
  in the stress runs) with mutants at 100% and 20 of 20 and coverage of
  99.95% of lines and 99.55% of branches; decode latency of 16 cycles for
  every format; hit latency and throughput goals; on run I routed:
  routing (no violation), DRC, LVS, hold, output setup, equivalence, the
  netlist-to-RTL proof, gate-level simulation, crossings, structure,
  power and IR drop, replicas, SLVT share, outline and the four-state
  reset check; scan flush on the routed netlist (8 chains, 10,616
  flip-flops).
- Open, each with a row in `signoff/pending`: setup at SS (-16.9 ps on 13
  endpoints, run I routed; the ECO stage's repair estimated +0.7 ps, its
  routing not yet run), slew (29 pins, the same), the port registers'
  distance from the mean arrival (54.0 ps against 45.45 ps) and the clock
  slew at TT (106.5 ps against 60 ps on 85 pins), which run D passed and
  run I's tree fails, stage balance (152.3 ps routed) and the clock tree
  (132.5 ps of skew routed; 38.5 ps after the tree with run K's balance).
- Run M is a clean checkout's `make signoff` (an empty build folder, the
  flow of run I with the ECO stage's clock leaf step of commit 3349da3;
  `runs/flow_12_clean_build.rst`). It reached the tree in 1 hour 10
  minutes and global routing with run I's figures, and detailed routing
  converged in eight passes (1 hour 58 minutes, 12 threads). Its ECO stage
  on the routed parasitics took setup at SS from -20.8 ps to 0.0 ps (an
  estimate on the new nets), moved 51 registers off the two overloaded
  clock leaves and gave the 21 earliest port registers clock buffers. Its
  routing, in the repair's session, ran out of memory headroom (below) and
  was stopped in its second pass, so run M has no finished or signed-off
  database yet; the ECO stage now routes in a session of its own (commit
  d37de01), and a kept build folder lets `make signoff` go on from there.
- Detailed routing peaks at 46.9 GB (router) and 48.0 GB (time) on 12
  threads; on run M the machine's least free memory was 859 MB, and a
  16 GB swap file, added by hand during the second pass as a safety net,
  was not used. The ECO stage's routing, in the session that also held
  the timing graph and both corners' parasitics, started at 9.7 GB and on
  run M reached the machine's memory at 30% of its first pass, where the
  kernel moved up to 3.3 GB to that swap file. In a session of its own it
  started at 4.8 GB and stood at 43.2 GB at the same point, with no swap,
  when it was stopped. Routing does not yet fit the machine with room to
  spare.
- The latest hand-off views are built from run I's routed
  database before the ECO stage (`make handoff`: Liberty within 1.5 ps of
  flat timing at all three corners, LEF check and failure runs pass); they
  are not signed off, and `doc/integration.rst` still gives run D's
  figures. Release 1.0 is not made: it waits for a clean checkout's `make
  signoff`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | sign-off on run I routed (before the ECO stage): setup -16.9 ps at SS on 13 of 21,542 endpoints (TNS -91.5 ps), +79.6 ps at TT, +122.4 ps at FF; the ECO stage's repair on the same parasitics estimated +0.7 ps. Run D routed: -91.9 ps | runs/flow_11, runs/signoff_02 |
| hold | met at every corner | met: +24.4 ps at SS, +15.1 ps at TT, +1.9 ps at FF, both modes (run I routed); -26.6 ps at FF on run D | runs/flow_11 |
| port budgets | 590 ps, 410 ps, 4 ns | inputs and outputs met (run I routed); output setup -11.8 ps on run D | runs/flow_11 |
| port registers | within 5% of the period of the mean arrival | 54.0 ps at SS against 45.5 ps, 21 of 593 over (run I routed); 42.6 ps on run D | sign-off `clocks`, runs/flow_11 |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency` on run I routed |
| hit latency | at most 6 cycles | 6 since the response port registers (5 on run D) | bench workload run, goal `bench_max_hit_latency` |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% when the outline was fixed | 54.55% at floorplan (run D); 55.40% in the same outline with the request port change (run I) | `make measure-outline` |
| aspect | 1.2 | 1.202 | same |
| cells | 50,000 planned, 320,000 sign-off ceiling without buffers | 160,132 synthesized (request port change); 150,448 without buffers and ties and 173,562 placed on run I routed | synthesis of commit e771f52, sign-off `size` |
| SLVT share | at most 32% | 7.0% routed (run I), 4.5% routed (run D) | `make measure-vt-share` |
| stage balance | every decode stage within 91 ps of every other | spread 152.3 ps routed (run I: d09 -16.9 ps, d02 +135.5 ps), 317.5 ps routed (run D); 93.5 ps after the tree with recovery on the fan-in of d01 and d02 (run K, not in the flow) | `make measure-stage-balance` |
| clock tree | 31 ps of skew at SS (specification, Clock tree) | 132.5 ps routed (run I), 90.8 ps routed (run D); 38.5 ps after the tree with run K's clock gate balance (not in the flow) | `make measure-clock-tree` |
| static IR drop | 3% per rail | 2.22% (15.5 mV) worst rail on run I routed; 2.21% VDD, 1.72% VSS on run D | sign-off `ir` |
| power | none set | 39.3 mW on the workload at TT (run I routed), 37.5 mW (run D) | sign-off `power` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off `mutants` on the RTL and bench of commit e771f52 |
| coverage | 90% lines and branches | 99.95% and 99.55% | sign-off `coverage`, same run |

Figures that rest on the SRAM models are estimates, because their Liberty
files are typical only.

## Whole sign-off runs

Run A, an older build, had the first whole run
(`runs/signoff_01_first_whole_run.rst`). Run D, the frozen RTL, was routed
with two detailed routing passes, streamed to GDS and judged in both modes
at the three corners (`runs/signoff_02_run_d.rst`); its figures are the ones
recorded in `runs/signoff.csv`. Run I's routed database, finished by the
flow scripts' fill, final report and GDS steps outside the make targets and
without the ECO stage, was judged by a whole run in 44 minutes on six jobs
(`runs/flow_11_run_i_routed.rst`): SIGNOFF FAIL, 21 checks passed; routing,
drc and lvs fail only because their pending rows had nothing left to hold
(those rows are now removed); slack fails on setup, clocks on the port
registers and the clock slew at TT, electrical on 29 slew pins, and record
because the figures moved from run D's. The drc check ended after 33
minutes and the routing check last.

## Tools

The project needs the tools that this machine provides: `signoff` (the
sign-off command, which judges everything the project builds), Verilator,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Icarus Verilog, KLayout, and Python 3.11
with the packages in `model/requirements.txt` and
`model/requirements-astc.txt`. `make model` also needs Debian's `rumur`.

## Test command

```
signoff run signoff/txd.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` installs what it uses, runs the model tests, checks that the
generated vectors equal their generator's output, and runs the command
above beside the flow to global placement with its own checks and `signoff
run --early` on the placed database. Coverage is part of it since RTL
freeze. A dry run on a clean clone of commit d37de01 with an empty HOME
passed in 12 minutes 35 seconds on the present machine (commit 3349da3 in
11 minutes 19 seconds, with run M's global routing sharing it); later
commits change documents only.

`make signoff` rebuilds the level from the sources to GDS, runs the whole
`signoff run signoff/txd.toml` with the project's own measurements and the
scan flush (each with its failure runs) beside it, and then the hand-off
views. The flush alone takes about half an hour on Icarus, so it stays out
of CI. From a clean checkout the flow takes about 1 hour 10 minutes to the
tree, 50 minutes of global routing and 2 hours of detailed routing (run M),
then the ECO stage, whose routing on run M took over an hour, and the
finish; run I's whole sign-off run took 44 minutes. The whole target is
thus longer than one working session, and a build folder that is kept
lets `make signoff` go on from the last stage that it wrote.

## Make targets

| Target | What it does |
|---|---|
| `make model-test` | reference model tests and cross-checks against independent decoders |
| `make vectors` | microcode image and bench vectors from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | Rumur protocol models (outside CI) |
| `make -f mk/flow.mk flow-place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make -f mk/flow.mk flow-final` | on to the clock tree, routing and GDS |
| `make -f mk/flow.mk flow-eco` | routing, then the repair and ECO stage on the routed database |
| `make -f mk/flow.mk flow-times` | run time, peak memory and threads of each stage of a run |
| `make measure-density` | pin, cell, routing usage and router marker maps by bin |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC and the latency report |
| `make signoff` | GDS, the whole sign-off run, the measurements, the scan flush and the hand-off views |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist |
| `make measure` | the project's own measurements: stage balance, decode latency, replicas, SLVT share, outline, four-state reset check, clock arrival by branch |
