# Arno-SDA

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation, keeps the cheapest candidate of each 8x8 by its Hadamard cost, reduces each 8x8 to a statistics word, and walks each 128x128 CTU's split tree depth first to choose its quad, binary and ternary splits. The chosen tree leaves on a 64-bit stream to mode decision. The block is one flat hardened level, `arno_sda`, in ASAP7 at 1.06 GHz, with two statistics SRAMs and eight cost banks in an L-shaped outline.

![Placed design at W = 268.974 um: the west arm holds the two statistics memories and the two rows of cost banks, the south arm and the inside corner the input registers and lanes](doc/images/placement.png)

The picture shows the placed database at the frozen outline (`make image`); the light area at the inside corner is the partial placement blockage.

## Targets and results

Figures come from the runs named; `runs/runs.rst` lists them.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | WNS -98.8 ps, TNS -30.6 ns after the clock tree (placement parasitics); -415 ps after global route | cts-4, grt-2, `d0a609e` |
| hold | SS and FF | -96.2 ps at FF after the clock tree; -205 ps after global route | cts-4, grt-2 |
| clock-pin slew | 60 ps (ASAP7) | 107 pins over 60 ps at SS, worst 180 ps | cts-3, `scripts/check_clock_tree` |
| throughput | at most 8,400 / LANES cycles per eight-candidate CTU | 4,096 cycles at LANES = 2 (8,192 lane-cycles) | bench `test=workload` |
| walk and emission | at most 2,700 cycles per CTU | 1,703 for a noise CTU (RTL), 2,415 for a 511-code tree (model) | `model/cycle_model.py`, back-end unit bench |
| parent record after last child | at most 6 cycles without contention | held by an RTL assertion in every bench run | bench |
| coverage | 90% of lines and branches | 99.9% of lines, 98.6% of branches | netlist checks of the first pass (`runs/first_pass.rst`) |
| instances | about 50,000 | 109,408 after synthesis and scan; 126,726 after global route | RTL freeze, grt-2 |
| utilization | 54% of the L at RTL freeze | 53.97% at freeze; 58.4% after the clock tree | `runs/rtl_freeze.rst`, cts-3 |
| SLVT share | at most 28% of instances | 11.9% (14,951 of 125,399) | cts-3, `scripts/check_layout` |
| static IR drop | at most 2.4% per rail at workload power | not yet measured (no final database) | |
| routing layers | signals M1 to M7, M8 and M9 power only | signals routed on M2 to M7 at global route | grt-2 |

RTL freeze is declared at commit `abdc408`; `runs/rtl_freeze.rst` gives the outline it fixes (W = 268.974 um, H = 179.280 um, box 48,222 um^2, L 38,579 um^2) and its 18 bumps. A later RTL change needs a reason from a report, a review finding or a failing test. One has been made since, at `1133682`: `tree_first` and `tree_last` are now reset, because the four-state run found them unknown after reset.

The design is not signed off. The first full pass reached global route; detailed route, the GDS and the whole `signoff run` are still to come (`runs/first_pass.rst`). The netlist checks of sign-off (bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings) passed on the global-route netlist. Open items stand in `signoff/pending`.

## Open points

- Timing is far from closed. After the clock tree the design is about 100 ps short at SS on placement parasitics, and global route reads 400 to 600 ps short, with detours around the macros (`runs/routing.rst`). Timing repair after global route is left out of this pass.
- The clock gates' clock pins arrive about 160 ps before the registers below them, so every enable path loses that time, and the gated and ungated branches differ by about 90 ps, which costs about 11,000 hold buffers on the scan chains (`runs/clock_tree.rst`).
- Clock-pin slew: the tree builder and OpenSTA hold clock pins to Liberty's 320 ps, not to the SDC's 60 ps. The clock stage upsizes drivers to 55 ps at SS, but about 100 pins on long level-2 and leaf nets stay over the limit, up to about 180 ps.
- `scripts/four_state_sim` fails on the synthesized netlist: `tree_first` and `tree_last` are unknown after reset while `tree_valid` is 0, since their registers have no reset. The valid, ready and acknowledge outputs are known.
- The instance count is about 2.5 times the estimate of 50,000 after the clock tree (125,000 cells, of which about 11,600 are hold buffers). The evaluator (about 31,000 cells) and the statistics lanes and `stats_pack` are the largest units.
- The plan puts every cost bank within about 60 um of the evaluator. With the rows along both edges of the 179 um arm, the row centres lie 135 um apart, so no placement meets that for both rows. In place-4 the south banks lie 34 to 63 um and the north banks 102 to 115 um from the centroid of the evaluator's and walker's named cells (3,351 cells, at x = 69.0 um, y = 55.5 um).
- The parent-record bound of six cycles rests on the walker's shape-delay table, which was found by trial, and on the RTL assertion that checks it in every bench run; it is not proved.
- Early termination no longer shortens the walk, since the walker sends every state; it changes only the options compared.
- Mutation survivors that no port test can separate: a repeated access inside one open register request (`register_port`), a lost reset of the feeder's unit valid bits that acts only below the minimum reset length (`sample_input`), a slot marked full up to five cycles before its flat map (`stats_pack`), a reset value of the walker's step counter that acts only while idle, and extra child reads of a 2- or 3-way split in `tree_output` that land on real children.
- The rtl check compares the statistics fields and the evaluator's window registers through their fan-out, because synthesis renames their bits by a flat index and drops constant ones (`[[retimed]]` in `signoff/arno_sda.toml`).
- Assertions in `sample_input` fire at time 0 when a hand build starts from random register values (`+verilator+rand+reset+2`) before the reset has acted; the sign-off command's own build passes that run.
- In shift mode OpenSTA gives the registers behind the clock gates no rising edge while `scan_en` is 1, so the project's clock-tree check measures shift latency on the 735 ungated registers only. `scan_en` itself is held constant in both modes, so its buffer tree is never timed.

## Building

Tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which the project needs for every verdict. Regenerating the bank map (`model/bank_map.py`) needs the PyPI package python-sat; its check needs only Python and Icarus Verilog.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/arno_sda/` |
| `make floorplan` | floorplan with macros, pins, taps and power grid |
| `make place` | scan insertion and placement |
| `make cts` | scan-enable buffer tree, clock tree, SRAM clocks, clock-driver sizing, setup and hold repair |
| `make grt` | global route, which stops on any overflow, and repair on the routed estimates |
| `make route` | detailed route |
| `make final` | fill, final database and DEF |
| `make gds` | GDS streamed by KLayout |
| `make image` | picture of the placed design |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model-check` | bank map check and walk-order test of the reference model |
| `make signoff` | every stage from a clean checkout, then `scripts/run_signoff`: `signoff run signoff/arno_sda.toml` and the project's own checks of the layout (scan shift, four-state reset, clock tree, SLVT share and utilization, IR maps) |

`build/` holds every result and is not committed. `.ci/run` is the landing check: the model checks, `signoff run --only lock,design,bench,mutants`, the flow through the clock tree, `signoff run --early` on the placed database, the floorplan targets, `scripts/check_layout` on the clock-tree database and `tests/run_check_faults`, which shows the own checks failing on bad inputs. Through placement it took about 21 minutes on a clean clone (model 29 s, sign-off of sources 215 s, flow 880 s, early sign-off 101 s, floorplan targets 4 s), since every tool runs at a fixed thread count. The clock-tree steps were added later; the clock stage took about 35 minutes at 8 threads in cts-4, and the fault runner about 2 minutes.

## Documents

- `doc/specification.rst`: function, cost model, walker, memories, clocks, floorplan and power grid
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `runs/`: the table of runs and a record of each run that decided something
