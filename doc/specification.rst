Arno-SDA specification
======================

Arno-SDA picks the quad, binary and ternary splits of each 128x128 coding tree unit (CTU) for one core of an MPEG-5 EVC encoder. It sits between motion estimation and final mode decision. For every 8x8 block it takes the original samples and one to eight motion candidates, keeps the cheapest candidate by its Hadamard cost, and reduces the block to one statistics word. Once a CTU is complete it walks the CTU's split tree depth first, finds the cheapest split of every reachable rectangle, and sends the chosen tree to mode decision. The ports, registers, stream formats and resets are given in the interface document; this document gives the function and the implementation plan.

The block is one hardened level, ``arno_sda``, implemented flat in ASAP7 at 1.06 GHz.

Data flow
---------

Originals arrive in z-scan order, 256 to a CTU. Each original is followed on the other stream by one to eight candidates. A unit feeder in ``sample_input`` cuts originals and candidates into 4x4 units and hands ``LANES`` units a cycle to the lanes, in arrival order, from up to two candidate beats and two originals. The SATD lanes take the Hadamard cost of each candidate's residual, ``candidate_select`` adds the four 4x4 costs of a candidate and keeps the cheapest candidate of each 8x8, and the statistics lanes take sums and gradients of the original. ``stats_pack`` assembles the 128-bit statistics word of each 8x8, writes it to the statistics memory of its CTU, and keeps the running totals of the aligned squares for the flat map.

Two CTUs are in flight. While the producer fills one statistics memory with CTU n+1, the tree walker reads the other for CTU n, walks its split tree, and ``tree_output`` then sends the tree. The eight cost banks hold one CTU, so a CTU's walk and its emission run one after the other, and the next walk starts when the emission has read the banks.

Rates
^^^^^

A candidate is four 4x4 units, so an eight-candidate CTU holds 256 x 8 x 4 = 8,192 units. At ``LANES`` units a cycle the producer needs 8,192 / ``LANES`` cycles per CTU: 8,192 at one lane, 4,096 at two and 2,731 at three. The walk and the emission together must fit 2,700 cycles for a full eight-candidate CTU with early termination off, so the walker never sets the rate at any ``LANES`` from 1 to 3. The budget is counted at the ports, from the transfer of the CTU's last candidate to the transfer of its tree's last beat, with the walker idle when that candidate arrives and ``tree_ready`` held at 1. The walk and emission figures in sections "Tree walker and cost loop" and "Back-end unit bench" are taken between internal events, not at the ports, and cannot be set directly against it. The throughput target is at most 8,400 / ``LANES`` cycles per eight-candidate CTU in the sustained run, which leaves about 2.5% for stream gaps and CTU changes.

SATD
----

For candidate p of an original o, the residual of 4x4 quadrant u (u = 0 to 3 in z order: top-left, top-right, bottom-left, bottom-right) is the 4x4 matrix R with R(r, c) = o(r, c) - p(r, c), 11-bit signed. Its transform is T = H R H with

::

    H = | 1  1  1  1 |
        | 1 -1  1 -1 |
        | 1  1 -1 -1 |
        | 1 -1 -1  1 |

The 4x4 cost is ``satd4 = (sum of |T(i, j)| + 1) >> 1``, at most 32,736. Every entry of T has the same parity, so the sum is even and the rounding never acts. The candidate's cost is the sum of its four quadrants' costs, ``satd8``, at most 130,944 (17 bits). The chosen candidate of an 8x8 is the one with the lowest ``satd8``; of equal costs the lower candidate number wins.

Statistics
----------

For the original 8x8 samples s(r, c):

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - S
     - sum of s(r, c) over the 64 samples
     - 65,472 (16 bits)
   * - Q
     - sum of s(r, c)^2
     - 66,977,856 (26 bits)
   * - GH
     - sum of abs(s(r, c+1) - s(r, c)) for r = 0 to 7, c = 0 to 6
     - 57,288 (16 bits)
   * - GV
     - sum of abs(s(r+1, c) - s(r, c)) for r = 0 to 6, c = 0 to 7
     - 57,288 (16 bits)

Each statistics lane handles one 4x4 quadrant a cycle and also takes the differences across the quadrant's edges toward the 8x8's other quadrants (the right edge for a left quadrant, the lower edge for an upper quadrant), so the sums of the four quadrants give GH and GV of the whole 8x8.

A statistics lane takes a unit only with the last candidate of its original, while the unit registers load with every candidate for the SATD lane. The feeder therefore keeps a second copy of each lane's original quadrant, its right and lower neighbours and its quadrant number, behind a clock gate that opens only when a lane loads the last candidate's unit, and the statistics lane reads that copy. The copy equals the unit registers in every cycle in which the statistics lane takes them, and its squarers and steps no longer follow the originals of the other candidates. ``sample_input`` asserts both.

