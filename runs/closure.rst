Closure pass (place-5 to route-5)
=================================

This pass took the flow again from synthesis, with every change that the route-4 sign-off called for and that could be judged before routing. It ran in a second work tree at commits f6bcfb0 (synthesis to placement), 22a931a (clock tree) and 6c22ebb onwards (global route on), with 8 threads for each stage. Its figures are below; those of the whole sign-off are in the section at the end.

Changes
-------

- Power grid from the bumps (``runs/power_grid.rst``): M9 straps at 2 um down every bump column, M8 at 40% of the layer for each net, and a dense M5 to M7 grid over each cost bank.
- Scan flops sizable by the repairs after insertion (``unset_dont_use`` of SDFHx2 to SDFHx4 in ``set_kit_rules``), as trial sizing-1 did (``runs/scan_flop_sizing.rst``).
- Clock gates cloned before the tree (``flow/clone_gates.tcl``): each gate with more than 48 registers gets a copy for every 48, at the centre of its group of registers, found by recursive bisection of their locations. 60 of the 127 gates were cloned into 206 more.
- Clock drivers sized to 45 ps at SS on placement estimates, where route-4 used 55 ps.
- Six buffers after the ``scan_en`` port buffer, for shift hold (the shift constraints now time ``scan_en`` from the tester).
- SRAM clocks moved up the register tree until each SRAM is clocked at least 40 ps ahead of the register mean at SS (cts-7).
- A post-route stage of threshold-voltage swaps on extracted parasitics (``flow/eco.tcl``).

Clock tree
----------

cts-6 was the first tree of this pass, run twice side by side on the same placement: with the gate clones (cts-6a) and without (cts-6b). Both stopped at the sizing of the SRAM clock buffers, which are dont_touch (ODB-0368); the sizing now clears the flag for the swap. After that fix, both ran again. cts-6b was stopped in its hold repair at -84 ps and 5,900 buffers, against cts-6a's -63 ps at 6,500, with setup at -87 ps in both, so the clones stayed.

