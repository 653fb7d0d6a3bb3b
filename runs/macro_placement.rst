Macro placement
===============

In the first pass (place-3, cts-4, grt-2) the statistics memories stood in the middle of the west arm, at x = 59 to 102 um, with one pair of cost banks on each edge west of them and one pair east of them (x = 104 to 127 um). The evaluator was placed west of the memories, next to the west bank pairs, the left memory's pins and the tree output. Every read and write of the four east banks therefore had to pass round the memories, whose 84 um height leaves only M6 free for horizontal wires over them, and the global router detoured such nets through the gap between the memories and the north bank row. The longest detours in grt-2 read as follows (half perimeter of the guides' box less that of the pins' box, from ``scripts/route_detours.tcl`` on grt-2's ``5_1_grt.odb``)::

    detours: 619 of 127882 nets exceed their pin box by over 10 um, 22604 um in all
      100.7 um over a pin box of   96.6 um,   6 pins, net24031, pins from (22, 12), guides to (89, 142)
       89.6 um over a pin box of   49.5 um,   3 pins, net16624, pins from (52, 37), guides to (95, 132)
       89.4 um over a pin box of   97.5 um,  11 pins, clknet_4_13_0_u_split_evaluator.r_clk, pins from (54, 18), guides to (99, 154)

Among the 60 longest were 12 read-data nets of bank 2, an east bank, each 71 to 85 um over its pin box, and most of the others had their pins at x = 15 to 57 um, where the evaluator's lanes were placed.

``flow/floorplan.tcl`` now puts the memories' east edge 25 um west of the inside corner (x = 91.9 to 135.1 um), still across the middle of the arm and with pins west. Both bank pairs of each row stand between the memories and the west edge, centred at a quarter and three quarters of the way (x = 11.6 to 34.3 um and 57.6 to 80.3 um), so the evaluator and all eight banks share one region and the memories' pins face it. The same change set (commit "Reset the tree marks; statistics memories in the west arm's east part") also resets ``tree_first`` and ``tree_last``, for the failing four-state run.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - memories moved
   * - placement: WNS at SS, TNS
     - -28.1 ps, -0.80 ns (place-3)
     - -3.3 ps, -0.019 ns (place-4)
   * - clock tree: WNS at SS, TNS
     - -98.8 ps, -30.6 ns (cts-4)
     - -32.2 ps, -1.96 ns (cts-5)
   * - clock tree: hold WNS at FF
     - -96.2 ps, repair stopped after 1,318 insertions
     - +4.7 ps, 5,269 hold buffers
   * - cells after the clock tree
     - 126,145
     - 125,283
   * - global route: extra iterations against overflow
     - 45 (grt-2)
     - 2 (grt-3)
   * - global route: wirelength
     - 1,093,515 um
     - 981,832 um
   * - global route: nets whose guides exceed their pin box by over 10 um
     - 619, 22,604 um in all, worst 100.7 um
     - 154, 1,912 um in all, worst 16.1 um
   * - global route: WNS at SS, hold WNS at FF
     - -574.4 ps, -204.9 ps
     - -83.3 ps, -9.8 ps

grt-3 ran the first pass's global-route script, which repairs only slews and loads. With the detours gone, the stage now also repairs setup (bounded to 500 moves, as after the tree) and hold on the routed estimates, with the incremental router started before the first repair so that it follows every change. The first pass had started it after ``repair_design``, so the buffers of that repair were not followed.

grt-4 is that script on cts-5. Setup repair worked on 245 of the 1,226 failing endpoints (the worst 20%) and stopped at its bound with 264 buffers inserted and 2,573 cells resized, 2,444 of them to a faster threshold::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 437 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 457 hold buffers.
    SLVT share 14.9%, 0 cells swapped to LVT, now 14.9%
    5_1_summary: slow wns_ps -51.8, slow whs_ps 10.3, fast wns_ps 204.9, fast whs_ps 4.5, tns_ps -10813.0, slvt_cells 18777, std_cells 126020

Its worst setup path stayed at about -55 ps throughout, on the evaluator's window registers (``u_split_evaluator.slot_wait[1][3]`` and ``lane[6].shifted[12]``), while TNS fell from -32.6 to -10.8 ns. Legalization moved no cell more than 4.4 um.

