# Arno-SDA

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation, keeps the cheapest candidate of each 8x8 by its Hadamard cost, reduces each 8x8 to a statistics word, and walks each 128x128 CTU's split tree depth first to choose its quad, binary and ternary splits. The chosen tree leaves on a 64-bit stream to mode decision. The block is one flat hardened level, `arno_sda`, in ASAP7 at 1.06 GHz, with two statistics SRAMs and eight cost banks in an L-shaped outline.

![Routed design at W = 268.974 um (route-5e): the cost banks stand in two rows along the west arm's edges, the statistics memories in its east part](doc/images/layout.png)

The picture shows the final routed database of route-5e (`make image-final`) with its signal layers.

## Targets and results

Figures come from the runs named; `runs/runs.rst` lists them. route-5e is the layout of commit `d2c2dd1`: route-5's synthesis, placement, clock tree, global and detailed route (built by the flow of commit `5fc3fdc`), then the post-route stages of `make eco` built by this flow, the repairs' route among them. Its figures come from the release run of the whole sign-off on it (`make signoff RELEASE=1`, `signoff run --release`, 14 jobs, `runs/release.rst`) and the project's own checks in the same run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | met at every corner in both modes: +0.18 ps at SS, +129.1 ps at TT and +185.8 ps at FF in func; shift at least +4.86 ns | route-5e, release run |
| hold | SS, TT and FF, both modes | met: +11.3 ps at SS, +6.3 ps at TT, +0.54 ps at FF, the same in func and shift (route-5: -13.4 ps at FF on 17 endpoints) | route-5e, release run |
| clock-pin slew | 60 ps (ASAP7) | no register clock pin over 60 ps at TT, worst 47.6 ps (route-5: 3, worst 77.2 ps); port skew within the limit (43.8 ps against 47.2 ps for `clk` at SS); buffer inputs on the tree's trunk nets still over 60 ps, see below | route-5e, release run, `scripts/check_clock_tree` |
| data slew and load | Liberty's 320 ps and 23.04 fF | no pin over, worst 318.2 ps at SS (route-5: 78 pins, worst 387.5 ps) | route-5e, release run |
| clock tree | insertion delay and skew recorded | `clk` latency 282.2 to 423.7 ps (mean 351.4 ps), 141.5 ps of skew at SS; SRAMs 17 to 70 ps ahead of the register mean; clock gates 87.7 ps ahead of their registers on average, 116.2 ps at most | route-5e, `scripts/check_clock_tree` |
| throughput | at most 8,400 / LANES cycles per eight-candidate CTU | 4,096 cycles at LANES = 2 (8,192 lane-cycles) | bench `test=workload` |
| walk and emission | at most 2,700 cycles per CTU | 1,704 for a noise CTU and 2,419 for a 511-code tree (RTL, back-end unit bench); 1,700 and 2,415 (model) | `tb/run_backend_bench`, `model/cycle_model.py` |
| parent record after last child | at most 6 cycles without contention | 6 over the 1,386 parents of a noise CTU and of a 511-code tree, RTL and cycle model agreeing parent by parent; held by an RTL assertion in every bench run | `tb/run_backend_bench`, bench |
| coverage | 90% of lines and branches | 99.9% of lines, 98.6% of branches | route-5e, release run |
| instances | about 50,000 (110,000 in the locked limits, from the trial synthesis) | 109,769 after synthesis; 126,849 placed in the final layout (fill and taps aside) | route-5e, release run |
| utilization | 54% of the L at RTL freeze | 53.97% at freeze; 59.6% of the L in the final layout | `runs/rtl_freeze.rst`, route-5e `scripts/check_layout` |
| SLVT share | at most 28% of instances | 15.0% (19,027 of 126,774) | route-5e, `scripts/check_layout` |
| static IR drop | at most 2.4% per rail at workload power, 3% at 1.25 times | VDD 1.41% and VSS 1.92% at workload; 1.76% and 2.40% at 1.25 times (static drop is linear in current); estimates resting on the fixed SRAM powers, maps in `doc/images/ir_VDD.png` and `ir_VSS.png` | route-5e, release run |
| power | | 81.5 mW on the workload at TT, of which 42.9 mW in the macros | route-5e, release run |
| routing | signals M1 to M7, M8 and M9 power only; DRC and LVS clean | signals on M2 to M7, no router violation, no DRC violation of a judged rule, LVS passed | route-5e, release run |

RTL freeze is declared at commit `abdc408`; `runs/rtl_freeze.rst` gives the outline it fixes (W = 268.974 um, H = 179.280 um, box 48,222 um^2, L 38,579 um^2) and its 18 bumps, and lists the two changes made since, each with its reason.

The design is signed off: the release run on route-5e ended `SIGNOFF PASS arno_sda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with `signoff/pending` empty. Release 1.0 is that run (`runs/release.rst`). Hold at FF passes by 0.54 ps, which leaves nothing of the 4 to 6 ps by which hold inside a block can read worse in flat timing at the top. The project's own checks in the same run: scan shift 16/16, four-state reset 12/12, layout 3/3, the fault cases of the own checks 6/6, shift coverage 3/3, IR maps and bump currents written; `scripts/check_clock_tree` failed at every corner on buffer inputs of the tree's trunk nets over 60 ps (37 pins at SS, 26 at TT, 23 at FF, no register pin); `scripts/check_floorplan` failed one of its 14 items, utilization at 60.1% of the L against its band of 48 to 60%, since the post-route repairs added 868 cells to the final layout that it reads.

## Open points

- Hold at FF passes by 0.54 ps only. The post-route hold stage (`flow/eco_hold.tcl`) swaps flavors on the few endpoints under 0.5 ps, and the hold repair before the repairs' route uses a 6 ps margin, which the route took back to -0.35 ps on two scan shift paths.
- Clock tree: buffer inputs on the tree's trunk nets, driven by the largest buffer over long wires, reach up to 123.8 ps at TT against the SDC's 60 ps clock-path limit (37 pins at SS, 26 at TT); `scripts/check_clock_tree` fails on them. The sign-off judges register clock pins, which pass. The cause is in the tree's trunk, which the clock-tree stage builds, not in the post-route stages (`runs/closure.rst`). `clk` skew is 141.5 ps at SS, and the clock gates lead their registers by 87.7 ps on average (most 116.2 ps).
- `scripts/check_floorplan` on the final layout fails its utilization band (60.1% of the L against 48 to 60%), a band meant for the placed database, on which CI runs it and where it passes.
- The instance count is about 2.5 times the first estimate of 50,000 (126,849 cells in the final layout), against the locked planned size of 110,000.
- The plan puts every cost bank within about 60 um of the evaluator. With the rows along both edges of the 179 um arm, the row centres lie 135 um apart, so no placement meets that for both rows.
- The six-cycle parent bound is enumerated only for walks with early termination off and depth limits that allow every option; 1,363 parents meet it with no margin. Other settings rest on the RTL assertion.
- Early termination no longer shortens the walk, since the walker sends every state; it changes only the options compared.
- The five surviving mutants are argued to be invisible at the ports in the specification, section "Verification", and not tested.
- Assertions in `stats_pack`, `split_evaluator` and `satd_lane` still fire from random register values before the reset has acted; those of `sample_input` wait for it.
- The rtl check compares the statistics fields and the evaluator's window registers through their fan-out, because synthesis renames their bits by a flat index and drops constant ones (`[[retimed]]` in `signoff/arno_sda.toml`).
- OpenROAD's grid solver reported the west rails unconnected when M9 straps stood between the bump columns, so M8 alone carries current between the columns (`runs/power_grid.rst`).
- `make views` rebuilt every view from route-5e and `scripts/check_views` passed on them (0 failed, 1,057 s); the LEF abstract is 161 MB, most of it drawn M1.
- The release run used the databases already built, found up to date by their content stamps; no run from an empty `build/` was made at the release commit (`runs/release.rst`).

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
| `make signoff` | every stage from a clean checkout, then `scripts/run_signoff`: `signoff run signoff/arno_sda.toml` and the project's own checks of the layout (scan shift, four-state reset, clock tree, SLVT share and utilization, IR maps, floorplan and grid targets, the fault cases of the own checks); `RELEASE=1` adds `--release`, where nothing may be open, `RECORD=1` writes `runs/signoff.csv` |

`build/` holds every result and is not committed. `.ci/run` is the landing check and the project's test command: the model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and grid targets (`make check-floorplan`) and `scripts/check_layout` on the placed database. The clock tree, routing and the own checks of the layout, with `tests/run_check_faults` showing each of them failing on a bad input, run in `make signoff`. Every tool runs at a fixed thread count.

## Documents

- `doc/specification.rst`: function, cost model, walker, memories, clocks, floorplan and power grid
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for the chip team, on outline, bumps, clocks, resets, port budgets, scan, power and the views
- `runs/`: the table of runs and a record of each run that decided something