Statistics word
^^^^^^^^^^^^^^^

The word of the 8x8 at z-scan position i is written to address i of its CTU's statistics memory.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - ``satd8`` of the chosen candidate
   * - 22:20
     - chosen candidate number
   * - 38:23
     - S
   * - 64:39
     - Q
   * - 80:65
     - GH
   * - 96:81
     - GV
   * - 97
     - own flat bit of the 8x8 (see "Flatness")
   * - 127:98
     - 0

Flatness
--------

Flatness is judged on the 341 aligned squares of the CTU: 256 of side 8, 64 of side 16, 16 of side 32, 4 of side 64 and the CTU itself. For an aligned square A of side N with n = N^2 = 2^k samples (k = 6, 8, 10, 12, 14), S_A and Q_A are the sums of S and Q over the 8x8s inside it, and G_A is the sum of GH + GV over them. Differences across the edges between 8x8s are not part of G_A. The square's variance term is

::

    V_A = n * Q_A - S_A^2

which is n^2 times the samples' variance, at most 49 bits. A square is own-flat when both

::

    (V_A >> 2k) <= VAR_THRESHOLD_N      and      (G_A >> k) <= GRAD_THRESHOLD_N

hold, with the thresholds of the CTU's configuration slot for side N. Setting one threshold to its largest value leaves the decision to the other. A square is flat when it or any aligned square that contains it is own-flat. Because a square of side 16 or more is judged from its own totals, a step between two 8x8s that are each flat (a 32x32 of vertical bars, say) makes the larger square not flat.

``stats_pack`` keeps the 341 own-flat bits of each CTU in a flat map next to its statistics memory. A walker state is flat when the smallest aligned square that contains its rectangle is flat. That square is the aligned square of the smallest side N for which x / N = (x + w - 1) / N and y / N = (y + h - 1) / N (integer division). The state's samples are a subset of that square's, so its own variance is covered by the square's.

Walker states
-------------

A state is a rectangle (x, y, w, h) of the CTU, in samples, together with the flag q that says whether a quad split is still allowed. The root is (0, 0, 128, 128) with q = 1. The options of a state and their children are:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - code
     - exists when
     - children
   * - 1 QT
     - q = 1, w = h, w >= 16
     - (x, y), (x + w/2, y), (x, y + h/2), (x + w/2, y + h/2), each w/2 by h/2 with q = 1
   * - 2 BT_H
     - h >= 16
     - (x, y, w, h/2), (x, y + h/2, w, h/2)
   * - 3 BT_V
     - w >= 16
     - (x, y, w/2, h), (x + w/2, y, w/2, h)
   * - 4 TT_H
     - h >= 32
     - (x, y, w, h/4), (x, y + h/4, w, h/2), (x, y + 3h/4, w, h/4)
   * - 5 TT_V
     - w >= 32
     - (x, y, w/4, h), (x + w/4, y, w/2, h), (x + 3w/4, y, w/4, h)

Children of BT and TT splits have q = 0. An option exists only when all its children have both sides at least 8 and a long side at most four times the short side. From the root this gives exactly 1,898 reachable states in 23 shapes (w, h, q). The 8x8 states count twice, once with each value of q, because a state's identity includes q; no 8x8 has an option. A state has at most 14 distinct children, the union of its options' children.

The canonical split of a state larger than 8x8 is QT when q = 1, and otherwise the binary split across its longer side: BT_H when h > w, BT_V when w >= h. It always exists.

An option is allowed by the depth limits of the CTU's slot when it exists and the side it divides is at least the limit of its kind: w >= ``QT_MIN`` for QT, h >= ``BT_MIN`` for BT_H, w >= ``BT_MIN`` for BT_V, h >= ``TT_MIN`` for TT_H, w >= ``TT_MIN`` for TT_V. Children are no larger than their parent in either side, so when no split of a state is allowed, none is allowed for any of its canonical descendants either.

Cost model
----------

Every reachable state that the walk visits gets a 32-bit record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - value: the leaf distortion D when the best split is none, otherwise the best split's cost
   * - 26:24
     - best split code, 0 to 5
   * - 29:27
     - candidate number (leaf records only, else 0)
   * - 30
     - uniform (leaf records only, else 0)
   * - 31
     - penalty (leaf records only, else 0)

All arithmetic is on unsigned integers. ``sat(v)`` is min(v, 2^24 - 1), applied to the exact result of the expression it encloses. ``LR[o]`` is ``LAMBDA`` times the rate of option o (leaf, QT, BT_H, BT_V, TT_H, TT_V) from the slot; it is at most 16,711,425 and needs no saturation. ``P`` is the slot's penalty shift.

The cost of a state as a child, from its record r:

::

    cost(r) = sat(r.value + (r.penalty ? r.value >> P : 0) + LR[leaf])    when r.code = 0
    cost(r) = r.value                                                     otherwise