route-4 routed grt-4 at 12 threads and ended with no violation after 8 iterations, in 1 h 05 min with 40.9 GB of peak memory::

    violations after each iteration: 38311 5491 3669 71 6 4 4 0

It laid 779,029 um of wire and 1,319,908 vias, against 865,607 um and 1,353,771 vias in route-3, the first pass's detailed route of grt-2.

Whole sign-off of route-4
-------------------------

``make signoff`` (``RECORD=1 SIGNOFF_JOBS=14``) ran on route-4's final database and GDS at commit 5684367 and took 48 minutes. It was run from a second work tree beside the checkout, where the lock comparison has no locked files to read, so lock reads N/A there. ``signoff run signoff/arno_sda.toml --only lock`` from the checkout at commit d2eb8e6 then passed (2 of 2 items). The verdict was ``SIGNOFF OPEN``::

    PASS  size, structure, bench 16/16, placement, design, crossings, coverage, equiv, grid, lvs,
          gatesim 24/24, mutants, macros, power, parasitics, corners, drc, rtl, exceptions,
          constrained, sdc, routing, goals
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        29 of 36 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  clocks       13 of 16 items passed
    N/A   lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - route-3 (first pass)
     - route-4
   * - setup at SS, func
     - -455.2 ps, 1,763 endpoints, -262.1 ns
     - -58.1 ps, 591 endpoints, -7.9 ns
   * - setup at TT and FF, func
     - -171.2 ps, -48.6 ps
     - +150.2 ps, +227.0 ps
   * - hold, func, worst corner
     - -222.5 ps at SS
     - -6.6 ps at FF, 57 endpoints
   * - hold, shift
     - -222.5 ps at SS
     - -234.2 ps at SS, from ``u_register_port`` (``cfg_clk``) into ``u_register_file`` (``clk``)
   * - clock-pin slew over 60 ps
     - 73 pins at TT, worst 444.9 ps
     - 25 pins at TT, worst 101.6 ps
   * - ``clk`` skew, port skew
     - 329.8 ps, 97.6 ps
     - 107.4 ps, 51.4 ps (budget 47.2 ps)
   * - pins over Liberty's 320 ps slew at SS
     - 265
     - 108, worst 401.6 ps on a data net
   * - IR drop, VDD and VSS
     - 2.42%, 2.67%
     - 2.75%, 3.62%
   * - power on the workload at TT
     - 79.0 mW
     - 79.7 mW
   * - router violations, DRC
     - 2, none judged
     - 0, none judged
   * - wire, cell area
     - 865,608 um, 17,091 um^2
     - 779,030 um, 17,007 um^2

The IR drop rose, and its worst points moved under the west bank pairs, which now stand at x = 11.6 to 34.3 um, west of the bump lattice's first column at x = 40 um: the worst VSS drop (25.4 mV) lies under bank 0 and the worst VDD drop (19.2 mV) under bank 4. The macro powers in that figure come from the fixed SRAM values and the banks' Liberty views, so it is an estimate.

The project's scripts then ran on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift_sim``
     - 16 of 16 chains
   * - ``scripts/four_state_sim``
     - 12 of 12: every control output is known after reset, ``tree_first`` and ``tree_last`` included
   * - ``scripts/check_clock_tree``
     - failed, 6 of 12: ``clk`` latency 317.1 / 373.1 / 424.5 ps (least, mean, most) and 107.4 ps of skew at SS in func; 94 clock pins over 60 ps at SS (64 buffer inputs, 30 registers), worst 111.1 ps at ``clkbuf_leaf_14_clk_regs/A``
   * - ``scripts/check_layout``
     - SLVT 14.9% (18,777 of 126,020, limit 28%), 58.6% of the L
   * - ``scripts/ir_map.py``
     - ``doc/images/ir_VDD.png`` and ``doc/images/ir_VSS.png``, coloured from 0 to 16.8 mV (2.4% of 0.7 V)
   * - ``tests/run_check_faults``
     - 4 of 4 bad inputs fail their check (cts-5)

The clock-tree script holds the inputs of clock buffers to the 60 ps limit as well as the register pins, and at every corner. Sign-off's clock check reports the register pins at TT, where both count the same 25.
