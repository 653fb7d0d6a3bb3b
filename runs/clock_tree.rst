Clock tree
==========

The runs below took the placed database at the frozen outline (W = 268.974 um) through ``flow/cts.tcl``: one tree for ``clk`` and one for ``cfg_clk``, built at the slow corner with clock wires estimated on M5, the SRAM clock pins taken off the net before the tree and hung on the register tree after it, the SDC read again with ``::clock_tree_built`` set, then repair of slews, setup at SS and hold at FF with 5 ps of margin. Timing is on placement parasitics.

SRAM clock pins
---------------

The tree builder's own answer for the SRAMs is a macro tree clocked well ahead of the registers, so their clock pins leave the net before the tree is built. A first trial at W = 280 um picked the "nearest leaf buffer" by its name, ``clkbuf_leaf_*_clk``, which also matches the leaves below the clock gates (``..._gated_clk``, ``..._read_clk``), and two cost banks ended on a gated sample-input clock. The script now traces each candidate leaf's input back through buffers to the port and takes only leaves that reach ``clk`` without a clock gate; 52 such leaves drive ungated registers.

In cts-1 each SRAM got one BUFx8 beside its pins, fed from the net above the nearest leaf, 21 to 64 um away. The slews at those buffers' inputs were far over the 60 ps clock limit::

    sram_clkbuf_u_split_evaluator_bank_6__u_cost_bank_u_ram/A slew 244.8 arrival 447.4
    sram_clkbuf_u_split_evaluator_bank_2__u_cost_bank_u_ram/A slew 130.7 arrival 391.4

In cts-2 each SRAM got a BUFx12f beside the leaf buffer and a BUFx8 beside its pins, but setup repair removed the first of the two again. In cts-3 both are marked dont_touch. Since ``global_connect`` then skips them, ``flow/supplies.tcl`` joins their supply pins in the later stages.

Clock pin slew
--------------

``scripts/check_clock_tree`` on cts-1 found 134 clock pins over 60 ps at SS, up to 249 ps, in both modes: 76 leaf-buffer inputs, the ten SRAM buffer inputs, 37 register clock pins and one clock-gate output. The tree builder sizes to Liberty's 320 ps, and OpenSTA checks clock pins against that too rather than against the SDC's ``set_max_transition -clock_path``. cts-3 upsizes every clock driver whose pins see over 55 ps at SS, buffers up to BUFx24 and clock gates up to ICGx5. Two rounds upsized 30 drivers, and 17 nets stayed over 55 ps with their driver at the largest size::

    clock slew: still over 55 ps: clknet_2_1_0_clk_regs 188 ps
    clock slew: still over 55 ps: clknet_4_9_0_u_split_evaluator.route_clk 112 ps

These are long level-2 and leaf nets, which need another buffer level rather than a larger driver. ``scripts/check_clock_tree`` on cts-3 (placement parasitics) still finds 107 pins over 60 ps at SS in func mode; the worst are the inputs of the leaf buffers and SRAM trunk buffers on the two level-2 nets of the register tree::

    mode   corner   clock    sinks  lat min  lat mean  lat max   skew       SRAM-mean  worst slew
    func   slow     clk      13622    296.0     373.4    445.6  149.5  +54..+108 (10)       180.2
    func   typical  clk      13622    225.1     281.3    348.9  123.8   +43..+93 (10)       182.1
    func   fast     clk      13622    186.5     231.0    295.4  108.9   +36..+85 (10)       189.3
    func   slow     cfg_clk    118    149.2     152.2    156.8    7.6               -        48.0

Scan enable
-----------

The SDC holds ``scan_en`` at 0, so placement's electrical repair skipped it and left 13,863 loads on one port buffer. cts-3 frees it for one ``repair_design`` before the tree, which inserted 276 buffers in 8 nets.

Repair effort
-------------

Right after the tree, setup at SS was 196 to 204 ps short. The worst paths end at clock-gate enables: the gate's clock pin arrives about 160 ps before the registers below it, so an enable computed from SRAM read data (830 ps of logic in ``tree_output``) misses, as did the evaluator's window registers fed from gated registers. cts-1 repaired every failing endpoint. A kill meant to stop it after 55 minutes missed the process, and it ran to its end in about 70 minutes at -34.0 ps. cts-2 and cts-3 repair the worst 20% of the endpoints, and the repair thrashed on the clock-gate enables of ``tree_output`` (buffers inserted and removed again at -55.6 ps) and ended at -97.7 ps.

