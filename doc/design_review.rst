Design review
=============

The plan was checked against the requirements by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that shows the fix. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flat bits of single 8x8s miss a step between them. In a 32x32 of vertical bars (200, 800, 200 in 8-column bands) every 8x8 is flat, so both ternary splits that isolate the bar were skipped. A step between 4x4 quadrants was missed too, since each lane saw one quadrant.
     - high
     - Flatness is judged on every aligned square from its own sums, sum of squares and gradients. The lanes take the differences across a quadrant's inner edges. A state takes the flatness of the smallest aligned square that contains it.
     - ``test=flat``: the bar CTU and a quadrant-step 8x8 with early termination on match the bench's model
   * - R2
     - Depth limits could leave a state without an option. With BT limited to sides of 32 or more, a 16x16 without the quad flag had no allowed split and its canonical children were never walked, so it had no leaf option either.
     - high
     - Limits give the smallest side that each split kind may divide, which is monotone. Canonical children are walked whatever the limits, so a state without an allowed split always has its leaf option.
     - ``test=registers`` over three limit sets; RTL assertion that every evaluated state has an option
   * - R3
     - With early termination on, a shared state's record depended on the parent that reached it first: (0, 0, 32, 64) under a flat 64x64 got two options, reached from a non-flat 128x64 it got three.
     - medium
     - Pruning depends on the state alone. A flat state evaluates its leaf and its canonical split, whichever parent reaches it.
     - ``model/test_walk_order.py`` (two walk orders, identical records); ``test=flat`` with half-flat CTUs
   * - R4
     - A header that carried the code count forced a second pass over up to 511 codes, since the count is known only at the end of the pre-order read.
     - medium
     - The header holds the CTU number and the root cost. The final beat is filled with the end code 7 and marked by ``tree_last``.
     - ``test=tree_format``: the longest reachable tree and a one-code tree
   * - R5
     - The walk budget left out the depth-first generator: 1,898 states need 3,284 to 3,796 stack operations at one a cycle, so with emission the walker set the rate near 4,300 cycles per CTU at two lanes.
     - high
     - The generator pops and pushes in one cycle, reads all children's visited bits at once, hands 8x8 leaves over without a push, and runs ahead through a FIFO. Emission reads a split node's children together. Walk and emission must fit 2,700 cycles.
     - ``model/cycle_model.py`` figure in the specification; ``test=workload`` prints ``FIGURE ctu_cycles``
   * - R6
     - Single-port banks with only one option's children kept apart gave 627 states that needed two bank cycles and about 800 of 1,386 parents written more than six cycles after their last child.
     - medium
     - All children of a state with up to eight children lie in different banks, at most two per bank above that. Writes drain from a forwarding buffer into idle bank cycles, and a parent whose last child was just written issues first. Contention is defined exactly in the specification.
     - ``model/check_bank_map.py`` (seen to fail on a bad map); RTL assertion on the parent bound in every bench run
   * - R7
     - Three lanes could not reach their rate. A candidate is four 4x4 units, so with one candidate beat held at a time three lanes still needed two cycles a candidate.
     - medium
     - A unit feeder hands ``LANES`` units a cycle from up to two candidate beats and two originals, and ``candidate_select`` closes sums that span cycles, for ``LANES`` from 1 to 3.
     - ``test=workload`` at the chosen ``LANES``; the locked throughput goal
   * - R8
     - A register write could land in the middle of a CTU: thresholds changed between 8x8s, lambda between a child's decision and its parent's rebuild, and a raised TT limit made the evaluator read a record that this CTU never wrote.
     - high
     - Every register that shapes a result is copied into a per-CTU configuration slot when original 0 is taken, and all units read only the slot. The visited map is cleared per CTU, and an RTL assertion forbids reading an unwritten record.
     - ``test=registers``: writes during a CTU apply from the next CTU whose original 0 follows the acknowledge
   * - R9
     - A reset of the ``clk`` domain alone in mid-traffic paired originals with the wrong candidates for good, since nothing marked a CTU start.
     - high
     - Both streams mark the CTU start (``orig_first``, ``pred_first``). After a reset the block discards beats until it sees them, and a cut tree is followed by a header.
     - ``test=rst_stream``
   * - R10
     - Synchronous-reset registers alone could not stop a handshake in time: with ``rst_n`` falling just before an edge, ``orig_ready`` and ``tree_valid`` were still 1 and a transfer completed into logic being cleared. From a random start, a stale acknowledge could complete a request that the ``clk`` domain never served.
     - high
     - The reset synchronizer's register gates every valid, ready and acknowledge output of its domain. The register side of the port raises a request only when the returned acknowledge is low. Minimum reset lengths are given in cycles of a running clock.
     - ``test=reset_phase``, ``test=both_resets``; four-state netlist simulation
   * - R11
     - After a ``clk`` reset that came between ``orig_first`` of CTU n+1 and ``pred_first`` of n+1, the block discarded originals until ``orig_first`` of n+2 but took ``pred_first`` of n+1, so every later CTU paired the wrong candidates.
     - high
     - Both streams carry the CTU's 8-bit tag (``orig_ctu``, ``pred_ctu``). After a reset, candidates wait until the first original's tag is known and are discarded until ``pred_first`` arrives with that tag.
     - ``test=rst_stream``, case with the original stream already in CTU n+1
   * - R12
     - A reset gate driven straight from the asynchronous reset could drop ``orig_ready`` or ``tree_valid`` just before a clock edge, inside the neighbours' setup window, and corrupt their state although they were not reset. Static timing did not see it, since a maximum delay bounds the path but not its arrival against the clock.
     - high
     - The reset synchronizer is clocked in both directions, so the port gates, the memory enables and the synchronous resets come from a register and are timed as normal paths. The added latency is part of the minimum reset length.
     - Static timing of the gate paths in ``func``; ``test=reset_phase``
   * - R13
     - Trial synthesis gave 119,385 cells at ``LANES`` = 2 and 111,355 at ``LANES`` = 1, against the plan's 50,000 and its cell area of 8,000 um2 against 20,582. The rule that sets ``LANES`` nearest 50,000 instances cannot reach its aim, since one lane pair costs about 8,000 cells, and the first outline (W = 217 um) cannot hold the cells.
     - medium
     - ``LANES`` stays at 2, the customer's planned value. The outline is derived from the synthesized area at RTL freeze, so W grows to about 300 um and the bump count with it.
     - ``runs/trial_synthesis.rst``; utilization from ``scripts/check_floorplan``
   * - R14
     - The depth-first generator's step (child locations, a read of all children's visited bits, the choice of the next child, stack and map update) measured about 4,800 ps before placement, five times the 943 ps period, and no added stage keeps one state a cycle.
     - high
     - The walker sends all 1,386 states above 8x8 in a fixed post-order from constant per-shape maps, with shape delays that spread parents over several steps. Records depend only on their state, so the trees are unchanged; early termination no longer shortens the walk. The longest stage measured 957 ps against 970 ps for the reference stage, and walk plus emission is 1,700 cycles for a noise CTU and 2,415 for the longest tree.
     - all bench runs; the parent-bound assertion; ``model/cycle_model.py``. The delay table was found by trial, so the parent bound rests on the assertion in the bench runs, not on a proof.