A state is evaluated as follows.

1. An 8x8 state is a leaf: value = ``satd8`` of its statistics word, candidate = the word's candidate number, uniform = 1, penalty = 0.
2. For a larger state, its canonical children are always walked, whatever the depth limits and the early termination. The leaf option exists only when every canonical child's record has code 0. Its distortion is D = sat(sum of the canonical children's values). It is uniform when every canonical child is uniform and all have the same candidate number, and its candidate number is that of the first canonical child. Its penalty bit is (not uniform) and (not flat). Its cost is ``sat(D + (penalty ? D >> P : 0) + LR[leaf])``.
3. Each evaluated split o costs ``sat(sum of cost(child) + LR[o])`` over its children's records.
4. The evaluated options are the leaf option, if it exists, and every split that the depth limits allow. With ``EARLY_TERM`` = 1, a flat state evaluates only its leaf option and its canonical split, if allowed.
5. The option with the lowest cost wins. Of equal costs the lower code wins, so the leaf wins a tie.
6. A leaf winner gives value D, code 0 and the candidate, uniform and penalty bits of step 2. A split winner gives value = its cost, code o and zeros in bits 31:27.

A state that the limits allow no split has, by the monotony of the limits, only leaves among its canonical descendants, so its leaf option exists. A state with an allowed split has that split. Every state therefore has at least one option: ``model/test_walk_order.py`` checks this for every state under every combination of limits, with early termination on and off, and the RTL asserts it. A state's record depends only on the state, the CTU's statistics, its flat map and its slot, never on the parent that reads it, so a record is written once and serves every parent. The walker evaluates every reachable state; a parent reads only the children of its canonical split and of its evaluated splits. Early termination depends only on the state's own flatness, and every square inside a flat square is flat, so below a flat area only canonical splits are compared.

The root's cost, cost(root record), goes into the tree's header. The tree lists the root's code and, for each node with a split, the codes of its children's records in pre-order, as the interface document gives.

Tree walker and cost loop
-------------------------

The walker emits states in post-order, children before parents, in two streams. The 8x8 states need no walk: the walker reads the 256 statistics words in z order and hands each to the evaluator, which writes the two leaf records of that position (q = 0 and q = 1) into idle bank cycles and counts the positions written.

The 1,386 larger states leave the walker in a fixed order, every CTU, whatever the depth limits, the early termination and the flat map. A record depends only on its state, the CTU's statistics, flat map and slot, so a record that no parent reads changes nothing, and the walker needs neither a stack nor a visited map. Each state belongs to a step: the z index of its last 8x8 plus a delay that depends on its shape (0 for the smallest shapes, rising in threes to 15 for the seven largest). Within a step, smaller shapes go first. A child is never larger than its parent and never has a larger delay, so every child leaves before its parents, and a state leaves only after every 8x8 inside it has been written. The delays spread the parents of one z index over several steps, so that they do not reach the evaluator in bursts. For each shape a constant 256-bit map marks the z indices at which its states end; the walker fetches the map two steps ahead, picks the shape by the lowest set bit, and works out the state's position and options on the way into a two-entry queue.

The evaluator accepts one state a cycle into an issue window and works in stages: select from the window, locate the state's up to 14 children (``state_children``, through the bank map), route the reads to the banks, bank read (one cycle, or two where two children share a bank, and always two for a square of side 32 or more), data (record from a bank, the write buffer or the record just decided, with the penalty shift), two sum stages in carry-save form, minimum select and write. Dependencies are compared when a state enters the window, against the window and the two states last issued; the write buffer is compared per bank in the data stage, and the record in minimum select is forwarded to a parent in the data stage. A child's record therefore reaches a waiting parent in exactly three cycles. A parent that waited for a child goes first, otherwise the oldest ready state. The write buffer has ten entries, and issue holds when six are in use.

The state's bank and address come from the bank map in ``bank_map_pkg``. All children of a state with up to eight children lie in different banks, and no bank holds more than two children of any state. ``model/check_bank_map.py`` checks this over all 1,898 states, reading the map from the RTL package. Writes go through a small buffer that drains into idle bank cycles and forwards to reads.

A parent's record is written at most six cycles after its last child's record, without contention. A record counts as written when it leaves minimum select. For a parent P whose last child's record is written at cycle t_c, contention is counted as the number of cycles from t_c + 1 until P issues in which P was ready to issue and another state issued, plus the cycles in which reads waited for a bank (a second read cycle or a write-buffer hold, of P or of a state ahead of it). An RTL assertion holds that P's record is written no later than t_c + 6 + contention. A parent that reaches the window after its children were written is held to its arrival plus 3 in place of t_c. An RTL assertion holds that no record is read before this CTU's walk has written it.