Hold repair at FF left 11,610 hold buffers in cts-1 (``hold*``). Of the chains' last buffers, 3,729 drive a scan-in pin and 1,366 a data pin. A scan-in pin takes the previous flop's output directly, so any skew between two neighbours on a chain is a hold miss at FF.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - setup repair
     - WNS (ps)
     - TNS (ns)
     - hold WNS at FF (ps)
     - cells
   * - cts-1, after the tree
     - one BUFx8 at the pins
     - 
     - -195.9
     - -28.3
     - -97.7
     - 113,292
   * - cts-1
     - one BUFx8 at the pins
     - all endpoints
     - -34.0
     - -1.78
     - 4.6
     - 125,351
   * - cts-2
     - first buffer removed by repair
     - worst 20%
     - -105.2
     - -19.9
     - -64.0
     - 125,088
   * - cts-3, after the tree
     - BUFx12f at the leaf, BUFx8 at the pins
     - 
     - -200.4
     - -26.9
     - -106.5
     - 113,574
   * - cts-3
     - BUFx12f at the leaf, BUFx8 at the pins
     - worst 20%
     - -97.9
     - -18.2
     - 2.6
     - 125,399

cts-4 is cts-3's script on place-3, where the bank rows moved onto M4 tracks (``runs/routing.rst``). Its setup repair ran 2,600 iterations in 55 minutes between -52 and -88 ps and was stopped; with the repair bounded to 500 moves it ended at -98.8 ps. Hold repair then reported "Unable to repair all hold checks within margin" (RSZ-0064) after 1,318 insertions and left -96.2 ps at FF, where cts-3 had inserted 6,708 and met hold. Why the hold repair stopped early is not yet found.

cts-4 is the database that goes on to routing. Still open: the early clock-gate pins cost every enable path about 160 ps, the gated and ungated branches differ by about 90 ps, which the hold buffers on the scan chains pay for, and 17 clock nets need another buffer level. Splitting the largest gates' fanout, so that every gated subtree is one level deep, is the next change to try.

Gated SRAM clocks and a shallower tree
--------------------------------------

With the SRAM clock gates in the RTL, the stage takes each gate's clock pin off the net instead of the SRAM's, feeds the gate from the SRAM's own buffer at the nearest ungated leaf's parent net, and stands the gate beside the macro with the second buffer between gate and pin (``specification.rst``, section "Memories"). Two trials ran the stage at 12 threads: cts-8 on the placement of commit ``7e74aeb``, whose cost-bank gates opened on the granted ``ce_in``, and cts-9 on place-6 of commit ``f5dd97e``, whose gates open on ``bank_clock_on``.

On cts-8 after the tree (placement parasitics, SS) the gates' enables read -72.3 to -105.4 ps before repair, against -21.0 to -61.5 ps at the same banks' ``ce_in``. The worst, at bank 0::

    943.00  943.00   clock clk (rise edge)
    ...
     41.04 1228.29 ^ sram_clkdrv_u_split_evaluator_bank_0__u_cost_bank_u_ram/Y (BUFx12f_ASAP7_75t_L)
      3.69 1231.99 ^ u_split_evaluator.bank[0].u_cost_bank.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -68.53 1169.14   library setup time
            -72.32   slack (VIOLATED)

The path started at ``read_valid`` and ran through 19 cells of the evaluator's bank arbitration. cts-8 was stopped in its setup repair. On cts-9 the enables read -59.0 to +17.4 ps after the tree and -10.7 to +18.8 ps after the stage, the statistics memories' +53.1 and +67.6 ps, and the banks' ``ce_in`` +32.6 to +57.6 ps.

The tree builder itself was then tried with other settings on the same placements, each run stopped after the tree, the SRAM hookup and the clock-driver sizing (placement parasitics, SS, ``clk`` register pins).

