# txd: texture block decoder

`txd` decodes 128-bit compressed texture blocks (BC1 to BC7 with BC6H signed
and unsigned, ETC2 and EAC, ASTC LDR with 2D footprints up to 12x12) into 4x4
tiles of 64-bit texels, keeps 64 tiles in four texel banks, and returns one
2x2 quad of texels per clock to the filter unit. It is one flat ASAP7 macro at
1.1 GHz with six SRAMs, placed once in each of the GPU's eight texture units.

![Global placement of txd](runs/layout_gp_02.png)

Global placement of commit c831233 (die 222.5 um x 185.8 um): the microcode
SRAM in the north-west, the four texel banks and the tag SRAM in the east.
Colours are units: request (red), ring (olive), sequencer (green), extractor
(blue), partition (orange), unquantizer (purple), lanes (cyan), fill
(magenta).

The specification is in `doc/`: the design and its pipeline
(`specification.rst`), the ports and registers (`interface.rst`), the exact
decode rules (`decode_bc_etc.rst`, `decode_astc.rst`), the microcode
(`microcode.rst`), the protocol model (`protocol_model.rst`) and the review
table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

Not signed off. The RTL of every unit is written at full size, passes the
bench and its mutants, and has been placed, but timing is not closed. What
is closed and what is open:

- Closed: reference model for every format, cross-checked against
  independent decoders; Rumur models of the request protocol; the full RTL;
  the testbench (14 of 14 items, ten runs) with mutants at the bars; decode
  latency of 16 cycles for every format; hit latency and throughput goals;
  floorplan at 54% and 1.2:1 with the planned macro and pin placement;
  constraints that pass `signoff run --early` on the placed database.
- Open: placed timing at the slow corner misses 909 ps (worst decode
  stage d08 at -122 ps before repair, see the runs table); the size is about
  160,000 cells against the planned 50,000 (the specification now carries
  the corrected size); stage balance; scan, clock tree, routing, GDS and the
  whole sign-off run; coverage. Mutants pass their bars with survivors: a
  response queue entry's waiter flag and the request port's exemption flag,
  each of which only moves the cycle in which a ready signal falls (the
  specification leaves it free, and no test for them was found), and, in a
  run on the last commit, one bit of the first ASTC colour unquantizer's
  range compare, which needs ASTC blocks whose first colour value uses
  every quantization range.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | worst decode stage -122 ps (d08) at global placement before repair; the repaired placement of the previous commit read -651 ps on a d01 chain since removed | runs table, commit aa5a24e |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency`, commit c831233 |
| hit latency | at most 6 cycles | 5 | bench workload run, commit c831233 |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% | 52.3% effective at floorplan | floorplan of commit 639b997 |
| aspect | 1.2 | 1.198 | same |
| cells | 50,000 planned, 150,000 sign-off ceiling | 158,827 with 10,500 buffers | synthesis of commit c831233 |
| SLVT share | at most 32% | 0% at synthesis; not measured after repair | |
| static IR drop | 3% per rail | not run | |
| port budgets | 590 ps, 410 ps, 4 ns | constraints pass `signoff --early` | CI, commit c831233 |
| mutants | 26 of 30 and 14 of 20 | passed, 2 survivors | CI, commit c831233 |
| coverage | 90% lines and branches | not run (from RTL freeze on) | |

Figures that rest on the SRAM models are estimates, because their Liberty
files are typical only.

## Tools

The project needs the tools that this machine provides: `signoff` (the
sign-off command, which judges everything the project builds), Verilator,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Icarus Verilog, KLayout, and Python 3.11
with the packages in `model/requirements.txt` and
`model/requirements-astc.txt`. `make model` also needs Debian's `rumur`.

## Test command

```
signoff run signoff/txd.toml --only lock,design,bench,mutants
```

`.ci/run` installs what it uses, runs the model tests, checks that the
generated vectors equal their generator's output, runs the command above,
carries the flow through global placement with its own checks, and runs
`signoff run --early` on the placed database.

## Make targets

| Target | What it does |
|---|---|
| `make model-test` | reference model tests and cross-checks against independent decoders |
| `make vectors` | microcode image and bench vectors from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | Rumur protocol models (outside CI) |
| `make -f mk/flow.mk flow-place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make measure` | the project's own measurements: stage balance, decode latency, replicas, SLVT share, outline, four-state reset check |
