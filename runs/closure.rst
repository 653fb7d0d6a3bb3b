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

Clock wire cuts and slew repeaters after detailed route (route-5f)
-----------------------------------------------------------------

route-5f is route-5 (synthesis to detailed route by the flow of commit ``5fc3fdc``) with the post-route chain of commit ``a66e61c``, which adds the clock wire cuts to ``flow/eco_repair.tcl``. All stages ran at 12 threads. The route-5e databases were kept aside before the run.

The cause. On route-5e, ``scripts/check_clock_tree`` found 37 clock-network inputs over the SDC's 60 ps at SS. A probe on ``5_7_eco_hold`` with the release run's SS extraction listed the nets, their drivers and their loads' places. Every net over the limit was driven by a BUFx24, the largest clock buffer, or by the ``clk`` port, and its far loads stood 70 to 140 um of wire away:

- ``clknet_2_0_0_clk_regs`` (BUFx24 at (78.9, 72.1) um): leaf buffers 50 and 51 at about (40, 23) um, 92 um away, read 128.4 ps; leaf buffers 47 to 49 at about (78, 6) um, 104 to 109 ps;
- ``delaynet_61_clk`` (BUFx24 at (88.7, 70.7) um): the first clock buffers of cost banks 4 to 7, at (55, 152) um, 94 to 100 ps. The clock-tree stage places each SRAM's first buffer beside a leaf buffer and then connects it higher up the tree (``flow/cts.tcl``), without moving it, so its input wire runs from the new driver to the old place and its output wire back to the SRAM;
- ``clk_regs``: the first buffers of banks 0 and 1, 130 um from their driver, 91.5 ps;
- ``clk``: the port at (84.3, 0) um drives ``clkbuf_0_clk`` at (137.0, 87.2) um, 92.0 ps.

Upsizing cannot help where the driver is already the largest and the wire's own resistance sets the slew. On the same database the flow's placement estimate with M5's RC read the long clock nets 15 to 40% above the extraction (``clknet_2_0_0_clk_regs`` 175.1 against 126.6 ps, ``delaynet_61_clk`` 134.4 against 111.4 ps), and some short ones up to 14 ps below it.

The fix cuts each long wire once (``split_clock_wires`` in ``flow/eco_repair.tcl``), after the driver upsizing and before the other repairs, on the extraction: the inputs of a clock net over 55 ps at SS are grouped by place (within 25 um of the farthest one left); a group of one buffer with a single load, less than 120 um from the driver to that load, moves to midway between them; every other group gets a BUFx12f midway between the driver and the group's centre, and the group's single-load buffers move to midway between that repeater and their loads. Each point is moved along the line to the nearest spot on a row clear of the macros. Three forms were run:

- The first moved every single-load buffer midway and gave repeaters to the rest. Its estimate still read 111 ps on ``delaynet_61_clk``, which was the old extraction of that net, since a move through the database leaves a net's parasitics as read. By hand, midway points for the banks 4 to 7 buffers still lay about 90 um of wire from their driver, with four loads on the trunk. The run was stopped before its route.
- The second, in the form above, stopped with RSZ-3006 on ``clk_regs``: the SRAM clock buffers are dont_touch against timing repair, which also bars an insertion in front of them. The stage now clears the flag around the insertion.
- The third ran through: 26 repeaters and 7 moves on 14 nets, among them one repeater for the ``clk`` port's wire at (110.7, 43.7) um, one for the four bank buffers on ``delaynet_61_clk`` at (74.3, 109.8) um, and one for the banks 0 and 1 buffers on ``clk_regs``; no register was left for the per-register buffers of route-5e.

.. list-table:: The repair stage (``5_4_eco_repair``) with the clock wire cuts, on extraction before and on extraction and estimates after
   :header-rows: 1

   * - figure
     - before (``5_3_eco``, extracted)
     - after the repairs
   * - setup WNS at SS
     - +0.1 ps
     - +0.1 ps
   * - hold WNS at SS and FF
     - -9.6 ps, -13.4 ps
     - +15.4 ps, +6.0 ps
   * - clock pins over 60 ps
     - 51, worst 126.6 ps
     - 2, worst 66.5 ps (estimates on the changed nets, which read long clock nets high)
   * - cells
     - 125,906
     - 1,058 added (26 clock repeaters, 2 slew buffers, 7 setup buffers and, by difference, 1,023 hold buffers), 251 with a new master