.. list-table::
   :header-rows: 1

   * - settings
     - latency min / mean / max (ps)
     - skew (ps)
     - levels max (mean)
     - buffers
   * - the stage's (clusters of 20 sinks within 20 um), cts-8's placement
     - 296.7 / 392.8 / 490.5
     - 193.8
     - 16 (11.6)
     - 1,786
   * - BUFx8 to BUFx24, root BUFx24
     - 331.5 / 412.4 / 535.9
     - 204.3
     - 14 (10.4)
     - 1,771
   * - ``-delay_buffer_derate 0.5`` or ``-balance_levels``
     - as the stage's
     - 
     - 
     - 
   * - ``-no_insertion_delay``
     - 232.6 / 343.1 / 392.7
     - 160.0
     - 8 (7.8)
     - 1,682
   * - ``-no_insertion_delay``, clusters of 30 within 30 um
     - 231.2 / 334.3 / 377.8
     - 146.5
     - 8 (7.8)
     - 1,647
   * - gates cloned at 20 registers instead of 48, place-6
     - 315.1 / 362.4 / 446.1
     - 131.0
     - 15 (10.0)
     - 2,573 and 741 gates
   * - the same with ``-no_insertion_delay``, clusters of 30
     - 229.8 / 339.1 / 373.6
     - 143.8
     - 8 (7.8)
     - 2,319 and 741 gates

The stage's tree balances the 737 ungated registers against the gated ones with nine BUFx16f delay buffers in a chain at the root of the register tree. ``-no_insertion_delay`` drops them and the tree loses half its levels, but the ungated registers are then clocked 80 to 100 ps ahead of the gated ones (on cts-8's placement 250.6 against 348.4 ps mean). The whole stage was run on place-6 with the stage's settings (cts-9) and with ``-no_insertion_delay`` and clusters of 30 (cts-9-ni), side by side on seven cores each.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-9
     - cts-9-ni
   * - after the tree: setup WNS / TNS at SS
     - -172.3 ps / -24.6 ns
     - -135.4 ps / -49.2 ns
   * - after the tree: hold WNS at SS / FF
     - -99.0 / -66.1 ps
     - -171.7 / -120.8 ps
   * - end of setup repair: WNS / TNS
     - -26.4 ps / -1.5 ns
     - -40.4 ps / -11.4 ns after 654 moves, stopped
   * - end of the stage: setup WNS / TNS, hold at SS / FF
     - -11.7 ps / -0.14 ns, +8.0 / +4.6 ps
     - 
   * - hold buffers, cells, time
     - 4,250; 123,983; 62 min
     - 

The shallower tree costs more in setup and hold than its buffers save, so the stage keeps its settings. Balancing the ungated registers with delay at their own leaves instead of a chain at the root is not tried yet. cts-9 needs 4,250 hold buffers, where cts-7 of route-5 needed 8,896 (``runs/closure.rst``), and moves each SRAM's buffer four to six levels up the tree, which takes much of the stage's time (about a minute of parasitics estimate per move).

cts-9 went on to global route (grt-9): no overflow, 949,527 um of estimated wire, -69.6 ps of setup at SS right after the route and -49.6 ps (-3.24 ns) after the stage's repairs, hold +6.4 ps at SS and +4.7 ps at FF, 124,449 cells. The worst paths end at the evaluator's leaf-queue clock gate. route-5's grt-5 ended at -35.3 ps (``runs/closure.rst``), and its post-route swaps closed setup from there.