Clock gating of the SRAMs
-------------------------

The plan to clock each SRAM through a gate of its own, opened by its ``ce_in``, was checked in the same way before the RTL changed, against the requirements, the specification and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The plan put the wrapper's ICGx1 in place of the buffer beside the macro. Driving the 25 fF clock pin at SS with a 40 ps input slew, it rises in 196 ps with a 385 ps transition (237 ps at TT), beyond the macros' 227 ps table and the 60 ps clock-pin limit. ICGx4 still gives 102 ps.
     - high
     - The gate stands beside the macro and drives the buffer that was there before, so the macro pin keeps its buffer and the gate sees one buffer input.
     - the clock-tree stage's slew sizing on cts-9 leaves no SRAM clock net over 45 ps at SS (placement estimates); ``scripts/check_clock_tree`` on a routed layout is not yet run
   * - R16
     - With the gate's delay in the branch, the buffer that feeds it must sit high enough in the tree for the macro pin to lead the registers by 40 ps. A shallower tree leaves less room: below a mean insertion of about the branch's own delay plus 40 ps the lead cannot be met and the read paths lose setup.
     - medium
     - The clock-tree stage prints each macro's lead after moving its buffer. A shallower tree is judged with these lines and the read paths' slack.
     - clock-tree stage log, ``clock tree: ... against the register mean`` lines
   * - R17
     - The plan's assertion compared the gate's enable with ``ce_in``, which is the same net, so it could not fail.
     - low
     - Each wrapper counts the macro's clock edges against the cycles in which its gate is enabled or ``scan_en`` is high.
     - ``tests/cases/bench_sram_gate_open.sed`` and ``tests/cases/bench_stats_gate_write_only.sed`` in ``tb/run_bench_cases``
   * - R18
     - With ``rst_n`` asserted in mid-walk, the walk's registers keep their values until the first edge that sees the synchronized reset, so a bank's gate can open at that edge. The plan claimed that no gate opens in reset.
     - low
     - The claim and the assertion start at the second edge of a reset.
     - ``test=rst_stream``, ``test=reset_phase``
   * - R19
     - The plan said emission issues no reads while ``tree_ready`` is low. Only capture and resume wait for the stream, so locate and read go on until the two-entry queue is full, and capture then reads ``rd_out`` for the whole stall.
     - low
     - The reason is restated. No bank is accessed while capture waits, so its ``rd_out`` holds as before.
     - ``test=backpressure``
   * - R20
     - The plan's fallback for the statistics memories took ``leaf_read`` as known a cycle ahead. It depends on ``leaf_count``, which the evaluator advances in the same cycle.
     - low
     - The fallback is dropped. The statistics memories' enables come from few levels of logic and use the direct enable.
     - clock-tree stage timing of the gate enables: -3.5 and -8.8 ps at SS before repair on the first trial
   * - R21
     - The plan's saving kept two buffers per macro while its clock-tree section replaced one of them by the gate.
     - low
     - Both buffers stay and the gate is added between them. Its cost is counted in the power record.
     - ``runs/power.rst``
   * - R27
     - Found on the first trial after the review: with the gate at the macro, the cost banks' enable through the arbitration read -72 to -105 ps at SS after the clock tree, before repair, 50 to 65 ps worse than the same enable at ``ce_in``, since the gate's latch is reached ahead of the macro and needs 68.5 ps of setup.
     - high
     - The banks' gates open on ``bank_clock_on``, every access that the arbitration may grant, from registers and the bank map. It opens at exactly the enabled edges on the workload (23.2%).
     - ``tb/run_activity_probe``; ``tests/cases/bench_bank_clock_no_reads.sed`` in ``tb/run_bench_cases``; on cts-9 the gates' enables read -59.0 to +17.4 ps after the tree and -10.7 to +18.8 ps after the stage (``runs/clock_tree.rst``)

