# Arno-SDA

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation, keeps the cheapest candidate of each 8x8 by its Hadamard cost, reduces each 8x8 to a statistics word, and walks each 128x128 CTU's split tree depth first to choose its quad, binary and ternary splits. The chosen tree leaves on a 64-bit stream to mode decision. The block is one flat hardened level, `arno_sda`, in ASAP7 at 1.06 GHz, with two statistics SRAMs and eight cost banks in an L-shaped outline.

![Placed design at W = 268.974 um: the west arm holds the two rows of cost banks and, in its east part, the two statistics memories; the south arm and the inside corner hold the input registers and lanes](doc/images/placement.png)

The picture shows the placed database of place-4 at the frozen outline (`make image`); the light area at the inside corner is the partial placement blockage.

## Targets and results

Figures come from the runs named; `runs/runs.rst` lists them.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup WNS -58.1 ps at SS, 591 endpoints, TNS -7.9 ns; met at TT (+150 ps) and FF (+227 ps) | route-4, whole sign-off, `5684367` |
| hold | SS, TT and FF, both modes | func: -6.6 ps at FF (57 endpoints); shift: -234 ps at SS on register-port paths into the `clk` domain | route-4, whole sign-off |
| clock-pin slew | 60 ps (ASAP7) | 25 register pins over at TT, worst 101.6 ps; 94 clock pins with buffer inputs at SS, worst 111.1 ps | route-4, whole sign-off, `scripts/check_clock_tree` |
| clock tree | insertion delay and skew recorded | `clk` latency 317 to 425 ps, 107 ps of skew at SS | route-4, `scripts/check_clock_tree` |
| throughput | at most 8,400 / LANES cycles per eight-candidate CTU | 4,096 cycles at LANES = 2 (8,192 lane-cycles) | bench `test=workload` |
| walk and emission | at most 2,700 cycles per CTU | 1,703 for a noise CTU (RTL), 2,415 for a 511-code tree (model) | `model/cycle_model.py`, back-end unit bench |
| parent record after last child | at most 6 cycles without contention | held by an RTL assertion in every bench run | bench |
| coverage | 90% of lines and branches | 99.9% of lines, 98.6% of branches | route-4, whole sign-off |
| instances | about 50,000 | 110,193 after synthesis; 126,095 placed in the final layout (fill and taps aside) | route-4, whole sign-off |
| utilization | 54% of the L at RTL freeze | 53.97% at freeze; 58.6% of the L in the final layout | `runs/rtl_freeze.rst`, route-4 `scripts/check_layout` |
| SLVT share | at most 28% of instances | 14.9% (18,777 of 126,020) | route-4, `scripts/check_layout` |
| static IR drop | at most 2.4% per rail at workload power | VDD 2.75%, VSS 3.62% (estimate on the fixed SRAM powers); maps in `doc/images/ir_VDD.png` and `ir_VSS.png` | route-4, whole sign-off |
| power | | 79.7 mW on the workload at TT, of which 42.9 mW in the macros | route-4, whole sign-off |
| routing | signals M1 to M7, M8 and M9 power only; DRC and LVS clean | signals on M2 to M7, no router violation, no DRC violation of a judged rule, LVS passed | route-4, whole sign-off |

RTL freeze is declared at commit `abdc408`; `runs/rtl_freeze.rst` gives the outline it fixes (W = 268.974 um, H = 179.280 um, box 48,222 um^2, L 38,579 um^2) and its 18 bumps. A later RTL change needs a reason from a report, a review finding or a failing test. One has been made since, at `1133682`: `tree_first` and `tree_last` are now reset, because the four-state run found them unknown after reset.

The design is not signed off. `make signoff` on route-4, the layout of commit `5684367`, ended `SIGNOFF OPEN`: 23 groups passed, and slack, clocks, electrical and IR drop fail as `signoff/pending` lists. The first full pass, with the statistics memories in the middle of the west arm, went through the same run with -455 ps of setup (`runs/first_pass.rst`, `runs/macro_placement.rst`). In that route-4 run the lock comparison was not applicable, since the run was made from a second work tree beside the checkout; the lock group alone passed afterwards from the checkout.

## Open points

- Setup misses by 58 ps at SS after extraction, on the evaluator's record and distortion registers (`u_split_evaluator.fresh_record` to `s2_distortion`). Repair at global route stopped at its bound of 500 moves with the worst path near -55 ps throughout (`runs/macro_placement.rst`). The worst path starts at an `SDFHx1_ASAP7_75t_L` that drives 24.6 fF, with 319 ps of slew and 177 ps of delay at its output. Scan flops stand on the dont-use list (`SDF*`), so repair cannot size them up.
- Shift-mode hold misses by up to 234 ps on paths from the register port's `cfg_clk` registers into `clk` registers, which the shift constraints time as one domain. Functional hold misses by 6.6 ps at FF on 57 endpoints.
- Static IR drop is 2.75% on VDD and 3.62% on VSS against 2.4%, worst under the west cost banks, which now lie 44 to 66 um from the nearest bump of each net. The bump lattice starts at x = 40 um, so the mesh must carry the banks' current further west.
- 108 pins exceed Liberty's 320 ps slew at SS after extraction (worst 402 ps), and 25 clock pins exceed the SDC's 60 ps at TT (worst 101.6 ps). Slews are repaired on global-route estimates only.
- The clock gates' clock pins arrive about 160 ps before the registers below them, so every enable path loses that time (measured on cts-3, `runs/clock_tree.rst`; not measured again since).
- The instance count is about 2.5 times the estimate of 50,000 (126,095 cells in the final layout). The evaluator (about 31,000 cells) and the statistics lanes and `stats_pack` are the largest units.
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
| `make signoff` | every stage from a clean checkout, then `scripts/run_signoff`: `signoff run signoff/arno_sda.toml` and the project's own checks of the layout (scan shift, four-state reset, clock tree, SLVT share and utilization, IR maps, floorplan and grid targets, the fault cases of the own checks) |

`build/` holds every result and is not committed. `.ci/run` is the landing check and the project's test command: the model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and grid targets (`make check-floorplan`) and `scripts/check_layout` on the placed database. The clock tree, routing and the own checks of the layout, with `tests/run_check_faults` showing each of them failing on a bad input, run in `make signoff`. Every tool runs at a fixed thread count.

## Documents

- `doc/specification.rst`: function, cost model, walker, memories, clocks, floorplan and power grid
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `runs/`: the table of runs and a record of each run that decided something
