First full pass
===============

The first pass took the frozen RTL at the frozen outline (W = 268.974 um) through placement (place-3), the clock tree (cts-4) and global route (grt-2). Detailed route (route-2, 11 threads) was still in its first iteration, past the cost-bank pins that stopped route-1, when the session ended, so there is no final database, no GDS and no whole ``signoff run`` yet. ``make signoff`` and ``scripts/run_signoff`` are in place for that run.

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

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``scripts/check_floorplan``
     - place-3
     - 13 of 13
   * - ``scripts/check_layout``
     - cts-3
     - SLVT 11.9% (limit 28%), 58.4% of the L
   * - ``scripts/check_clock_tree``
     - cts-3, placement parasitics
     - failed: 107 clock pins over 60 ps at SS in func mode
   * - ``tests/run_check_faults``
     - cts-3
     - 4 of 4 bad inputs fail their check
   * - ``scripts/four_state_sim``
     - synthesized netlist
     - failed, 8 of 12: ``tree_first`` and ``tree_last`` stay X after reset in both runs while ``tree_valid`` is 0; the ready, valid and acknowledge outputs are known
   * - ``scripts/scan_shift_sim``
     - grt-2
     - 16 of 16 chains shift a pattern through every flop and back out at ``scan_out``

Not yet measured: extracted timing in both modes, clock-pin slew on routed wires, power on the workload, static IR drop and its maps (``scripts/ir_map.py``), DRC and LVS.