The repairs' route (``5_5_eco_route``) took 1 h 24 min in 8 iterations (38,425, 5,860, 4,219, 102, 18, 4, 4, 0 violations), peak 41.0 GB. On its extraction setup read -13.1 ps at SS (-102.1 ps in all) and hold -1.6 ps at FF; 147 swaps to SLVT took setup to +0.87 ps (``5_6_eco``), and the hold stage's 3 swaps took hold at FF from -1.83 to +0.73 ps with setup unchanged (``5_7_eco_hold``). ``scripts/check_clock_tree`` on ``5_7_eco_hold`` with the flow's extraction, func at SS: every one of the 18,919 clock-network pins within 60 ps, worst 55.7 ps at ``clkbuf_leaf_8_clk_regs/A``; ``clk`` skew 106.0 ps (route-5e: 141.5 ps), latency 290.3 to 396.4 ps, SRAMs 38 to 107 ps ahead of the register mean.

The first sign-off run on this layout (``RECORD=1``, stopped once its groups had reported, to free the machine for the fix below) failed one group: electrical, with two pins over Liberty's 320 ps, ``place23127/A`` and ``place23128/A`` at 346.5 ps at SS and 326.6 ps at TT. Every other group that reported passed. Both are BUFx3 loads of ``net23129``, whose BUFx5 at (243.3, 69.9) um drives 16 loads beside it and these two at (160, 160) um, 173 um away on the other side of the notch. The release run of route-5e had read the same pin at 318.2 ps, 1.8 ps under the limit. The repairs' route lays every wire anew, and this wire came out longer.

A slew stage was then written and run on ``5_7_eco_hold``, and is not in the chain. It read the hold stage's database with a new extraction and gave each data load over 300 ps at SS a BUFx4 repeater, the loads grouped by place. Each repeater stood midway along the route from the driver to the group's centre: at the corner of either L-shaped route first, then along the straight line, on a row clear of the macros. Only the new cells were legalized, and the nets that they changed lost their wires and were routed again globally. Two repeaters came out: one at (159.9, 73.5) um for the two BUFx3 loads of ``net23129``, and one at (193.9, 69.1) um for three loads of ``_000597_`` at 300.1 to 301.0 ps. The detailed route of those four nets ran in a session of its own, with every other net keeping its wire. The router worked as on a full route, at about 40 GB. Its 0th iteration took 22 min and left 1,952 violations, and its 1st left 1,871. In its 2nd, 53 min in, it stopped on DRT-1231 at two pins of nets that the stage had not touched (``u_split_evaluator.lane[2].shifted[18]/D``, ``u_stats_pack.choice_entry[70]/SE``), as the repairs' route with kept wires had done twice on route-5. The run was stopped there, since a retry would take as long again and could stop the same way.

The sign-off run on route-5f (``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=14``, with the two slew pins in ``signoff/pending``; the layout is the one that the chain builds, through ``5_7_eco_hold``) ended ``SIGNOFF OPEN arno_sda (not signed off): 27 passed; open: electrical``, in about 57 min; the record check wrote ``runs/signoff.csv``. The project's own checks in the same run all passed (10 of 10); ``scripts/check_clock_tree`` passed 12 of 12, with no clock-network pin over 60 ps in either mode at any corner.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5e (release run)
     - route-5f (sign-off run)
   * - setup WNS at SS / TT / FF, func
     - +0.18 / +129.1 / +185.8 ps
     - +0.87 / +130.4 / +187.9 ps
   * - hold WNS at SS / TT / FF
     - +11.3 / +6.3 / +0.54 ps
     - +15.6 / +8.2 / +0.73 ps
   * - clock-network pins over 60 ps at SS (``scripts/check_clock_tree``)
     - 37, worst 128.4 ps
     - 0, worst 55.7 ps
   * - register clock pins at TT (sign-off)
     - worst 47.6 ps
     - worst 47.4 ps
   * - ``clk`` latency at SS, mean and skew
     - 351.4 ps, 141.5 ps
     - 356.6 ps, 106.0 ps
   * - ``clk`` port skew at SS (limit 47.2 ps)
     - 43.8 ps
     - 43.0 ps
   * - data pins over 320 ps at SS
     - 0, worst 318.2 ps
     - 2, worst 346.5 ps
   * - IR drop at workload, VDD and VSS
     - 1.41%, 1.92%
     - 1.41%, 1.92%
   * - power
     - 81.5 mW
     - 81.7 mW
   * - placed cells, cell area, wire length
     - 126,849, 17,384 um2, 780,020 um
     - 127,039, 17,402 um2, 782,353 um

