First full pass
===============

The first pass took the frozen RTL at the frozen outline (W = 268.974 um) through placement (place-3), the clock tree (cts-4), global route (grt-2), detailed route (route-3), fill and the GDS, and ran ``make signoff`` on the result at commit 1e0902e. Its layout is the one that the macro placement record (``macro_placement.rst``) then replaced.

Detailed route and GDS
----------------------

route-2, at 11 threads, was stopped in its first iteration when the previous session ended. route-3 ran the same script at 8 threads. After the initial route the router counted 39,348 violations, most of them end-of-line keep-outs and shorts on M2 and M3, and the next iterations brought them down quickly::

    violations after each iteration: 39348 5704 4366 187 11 3 3 2 2 2 2 2 2 2 2 2 2 2

The 18 iterations took 1 h 37 min, with 39.6 GB of peak memory, for 865,607 um of wire and 1,353,771 vias. The two violations left are metal spacing on M5 and M7 between ``orig_data[265]`` and the notch's obstruction, where the pin ends on the notch edge (y = 89.64 um). The final stage placed 463,972 fillers. It first stopped on a trial database with DPL-0050 (no fillers found for SLVTN), since the filler placer matches each gap's threshold implant, and now places fillers of all three flavors. KLayout streamed the GDS in about five minutes.

Whole sign-off
--------------

``make signoff`` (``RECORD=1 SIGNOFF_JOBS=6``) took 46 minutes. The verdict was FAIL, because twelve pending rows written before the run no longer had anything under them; every check that failed on its own was on the pending list. The groups read as follows::

    PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, bench 16/16, coverage 3/3, crossings 5/5,
          equiv 6/6, gatesim 24/24, rtl 7/7, mutants 2/2
    pass apart from a stale pending row: antenna, placement, grid, lvs, parasitics, corners, macros,
          power, drc, sdc, constrained, exceptions, goals, record
    OPEN  slack        26 of 36 items passed, 681 s
    OPEN  electrical   7 of 13 items passed, 680 s
    OPEN  ir           0 of 2 items passed, 1059 s
    OPEN  clocks       11 of 16 items passed, 2143 s
    OPEN  routing      5 of 7 items passed, 2777 s
    N/A   rebuilt, frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func
     - -455.2 ps at SS, -171.2 ps at TT, -48.6 ps at FF; 1,763 of 28,142 endpoints miss at SS, worst from ``u_split_evaluator.buffer_valid[9]`` to ``lane[12].shifted[10]``
   * - hold, func and shift
     - -222.5 ps at SS, -208.7 ps at TT, -200.8 ps at FF, from ``u_split_evaluator.m_leaf_carry[5]`` to the scan input of ``root_cost[2]``; 756 endpoints miss at FF in func, 1,044 in shift
   * - minimum pulse width
     - -4.6 ps at SS on the clock pin of ``u_split_evaluator.lane[9].value[24]``
   * - clock-pin slew (SDC limit 60 ps)
     - 444.9 ps at TT on the same pin, 73 pins over
   * - port skew of ``clk``
     - 97.6 ps at SS against 47.2 ps, 10 of 2,703 port registers over (``u_tree_output.queue_head``)
   * - slew at Liberty's 320 ps
     - 265 pins over at SS, worst the scan-enable pins of the lane clock gates ``lane[9]`` and ``lane[11]`` at 523.6 ps
   * - static IR drop (limit 2.4%)
     - VDD 2.42% (16.9 mV) at x = 139.6 um, y = 162.8 um; VSS 2.67% (18.7 mV) under cost bank 0 at x = 38.4 um, y = 21.9 um
   * - routing
     - the router's two spacing violations at the notch edge
   * - power on the workload (TT)
     - 79.0 mW, of which 42.9 mW in the macros, 7.1 mW in the clock network and 1.5 mW leakage
   * - DRC
     - no violation of a judged rule, on 98 of 486 windows; 54,034 markers in 16 rules that stock blocks also break
   * - LVS
     - passed; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins

The figures were written to ``runs/signoff.csv`` by that run and replaced by the next whole run.

Sign-off of the netlist
-----------------------

The checks that need only the sources and a netlist ran on the global-route database, whose netlist is the final one up to fill cells (``signoff run`` with ``files.odb`` set to ``build/arno_sda/5_1_grt.odb``, out folder ``build/signoff_grt_logic``, 4 jobs)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  crossings    5 of 5 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  rtl          7 of 7 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 823 s

Coverage is 99.9% of lines (1,685 of 1,686) and 98.6% of branches (504 of 511), with no exclusion. The line not reached is in ``tree_walker.sv`` (line 433), and the branches in ``reset_synchronizer.sv`` (line 18), ``sample_input.sv`` (lines 206 to 208) and three more places. In rtl, 31 of 42,060 compare points rest on 20,000 random cycles. Five mutants survive, the same five that README's open points describe.

Two findings of these checks changed the project before they passed. Gate-level runs from random starts failed at the first edge on a tree beat that a random synchronizer state let through before the reset had acted; the bench's tree monitor now starts after four edges of reset, and the interface says that the outputs are undefined until then. The rtl check failed 359 registers in ``u_stats_pack`` and ``u_split_evaluator``, whose bits synthesis renames by a flat index or drops as constants; they are compared through their fan-out (``[[retimed]]``).

Own checks
----------

``scripts/run_signoff`` ran the project's scripts after the sign-off command, on route-3's final database and the parasitics that sign-off extracted.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``scripts/scan_shift_sim``
     - route-3, final
     - 16 of 16 chains shift a pattern through every flop and back out at ``scan_out``
   * - ``scripts/four_state_sim``
     - synthesized netlist
     - failed, 8 of 12: ``tree_first`` and ``tree_last`` stay X after reset in both runs while ``tree_valid`` is 0; the ready, valid and acknowledge outputs are known
   * - ``scripts/check_clock_tree``
     - route-3, extracted
     - failed, 6 of 12: ``clk`` latency 278.6 / 365.0 / 608.4 ps (least, mean, most) and 329.8 ps of skew at SS in func; 177 clock pins over 60 ps at SS, worst 452.1 ps at ``u_split_evaluator.lane[9].value[24]``
   * - ``scripts/check_layout``
     - route-3, final
     - SLVT 11.9% (limit 28%), 58.9% of the L
   * - ``scripts/ir_map.py``
     - sign-off's IR results
     - maps of both rails written
   * - ``scripts/check_floorplan``
     - place-3
     - 13 of 13
   * - ``tests/run_check_faults``
     - cts-3
     - 4 of 4 bad inputs fail their check
