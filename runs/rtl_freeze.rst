RTL freeze
==========

The RTL was frozen at commit ``abdc408`` (the fixed-order walker). A later change to the RTL needs a reason from a report, a review finding or a failing test, named in its commit and in the table below.

The outline follows from the synthesized netlist after scan insertion, read from ``build/arno_sda/2_1_floorplan.odb`` once every flop but the four reset synchronizer flops had been swapped to SDFH. Cell area is the sum of the standard cells' LEF areas, taps excluded.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after scan insertion
     - 109,408 cells, 15,204 um^2
   * - macros (2 x fakeram_256x128, 8 x fakeram7_256x32)
     - 5,618 um^2
   * - L area at 54% utilization
     - 38,559 um^2
   * - W, snapped to the 54 nm site
     - 268.974 um
   * - H = W / 1.5, snapped to pairs of 270 nm rows
     - 179.280 um
   * - notch (0.4 W by 0.5 H), from x and y
     - 161.406 um, 89.640 um
   * - box area W x H
     - 48,222 um^2
   * - L area
     - 38,579 um^2
   * - utilization of the L
     - 53.97%

``ARNO_WIDTH`` in the Makefile is 269, from which ``flow/outline.tcl`` derives the sizes above.

Bumps
-----

Eighteen bumps on the 40 um lattice have their whole 16 um pad over the L and serve the block (``scripts/bumps.py --width 269`` writes their feed points into ``signoff/bumps.toml``).

.. list-table::
   :header-rows: 1

   * - net
     - pad centres (x, y) in um
   * - VDD
     - (40, 40), (120, 40), (200, 40), (80, 80), (160, 80), (240, 80), (40, 120), (120, 120), (80, 160)
   * - VSS
     - (80, 40), (160, 40), (240, 40), (40, 80), (120, 80), (200, 80), (80, 120), (40, 160), (120, 160)

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 1133682
     - ``tree_first`` and ``tree_last`` come from registers on the free clock that reset clears and the output register's enable loads
     - ``scripts/four_state_sim`` failed 4 of 12 on the synthesized netlist of the first pass: both outputs were X after reset while ``tree_valid`` was 0
   * - 984ab51
     - the assertions of ``sample_input`` are checked only once a reset has acted, through a register ``reset_seen`` that starts at 0, is set by ``rst`` and is read by the assertions alone
     - a hand build of the bench started from random register values (``+verilator+rand+reset+2``) failed in ``sample_input``'s assertions at time 0, before the reset had acted; ``tb/run_bench_cases`` gives 14 such failures in 12 random-start runs with the hold-off removed and none with it
   * - 7e74aeb
     - each SRAM is clocked through a clock gate of its own in its wrapper (``cost_bank``, each slot of ``stats_memory``), opened by the macro's ``ce_in``, with ``scan_en`` as test enable; both wrappers take ``rst`` and ``scan_en``
     - ``runs/power.rst``, section "SRAM clock pins": the macros' clock pins draw 28.5 mW of Release 1.1's 81.7 mW on the workload, every cycle, while a cost bank is enabled at 23.2% of the edges and a statistics memory at 5.5%
   * - 7e74aeb
     - the assertions of ``stats_pack``, ``split_evaluator``, ``satd_lane``, ``candidate_select``, ``tree_walker``, ``tree_output`` and ``stats_memory`` wait for a reset as those of ``sample_input`` do
     - the bench run ``test=both_resets +seed=9 +verilator+rand+reset+2`` built by hand failed at time 0 on ``stats_pack``'s check that two aligned squares complete in one cycle, before the reset had acted; with the hold-off, 12 random-start runs fire no assertion and 44 without it (``tb/run_bench_cases``)
   * - f5dd97e
     - each cost bank's clock gate opens on ``bank_clock_on``, every access that the arbitration may grant the bank, taken from registers and the bank map ahead of the arbitration; ``ce_in`` stays the granted enable
     - on the first trial's clock-tree database the gates' enables through the arbitration read -72 to -105 ps at SS before repair, the banks' ``ce_in`` -21 to -62 ps (design review R27)
   * - f5dd97e
     - each statistics lane reads a copy of its unit registers (original quadrant, right and lower neighbours, quadrant number) that a clock gate of its own loads only with the last candidate of an original; the right and lower neighbour registers move into that group
     - ``runs/power.rst``, section "Statistics lanes": the two lanes' combinational logic draws 5.2 mW of the placement-free estimate while their first registers load on 11.0% of the edges and their inputs change on 87.8%
   * - 3d00b25
     - the register port sees ``rst_n`` through a ``cfg_clk`` reset synchronizer of its own, completes a request only from an acknowledge seen low since ``rst_n`` was last seen low, and holds a write's request two ``cfg_clk`` cycles after ``cfg_ack`` (through the ``clk`` reset when ``rst_n`` was low by then); the register file puts a write that is still requested back in the first cycle after its reset ends
     - the locked bench's run ``test=reset_phase`` seed 7 read ``LAMBDA`` as 0x10 after writes of 0xd0 to 0xdf that were open when ``rst_n`` fell and whose ``cfg_ack`` rose while the ``clk`` side was in reset (11 errors); the written value was lost, against the interface document's ``rst_n`` row
   * - a45c2ff
     - ``rst_n`` reaches the register port directly, at a sampling register and the setting of ``acknowledge_level``, so that no ``cfg_ack`` rises once ``rst_n`` is low. The synchronized ``clk`` reset closes any open request and holds a new one off, and the request is raised again after the reset. The register file's put-back, the port's served flag and its count are removed
     - the put-back of ``3d00b25`` wrote any write request seen in the first cycle after the ``clk`` reset, including a request flip-flop left at 1 by power-up (``RATE_TERNARY`` read 0x9d48 after both resets on 3 of 300 random start states), and a ``cfg_rst_n`` right after a ``cfg_ack`` raised inside a 40-cycle ``clk`` reset lost the write (``LAMBDA`` 0x10 instead of 0x113). ``tb/run_reset_write`` on the RTL of ``8567a55`` fails in its parts ``reads``, ``trees``, ``cfg_reset`` and ``power_up``