Still open after route-5f:

- Data slew: the repairs before the full route leave nets within a few ps of Liberty's 320 ps, and the route moved ``net23129``'s far loads by 28 ps. The cut belongs in ``flow/eco_repair.tcl``, ahead of the full route: a slew margin for ``repair_design``, or the clock stage's wire cuts applied to data loads near the limit.
- The clock wire cuts belong in the clock-tree stage too, where the SRAM clock buffers are moved up the tree without being moved in place; the post-route cut makes up for that on a routed database.

Data slew margin before the repairs' route (route-5g)
-----------------------------------------------------

Cause: the repairs in ``flow/eco_repair.tcl`` read the extraction of the first detailed route and repaired data slew to Liberty's 320 ps exactly. The repairs' full route then lays every wire anew, and on route-5f it laid the 173 um wire of ``net23129`` to its two far loads longer than before: they read 318.2 ps on route-5e and 346.5 ps on route-5f, 28 ps (8.9%) more. A repeater stage on the routed database had stopped on DRT-1231 (above).

Fix (commit ``8ac209d``): ``repair_design -slew_margin 10`` in ``flow/eco_repair.tcl``, so data pins are repaired to 288 ps at SS ahead of the full route. Nothing else changed; the chain was run again from ``5_4_eco_repair`` on route-5's ``5_3_eco`` (``make gds NUM_CORES=12``), giving route-5g.

- ``5_4_eco_repair``: the margin found 9 nets and inserted 10 buffers (route-5f: 2 nets, 2 buffers); the clock wire cuts were the same 26 repeaters and 7 moves; 1,066 cells added (by difference 1,023 hold buffers), 172 with a new master.
- ``5_5_eco_route``: 1 h 20 min in 7 iterations (38,432, 5,557, 3,949, 116, 4, 4, 0 violations), peak 40.9 GB, 782,215 um of wire.
- ``5_6_eco``: on the route's extraction setup read -11.3 ps at SS and hold -0.2 ps at FF; 187 swaps to SLVT took setup to +1.3 ps. ``5_7_eco_hold``: 2 swaps took hold at FF from -0.42 to +1.26 ps.
- The loads of ``net23129``: ``place23127/A`` reads 15.1 ps at SS behind its new buffer (flow's extraction of ``5_7_eco_hold``).

The whole sign-off on route-5g (``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=14`` at commit ``344f8d5``, ``signoff/pending`` empty) ended ``SIGNOFF PASS arno_sda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``; the project's own checks in the same run passed 10 of 10, ``scripts/check_clock_tree`` 12 of 12.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5f (sign-off run)
     - route-5g (sign-off run)
   * - setup WNS at SS / TT / FF, func
     - +0.87 / +130.4 / +187.9 ps
     - +1.26 / +124.2 / +187.3 ps
   * - hold WNS at SS / TT / FF
     - +15.6 / +8.2 / +0.73 ps
     - +16.4 / +8.5 / +1.41 ps
   * - data pins over 320 ps at SS
     - 2, worst 346.5 ps
     - 0, worst 307.7 ps at ``_168224_/A`` (299.7 ps at TT, 309.8 ps at FF)
   * - register clock pins at TT (sign-off)
     - worst 47.4 ps
     - worst 49.4 ps
   * - clock-network pins over 60 ps at SS (``scripts/check_clock_tree``)
     - 0, worst 55.7 ps
     - 0, worst 53.0 ps
   * - ``clk`` latency at SS, mean and skew
     - 356.6 ps, 106.0 ps
     - 355.9 ps, 104.8 ps
   * - ``clk`` port skew at SS (limit 47.2 ps)
     - 43.0 ps
     - 43.2 ps
   * - IR drop at workload, VDD and VSS
     - 1.41%, 1.92%
     - 1.41% (9.87 mV), 1.92% (13.4 mV)
   * - power
     - 81.7 mW
     - 81.7 mW (42.9 mW in the macros)
   * - placed cells, cell area, wire length
     - 127,039, 17,402 um2, 782,353 um
     - 127,047, 17,404 um2, 782,216 um

The worst data pin, ``_168224_/A``, stands 12.3 ps under the limit at SS after the route; the margin of 10% took the route's growth on this layout, and a larger change of a wire by the route would need a larger one.
