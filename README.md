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
cycles). Its plan was reviewed first (`doc/design_review.rst`, rows O and
P).

| Quantity | Value |
|---|---|
| die | 222.48 um x 185.76 um, 41,327.9 um2 |
| core | 218.16 um x 181.44 um, 39,583.0 um2, 2.16 um inside the die on every side |
| utilization at floorplan | 54.55% (18,333.9 um2 of standard cells and 3,257.9 um2 of SRAM) |
| core aspect | 1.202 |

Run D, the frozen RTL, was built from synthesis to GDS and judged by a whole
sign-off run (`runs/flow_07_run_d_to_gds.rst`,
`runs/signoff_02_run_d.rst`). What is closed and what is open:

- Closed: reference model for every format, cross-checked against
  independent decoders; Rumur models of the request protocol; the full RTL;
  the testbench (14 of 14 items, ten runs) with mutants at the bars and
  coverage of 99.9% of lines and 99.4% of branches, in CI since freeze;
  decode latency of 16 cycles for every format; hit latency and throughput
  goals; floorplan at 54% and 1.2:1; on run D: equivalence, the
  netlist-to-RTL proof, gate-level simulation, crossings, structure, power
  and IR drop pass, and every scan chain flushes on the routed netlist.
- Open, each with a row in `signoff/pending`: setup at SS (-91.9 ps on run
  D, routed without the repair after global routing), output setup on
  `flt_rsp_data` (-11.8 ps), hold on about 70 scan inputs at FF
  (-26.6 ps), slew on 214 pins and 8 scan ports without a buffer, 208 LVS
  shorts and the router's 4,857 violations after two passes; stage balance
  (spread 317.5 ps against 91 ps, which needs an RTL change). The size is
  about 158,000 cells against the planned 50,000 (the specification
  carries the corrected size). Mutant survivor: the request port's
  exemption flag held at 0, which only moves the cycle in which
  `flt_req_ready` falls where the specification leaves it free.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | sign-off on run D: setup -91.9 ps at SS (routed without repair after global routing), +46.8 ps at TT, +89.5 ps at FF; after the tree with placement parasitics -45.0 ps | runs/signoff_02, runs/flow_07 |
| hold | met at every corner | -17.5 ps at SS, -19.7 ps at TT, -26.6 ps at FF, on scan inputs | runs/signoff_02 |
| port budgets | 590 ps, 410 ps, 4 ns | output setup -11.8 ps at SS on `flt_rsp_data`; inputs met | runs/signoff_02 |
| port registers | within 5% of the period of the mean arrival | 42.6 ps at SS against 45.5 ps | sign-off `clocks`, run D |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency`, run D |
| hit latency | at most 6 cycles | 6 since the response port registers (5 on run D) | bench workload run, goal `bench_max_hit_latency` |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% | 54.55% at floorplan, 59.1% after the tree | `make measure-outline`, run D |
| aspect | 1.2 | 1.202 | same |
| cells | 50,000 planned, 150,000 sign-off ceiling without buffers | 158,257 synthesized, 148,360 without buffers and ties | synthesis of commit 8c0f401, sign-off `size` |
| SLVT share | at most 32% | 4.5% routed | `make measure-vt-share`, run D |
| stage balance | every decode stage within 91 ps of every other | spread 317.5 ps (d07 -91.9 ps, d02 +225.5 ps) | `make measure-stage-balance`, run D |
| clock tree | port registers near the mean | clk 339 to 421 ps, skew 81.8 ps after the tree; 90.8 ps routed | `make measure-clock-tree`, run D |
| static IR drop | 3% per rail | 2.21% VDD, 1.72% VSS | sign-off `ir`, run D |
| power | none set | 37.5 mW on the workload at TT | sign-off `power`, run D |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | sign-off `mutants`, run D |
| coverage | 90% lines and branches | 99.86% and 99.44% | sign-off `coverage`, run D |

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
were stopped unfinished; the router's own report had 4,857 violations.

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
freeze. A dry run on a clean clone of commit 464feab with an empty HOME
passed in 17 minutes 27 seconds.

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
| `make signoff` | GDS, the whole sign-off run, the measurements and the scan flush |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist |
| `make measure` | the project's own measurements: stage balance, decode latency, replicas, SLVT share, outline, four-state reset check, clock arrival by branch |
