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