The SRAM buffers' climb estimated the parasitics of the whole design after every level, about a minute each, 49 estimates on cts-9 (3 to 6 levels per SRAM). The stage now reads the level that should give the lead from the clock arrivals up the driver chain, moves the buffer in one step to the level below it, and climbs the rest a level at a time as before. Run on place-6 as far as the tree's database (3 threads, beside the trial's detailed route), it put all ten SRAMs at the same levels and latencies as cts-9 (296.3 to 312.4 ps against the register mean of 353.1 ps). A first form that moved straight to the predicted level put two banks a level higher than needed (286.1 and 282.7 ps), 20 ps more lead than the rule asks, which the SRAMs' input paths and gate enables would have paid.

Clock wire cuts before the repairs
----------------------------------

The first build of the present RTL (route-10, ``runs/release.rst``) spent 1 h 46 min in the clock-tree stage (cts-12), against 26 min for cts-11 on the RTL before it. It was built again from an empty ``build/`` on 2026-12-29 at commit ``7cf28a9``, with the same figures to the tree: synthesis 110,977 cells, placement (place-10) -1.0 ps, and ``4_1_tree`` at -157.0 ps, -46.5 ns, hold -129.6 ps at SS and -104.6 ps at FF (cts-13, the stage with the script of that commit; stopped in its hold repair at 8,229 buffers, after its setup repair had reached -37.4 ps and -4.52 ns at iteration 644).

A probe of cts-13's ``4_1_tree`` (OpenROAD by hand on placement parasitics, both corners, propagated clocks; not committed) read the worst path from ``u_sample_input.phase[1]``, an ungated register clocked at 465 ps, to a clock-gate enable clocked at 231 ps. The register hung on ``clkbuf_leaf_15_clk_regs``, one of 13 loads of the register tree's level-2 net ``clknet_2_3__leaf_clk_regs``: a BUFx24 at (118.6, 38.9) um with leaf buffers up to 94 um away across the macros, 187 ps of slew at the leaf inputs and 248 ps at the statistics memories' trunk buffers. The stage's driver upsizing had left 17 nets over 45 ps at their largest size. The clock repairs after global route (``5_0_clock``) cut such wires, but only after the clock-tree stage had repaired setup and hold against the skew they cause.

``flow/cts.tcl`` now runs those wire cuts and register clock-pin buffers (``flow/repairs.tcl``) on the placement estimates at 45 ps, three rounds at most, right after the driver upsizing and before the SRAM buffers climb the tree (commit ``4c28129``). The stage was run by hand with that script on place-10's database (cts-14, 12 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - cts-13 (script of ``7cf28a9``)
     - cts-14 (wire cuts)
   * - wire cuts
     - 
     - 46 repeaters on 18 nets and 10 buffers moved, then 4 repeaters and 3 moves, then no clock net over 45 ps
   * - after the tree: setup WNS / TNS at SS
     - -157.0 ps / -46.5 ns
     - -132.3 ps / -33.4 ns
   * - after the tree: hold WNS at SS / FF
     - -129.6 / -104.6 ps
     - -78.4 / -61.8 ps
   * - end of setup repair (about 660 iterations)
     - -37.4 ps / -4.52 ns at iteration 644
     - -16.9 ps / -0.75 ns
   * - end of the stage: setup, hold at SS / FF
     - stopped in hold repair (cts-12: -22.3 ps / -1.28 ns, +6.2 / +4.8 ps)
     - -16.9 ps / -1.31 ns, +8.3 / +4.7 ps
   * - hold buffers, cells, time
     - (cts-12: 8,821; 125,678; 1 h 46 min)
     - 7,683; 124,510; 1 h 36 min

The worst path of cts-14's ``4_1_tree`` runs from ``u_tree_output.kid_bank[5]`` (clocked at 395 ps) through a net of 17 loads at 204 ps of slew into the enable of cost bank 4's SRAM clock gate, which the SRAM buffers' climb clocks at 225 ps, with 95 ps of setup at that slew. The same path had +128.9 ps on place-10 with ideal clocks. A count on the same database: 4,062 hold endpoints under 5 ps at FF, 2,517 data pins and 1,538 scan inputs, 1,534 of these under -20 ps. So the stage's time now lies in the hold repair and in the setup repair of paths into clocks that the tree puts early.

Two placement changes aimed at those were run beside cts-14 from a copy of the scripts (not committed):

- place-11 gave the placement's repairs the leads of the built tree as ideal clock latencies on the pins: -50 ps at the SRAM clock pins, -130 ps at the SRAMs' clock gates and -90 ps at the other 129 clock gates (figures read off cts-14). With the SRAM figures alone, a probe of place-10 read -74.5 ps. Placement took 38 min and ended at -12.5 ps and -0.13 ns against the latencies; its tree with the wire cuts (cts-15; 49, 5 and 0 repeaters) read -166.4 ps, -29.6 ns and hold -130.7 ps at SS and -89.6 ps at FF after the tree, no better than cts-14 on the worst paths.
- place-12 also stitched the scan chains by clock gate: the flops of each gate (131 groups with the ungated ones of each clock) kept together, the groups in the hilbert order of their centres, so that neighbours on a chain share their clock. Placement took 40 min and ended at -18.9 ps and -0.60 ns against the latencies. Its tree with the wire cuts (cts-16) read -164.7 ps, -43.3 ns and hold -89.4 ps at SS and -62.7 ps at FF after the tree: against cts-15, which differs from it only in the chains, hold after the tree was 41 ps better at SS and 27 ps better at FF, and setup TNS 13.7 ns worse. Its repairs were stopped with the session, so the stage's time and end figures with the grouped chains are not known.

Neither trial went into the flow: place-11 gave nothing on the worst paths, and place-12's gain in hold after the tree has no measured end of the stage behind it.