Emission reads the chosen tree in pre-order, up to 511 split codes, before the next CTU's walk starts. The children of a split node are read together from their banks, and a node takes three cycles (locate, read, capture), so emission takes about three cycles per split node. ``model/cycle_model.py`` gives 1,647 cycles of walk for every CTU and 1,700 with the emission of a noise CTU's tree; the longest tree, 511 codes, takes 768 cycles of emission, 2,415 in all. The RTL's walk takes 1,651 cycles on the same CTU.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - use
   * - ``u_stats_memory`` (2)
     - ``fakeram_256x128``
     - 16.72 x 84 um
     - one word per 8x8, one memory per CTU in flight
   * - ``u_cost_bank`` (8)
     - ``fakeram7_256x32``
     - 8.36 x 42 um
     - one record per walker state

Both macros are single-port, read one cycle after the address with the old contents during a write, and have only a typical timing view, which takes a 10% derate. Their behavioural models in ``rtl/`` replace the kit's, whose write ORs new data into the old word.

Both macros draw 1.345 pJ at each edge of their clock pin whether ``ce_in`` is high or not, so each macro is clocked through a clock gate of its own. The gate is an ICG in the wrapper (``cost_bank``, and each slot of ``stats_memory``) whose test enable is ``scan_en``. A statistics memory's gate opens with its ``ce_in``. A cost bank's gate opens on ``bank_clock_on``, every access that the evaluator's arbitration may grant the bank in that cycle: a routed read, an emission read, or a fresh record, the write buffer's oldest entry or a pending leaf record for that bank. It is taken from registers and the bank map, before the arbitration, since the granted ``ce_in`` comes too late for the gate's setup. On the workload it opens at exactly the edges at which the bank is enabled. A macro does nothing at an edge with ``ce_in`` low and keeps ``rd_out``, so it sees the same effective edges as an ungated macro and its read data is the same in every cycle, also while the tree stream is held and the emission waits in its capture step. No gate opens from the second edge of a reset on. Shift opens every gate. Capture opens a gate when the scanned state would open it in functional operation. Each wrapper asserts, from the first reset on, that its macro gets exactly the clock edges of the cycles in which the gate is enabled or ``scan_en`` is high, and that no gate opens from the second edge of a reset. The cost bank also asserts that its macro is never accessed with its gate shut.

The gate stands beside the macro's clock pin, with a buffer between them, since no ICG of the kit drives the 25 fF pin within the clock slew limit (ICGx1 gives about 385 ps at SS). The clock-tree stage feeds each gate by a buffer of its own from the parent net of the nearest leaf of the ungated register tree, and moves that buffer up the tree until the macro pin is clocked at least 40 ps ahead of the registers' mean at SS, which the read paths need. The gate's latch is reached a gate and a buffer earlier than the macro's pin, and ICGx1 needs 68.5 ps of setup at SS against the macro's 55 ps with its derate, so an enable ending at the gate has about 65 ps less than the same enable at ``ce_in``. After the clock tree of the first trial the cost banks' ``ce_in`` paths through the arbitration read -21 to -62 ps at SS before repair, and the same enable at the gates -72 to -105 ps, which is why the banks' gates take ``bank_clock_on``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - shift
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock, with 5% on-chip variation on cells and nets. Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF. The register file is in the ``clk`` domain, and the register port carries only the handshake across the two clocks, through two-flop synchronizers with the request's fields held stable.

Each domain's reset passes through a two-flop reset synchronizer that is clocked in both directions. The raw reset reaches only the synchronizer's first register. ``rst_n`` also passes through a synchronizer of ``cfg_clk``, which tells the register port of a ``clk`` reset. The second drives the synchronous resets, the clock-gate enables and the gates of the valid, ready and acknowledge outputs, so all their paths are timed normally. Every valid, ready and acknowledge output, and ``cfg_rdata``, is 0 while its domain's synchronized reset is asserted. With ``test_mode`` at 1 the synchronizer is bypassed and the raw reset drives the same logic. The interface document gives each reset's effect and minimum length.

The modes are ``func`` and ``shift``. The ``shift`` mode times scan shift and capture: ``test_mode`` is 1 throughout, ``scan_en`` is 1 in shift and 0 in capture, and both clocks run at 100 MHz. Every register except the reset synchronizers is scanned, in 16 chains balanced within 10% and stitched by location, with a lockup latch where a chain changes clock. Clock gates are ICG cells whose test enable is ``scan_en``. ASAP7's scan flops have no asynchronous reset, so every register uses a synchronous reset or none.

Scan test
^^^^^^^^^

The tester drives ``clk`` and ``cfg_clk`` from one 100 MHz source, in phase at the pins, and both clocks pulse in every shift cycle. In shift the scan path crosses between the clocks only through lockup latches, and ``scan_in`` and ``scan_en`` reach registers of both clocks. These paths are timed for setup and hold in ``shift``.

