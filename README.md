# txd: texture block decoder

`txd` decodes 128-bit compressed texture blocks (BC1 to BC7 with BC6H signed
and unsigned, ETC2 and EAC, ASTC LDR with 2D footprints up to 12x12) into 4x4
tiles of 64-bit texels, keeps 64 tiles in four texel banks, and returns one
2x2 quad of texels per clock to the filter unit. It is one flat ASAP7 macro at
1.1 GHz with six SRAMs, placed once in each of the GPU's eight texture units.

![Placement of txd after the clock tree](runs/layout_cts_a.png)

Run A after the clock tree (die 222.0 um x 185.8 um): the microcode SRAM in
the north-west, the four texel banks and the tag SRAM in the east.
Colours are units: request (red), ring (olive), sequencer (green), extractor
(blue), partition (orange), unquantizer (purple), lanes (cyan), fill
(magenta), bank (brown), and the buffers that the flow added (grey).

The specification is in `doc/`: the design and its pipeline
(`specification.rst`), the ports and registers (`interface.rst`), the exact
decode rules (`decode_bc_etc.rst`, `decode_astc.rst`), the microcode
(`microcode.rst`), the protocol model (`protocol_model.rst`) and the review
table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

Not signed off. The RTL of every unit is written at full size, passes the
bench and its mutants, places within 5% of the period at the slow corner,
and a first build has been routed to GDS and judged by a whole sign-off
run. What is closed and what is open:

- Closed: reference model for every format, cross-checked against
  independent decoders; Rumur models of the request protocol; the full RTL;
  the testbench (14 of 14 items, ten runs) with mutants at the bars and
  coverage of 99.9% of lines and 99.4% of branches; decode latency of 16
  cycles for every format; hit latency and throughput goals; floorplan at
  54% and 1.2:1 with the planned macro and pin placement; placed timing at
  the slow corner within 5% of the period (WNS -25.3 ps, run C); clock-domain
  crossings listed and passing; the netlist-to-RTL proof on the synthesized
  database; scan chains flushed on the placed netlist.
- Open: timing after the clock tree (run A ended at -138 ps on the block
  gate's enable, since fixed in the RTL; run C reached -57 ps in the repair
  before it was stopped); stage balance (spread 271 ps against 91 ps);
  10,640 hold buffers on the first tree; the failing checks of the whole
  sign-off run, listed in `signoff/pending`; RTL freeze. The size is about
  158,000 cells against the planned 50,000 (the specification carries the
  corrected size). Mutant survivor in the CI dry run of commit 157d3f4: the
  request port's exemption flag held at 0, which only moves the cycle in
  which `flt_req_ready` falls where the specification leaves it free. An
  earlier draw also left one bit of the ASTC colour unquantizer's range
  compare for the 18th colour value, which no legal block reaches.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 909 ps at SS with 5% OCV | placement: WNS -25.3 ps, worst decode stage d11 -22.5 ps; after the clock tree: -138 ps (run A, block gate enable, fixed since), -57 ps when run C was stopped | runs/flow_05, runs/flow_06 |
| decode latency | at most 16 cycles, same for every format | 16 for all 47 format codes | `make measure-latency` on run B |
| hit latency | at most 6 cycles | 5 | bench workload run, commit 1d5f376 |
| tile rate | at most 4 cycles a tile | 4.000 | bench workload run |
| hit rate | at most 1 cycle a quad | 1.000 | bench workload run |
| utilization | 54% | 54.5% at floorplan, 55.8% placed | `make measure-outline`, runs A and B |
| aspect | 1.2 | 1.200 | same |
| cells | 50,000 planned, 150,000 sign-off ceiling without buffers | 157,720 of which 147,956 logic cells | synthesis of commit 3771009 |
| SLVT share | at most 32% | 1.7% placed (run B), 3.9% after the tree (run A) | `make measure-vt-share` |
| stage balance | every decode stage within 91 ps of every other | spread 270.7 ps (d01 and d02 have 250 ps to spare) | run C placement |
| static IR drop | 3% per rail | 2.11% VDD, 1.87% VSS | whole sign-off run of run A |
| port budgets | 590 ps, 410 ps, 4 ns | constraints pass `signoff --early` | CI |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | CI dry run of commit 157d3f4 |
| coverage | 90% lines and branches | 99.9% and 99.4% | `signoff --only coverage`, bench of commit d99129f |

Figures that rest on the SRAM models are estimates, because their Liberty
files are typical only.

## First whole sign-off run

Run A, an older build of the same design (block gate enable of commit
d4f3806, synthesis before the replica and ROM fixes), was routed with two
detailed routing passes, streamed to GDS and judged by every check in both
modes and at the three corners (`runs/signoff_01_first_whole_run.rst`). Hold
is met everywhere, and crossings, clocks, constraints, equivalence, gate-level
simulation, power and IR drop pass. Failing, each with a row in
`signoff/pending`: `rtl` (the layout is older than the RTL), `slack` (setup at
SS -144 ps on the block gate enable, fixed in the RTL since, and -74 ps on
`flt_rsp_data` outputs), `electrical` (slew on the clock gate copies' enable
nets, repaired by the flow since) and `lvs` (390 shorts of the unfinished
routing). The routing and DRC checks had not finished when the session
ended; the router's own report had 7,365 violations.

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
generated vectors equal their generator's output, runs the command above,
carries the flow through global placement with its own checks, and runs
`signoff run --early` on the placed database. A dry run on a clean clone of
commit 157d3f4 with an empty HOME passed in 29 minutes, with a detailed
route running beside it.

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
| `make measure` | the project's own measurements: stage balance, decode latency, replicas, SLVT share, outline, four-state reset check |