cts-6a ended at -90.1 ps of setup at SS. Its worst path ran from cost bank 2's read data into ``u_tree_output.queue[1].value[11]``: the builder had put eight delay buffers (176 ps) ahead of the ungated register tree, and the SRAM, hung a buffer below a leaf of that tree, was clocked at 483 ps against 326 ps at the capturing register. cts-7 moves each SRAM's first clock buffer up the tree until the SRAM is clocked at least 40 ps ahead of the register mean (SRAMs at 285 to 329 ps against a mean of 375.6 ps).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (ps)
     - TNS (ns)
     - hold WNS at FF (ps)
     - hold buffers
     - cells
   * - cts-5 (route-4's tree)
     - -32.2
     - -1.96
     - +4.7
     - 5,269
     - 125,351
   * - cts-6a, clones, SRAMs a buffer below a leaf
     - -90.1
     - -19.2
     - +4.0
     -
     - 126,213
   * - cts-7, clones, SRAMs moved up
     - -32.7
     - -4.0
     - +4.9
     - 8,896
     - 125,476

``scripts/check_clock_tree`` on cts-7 (func at SS, placement estimates): ``clk`` latency 304.8 to 460.1 ps with a mean of 377.6 ps, 155.3 ps of skew, and 175 ps of slew at the inputs of leaf buffers ``clkbuf_leaf_51_clk_regs`` and ``clkbuf_leaf_50_clk_regs``. Those are the nets that the SRAM buffers were moved onto: the moved buffer stayed beside its old leaf, so the tree's own net carried the long wire. The flow now places the moved buffer beside its new driver and makes the move before the drivers are sized (commit beb172f), which came after this pass's tree and is judged separately below.

On route-4, before this pass, the check measured the clock gates 100.7 ps ahead of their registers on average and 179.9 ps at most (``u_sample_input.lane[0].u_gate_unit``, 415 registers), at SS on extracted parasitics.

cts-8 is the same placement with the SRAM moves of commit beb172f, run beside the detailed route of this pass and stopped in its setup repair (iteration 370, at -47.5 ps) when the router needed the memory. Before repair, after the tree, it read -84.5 ps of setup and -76.7 ps of hold at SS, against cts-7's -104.6 and -98.5 ps. The tree's own nets no longer carry the SRAMs' wires, but the SRAMs' first nets do: the buffer at each SRAM's pins sees 79 to 164 ps of slew at its input at SS (banks 0, 1 and 4 to 7), which the largest buffer cannot drive down. A buffer midway on those nets is the next change. cts-8 was not routed.

Route, post-route stage and sign-off (route-5)
----------------------------------------------

grt-5 ended at -35.3 ps of setup at SS with no overflow. Detailed route at 12 threads took 1 h 26 min in 7 iterations (38,158, 5,860, ..., 14, 0 violations), with a peak of 42.1 GB. The post-route stage (``flow/eco.tcl``) read -42.9 ps of setup and -13.4 ps of hold at FF on its own extraction and brought setup to +0.1 ps in 7 rounds of swaps, SLVT staying at 14.9%. A first version with hold rounds slowed 20 cells after which the timer read -582.5 ps of setup at SS while report_checks showed -2.24 ps; those rounds were dropped before the final database was written.

The first whole sign-off started on that database stopped in the project's own checks: the six ``scan_en`` delay buffers shared their names with their nets, which Verilator refuses (and Verilog forbids). The final stage now renames such nets (6 on route-5), and the run was made again on the renamed database.

``signoff run`` of route-5 (14 jobs, 54 min, from the checkout) ended ``SIGNOFF FAIL``: 24 groups passed; slack, clocks and electrical were open as pending lists them; crossings failed on ``rst_n`` and ``cfg_rst_n`` in shift mode, which reach registers through the test-mode bypass once ``scan_en`` is timed. The configuration now lists that crossing for shift mode (scheme other), and a crossings-only run with it is recorded below.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - setup WNS at SS, func
     - -58.1 ps (591 endpoints)
     - +0.1 ps
   * - hold WNS at FF, func
     - -6.6 ps (57 endpoints)
     - -13.4 ps (17 endpoints)
   * - hold WNS, shift
     - -234 ps at SS
     - -13.4 ps at FF
   * - register clock pins over 60 ps at TT
     - 25, worst 101.6 ps
     - 3, worst 77.2 ps
   * - pins over 320 ps at SS
     - 108, worst 402 ps
     - 78, worst 387.5 ps
   * - IR drop at workload, VDD and VSS
     - 2.75%, 3.62%
     - 1.61%, 1.92%
   * - clk skew at SS (own check)
     - 107 ps
     - 131.7 ps
   * - power
     - 79.7 mW
     - 81.4 mW
   * - placed cells, wire length
     - 126,095, 779,030 um
     - 125,981, 777,925 um

Own checks on route-5: ``scan_shift_sim`` 16/16, ``four_state_sim`` 12/12, ``check_floorplan`` 14/14, ``check_layout`` 3/3, ``check_shift_coverage`` 3/3 (every register's active edge in shift at every corner, 41,202 of 41,210 D, SI and SE pins checked, 8 constant), ``tests/run_check_faults`` 6/6, ``check_clock_tree`` 6 passed and 6 failed (clock-pin slew at each mode and corner). ``four_state_sim`` first failed to compile, since the bench's clock-gate model in ``tb/models`` was loaded beside the kit's; the own simulations now load only the SRAM models.

``signoff run --only crossings`` with the shift-mode entry, on the same route-5 database: crossings passed, with the note that the entry is listed with a reason and not verified (scheme other).

Repairs that add cells, after detailed route (route-5e)
-------------------------------------------------------

route-5e is route-5 with the post-route chain of commit ``a67acbb`` and after (``make eco``): the threshold-voltage swaps of ``flow/eco.tcl`` as before (``5_3_eco``), then ``flow/eco_repair.tcl`` on its OpenRCX extraction (``5_4_eco_repair``), the detailed route of that database in a session of its own (``flow/eco_route.tcl``, ``5_5_eco_route``), and the swaps again on the new extraction (``5_6_eco``). All stages ran at 12 threads.

Two probes on ``5_3_eco`` with its extraction decided the repair stage's form. ``repair_design`` on the extracted parasitics found the 78 pins over 320 ps on two nets (``net20251``, a BUFx10 driving 102 NAND2 and OA21 inputs, and its neighbour) and mended them with two buffers, while worst setup and hold stayed as extracted (+0.1 ps, -9.6 ps at SS, -13.4 ps at FF); ``estimate_parasitics -placement`` on the same database read -80.4 ps of setup and -62.4 ps of hold at FF, so the repairs run on the extraction and only the nets that they change are estimated. At FF, 17 hold endpoints were under 0 ps, 433 under 5 ps, 2,077 under 8 ps and 3,219 under 10 ps; the hold margin is 6 ps. The new clock buffers clock the 24 registers later, which took hold to -18.0 ps at ``u_split_evaluator.route_state[0]`` before the hold repair.

The clock pins over 55 ps at SS were on trunk nets driven by BUFx24 (the largest buffer) over long wires: ``clknet_2_0_0_clk_regs`` with 13 loads reached 126.6 ps at the inputs of leaf buffers 47 to 51, and ``delaynet_61_clk`` 111 ps at the SRAM clock drivers of banks 4 to 7. 24 registers hang straight on such nets (``u_stats_pack.b4_flat``, 82.3 ps at SS, among them) and are clocked a leaf stage early; each now gets a BUFx4 of its own beside it. Two trunk drivers below the largest size were sized up; the buffer inputs on trunks driven by BUFx24 are left as they are.

.. list-table:: The repair stage (``5_4_eco_repair``), at SS and FF, on extraction before and on extraction and estimates after
   :header-rows: 1

   * - figure
     - before (``5_3_eco``, extracted)
     - after the repairs
   * - setup WNS at SS
     - +0.1 ps
     - -8.8 ps (8 endpoints, -45.7 ps in all)
   * - hold WNS at SS and FF
     - -9.6 ps, -13.4 ps (17 endpoints at FF)
     - +15.3 ps, +6.0 ps
   * - pins over 320 ps
     - 78
     - 0
   * - cells
     - 125,906
     - 868 added (24 clock buffers, 2 slew buffers and 842 hold buffers for 845 endpoints; the hold repair's closing message counts only its last pass, 99), 133 with a new master (132 of them threshold swaps by the setup repair)

The first form of the route stage kept every wire that the repairs did not touch. The router then worked at the memory of a full route (40.1 GB at its peak) and stopped in its third iteration, 45 min in, on a pin with no access point (DRT-1231, ``lane[0].u_stats_lane.sum_2[9]/SE``, a ``scan_en`` net that no edit touched). With that net's wire removed, the second attempt stopped at the same point on four other pins (SI, SE and D pins of untouched registers). The stage now removes every signal wire and routes the nets again along their guides, a full route.

The full route (``5_5_eco_route``, 125,541 signal wires removed, guides kept) took 1 h 22 min at 12 threads in 8 iterations (38,594, 5,947, 4,074, 136, 6, 2, 2, 0 violations), with a peak of 40.9 GB, as the route of route-5 did. On its extraction the swaps stage read -9.1 ps of setup at SS (-102.3 ps in all), +12.6 ps of hold at SS and -0.3 ps at FF, and brought setup to +0.2 ps with 155 swaps to SLVT in 2 rounds (SLVT 15.0%). That swap left hold at FF at -0.35 ps on two endpoints, both scan shift paths with no cell between the registers (``column_transform[2].entry[0].part[57]`` to ``transform[28]/SI`` in lane 0, and ``buffer[3].record[7]`` to ``u_tree_output.out_valid/SI``). On that database the flow's extraction read +3.64 ps of hold at TT, no pin over 320 ps, and no register clock pin over 60 ps at TT (worst 47.6 ps at ``u_split_evaluator.route_bank[1]``); 26 buffer input pins on the trunk nets stayed over 60 ps (worst 123.8 ps at ``clkbuf_leaf_51_clk_regs/A``).

The hold stage (``flow/eco_hold.tcl``) was tried three times on that database. Slowing one data-path cell per endpoint found no cell to slow, since both paths run register to register. Slowing the launching register as well took hold at FF to -1.64 ps and setup to -5.3 ps, since a slower register also has longer setup and hold times at its own inputs. The committed form tries every flavor of each cell and register on the path and keeps a swap only where the endpoint gains and the design's worst setup and hold do not drop: 5 swaps, all five to a slower flavor and all of registers (two of them the capturing registers, ``transform[28]`` and ``read_valid``) took hold at FF to +0.54 ps and at SS to +11.27 ps, setup staying +0.18 ps.

The release run of the whole sign-off on route-5e (``runs/release.rst``) ended ``SIGNOFF PASS`` with nothing pending: setup +0.18 ps at SS, hold +11.3 ps at SS, +6.3 ps at TT and +0.54 ps at FF in both modes, no register clock pin over 60 ps at TT (worst 47.6 ps), no pin over 320 ps (worst 318.2 ps), IR drop 1.41% and 1.92%. The sign-off's figures equal the flow's own extraction on setup and hold at SS and FF, as on route-5.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-5e
   * - setup WNS at SS, func
     - +0.1 ps
     - +0.18 ps
   * - hold WNS at SS / TT / FF
     - -9.6 / -9.7 / -13.4 ps
     - +11.3 / +6.3 / +0.54 ps
   * - register clock pins over 60 ps at TT
     - 3, worst 77.2 ps
     - 0, worst 47.6 ps
   * - pins over 320 ps at SS
     - 78, worst 387.5 ps
     - 0, worst 318.2 ps
   * - IR drop at workload, VDD and VSS
     - 1.61%, 1.92%
     - 1.41%, 1.92%
   * - clk skew at SS (sign-off figure)
     - 
     - 141.5 ps
   * - power
     - 81.4 mW
     - 81.5 mW
   * - placed cells, wire length
     - 125,981, 777,925 um
     - 126,849, 780,020 um