A capture cycle pulses exactly one of the two clocks and holds the other low, so the ``clk`` and ``cfg_clk`` domains are captured in separate cycles. The register handshake's paths between the domains (the request level and fields into the register file, the acknowledge and read data back to the register port) are then launched at the last shift edge and captured by the other clock at least one period later. They keep their setup check at 10 ns, and ``shift`` drops only their hold check into the other clock.

Capture with both clocks in one cycle would need the two trees balanced within the margin of these short paths, and route-4 leaves none. Timed in ``shift`` with its sign-off parasitics, route-4 clocks its ``cfg_clk`` registers 222 ps (SS), 168 ps (TT) and 138 ps (FF) ahead of the mean of the ``clk`` registers, and with both clocks pulsed together the worst hold slacks of the handshake paths are as follows.

.. list-table::
   :header-rows: 1

   * - corner
     - ``cfg_clk`` to ``clk``
     - ``clk`` to ``cfg_clk``
   * - SS
     - -234.2 ps
     - +270.7 ps
   * - TT
     - -181.7 ps
     - +201.6 ps
   * - FF
     - -160.0 ps
     - +157.9 ps

A delay at the ``cfg_clk`` root adds to one direction what it takes from the other, and the 5% derates on the added cells cost a further tenth of it, so no delay meets both directions at FF.

``scan_en`` has the tester's input budget given in the interface document. Counted from the mean clock arrival of ``clk``, its buffer tree must bring it to every scan flop and clock gate after that register's own clock edge plus its hold time and the hold uncertainty, and, after the 2 ns of the budget, before the next edge less setup time and setup uncertainty.

Floorplan
---------

The outline is an L: the box W x H with W = 1.5 H, less its northeast corner of 0.4 W by 0.5 H, where the reference buffer of motion estimation sits. The L holds 0.8 W H = 1.2 H^2. At 54% utilization of the L by standard cells and macros,

::

    H = sqrt((A_cells + A_macros) / (0.54 x 1.2)),    W = 1.5 H

The macros take 2 x 16.72 x 84 + 8 x 8.36 x 42 = 5,618 um^2. With the first estimate of 8,000 um^2 of cells after scan insertion this gave H = 145 um and W = 217 um. At RTL freeze the synthesized netlist with its scan flops holds 109,408 cells of 15,204 um^2, so the L must hold 20,822 um^2 at 54%. After W is snapped to the 54 nm site and H to pairs of 270 nm rows, the outline is fixed as follows.

.. list-table::
   :header-rows: 1

   * - size
     - um
   * - W
     - 268.974
   * - H
     - 179.280
   * - notch, from x and y
     - 161.406, 89.640
   * - box area
     - 48,222 um^2
   * - L area
     - 38,579 um^2

Cells and macros then fill 53.97% of the L.

The data flow runs from the inside corner of the L to its west edge.

- The inside corner holds the input registers and the SATD lanes, between the two pin edges. The statistics lanes and ``stats_pack`` lie in the south arm under the original pins.
- The two statistics memories stand side by side across the middle of the west arm's height, since at 84 um they do not fit the south arm's height of 0.5 H. Their east edge lies 25 um west of the inside corner, and their pins face west.
- The walker and the evaluator sit in the west arm west of the memories, between two rows of four cost banks, one row along the north edge and one along the south edge. Each row is two pairs, centred at a quarter and three quarters of the way from the west edge to the memories, and the banks of a pair are mirrored so that their pins face the channel between them.
- ``tree_output`` lies at the west edge. The register port, the register file, the clock and reset pins and the scan pins are on the south edge, east of the south bank row.

Originals enter on the notch's horizontal inner edge (0.4 W = 87 um) on M5, and predictions on its vertical inner edge (0.5 H = 72 um) on M4 and M6. About 650 pins share each edge. At M5's pitch of 48 nm the horizontal edge has 1,800 tracks, one pin on every second or third track. The vertical edge has 1,500 M4 and 1,130 M6 tracks. The 1,280 sample pins arrive where the lanes draw the most current, so the inside corner gets a partial placement blockage that keeps its density below the block's average. Signals route on M1 to M7; M8 and M9 carry power only.

Power grid
----------

The grid is fed only from the chip's bumps. They lie on a 40 um lattice whose origin is the box's lower-left corner, with VDD at (40 i, 40 j) for even i + j and VSS for odd i + j. Each bump is a 16 um square pad on its net's M9, and a bump serves the block only when its whole pad lies over the L. Bumps over the notch belong to the neighbour. The frozen outline gets 18 bumps, 9 VDD and 9 VSS.

.. list-table::
   :header-rows: 1

   * - y (um)
     - bumps at x (um)
   * - 40
     - 40 (VDD), 80 (VSS), 120 (VDD), 160 (VSS), 200 (VDD), 240 (VSS)
   * - 80
     - 40 (VSS), 80 (VDD), 120 (VSS), 160 (VDD), 200 (VSS), 240 (VDD)
   * - 120
     - 40 (VDD), 80 (VSS), 120 (VDD)
   * - 160
     - 40 (VSS), 80 (VDD), 120 (VSS)

