# Arno-SDA

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation, keeps the cheapest candidate of each 8x8 by its Hadamard cost, reduces each 8x8 to a statistics word, and walks each 128x128 CTU's split tree depth first to choose its quad, binary and ternary splits. The chosen tree leaves on a 64-bit stream to mode decision. The block is one flat hardened level, `arno_sda`, in ASAP7 at 1.06 GHz, with two statistics SRAMs and eight cost banks in an L-shaped outline.

![Routed design at W = 268.974 um (route-5): the cost banks stand in two rows along the west arm's edges, the statistics memories in its east part; the hatched columns are the M9 straps under the bumps](doc/images/layout.png)

The picture shows the final routed database of route-5 (`make image-final`) with its signal layers, M8 hatched and the M9 bump columns.

## Targets and results

Figures come from the runs named; `runs/runs.rst` lists them. route-5 is the layout built by the flow of commit `5fc3fdc`, and its figures come from the whole sign-off run on it (`signoff run`, 14 jobs) and the project's own checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | met at every corner in both modes: +0.1 ps at SS, +124 ps at TT and +196 ps at FF in func (route-4: -58.1 ps at SS) | route-5, whole sign-off |
| hold | SS, TT and FF, both modes | -9.6 ps at SS (3 endpoints), -9.7 ps at TT (3), -13.4 ps at FF (17), the same in func and shift; shift was -234 ps on route-4 | route-5, whole sign-off |
| clock-pin slew | 60 ps (ASAP7) | 3 register pins over at TT, worst 77.2 ps (route-4: 25, worst 101.6 ps); port skew within the limit; 39 buffer inputs and 9 register pins over at SS, worst 126.6 ps | route-5, whole sign-off, `scripts/check_clock_tree` |
| clock tree | insertion delay and skew recorded | `clk` latency 281 to 413 ps (mean 350.8 ps), 131.7 ps of skew at SS; SRAMs 21 to 69 ps ahead of the register mean | route-5, `scripts/check_clock_tree` |
| throughput | at most 8,400 / LANES cycles per eight-candidate CTU | 4,096 cycles at LANES = 2 (8,192 lane-cycles) | bench `test=workload` |
| walk and emission | at most 2,700 cycles per CTU | 1,704 for a noise CTU and 2,419 for a 511-code tree (RTL, back-end unit bench); 1,700 and 2,415 (model) | `tb/run_backend_bench`, `model/cycle_model.py` |
| parent record after last child | at most 6 cycles without contention | 6 over the 1,386 parents of a noise CTU and of a 511-code tree, RTL and cycle model agreeing parent by parent; held by an RTL assertion in every bench run | `tb/run_backend_bench`, bench |
| coverage | 90% of lines and branches | 99.9% of lines, 98.6% of branches | route-5, whole sign-off |
| instances | about 50,000 (110,000 in the locked limits, from the trial synthesis) | 109,769 after synthesis; 125,981 placed in the final layout (fill and taps aside) | route-5, whole sign-off |
| utilization | 54% of the L at RTL freeze | 53.97% at freeze; 59.5% of the L in the final layout | `runs/rtl_freeze.rst`, route-5 `scripts/check_layout` |
| SLVT share | at most 28% of instances | 14.9% (18,743 of 125,906 after the post-route swaps) | route-5, `scripts/check_layout` |
| static IR drop | at most 2.4% per rail at workload power, 3% at 1.25 times | VDD 1.61% and VSS 1.92% at workload; 2.01% and 2.40% at 1.25 times (static drop is linear in current); estimates resting on the fixed SRAM powers, maps in `doc/images/ir_VDD.png` and `ir_VSS.png` | route-5, whole sign-off |
| power | | 81.4 mW on the workload at TT, of which 42.9 mW in the macros | route-5, whole sign-off |
| routing | signals M1 to M7, M8 and M9 power only; DRC and LVS clean | signals on M2 to M7, no router violation, no DRC violation of a judged rule, LVS passed | route-5, whole sign-off |

RTL freeze is declared at commit `abdc408`; `runs/rtl_freeze.rst` gives the outline it fixes (W = 268.974 um, H = 179.280 um, box 48,222 um^2, L 38,579 um^2) and its 18 bumps, and lists the two changes made since, each with its reason.

The design is not signed off. The whole sign-off of route-5 ended `SIGNOFF FAIL`: 24 groups passed, slack (hold only), clocks and electrical are open as `signoff/pending` lists them, and crossings failed because in shift mode, now that `scan_en` is timed rather than held, the raw resets reach registers through the test-mode bypass. The configuration lists that crossing for shift mode since the run, and `signoff run --only crossings` passed with it (see `runs/closure.rst`). Static IR drop, setup and port skew, open on route-4, now pass. The project's own checks on route-5: scan shift 16/16, four-state reset 12/12, floorplan and grid 14/14, layout 3/3, shift coverage 3/3, the fault cases of the own checks 6/6, IR maps written; `scripts/check_clock_tree` fails on clock-pin slew at each corner.

## Open points

- Hold misses by up to 13.4 ps at FF on 17 endpoints, short paths into scan and data inputs between neighbouring flops and from `scan_in`. The post-route stage only swaps threshold voltages, and its hold rounds made setup unreadable (`runs/eco.rst`); a repair that adds buffers after detailed route needs the route to run incrementally in the detailed-route session (trial stage `make eco-route`).
- 78 pins exceed Liberty's 320 ps slew at SS after extraction (worst 387.5 ps), and 3 register clock pins exceed 60 ps at TT (worst 77.2 ps). Nothing after detailed route adds or resizes cells yet.
- Clock tree: 131.7 ps of skew at SS on route-5 (107 ps on route-4), and 8,896 hold buffers after the tree. Moving the SRAM clocks up the tree left their first buffers on long tree wires; the change that places them beside their new drivers was judged only at the clock tree (cts-8, `runs/closure.rst`) and is not in the flow. The clock gates led their registers by 100.7 ps on average on route-4; route-5 clones every gate with more than 48 registers, and the lead has not been measured on route-5 yet.
- The instance count is about 2.5 times the first estimate of 50,000 (125,981 cells in the final layout), against the locked planned size of 110,000.
- The plan puts every cost bank within about 60 um of the evaluator. With the rows along both edges of the 179 um arm, the row centres lie 135 um apart, so no placement meets that for both rows.
- The six-cycle parent bound is enumerated only for walks with early termination off and depth limits that allow every option; 1,363 parents meet it with no margin. Other settings rest on the RTL assertion.
- Early termination no longer shortens the walk, since the walker sends every state; it changes only the options compared.
- The five surviving mutants are argued to be invisible at the ports in the specification, section "Verification", and not tested.
- Assertions in `stats_pack`, `split_evaluator` and `satd_lane` still fire from random register values before the reset has acted; those of `sample_input` wait for it.
- The rtl check compares the statistics fields and the evaluator's window registers through their fan-out, because synthesis renames their bits by a flat index and drops constant ones (`[[retimed]]` in `signoff/arno_sda.toml`).
- OpenROAD's grid solver reported the west rails unconnected when M9 straps stood between the bump columns, so M8 alone carries current between the columns (`runs/power_grid.rst`).
- The hand-off views were built and checked on route-4, not yet on route-5; the LEF abstract is 160 MB, most of it drawn M1. Release 1.0 waits for the closure.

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
| `make image-final` | picture of the final routed design |
| `make eco` | post-route repair on the extracted parasitics of the routed database, in the chain to `make final`: threshold-voltage swaps for setup, then the repairs that add and resize cells (clock-pin and data slew, setup, hold) with their incremental global route, the detailed route of that database in a session of its own, and the swaps again on its extraction |
| `make views` | hand-off views from the final database: GDS, LEF abstract, netlists, SPEF, SDC per mode and corner, Liberty per corner; `scripts/check_views` reads them back |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model-check` | bank map check and walk-order test of the reference model |
| `make signoff` | every stage from a clean checkout, then `scripts/run_signoff`: `signoff run signoff/arno_sda.toml` and the project's own checks of the layout (scan shift, four-state reset, clock tree, SLVT share and utilization, IR maps, floorplan and grid targets, the fault cases of the own checks) |

`build/` holds every result and is not committed. `.ci/run` is the landing check and the project's test command: the model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and grid targets (`make check-floorplan`) and `scripts/check_layout` on the placed database. The clock tree, routing and the own checks of the layout, with `tests/run_check_faults` showing each of them failing on a bad input, run in `make signoff`. Every tool runs at a fixed thread count.

## Documents

- `doc/specification.rst`: function, cost model, walker, memories, clocks, floorplan and power grid
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for the chip team, on outline, bumps, clocks, resets, port budgets, scan, power and the views
- `runs/`: the table of runs and a record of each run that decided something
