Power on the workload
=====================

Release 1.1 (route-5g) draws 81.7 mW on the locked workload at TT in its release run (``power_mw`` of the power check, on the final netlist with extracted parasitics and the activity of a gate-level run of ``test=workload``). 42.9 mW of it is in the ten SRAM macros, of which 13.0 mW are the fixed powers that the sign-off limits add (2.5 mW per statistics memory, 1.0 mW per cost bank) and 29.9 mW their Liberty power. Four instances sit in each chip, so the target for the next release is at most 66 mW, a ``[[goal]]`` on ``power_mw`` in ``signoff/arno_sda.toml``.

Where the power goes
--------------------

The power check needs a routed database, so the breakdown comes from ``scripts/power_estimate``. It runs the locked bench's ``test=workload`` on the netlist of a database in Verilator (cells from their Liberty functions, a SAIF of the whole run, 18,657 ``clk`` cycles), reads that activity into OpenSTA at TT with placement parasitics, and sums each instance's power by cause and by unit. A cell belongs to the unit in its name or in the name of a net it drives, else to the unit of the cells that it feeds. Registers count as gated when a clock gate lies between them and the clock port. The macros' fixed powers of the limits are added.

The script fails when less than 95% of the pins take their activity from the simulation; given the bench's SAIF under a wrong scope (``--scope arno_sda_tb/nothing`` on cts-9) it stopped with "only 0.0% of the pins have simulated activity".

On the floorplan database of Release 1.1's RTL (commit ``4edf688``, no placement, so no wire capacitance and no clock tree), the estimate reads 65.5 mW, against Release 1.1's 81.7 mW on its routed layout. The 16.2 mW between them are mostly the wires' switching power and the clock tree.

.. list-table::
   :header-rows: 1

   * - cause
     - mW
   * - SRAM macros, Liberty power
     - 29.84
   * - combinational cells
     - 14.23
   * - SRAM fixed powers of the limits
     - 13.00
   * - registers behind a clock gate
     - 6.61
   * - registers on the ungated clock (737 of ``clk``, 46 of ``cfg_clk``)
     - 1.02
   * - clock gates
     - 0.76

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - of which
   * - ``split_evaluator`` with the cost banks
     - 26.88
     - macros 23.88, logic 1.58, registers 1.28
   * - ``satd_lane`` (2)
     - 9.08
     - logic 6.08, registers 2.71
   * - ``stats_lane`` (2)
     - 5.99
     - logic 5.23, registers 0.71
   * - ``stats_memory``
     - 5.98
     - macros 5.97
   * - ``sample_input``
     - 3.24
     - registers 2.05, logic 1.00
   * - ``stats_pack``
     - 0.64
     - 
   * - every other unit
     - 0.66
     - 

SRAM clock pins
^^^^^^^^^^^^^^^

Both macros' Liberty views charge 1.345 pJ on each rising and each falling edge of ``clk``, whatever ``ce_in`` is, and 0.013 pJ per transition of any other input. At 943 ps that is 2.85 mW per macro and 28.5 mW for the ten, clocked on every cycle as in Release 1.1: 95% of their Liberty power. ``tb/run_activity_probe`` counts, on the workload (18,657 ``clk`` cycles, four CTUs), the edges at which each macro is enabled.

.. list-table::
   :header-rows: 1

   * - macro
     - enabled edges
     - share of the cycles
     - writes
   * - statistics memory (2)
     - 1,024 each
     - 5.5%
     - 512 each
   * - cost bank (8)
     - 4,307 to 4,365
     - 23.1% to 23.4%
     - about 950 each

A macro clocked only at its enabled edges therefore draws 2 x 2.85 x 0.055 + 8 x 2.85 x 0.232 = 5.6 mW at its clock pins instead of 28.5 mW, a saving of 22.9 mW before the cost of the gates.

Register clock gates
^^^^^^^^^^^^^^^^^^^^

The RTL already clocks most register groups through 125 clock gates. ``tb/run_activity_probe`` gives their open shares on the workload: 0.0% to 0.2% for the register file and the register port, 0.1% to 1.8% for the tree output, 1.4% to 11.0% for the statistics packer, 3.7% to 31.4% for the evaluator and the walker, 43.9% for the candidate queues and 87.8% for the SATD lanes and their feeders.

Statistics lanes
^^^^^^^^^^^^^^^^

The two statistics lanes draw 5.23 mW in logic while their first registers load on 11.0% of the edges. They read the unit registers of ``sample_input``, which load on 87.8% of the edges because every candidate's unit carries its original's quadrant to the SATD lane, so the lanes' squarers, steps and sample sum recompute data that no register takes on about 77% of the cycles. The SATD lanes' 6.08 mW of logic work on 87.8% of the cycles and take their results, so they offer nothing alike.

Ungated registers
^^^^^^^^^^^^^^^^^

737 registers of ``clk`` stay on the ungated tree (296 in the evaluator, 210 in the statistics packer, 75 in the register file, 54 in the tree output, 33 in the walker). Together with the 46 of ``cfg_clk`` they draw 1.02 mW, so further register gating can save at most that and the leaf buffers that drive them.

Ranking
-------

