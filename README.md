# Arno-SDA

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation, keeps the cheapest candidate of each 8x8 by its Hadamard cost, reduces each 8x8 to a statistics word, and walks each 128x128 CTU's split tree depth first to choose its quad, binary and ternary splits. The chosen tree leaves on a 64-bit stream to mode decision. The block is one flat hardened level, `arno_sda`, in ASAP7 at 1.06 GHz, with two statistics SRAMs and eight cost banks in an L-shaped outline.

The layout picture appears here once the placed database exists (`make picture`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C, 5% OCV | not yet measured | |
| hold | SS and FF | not yet measured | |
| throughput | at most 8,400 / LANES cycles per eight-candidate CTU | not yet measured | |
| walk and emission | at most 2,700 cycles per CTU | not yet measured | |
| parent record after last child | at most 6 cycles without contention | not yet measured | |
| instances | about 50,000 | not yet measured | |
| utilization | 54% of the L at RTL freeze | not yet measured | |
| SLVT share | at most 28% of instances | not yet measured | |
| static IR drop | at most 2.4% per rail at workload power | not yet measured | |
| routing layers | signals M1 to M7, M8 and M9 power only | not yet measured | |

The design is not signed off. Open items stand in `signoff/pending`.

## Building

Tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which the project needs for every verdict.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/arno_sda/` |
| `make floorplan` | floorplan with macros, pins, taps and power grid |
| `make place` | scan insertion and placement |
| `make model-check` | bank map check and walk-order test of the reference model |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/arno_sda.toml` and the project's own scripts |

`build/` holds every result and is not committed. `.ci/run` is the landing check: `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan targets.

## Documents

- `doc/specification.rst`: function, cost model, walker, memories, clocks, floorplan and power grid
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `runs/`: the table of runs and a record of each run that decided something