The first change adds two reset terms and takes two registers off the output clock gate. It leaves the outline and the bumps as they were.

The second change touches the assertion block of ``sample_input`` only. Synthesis reads the RTL with assertions ignored, so ``reset_seen`` has no load and is removed: a Yosys read of the module with the flow's ``read_slang`` options, followed by ``proc`` and ``opt_clean``, gives the same cells before and after it. The synthesis stamp still changes with the file.

The statistics copy adds 324 flip-flops (320 data, 4 quadrant) and two clock gates: 14,063 flip-flops, 139 ICGs and 109,849 cells after synthesis, 19,805 um2 of synthesized cell area against 19,734 um2 before it. On place-6 the cells fill 49.1% of the rows, and the outline stays.

The clock gates add ten ICG cells and take the macros' clock pins off the tree; the wrappers' checks add registers that only assertions read, which synthesis removes (137 ICGs and 109,744 cells after synthesis against 127 and 109,769 before, ``build/arno_sda/reports/1_synth_stat.txt``). The outline and the bumps stay as they were.

The register port's change adds six flip-flops (the two of the new reset synchronizer, which stay off the scan chains, a fresh-acknowledge flag, a served flag and a two-bit count): 14,069 flip-flops, 139 ICGs and 110,977 cells after synthesis, 19,937 um2 of synthesized cell area against 109,849 cells and 19,805 um2 before it (``build/arno_sda/reports/1_synth_stat.txt`` of place-9). ABC maps the combinational logic of the whole design differently after the change, which gives most of the difference. The outline and the bumps stay as they were.

The change of ``a45c2ff`` removes three flip-flops (the served flag and the two-bit count) and adds one (``clk_reset_sample``): 14,067 flip-flops, 139 ICGs and 110,948 cells after synthesis, 19,935 um2 (``build/arno_sda/reports/1_synth_stat.txt`` of the 2026-12-29 build at that commit). The outline and the bumps stay as they were.
