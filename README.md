# Arno-SDA

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation, keeps the cheapest candidate of each 8x8 by its Hadamard cost, reduces each 8x8 to a statistics word, and walks each 128x128 CTU's split tree depth first to choose its quad, binary and ternary splits. The chosen tree leaves on a 64-bit stream to mode decision. The block is one flat hardened level, `arno_sda`, in ASAP7 at 1.06 GHz, with two statistics SRAMs and eight cost banks in an L-shaped outline.

![Routed design at W = 268.974 um (route-9): the cost banks stand in two rows along the west arm's edges, the statistics memories in its east part](doc/images/layout.png)

The picture shows the final routed database of route-9, rebuilt from route-8's clock tree at commit `54eb1f9` (`make image-final`, run by hand on that database), with its signal layers. route-9 is built from the RTL before the register port's changes of commits `3d00b25` and `a45c2ff`, so it is not a layout of the present RTL, and like Release 1.1 it still acknowledges and then loses a register write that is open when `rst_n` falls. The target table below is still route-5g's, Release 1.1, except where route-9 or route-8 is named.

## Targets and results

Figures come from the runs named; `runs/runs.rst` lists them. route-5g is the layout that this flow builds and Release 1.1: route-5's synthesis, placement, clock tree, global and detailed route (built by the flow of commit `5fc3fdc`), then the post-route stages of `make eco` of commit `8ac209d` on, which cut the long clock wires and repair data slew with a 10% margin before the repairs' route. Its figures come from the whole sign-off run on it (`make signoff RECORD=1`, 14 jobs, at commit `344f8d5`) and the project's own checks in the same run. route-5f (without the slew margin) and route-5e (Release 1.0, without the clock wire cuts) are given where they differ.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | met at every corner in both modes: +1.26 ps at SS, +124.2 ps at TT and +187.3 ps at FF in func; shift at least +4.86 ns (route-5f: +0.87 ps, route-5e: +0.18 ps at SS) | route-5g, sign-off run |
| hold | SS, TT and FF, both modes | met: +16.4 ps at SS, +8.5 ps at TT, +1.41 ps at FF, the same in func and shift (route-5f: +0.73 ps, route-5e: +0.54 ps at FF; route-5: -13.4 ps at FF on 17 endpoints) | route-5g, sign-off run |
| clock-pin slew | 60 ps (ASAP7) | no register clock pin over 60 ps at TT, worst 49.4 ps (route-5: 3, worst 77.2 ps); port skew within the limit (43.2 ps against 47.2 ps for `clk` at SS); every clock-network pin (buffers, gates, SRAM and register clock pins) within 60 ps in both modes at every corner, worst 53.0 ps at SS at `u_split_evaluator.route_bank[1]$_DFF_P_/CLK` (route-5e: 37 buffer inputs over at SS, worst 128.4 ps) | route-5g, sign-off run, `scripts/check_clock_tree` |
| data slew and load | Liberty's 320 ps and 23.04 fF | no pin over at any corner, worst 307.7 ps at SS, 299.7 ps at TT and 309.8 ps at FF at `_168224_/A`; capacitance within the limit, worst 14.3 fF (route-5f: 2 pins over, 346.5 ps at SS; route-5: 78 pins) | route-5g, sign-off run |
| clock tree | insertion delay and skew recorded | `clk` latency 289.3 to 394.1 ps (mean 355.9 ps), 104.8 ps of skew at SS (route-5e: 141.5 ps); SRAMs 38 to 107 ps ahead of the register mean; clock gates 87.7 ps ahead of their registers on average, 113.9 ps at most | route-5g, `scripts/check_clock_tree` |
| throughput | at most 8,400 / LANES cycles per eight-candidate CTU | 4,096 cycles at LANES = 2 (8,192 lane-cycles) | bench `test=workload` |
| walk and emission | at most 2,700 cycles per CTU | 1,704 for a noise CTU and 2,419 for a 511-code tree (RTL, back-end unit bench); 1,700 and 2,415 (model) | `tb/run_backend_bench`, `model/cycle_model.py` |
| parent record after last child | at most 6 cycles without contention | 6 over the 1,386 parents of a noise CTU and of a 511-code tree, RTL and cycle model agreeing parent by parent; held by an RTL assertion in every bench run | `tb/run_backend_bench`, bench |
| coverage | 90% of lines and branches | 99.9% of lines, 98.6% of branches | route-5g, sign-off run |
| instances | about 50,000 (110,000 in the locked limits, from the trial synthesis) | 109,769 after synthesis; 127,047 placed in the final layout (fill and taps aside) | route-5g, sign-off run |
| utilization | 54% of the L at RTL freeze | 53.97% at freeze; 55.5% of the L placed (with taps), 59.7% in the final layout (taps aside) | `runs/rtl_freeze.rst`, route-5g `scripts/check_floorplan` and `scripts/check_layout` |
| SLVT share | at most 28% of instances | 15.0% (19,093 of 126,972) | route-5g, `scripts/check_layout` |
| static IR drop | at most 2.4% per rail at workload power, 3% at 1.25 times | VDD 1.41% (9.87 mV) and VSS 1.92% (13.4 mV) at workload; 1.76% and 2.40% at 1.25 times (static drop is linear in current); estimates resting on the fixed SRAM powers, maps in `doc/images/ir_VDD.png` and `ir_VSS.png` | route-5g, sign-off run |
| power | at most 66 mW on the workload (the project's goal for Release 1.2, a `[[goal]]` of the configuration) | route-9: 51.77 mW on the workload at TT, goal met (route-9's sign-off run, SIGNOFF PASS; route-8: 51.80 mW); 81.7 mW on the workload at TT, of which 42.9 mW in the macros (route-5g); the RTL since commit `f5dd97e` clocks each SRAM through its own gate and feeds the statistics lanes from a gated copy, which takes 27.4 mW off a placement-free estimate (65.5 to 38.0 mW); the power check reads 51.4 mW on a trial of it (route-6) and 51.7 mW on the build route-7 (macros 20.0, clock 9.0 mW), each after the first detailed route and swaps, not a final layout | route-9, route-8 and route-5g, sign-off runs; route-6 and route-7, `runs/power.rst` |
| routing | signals M1 to M7, M8 and M9 power only; DRC and LVS clean | signals on M2 to M7, no router violation, no DRC violation of a judged rule, LVS passed | route-5g, sign-off run |

RTL freeze is declared at commit `abdc408`; `runs/rtl_freeze.rst` gives the outline it fixes (W = 268.974 um, H = 179.280 um, box 48,222 um^2, L 38,579 um^2) and its 18 bumps, and lists the changes made since, each with its reason.

The RTL changed after Release 1.1 for power (`runs/rtl_freeze.rst`, `runs/power.rst`), again at commit `3d00b25`, where the register port keeps a write that is open when `rst_n` falls, and at commit `a45c2ff`, where no `cfg_ack` rises once `rst_n` is low, nothing is put back as a reset ends and no request outlasts a `clk` reset (`runs/rtl_freeze.rst`). The figures above are route-5g's, built from the RTL of commit `4edf688`, or route-9's, built from the RTL before `3d00b25`. No layout of the present RTL has been finished or signed off yet. So the last finished layouts, route-9 (the flow of commit `54eb1f9`) and Release 1.1 (route-5g, the RTL of commit `4edf688`), still have the fault that `a45c2ff` mends: a register write open when `rst_n` falls is acknowledged, the `clk` reset then restores the register, and the write is lost (the interface document, section "Resets").

Release 1.1 is route-5g, signed off by its release run (`make signoff RELEASE=1` at commit `8023862`): `SIGNOFF PASS arno_sda: 29 passed`, with `signoff/pending` empty (`runs/release.rst`). Its sign-off run (`RECORD=1`, at commit `344f8d5`) ended `SIGNOFF PASS arno_sda: 28 passed` and wrote `runs/signoff.csv`. The project's own checks passed 10 of 10 in both runs, with the same figures: scan shift 16/16, four-state reset 12/12, layout 3/3 (SLVT 15.0%), floorplan 14/14 (utilization judged on the placed database, 55.5%), clock tree 12/12 (every clock-network pin within 60 ps in both modes at every corner, worst 53.0 ps at SS), shift coverage 3/3, the fault cases of the own checks 6/6, IR maps and bump currents written (up to 26.0 mA a bump at workload, 32.4 mA at 1.25 times).

Release 1.0 is route-5e (`runs/release.rst`); on it `scripts/check_clock_tree` failed on 37 buffer inputs of the tree's trunk nets over 60 ps at SS. route-5f cut those wires after detailed route, and its sign-off run was open on two data pins over Liberty's 320 ps, which the repairs' full route had laid 28 ps slower than the repairs read them; route-5g repairs data slew to 10% under the limit before that route (`runs/closure.rst`).

## Open points

- Release 1.2 (power at most 66 mW with every target of Release 1.1) is not released yet, and no finished layout of the present RTL exists. route-9 (commit `54eb1f9`) passed its sign-off run (`make signoff RECORD=1` at commit `9a24285`: `SIGNOFF PASS arno_sda: 28 passed`, `clk` port skew 45.8 ps against 47.15 ps, power 51.77 mW against 66 mW, setup +0.772 ps, hold +5.438 ps; `runs/signoff.csv` holds its figures), but it is built from the RTL before the register port's change of commit `3d00b25`, and the project's clock-tree check fails on it (6 of 12: `sram_clkdrv_u_stats_memory_slot_1__u_ram/A` at 73.3 ps at SS against 60 ps). route-10 (commit `4aeddde`) and route-11 (commit `4c28129`, global route grt-14 at -24.7 ps with no overflow, stopped in its detailed route at 5,208 violations) were builds of the RTL of commit `3d00b25`, which `a45c2ff` changed again. route-12, the build of the present RTL, reached its global route (grt-15: -37.7 ps, -1.08 ns, hold +0.4 ps at FF, no overflow), its detailed route (0 violations in 3 h 01 min) and the post-route repairs (`5_3_eco` read -45.5 ps on the extraction and -10.9 ps after its swaps; `5_4_eco_repair`: setup 0.0 ps, hold +10.3 ps at SS and +6.0 ps at FF on its estimates, 126,556 cells); its repairs' full route was not finished, and its build folder was lost with the machine. route-13 (commit `f28bf4b`, the same RTL, constraints and flow) built the chain again from an empty `build/` on 2026-12-30 and gave route-12's figures and cell counts at every stage to the global route; its detailed route also ended at 0 violations with route-12's wire length (754,815 um), `5_3_eco` read route-12's -10.9 ps after its swaps, `5_4_eco_repair` gave route-12's repairs again, and the build was stopped with the session at the start of the repairs' full route (`runs/release.rst`, section "Layout of the present RTL"). route-13's build folder was lost with the machine too, and route-14 (2026-12-31, the same sources from an empty `build/`) repeated route-13's figures and cell counts at every stage to `5_4_eco_repair` (detailed route 0 violations, 754,815 um; `5_4_eco_repair` setup 0.0 ps, hold +6.0 ps at FF on its estimates). Its `5_4_eco_repair` is committed as `checkpoints/arno_sda_5_4_eco_repair.tar.xz` (`make checkpoint`); `make restore` and then `make gds NUM_CORES=12` and `make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=14` go on from it. The repairs' full route (about 3 h on this machine), the last stages and the sign-off run (about an hour) are still to run, so the layout of the present RTL is not finished and route-9 and route-5g, which still lose the write, remain the last finished layouts. Every setup miss of grt-15 (99 endpoints) is launched under a clock gate, on average 78.5 ps after its capture, so the clock tree's skew between gate branches is the cause (`scripts/register_tree_shift.tcl`). The chain from an empty `build/` to the GDS now takes about nine hours at 12 threads on this machine (route-12: synthesis 10 min, floorplan and placement 35 min, clock tree 1 h 9 min, `5_0_clock` and global route 46 min, a detailed route of 3 h 01 min, 18 min of post-route repairs, then a full route of their changes, which on route-8 and route-9 took as long as the first route, and the last stages), and the sign-off run about an hour more, which is more than one working session; the clock-tree stage spends most of its time in hold repair (9,523 buffers on cts-17; on cts-14 most were before scan inputs) and in setup repair into the clocks that the tree puts early (the SRAMs' gates). What is left for the release: a finished route of the present RTL, a `RECORD=1` sign-off and then one `make signoff RELEASE=1` from an empty `build/` at one commit, the clock-tree check on that layout, and the IR maps, bump currents, integration tables and views of the released layout.
- `tb/pending` holds two rows: `*`, as the lock gives it, and `arno_sda:gatesim`, since there is no final netlist of the present RTL. The bench passed 24 of 24 on route-12's netlist after its post-route repairs (`5_4_eco_repair`, with a copy of the configuration that names that database, 2026-12-30; equiv 6 of 6, crossings 9 of 9) and on its synthesized and placed netlists (place-13 of commit `a45c2ff`; equiv 6 of 6, crossings 9 of 9).
- `rst_n` reaches two registers of the register port without a synchronizer (`clk_reset_sample` and `acknowledge_level`), so that no `cfg_ack` rises once `rst_n` is low. The `signoff` crossings check takes that entry (scheme other) on its written reason and does not verify it. A fall of `rst_n` inside a register's setup window at the `cfg_clk` edge where `cfg_ack` would rise can give either outcome, as for two events at one edge, and each register has a `cfg_clk` cycle to settle before it is read. `tb/run_reset_write` catches the loss of the one-cycle sample (`tests/cases/reset_write_unsampled_reset.sed`) only at two positions of its sweep, and a request left from power-up only on random start states that hold one (about 1% of those with `rst_n` wholly before `cfg_rst_n`).
- Hold at FF: route-9's sign-off read +5.438 ps and route-8's +5.78 ps (the worst hold slack of every corner and mode), meeting the aim of 5 ps; route-5g, the release, passes by 1.41 ps only, which leaves nothing of the 4 to 6 ps by which hold inside a block can read worse in flat timing at the top. The post-route hold stage (`flow/eco_hold.tcl`) now swaps flavors on every endpoint under 6 ps (0.5 ps on route-5g); route-8 and route-9 went through it (89 and 127 swaps).
- The repairs' route is a full route of every signal net where it runs: this OpenROAD re-runs pin access and track assignment on every net and works over the whole die in its first iteration, whether the nets keep their wires or not (`runs/eco.rst`). The repairs now pass the first route's database on unchanged where it meets every bar that they work to, and the global-route stage repairs toward those bars. On route-7 setup closed on the first route's extraction with swaps alone, but 38 data pins stood over 320 ps (worst 333.9 ps; the global-route stage repairs data pins to 288 ps on its estimates) and one SRAM clock net at 151 ps, so a build from an empty `build/` still held two full detailed routes.
- Data slew: the worst data pin of route-5g reads 307.7 ps at SS (309.8 ps at FF), 12 ps under Liberty's 320 ps. The 10% margin of the repairs covered the route's growth on this layout; a repeater stage on the routed database stopped on DRT-1231 when tried on route-5f (`runs/closure.rst`).
- Clock tree: the clock wire cuts run after detailed route; the clock-tree stage still moves the SRAM clock buffers up the tree without moving them in place. `clk` skew is 104.8 ps at SS on route-5g, the clock gates lead their registers by 87.7 ps on average (most 113.9 ps), and the SRAMs are clocked 38 to 107 ps ahead of the register mean. A shallower tree without the builder's latency balancing (`-no_insertion_delay`, half the levels, 100 buffers fewer) was tried on the clock-tree stage and left setup at -40.4 ps and 11.4 ns of negative slack where the stage's own tree had -26.4 ps and 1.5 ns, so the stage keeps its settings (`runs/clock_tree.rst`).
- `scripts/check_floorplan` holds the placed database to the utilization band of 48 to 60% (55.5% on route-5g); on the final layout it prints the figure (60.2% with taps) and judges the other items there.
- The instance count is about 2.5 times the first estimate of 50,000 (127,047 cells in the final layout of route-5g), against the locked planned size of 110,000.
- The plan puts every cost bank within about 60 um of the evaluator. With the rows along both edges of the 179 um arm, the row centres lie 135 um apart, so no placement meets that for both rows.
- The six-cycle parent bound is enumerated only for walks with early termination off and depth limits that allow every option; 1,363 parents meet it with no margin. Other settings rest on the RTL assertion.
- Early termination no longer shortens the walk, since the walker sends every state; it changes only the options compared.
- The four surviving mutants are argued to be invisible at the ports in the specification, section "Verification", and not tested.
- The rtl check compares the statistics fields and the evaluator's window registers through their fan-out, because synthesis renames their bits by a flat index and drops constant ones (`[[retimed]]` in `signoff/arno_sda.toml`).
- OpenROAD's grid solver reported the west rails unconnected when M9 straps stood between the bump columns, so M8 alone carries current between the columns (`runs/power_grid.rst`).
- `make views` rebuilt every view from route-5g and `scripts/check_views` passed on them (0 failed, 1,149 s, beside the release run). The LEF abstract now obstructs M1 to M9 over the whole L, with windows at the pins: 3,435 rectangles, 0.4 MB (route-5f's, the drawn shapes: 162 MB). `tests/cases/views_damage` on copies of these views, damaged nine ways (the abstract's size, a pin, an obstruction layer, one in the notch, part of M7's cover, the model's setup and clock-to-output, the SPEF, the SDC), saw `scripts/check_views` fail with each (0 failed).
- The sign-off and release runs of route-5g used databases already built: synthesis to `5_3_eco` by earlier commits (route-5), found up to date by their content stamps, and `5_4_eco_repair` to the GDS by the flow of commit `8ac209d`. No run from an empty `build/` was made at these commits (`runs/release.rst`).
- CI took 64 min at commit `0756b09` against an aim of 20, most of it (3,095 s) in synthesis, floorplan and placement, which took about 21 min in earlier runs; the machine is the likelier cause than the design: on 2026-12-30, `make synth` of commit `6574572` in a work tree of its own, beside route-12's detailed route, took 9 min 53 s (573 s of CPU in Yosys) where its record says 5 min, and of commit `9585b42` 10 min 38 s (602 s) in the same conditions; each gave its recorded area (19,805 and 19,935 um2). Placement was not compared. The directed bench of the register port and its five bad cases add about 4 min (133 s and 335 s in a clean clone of commit `32dbf3c` with an empty HOME, beside route-12's stages, where the whole run took 65 min and failed only `make check-floorplan`, on `clk_reset_sample` off the scan chains, which the check now allows). At commit `0756b09` the same run, alone on the machine, passed 8 of 8 in 64 min. Before them: `.ci/run` in a clean clone of commit `6574572` with an empty HOME, at nice 10 beside the build route-8's clock tree and global route, passed 6 of 6 in 1,400 s: model checks 22 s, synthesis, floorplan and placement 1,286 s with the sign-off of sources (177 s) beside them, the early sign-off 88 s, the floorplan and layout targets 4 s. (At commit `f53a61e` it took 1,961 s with a trial's global route beside it.) The flow's own placement, timing and routability driven, is most of it, so CI cannot reach 20 min while it runs that placement.