Statistics copy of the unit registers
-------------------------------------

The plan to feed each statistics lane from a copy of its unit registers that loads only with the last candidate of an original was checked in the same way, against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The plan counted 320 plain flip-flops, about 100 um2. Every register is scanned, so with SDFHx1 the copy costs at least 117 um2, 0.77% of the cell area, and the L is filled to at least 54.28% against the 54% that sized the outline at RTL freeze.
     - medium
     - The cost is stated with scan flops. The outline stays, since the placed utilization band is 48% to 60% and the change is recorded after the freeze.
     - ``scripts/check_floorplan`` on the placed database
   * - R23
     - The quadrant number stayed in the every-unit group. With two lanes, lane 0's quadrant alternates between 0 and 2 on every load and switches the row-3 mask of the vertical steps on about 77% of the cycles.
     - low
     - The copy holds the quadrant number too, and the statistics lane reads it from there.
     - ``sample_input``'s check that the copy equals the unit registers when taken
   * - R24
     - The plan's assertion compared the copy with the unit registers only when the lane takes them, so a gate that opens on every unit would pass it and every bench run while saving nothing.
     - low
     - A second assertion holds that the copy changes only at an edge where it loads or ``scan_en`` is high.
     - ``tests/cases/bench_stats_copy_every_unit.sed`` in ``tb/run_bench_cases``
   * - R25
     - Only the squarers, the steps and the sample sum sit in front of the lane's first registers. The rest of the carry-save trees already run at the load rate, so the saving is a share of the lane's 5.2 mW, not all of it.
     - low
     - The saving is measured, not assumed.
     - ``runs/power.rst``
   * - R26
     - If the placer puts the copy beside the statistics lane, the 240 wires from the unit feeder into its inputs still toggle on every unit load, which a placement-free estimate does not see.
     - low
     - The saving is measured on the placed database with placement parasitics.
     - ``runs/power.rst``