The pads at y = 80 um end at 88 um, below the notch at 89.64 um, and those at x = 120 um end at 128 um, west of it at 161.4 um. For sign-off each bump is fed at a 5 x 5 array of points at 4 um spacing over its pad (``scripts/bumps.py`` writes them).

M1 followpins and the lower straps feed the cells, M7 straps are kept sparse for signal routing, and M8 and M9 form a mesh designed from the bump positions so that every pad lands on straps of its own net. Static IR drop is judged at the typical corner on the sustained workload's power, with 2.5 mW added for each statistics memory and 1.0 mW for each cost bank, so IR figures that rest on those values are estimates. Static drop scales with current, so the limit of 3% at 1.25 times the peak workload's power is 2.4% at the workload's power. The first split of that budget is 1.2% in the bump mesh (M8, M9), 0.6% in M5 to M7 and 0.6% in the rails.

Verification
------------

The self-checking testbench ``tb/arno_sda_tb.sv`` was written from this specification and the interface document by an engineer other than the RTL's author. It holds its own model of the cost rules in SystemVerilog and compares every tree beat. ``model/sda_model.py`` is a separate reference model of the same rules in Python, and ``model/test_walk_order.py`` shows that its records and trees do not depend on the walk order. ``model/check_bank_map.py`` checks the bank map in the RTL package against the rule of section "Tree walker and cost loop", and ``model/cycle_model.py`` gives the walk and emission figure.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - eight noise-like candidates per 8x8, early termination off, CTUs back to back; prints ``FIGURE ctu_cycles`` and ``FIGURE lanes``; its activity gives the power figure
   * - ``test=random``
     - one to eight candidates per original with random gaps on both streams
   * - ``test=backpressure``
     - ``tree_ready`` stalls while both CTUs are in flight
   * - ``test=flat``
     - early termination on: the bar CTU, a quadrant-step 8x8 and half-flat CTUs
   * - ``test=registers``
     - every register, writes during a CTU, depth-limit sets
   * - ``test=tree_format``
     - the longest reachable tree and a one-code tree
   * - ``test=rst_stream``
     - ``rst_n`` alone in mid-traffic, with the sources carrying on, including a reset between the two streams' CTU starts
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` alone in every phase of a request
   * - ``test=reset_phase``
     - each reset at random phases of a transfer, at its minimum length in each cycle of a register transfer, and an access in the first cycle after each reset
   * - ``test=both_resets``
     - both resets together from a random start state
   * - ``test=early_term``
     - early termination on with noise, each CTU also sent with it off; both trees are checked
   * - ``test=saturation``
     - extreme lambda and rates, costs at 2^24 - 1

The project's own scripts cover what the ``signoff`` command does not: a scan shift simulation through every chain, a four-state Icarus simulation of the netlist in which no control output is unknown after reset, the SLVT share of instances, the floorplan and scan targets of the placed database, and the clock tree's insertion delay and skew.

Back-end unit bench
^^^^^^^^^^^^^^^^^^^

``tb/backend_tb.sv`` drives the walker, the evaluator with its cost banks and ``tree_output`` without the front end. The bench fills the statistics memory itself, holds ``tree_ready`` at 1 and runs the two CTUs that ``model/cycle_model.py --bench-input`` writes: a noise CTU with eight candidates at the registers' reset values, and a noise CTU with two candidates under rates that make every state split in two down to 8x8, which gives the longest tree of 511 codes. Every tree beat is compared with the reference model. For every parent the bench takes the lag that section "Tree walker and cost loop" bounds, the cycles from the last child's write (or from the arrival plus 3) to the parent's write less its contention, from the evaluator's issue, window and write events, and checks it against the evaluator's own slack counter. ``tb/run_backend_bench`` builds and runs the bench and compares the lags, parent by parent in issue order, with those that ``model/cycle_model.py --parents`` prints.

.. list-table:: Run of ``tb/run_backend_bench`` on the RTL as frozen, with the change of ``sample_input``'s assertions
   :header-rows: 1

   * - figure
     - noise CTU
     - 511-code tree
   * - walk, ``walk_start`` to ``emit_start``
     - 1,651 cycles
     - 1,651 cycles
   * - emission, ``emit_start`` to the last beat
     - 53 cycles, 4 beats
     - 768 cycles, 26 beats
   * - parents, agreeing with the cycle model in order, kind and lag
     - 1,386 of 1,386
     - 1,386 of 1,386
   * - largest lag without contention
     - 6 cycles
     - 6 cycles
   * - parents that arrive after their children were issued
     - 1,363, each at a lag of 6
     - 1,363, each at a lag of 6
   * - parents that wait for a child in the window
     - 23, at lags of 3 to 5
     - 23, at lags of 3 to 5

A parent that arrives late issues one cycle after its arrival at the earliest and is written eight cycles after its issue, so its lag without contention is 6 by construction, and the bound holds with no margin for it. With early termination off and depth limits that allow every existing option (``QT_MIN`` and ``BT_MIN`` at most 16, ``TT_MIN`` at most 32), the walker sends the same states with the same children for every CTU and the walk does not depend on the data, so these lags hold for every such CTU. Walks with early termination on or with tighter depth limits read fewer children and have not been enumerated. They rest on the RTL assertion in the bench runs alone.

Fault cases of the bench and of the RTL checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/run_bench_cases`` builds the bench by hand with the sign-off bench's Verilator options and passes only if each of the following holds.

.. list-table::
   :header-rows: 1

   * - run
     - expected outcome
   * - 12 runs of ``test=tree_format`` from random register values (``+verilator+rand+reset+2``)
     - no RTL assertion fires, since every module's checks start once a reset has acted
   * - the same runs with the hold-off taken out (``tests/cases/bench_checks_unguarded.sed``)
     - RTL assertions fire before the reset
   * - ``scan_en`` raised for four cycles in functional traffic (``tests/cases/bench_scan_en_in_traffic.args``)
     - the first error is ``sample_input``'s check that a lane pairs a candidate with its own original
   * - ``test=workload`` with a cost bank's clock gate held open (``tests/cases/bench_sram_gate_open.sed``)
     - the first error is the bank's check that its macro gets exactly the clock edges of its clock enable
   * - ``test=workload`` with the banks' clock enables leaving out the routed reads (``tests/cases/bench_bank_clock_no_reads.sed``)
     - the first error is the bank's check that it is never accessed with its gate shut
   * - ``test=workload`` with a statistics memory's clock gate opened by writes alone (``tests/cases/bench_stats_gate_write_only.sed``)
     - the first error is the same check in ``stats_memory``
   * - ``test=workload`` with the statistics lanes' copy of the unit registers loaded on every unit (``tests/cases/bench_stats_copy_every_unit.sed``)
     - the first error is ``sample_input``'s check that the copy changes only when it is loaded

``tb/run_backend_bench`` fails on ``tests/cases/bench_parent_lags_bad.txt`` (one parent's lag changed) and on ``tests/cases/bench_backend_ctu_bad.txt`` (one code of a tree changed).

Register writes across a clk reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/reset_write_tb.sv`` is a directed bench of the register port, written from the interface document. It pulls ``rst_n`` low at every quarter ``clk`` cycle from 0 to 24 cycles after the rise of ``cfg_req`` of a write, for the minimum of 8 ``clk`` cycles and, at every second step, for 40, then completes the handshake and reads the register back. In every part no ``cfg_ack`` may rise from the fall of ``rst_n`` until the 17th ``clk`` edge after its rise (the latest end of the ``clk`` reset and its 15-cycle hold-off). The parts are:

- ``reads``: the read must return the written value when the write was open at the fall of ``rst_n``, and the reset value when its ``cfg_ack`` rose before the fall.
- ``trees``: a CTU offered from the first cycle after the reset, with ``DEPTH`` written to allow no split, must give the reset tree, since its original 0 is taken in the hold-off. A second CTU after the write's ``cfg_ack`` must give the written tree when the write was open at the fall, and the reset tree otherwise.
- ``cfg_reset``: ``cfg_rst_n`` is asserted for its minimum length right after the write's ``cfg_ack``, and the read after both resets must return the value that ``reads`` expects.
- ``power_up``: from a random start state (every flip-flop random, ``+verilator+rand+reset+2`` with its own seed), with no request, both resets at their minimum lengths in 16 timings (8 overlapping, 4 with ``rst_n`` wholly first and 4 with ``cfg_rst_n`` wholly first), every read-write register must then read its reset value. The design's own assertions are off in this part, since they count edges from the first reset they see.

``tb/run_reset_write`` runs every part at ``LANES`` 2 and 3 and at two ``cfg_clk`` phases, 2,000 start states in each ``power_up`` run, and fails on any miss, a time-out or a missing summary. ``tb/run_reset_write --cases`` applies each bad case below to a copy of the RTL and passes only if the expected part fails.

.. list-table:: Runs of ``tb/run_reset_write``
   :header-rows: 1

   * - RTL
     - expected outcome
   * - as built
     - 1,756 register positions, 404 tree positions, 1,756 ``cfg_reset`` positions and 8,000 start states pass, with no ``cfg_ack`` from the fall of ``rst_n`` to the end of the hold-off
   * - ``cfg_ack`` raised at edges at which ``rst_n`` is already low (``tests/cases/reset_write_ack_in_reset.sed``)
     - ``reads`` fails, first on a ``cfg_ack`` in the ``clk`` reset
   * - ``rst_n`` taken only at the present ``cfg_clk`` edge, without its one-cycle sample (``tests/cases/reset_write_unsampled_reset.sed``)
     - ``reads`` fails at two of the 97 positions of the 8-cycle pulse, where ``rst_n`` rises before the port's synchronizer has seen it, on a ``cfg_ack`` 7.863 ns after the fall
   * - a write still requested performed in the first cycle after the ``clk`` reset (``tests/cases/reset_write_put_back.sed``)
     - ``trees`` fails, on a first tree that shows the written ``DEPTH``
   * - the request not cleared by ``cfg_rst_n`` (``tests/cases/reset_write_request_kept.sed``)
     - ``power_up`` fails
   * - the request cleared by ``cfg_rst_n`` only and raised during a ``clk`` reset (``tests/cases/reset_write_request_outlasts_reset.sed``)
     - ``power_up`` fails on start states with ``rst_n`` wholly before ``cfg_rst_n``, about 1% of them, where a request left at 1 by power-up is served as a write

The unsampled-reset case is caught only in a window of about 0.46 ns after a ``cfg_clk`` edge, and the last case only on random start states that hold a write request. A change of the sweep step, the pulse length or the seeds can lose either catch.

Mutants that no port sequence shows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Five mutants that the ``signoff`` mutants check draws survive every bench run. Each is argued below to leave every port unchanged under every sequence that the interface document allows, so no bench test is added for them.

The early termination run takes seed 7. After the statistics copy entered the RTL, the draw held a stuck bit of lane 0's lower-neighbour register, which changes the vertical gradients of upper quadrants and so the flatness of some 8x8s. It survived every run with seed 11. Seed 3 catches it but let a stuck size comparison of ``stats_pack`` survive, which seed 11 had caught. Seed 7 catches both.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - unit
     - change
     - why no port shows it
   * - ``stats_pack``
     - the condition that sets ``map_done`` is inverted, so a slot is marked full when its last word is written
     - The flat bits of the squares that end at the CTU's last 8x8 are written five cycles after its last word in every bench run, so the slot is marked full at most five cycles early. The walker reads the flat map only when a state leaves it, and the first state leaves at least 14 cycles after the slot is marked full (walk start, rate set-up and the first leaf records), so every flat bit is written before it is read.
   * - ``tree_walker``
     - the reset value of the step's state count is 16 instead of 0
     - The count differs only between a reset and the next ``walk_start``. In that time the walker loads its head register with an empty pick and marks it valid, but nothing leaves it before phase ``WALK``, the step does not advance while it is at its last value, which the reset sets, and ``walk_start`` reloads the count, the map, the step and the head's valid bit before every walk.
   * - ``split_evaluator``
     - one term of a cost bank's clock enable (a pending leaf record for the bank) is stuck at 1, so the bank's clock gate opens in cycles in which the bank is not accessed
     - The macro does nothing at an edge with ``ce_in`` low and keeps ``rd_out``, and ``ce_in`` is still the granted enable, so every bank read and write, and every value read, is unchanged. Only the macro's clock pin sees more edges. The mutants check did not replace it by its proof.
   * - ``register_port``
     - the request register holds its value in no cycle, so it is 1 only in the cycle after ``start`` and the port raises it again at every second ``cfg_clk`` cycle until the request completes
     - Each rise of the request is one ``clk``-side access with the same held fields, and the port completes on an acknowledge seen while the request is up, so the access is performed one or more times between the rise of ``cfg_req`` and the rise of ``cfg_ack``. A repeated read returns a value from that interval, and a repeated write leaves the same value, which the interface document allows for both (section "Outcomes where requests meet", the rows on ``STATUS`` and ``COUNT``). This is argued from the RTL and the mutants check's run (survivor 2 of the draw at commit ``a45c2ff``), not proved. A bench that counted the accesses would need to read the register file's ``access``, which no port shows.
   * - ``tree_output``
     - the search for the first split child of a node also looks at child positions beyond the node's child count
     - For a binary split, positions 2 and 3 repeat children 0 and 1, and for a ternary split position 3 repeats child 2, so each extra position reads the bank and address of a real child that the node has just read. Its code is therefore the code of a real child, and since the real children come first in the search, the first split child and the number of codes sent are unchanged. Nothing else reads the banks during emission. The equivalence proof cuts the banks out, sees the extra data as free and cannot show this.

The five cycles and the 14 cycles are the figures that ``tb/run_bench_cases`` prints from a hand build of the bench with ``tb/slot_timing_probe.sv`` bound in, over the runs ``workload``, ``random``, ``backpressure``, ``flat``, ``tree_format``, ``saturation`` and ``early_term``. Both come from fixed pipelines and sequences, not from the data.