.. list-table::
   :header-rows: 1

   * - measure
     - predicted saving
     - basis
   * - SRAM clock gates
     - 22.9 mW, less ten gates
     - Liberty energy of the clock pins and the enabled edges on the workload
   * - statistics lanes fed from a copy that loads with the last candidate
     - up to about 4 mW of their 5.2 mW
     - the squarers, steps and sample sum in front of the first registers, at 11% instead of 88% of the cycles
   * - a shallower clock tree
     - at most the power of about 100 clock buffers of 1,786
     - ``-no_insertion_delay`` halves the tree's levels but keeps all leaf buffers; it costs setup and hold (``runs/clock_tree.rst``) and is not used
   * - gating the ungated registers
     - at most 1.0 mW
     - the 783 ungated registers' power above

The first two are in the RTL (``runs/rtl_freeze.rst``). Register gating beyond the 125 gates of the RTL is not done, since it can save at most 1.0 mW.

After the RTL changes
---------------------

The same estimate on the floorplan database of the changed RTL (commit ``f5dd97e``, built at 12 threads), against Release 1.1's RTL above. Both leave out wires and the clock tree.

.. list-table::
   :header-rows: 1

   * - cause
     - Release 1.1 RTL (mW)
     - changed RTL (mW)
   * - SRAM macros, Liberty power
     - 29.84
     - 6.94
   * - SRAM clock gates
     - 
     - 0.03
   * - combinational cells
     - 14.23
     - 9.81
   * - registers behind a clock gate
     - 6.61
     - 6.46
   * - registers on the ungated clock
     - 1.02
     - 1.02
   * - register clock gates
     - 0.76
     - 0.78
   * - SRAM fixed powers
     - 13.00
     - 13.00
   * - total
     - 65.46
     - 38.03

The macros lose 22.9 mW, as the enabled edges predicted, and the statistics lanes 4.5 mW (5.99 to 1.45 mW, of which logic 5.23 to 0.94 mW), while the copy's registers add 0.1 mW in ``sample_input``. The 27.4 mW taken off 81.7 mW would leave about 54 mW on a routed layout whose wires and clock tree draw what Release 1.1's did. That is an estimate; the figure that counts is the power check on the routed layout.

With the clock tree and placement parasitics (cts-9, the clock-tree database of commit ``f5dd97e``, ``scripts/power_estimate --tree-built``) the estimate reads 50.8 mW: logic 16.9, fixed SRAM powers 13.0, gated registers 8.3, macros 6.9, clock buffers 3.7, ungated registers 1.0, hold buffers 0.6, clock gates 0.3 mW. By unit the SATD lanes lead with 12.6 mW, then the evaluator with its banks (11.8), the unit feeder (7.8) and the statistics lanes (2.0). Routed wires draw more than the placement estimate, so the routed figure will be higher; how much higher is what the next build measures.

On a routed layout
------------------

The trial went on through the first detailed route (route-6: 1 h 34 min, 8 iterations, 37,910 violations to 0) and the threshold-voltage swaps (``5_3_eco``). ``signoff run --only power,equiv,gatesim`` on that database, with a configuration that names it in place of the final one, first failed in all three groups: Yosys refused the netlist because the clock-tree stage had named the nets of the six ``scan_en`` delay buffers like the buffers themselves (``scan_en_delay_0``). On a copy with those nets renamed, as the stage now names them (``scan_en_delayed_0``), all three passed: equiv 6 of 6, gatesim 24 of 24 (the bench on the synthesized and the routed netlist, from random starts and from all ones), and power 4 of 4 with ``power_mw`` = 51.4 mW.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - route-5g, Release 1.1 release run
     - route-6 after the first route and swaps
     - route-7 after the first route and swaps
   * - ``power_mw``
     - 81.7
     - 51.4
     - 51.7
   * - ``macro_power_mw``
     - 42.9
     - 20.0
     - 20.0
   * - ``clock_power_mw``
     - 
     - 8.8
     - 9.0
   * - ``sequential_power_mw``
     - 
     - 9.4
     - 9.4
   * - ``combinational_power_mw``
     - 
     - 13.2
     - 13.3

The third column is route-7, the build from an empty ``build/`` with the new global-route stages (``runs/eco.rst``): ``signoff run --only power`` on its ``5_3_eco``, through a copy of the configuration that names that database (power 4 of 4, 361 s, every one of the 431,005 pins annotated). Its clock tree carries the 26 repeaters of the clock repairs on the global route's estimates, and its clock network draws 0.2 mW more than route-6's.

Neither layout is final: the repairs, their full route and the hold swaps still follow, and they add about 700 cells (697 on route-7). It is 14.6 mW under the goal of 66 mW, 30.3 mW (37%) under Release 1.1. The goal stays open in ``signoff/pending`` until a release run measures it.

Checks on the changed RTL
-------------------------

At commit ``f5dd97e``: ``signoff run --only lock,design,bench,coverage,mutants`` passed (bench 16 of 16, mutants 26 of 30 and 19 of 20). ``tb/run_bench_cases`` passed 7 of 7 and ``tb/run_backend_bench`` both CTUs. ``scripts/four_state_sim`` passed 12 of 12 on the synthesized netlist, ``scripts/scan_shift_sim`` 16 of 16 chains on place-6, and ``scripts/check_shift_coverage`` 3 of 3 on cts-9: in shift every one of the 14,074 register and SRAM clock pins gets its active edge, the ten SRAMs through their gates. Equivalence, gate-level simulation and power ran on the trial's routed database (above). The other checks of a routed layout have not been run on it.