## Building

Tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which the project needs for every verdict. Regenerating the bank map (`model/bank_map.py`) needs the PyPI package python-sat; its check needs only Python and Icarus Verilog.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/arno_sda/` |
| `make floorplan` | floorplan with macros, pins, taps and power grid |
| `make place` | scan insertion and placement |
| `make cts` | scan-enable buffer tree, clock tree, clock-driver sizing, long clock wires cut on the placement estimates, SRAM clocks, setup and hold repair |
| `make grt` | global route, which stops on any overflow, and the clock network's slew repairs on its estimates (`5_0_clock`); then a second global route and repair on its estimates: data slew to 20% under the limit and data nets to 40 loads, setup, hold to 5 ps, threshold-voltage swaps |
| `make route` | detailed route |
| `make final` | fill, final database and DEF |
| `make gds` | GDS streamed by KLayout |
| `make image` | picture of the placed design |
| `make image-final` | picture of the final routed design |
| `make eco` | post-route repair on the extracted parasitics of the routed database, in the chain to `make final`: threshold-voltage swaps for setup, then swaps for hold; where the database still misses a bar (setup or hold, a slew over 95% of its limit, a clock pin over 57 ps, a router violation), the repairs that add and resize cells (clock-pin and data slew, setup, hold) with their incremental global route and the detailed route of that database in a session of its own, else the routed database passes on unchanged; then the swaps again on its extraction |
| `make checkpoint` | packs the synthesized netlist, the placed database, the scan chains, `5_4_eco_repair.odb`, the stamps, reports and logs into `checkpoints/arno_sda_5_4_eco_repair.tar.xz`, with the hashes of every source that the stages up to `5_4_eco_repair` read (`checkpoints/README.md`) |
| `make restore` | unpacks that checkpoint into an empty `build/arno_sda` and checks its source hashes against the tree; `make gds` and `make signoff` then start at the repairs' route, and stop if those sources have changed; `make clean-flow` drops it |
| `make views` | hand-off views from the final database: GDS, LEF abstract, netlists, SPEF, SDC per mode and corner, Liberty per corner; `scripts/check_views` reads them back |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model-check` | bank map check and walk-order test of the reference model |
| `tb/run_bench_cases` | the bench built by hand: random starts in which no RTL assertion may fire, and the bad cases of `tests/cases/bench_*`, each of which must fail as its file says |
| `tb/run_reset_write` | directed bench of the register port across resets: reads, CTU trees and a `cfg_rst_n` after `cfg_ack` around a `clk` reset, and reads of every read-write register after both resets from random start states; `--cases` runs it on the bad RTL of `tests/cases/reset_write_*`, each of which must fail |
| `tb/run_activity_probe` | the share of `clk` edges at which each clock gate is open and each SRAM enabled, on the workload |
| `scripts/power_estimate DB` | workload power of a placed or clock-tree database by cause and unit (gate-level activity, placement parasitics at TT) |
| `scripts/register_tree_shift.tcl`, `scripts/failing_skew.py` | a what-if probe, not a stage: the failing setup paths of a placed or globally routed database at SS, on its estimates, with their launch and capture clock arrivals and the clock gate above each launch, then the register tree's root moved later by one to three buffers (usage in the script's header) |
| `make signoff` | every stage from a clean checkout, then `scripts/run_signoff`: `signoff run signoff/arno_sda.toml` and the project's own checks of the layout (scan shift, four-state reset, clock tree, SLVT share and utilization, IR maps, floorplan and grid targets, the fault cases of the own checks); `RELEASE=1` adds `--release`, where nothing may be open, `RECORD=1` writes `runs/signoff.csv` |

`build/` holds every result and is not committed. `.ci/run` is the landing check and the project's test command: the model checks, the directed bench of register writes across a `clk` reset with its bad cases (`tb/run_reset_write`, `tb/run_reset_write --cases`), `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement (those groups read only the RTL and the bench), `signoff run --early` on the placed database, the floorplan, scan and grid targets (`make check-floorplan`) and `scripts/check_layout` on the placed database. The clock tree, routing and the own checks of the layout, with `tests/run_check_faults` showing each of them failing on a bad input, run in `make signoff`. Every flow stage runs at `FLOW_THREADS` = 12 threads whatever `NUM_CORES` is, and each stage's content stamp holds that count, so a build from an empty `build/` repeats the last; `NUM_CORES` sets only the views' sessions and the sign-off's jobs.

## Documents

- `doc/specification.rst`: function, cost model, walker, memories, clocks, floorplan and power grid
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for the chip team, on outline, bumps, clocks, resets, port budgets, scan, power and the views
- `runs/`: the table of runs and a record of each run that decided something
