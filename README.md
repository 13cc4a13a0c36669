# txd: texture block decoder

`txd` decodes 128-bit compressed texture blocks (BC1 to BC7 with BC6H signed
and unsigned, ETC2 and EAC, ASTC LDR with 2D footprints up to 12x12) into 4x4
tiles of 64-bit texels, keeps 64 tiles in four texel banks, and returns one
2x2 quad of texels per clock to the filter unit. It is one flat ASAP7 macro at
1.1 GHz with six SRAMs, placed once in each of the GPU's eight texture units.

![Routed txd, run D](runs/layout_final_d.png)

Run D routed (die 222.48 um x 185.76 um): the microcode SRAM in the
north-west, the four texel banks and the tag SRAM in the east.
Colours are units: request (red), ring (olive), sequencer (green), extractor
(blue), partition (orange), unquantizer (purple), lanes (cyan), fill
(magenta), bank (brown), and the buffers that the flow added (grey).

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
sign-off run (`runs/flow_07_run_d_to_gds.rst`,
`runs/signoff_02_run_d.rst`). Runs E to I, the re-spun RTL and the request
port change, have been built through placement and the tree
(`runs/flow_08_run_e.rst`, `runs/flow_09_run_f.rst`,
`runs/flow_10_request_port.rst`); none of them has been routed. What is
closed and what is open:

- Closed: reference model for every format, cross-checked against
  independent decoders; Rumur models of the request protocol with the
  registered ready and the sampled response transfer; the full RTL; the
  testbench (14 of 14 items, ten runs, with cycle-exact request port cases
  in the stress runs) with mutants at 100% and 20 of 20 and coverage of
  99.95% of lines and 99.55% of branches; decode latency of 16 cycles for
  every format; hit latency and throughput goals; on run D: equivalence,
  the netlist-to-RTL proof, gate-level simulation, crossings, structure,
  power and IR drop pass, and every scan chain flushes on the routed
  netlist; the replica check after placement (runs F, G and H); every quad
  port input path placed with ideal clocks (run H, 40.5 ps or more).
- Open, each with a row in `signoff/pending`: setup at SS (-91.9 ps on run
  D; -28.0 ps after the tree on run J and -17.2 ps after global routing and
  its repair on run I), output setup
  (run D), hold on scan inputs (run D), slew and scan port buffers (run D;
  the flow now buffers the scan ports), LVS shorts and the router's
  violations (run D, checked to the end), stage balance (93.5 ps after the
  tree on run K, with recovery on the fan-in of d01 and d02) and the clock
  tree (38.5 ps of skew on run K against 31 ps, 81.3 ps before the clock
  gate balance). Run K's flow costs setup against run J's (-37.8 against
  -28.0 ps after the tree), on the response gate's enable, which the gate
  copy moves had covered, and its global routing repair stood at -50.5 ps
  when it was stopped, against -18.5 ps for run I at the same point. The hand-off views are built from run D and agree
  with its flat timing within 5 ps; they are not signed off.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | sign-off on run D: setup -91.9 ps at SS (routed without repair after global routing), +46.8 ps at TT, +89.5 ps at FF; after the tree with placement parasitics -45.0 ps (run D), -53.3 ps (run H, request port change) and -28.0 ps (run J, with the clock gate balance); after global routing and its repair -17.2 ps (run I) | runs/signoff_02, runs/flow_07, runs/flow_10 |
| hold | met at every corner | -17.5 ps at SS, -19.7 ps at TT, -26.6 ps at FF, on scan inputs | runs/signoff_02 |
| port budgets | 590 ps, 410 ps, 4 ns | output setup -11.8 ps at SS on `flt_rsp_data`; inputs met | runs/signoff_02 |
| port registers | within 5% of the period of the mean arrival | 42.6 ps at SS against 45.5 ps | sign-off `clocks`, run D |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency`, run D |
| hit latency | at most 6 cycles | 6 since the response port registers (5 on run D) | bench workload run, goal `bench_max_hit_latency` |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% when the outline was fixed | 54.55% at floorplan (run D); 55.42% in the same outline with the request port change (run H) | `make measure-outline` |
| aspect | 1.2 | 1.202 | same |
| cells | 50,000 planned, 320,000 sign-off ceiling without buffers | 160,132 synthesized (run H); 148,360 without buffers and ties on run D | synthesis of commit e771f52, sign-off `size` of run D |
| SLVT share | at most 32% | 4.5% routed (run D), 1.1% placed (run G) | `make measure-vt-share` |
| stage balance | every decode stage within 91 ps of every other | spread 317.5 ps routed (run D); 166.6 ps after the tree (run J), d01 and d02 +137 ps; 93.5 ps after the tree with recovery on the fan-in of d01 and d02 (run K) | `make measure-stage-balance` |
| clock tree | 31 ps of skew at SS (specification, Clock tree) | 81.8 ps after the tree and 90.8 ps routed (run D); 81.3 ps after the tree (run G); 55.3 ps with the clock gate balance (run J), 38.5 ps with the port step's undo (run K) | `make measure-clock-tree` |
| static IR drop | 3% per rail | 2.21% VDD, 1.72% VSS | sign-off `ir`, run D |
| power | none set | 37.5 mW on the workload at TT | sign-off `power`, run D |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off `mutants` on the RTL and bench of commit e771f52 |
| coverage | 90% lines and branches | 99.95% and 99.55% | sign-off `coverage`, same run |

Figures that rest on the SRAM models are estimates, because their Liberty
files are typical only.

## Whole sign-off runs

Run A, an older build, had the first whole run
(`runs/signoff_01_first_whole_run.rst`). Run D, the frozen RTL, was routed
with two detailed routing passes, streamed to GDS and judged in both modes
at the three corners (`runs/signoff_02_run_d.rst`). 22 checks pass,
including rtl, equiv, gatesim, crossings, clocks, power and IR drop, and the
figures are recorded in `runs/signoff.csv`. Failing, each with a row in
`signoff/pending`: `slack` (setup at SS, output setup on `flt_rsp_data`,
hold on scan inputs), `electrical` (slew, and 8 scan ports without a buffer)
and `lvs` (208 shorts of the unfinished routing). The routing and DRC checks
were later run to the end on the same database: routing in 56.5 minutes
(no opens, 4,323 markers, 360 shorts) and drc in 51.3 minutes on 88 of
437 windows (81 markers in 5 rules), both on six jobs
(`runs/route_01_density_and_router_memory.rst`).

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
freeze. A dry run on a clean clone of commit b42b18c (later commits change
documents only) with an empty HOME passed in 11 minutes 36 seconds on the
present machine, with the measurement failure runs sharing it.

`make signoff` rebuilds the level from the sources to GDS, runs the whole
`signoff run signoff/txd.toml`, the project's own measurements with their
failure runs, and the scan flush with its failure run. The flush alone takes
about half an hour on Icarus, so it stays out of CI.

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
