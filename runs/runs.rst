Runs
====

Each run that decided something has a record beside this table. ``runs/signoff.csv`` holds the main figures of the last whole sign-off run, written by ``signoff run --record`` (``RECORD=1 make signoff``), and the sign-off command's record check compares later runs with it. Timing is at SS with 5% OCV and the 28 ps setup uncertainty, and hold at FF; an empty cell means the stage was not reached or the figure not taken. From cts-1 on, every run is at the frozen outline, W = 268.974 um.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-synth-lanes2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20,582
     - ``trial_synthesis.rst``
   * - trial-synth-lanes1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 19,296
     - ``trial_synthesis.rst``
   * - place-1
     - placement, W = 280 um
     - -1,757
     - -3,496
     - 
     - 
     - 
     - 25,156
     - ``placement.rst``
   * - place-2
     - placement, W = 280 um
     - -3.0
     - -0.013
     - 
     - 
     - 
     - 14,730
     - ``placement.rst``
   * - cts-1
     - clock tree, repair over every endpoint
     - -34.0
     - -1.78
     - 4.6
     - 
     - 
     - 16,855
     - ``clock_tree.rst``
   * - cts-2
     - clock tree, repair over the worst 20%
     - -105.2
     - -19.9
     - -64.0
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-3
     - clock tree with scan-enable tree and clock-driver sizing
     - -97.9
     - -18.2
     - 2.6
     - 
     - 
     - 16,920
     - ``clock_tree.rst``
   * - grt-1
     - global route of cts-3, slew and load repair
     - -435.1
     - -240.2
     - -270.9
     - 0
     - 
     - 
     - ``routing.rst``
   * - route-1
     - detailed route stopped at cost-bank pins off the M4 tracks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``routing.rst``
   * - place-3
     - placement, bank pins on M4 tracks
     - -28.1
     - -0.80
     - 
     - 
     - 
     - 
     - ``routing.rst``
   * - cts-4
     - clock tree of place-3, setup repair bounded to 500 moves
     - -98.8
     - -30.6
     - -96.2
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - grt-2
     - global route of cts-4, slew and load repair
     - -415.2
     - -255.2
     - -204.9
     - 0
     - 
     - 
     - ``routing.rst``
   * - route-3
     - detailed route of grt-2, fill, GDS, whole sign-off (extracted)
     - -455.2
     - -262.1
     - -200.8
     - 0
     - 2 (router)
     - 17,091
     - ``first_pass.rst``
   * - place-4
     - placement, statistics memories in the arm's east part
     - -3.3
     - -0.019
     - 
     - 
     - 
     - 
     - ``macro_placement.rst``
   * - cts-5
     - clock tree of place-4
     - -32.2
     - -1.96
     - 4.7
     - 
     - 
     - 
     - ``macro_placement.rst``
   * - grt-3
     - global route of cts-5, slew and load repair
     - -83.3
     - -32.5
     - -9.8
     - 0
     - 
     - 
     - ``macro_placement.rst``
   * - grt-4
     - global route of cts-5, slew, load, setup and hold repair
     - -51.8
     - -10.8
     - 4.5
     - 0
     - 
     - 
     - ``macro_placement.rst``
   * - route-4
     - detailed route of grt-4, fill, GDS, whole sign-off (extracted)
     - -58.1
     - -7.9
     - -6.6
     - 0
     - 0
     - 17,007
     - ``macro_placement.rst``
   * - sizing-1
     - trial to global route, scan flops sizable
     - -60.9
     - -5.4
     - 3.9
     - 0
     - 
     - 
     - ``scan_flop_sizing.rst``
   * - eco-1
     - repair with new cells on route-4's routed database; route stopped
     - -14.3 (estimate)
     - -0.15
     - 5.0
     - 
     - 
     - 
     - ``eco.rst``
   * - place-5
     - new grid, scan flops sizable
     - -24.2
     - -1.24
     - 
     - 
     - 
     - 
     - ``closure.rst``
   * - cts-6a
     - clock tree of place-5, gate clones, SRAMs a buffer below a leaf
     - -90.1
     - -19.2
     - 4.0
     - 
     - 
     - 
     - ``closure.rst``
   * - cts-7
     - clock tree of place-5, gate clones, SRAMs moved up the tree
     - -32.7
     - -4.0
     - 4.9
     - 
     - 
     - 
     - ``closure.rst``
   * - grt-5
     - global route of cts-7, slew, load, setup and hold repair
     - -35.3
     - -6.8
     - 5.0
     - 0
     - 
     - 
     - ``closure.rst``
   * - route-5
     - detailed route of grt-5, post-route swaps, fill, GDS, whole sign-off (extracted)
     - 0.1
     - 0.0
     - -13.4
     - 0
     - 0
     - 17,319
     - ``closure.rst``
   * - route-5e
     - route-5's detailed route, post-route repairs with new cells, their route, swaps, hold swaps, fill, GDS, release run of the whole sign-off (extracted)
     - 0.18
     - 0.0
     - 0.54
     - 0
     - 0
     - 17,384
     - ``closure.rst``, ``release.rst``
   * - route-5f
     - route-5's detailed route, post-route repairs with the clock wire cuts, their route, swaps, hold swaps, fill, GDS, whole sign-off (extracted; OPEN on two slew pins)
     - 0.87
     - 0.0
     - 0.73
     - 0
     - 0
     - 17,402
     - ``closure.rst``
   * - route-5g
     - route-5's detailed route, post-route repairs with the clock wire cuts and a 10% data slew margin, their route, swaps, hold swaps, fill, GDS, whole sign-off (extracted; PASS)
     - 1.26
     - 0.0
     - 1.41
     - 0
     - 0
     - 17,404
     - ``closure.rst``, ``release.rst``
   * - place-6a
     - placement of commit ``7e74aeb`` (SRAM clock gates on the granted enable), 12 threads
     - -6.9
     - -0.06
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-8
     - clock tree of place-6a with the SRAM gates; stopped in setup repair at -65.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - place-6
     - placement of commit ``f5dd97e`` (bank clock enables, statistics copy), 12 threads, 30 min
     - 0.6
     - 0.0
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-9
     - clock tree of place-6, the stage's settings, 62 min
     - -11.7
     - -0.14
     - 4.6
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-9-ni
     - clock tree of place-6 with ``-no_insertion_delay``; stopped in setup repair at -40.4 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - grt-9
     - global route of cts-9 (no overflow, 949,527 um), repair on the routed estimates, 44 min on eight cores beside CI
     - -49.6
     - -3.24
     - 4.7
     - 0
     - 
     - 
     - ``clock_tree.rst``
   * - route-6
     - detailed route of grt-9 (1 h 34 min, 37,910 violations to 0 in 8 iterations), swaps on its extraction (``5_3_eco``); the repairs read -0.1 ps and hold +6.0 ps at FF on their estimates with 696 cells added; power check 51.4 mW on ``5_3_eco``
     - -37.9
     - -0.15
     - -7.4
     - 
     - 0
     - 
     - ``power.rst``
   * - place-7
     - placement from an empty ``build/`` with the stages to the clock tree as at commit ``cca4062`` (synthesis 5 min, floorplan 1 min, placement 15 min, 12 threads, machine otherwise idle)
     - 0.6
     - 0.0
     - 
     - 
     - 
     - 
     - ``eco.rst``
   * - cts-10
     - clock tree of place-7, 27 min; the same figures and cell count (123,983) as cts-9, with the SRAM buffers' one-move climb of commit ``0602341``
     - -11.7
     - -0.14
     - 4.6
     - 
     - 
     - 
     - ``eco.rst``
   * - grt-10
     - global route of cts-10 with the clock network's slew repairs on its estimates (``5_0_clock``: 3 drivers upsized, 26 repeaters on 13 nets, 4 buffers moved, 3 register clock pins buffered, 8 min), then a second global route (no overflow, 951,140 um) and repair on its estimates: setup bounded (-55.9 ps), hold to 5 ps (483 buffers), 1,834 cells to SLVT in 5 rounds of swaps, 65 buffers before short hold endpoints; 30 min
     - -32.8
     - -0.40
     - -1.2
     - 0
     - 
     - 
     - ``eco.rst``
   * - route-7
     - detailed route of grt-10 (1 h 12 min, 38,233 violations to 0 in 8 iterations, peak 41.8 GB); swaps on its extraction (``5_3_eco``, 339 cells to SLVT) took setup from -41.6 ps to +0.1 ps; 38 data pins over 320 ps (worst 333.9 ps) and an SRAM clock net at 151.0 ps called for the repairs, which added 697 cells and read +0.1 ps, hold +6.0 ps at FF and that net at 85.3 ps on their estimates; their full route was running when this row was written
     - +0.1
     - 0.0
     - -5.2
     - 
     - 0
     - 
     - ``eco.rst``
   * - place-8
     - placement of the build from an empty ``build/`` at commit ``6574572`` in a clean clone (``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=14``, 12 threads; synthesis 5 min, floorplan 1 min, placement 16 min, with CI running beside it); the same figures and cell count as place-7
     - 0.6
     - 0.0
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - cts-11
     - clock tree of place-8, 26 min; cts-10's figures and cell count (123,983) exactly
     - -11.7
     - -0.14
     - 4.6
     - 
     - 
     - 
     - ``release.rst``
   * - grt-11
     - ``5_0_clock`` (4.5 min, the same repairs as grt-10) and the global-route stage (31 min) of cts-11; grt-10's figures and cell count (124,944) exactly
     - -32.8
     - -0.40
     - -1.2
     - 0
     - 
     - 
     - ``release.rst``
   * - route-8
     - detailed route of grt-11 (1 h 20 min, route-7's violation counts to 0), ``5_3_eco`` and ``5_4_eco_repair`` with route-7's figures (697 cells added), the repairs' full route (1 h 19 min, 38,282 violations to 0, peak 40.6 GB), swaps (+0.2 ps, hold +1.4 ps at FF) and 89 hold swaps (hold +5.8 ps at FF on the flow's extraction), 125,641 cells; GDS 4 h 21 min after the start; sign-off run (``RECORD=1``): SIGNOFF FAIL, 26 groups passed, ``clocks`` failed on the ``clk`` port skew (72.8 ps at SS against 47.15 ps); setup +0.163 ps, hold +5.78 ps, power 51.80 mW
     - +0.2
     - 0.0
     - +5.8
     - 
     - 0
     - 
     - ``release.rst``
   * - grt-12
     - ``5_0_clock`` of cts-11 with three rounds of clock repairs and the register tree's root hung on ``delaynet_41_clk`` through a buffer (port registers within 40.6 ps of their mean on the estimates), 9 min, and the global-route stage, 32 min; 124,746 cells (commit ``54eb1f9``)
     - -10.4
     - -0.04
     - -0.9
     - 0
     - 
     - 
     - ``release.rst``
   * - route-9
     - detailed route of grt-12 (1 h 43 min to 0 violations), swaps (+0.2 ps), repairs (needed: data slew at 107%, an SRAM clock pin at 74.4 ps), their full route (1 h 42 min to 0, peak 40.9 GB), swaps (+0.8 ps) and 127 hold swaps, 125,424 cells; sign-off run (``RECORD=1``, commit ``9a24285``): SIGNOFF PASS, 28 groups; port skew 45.8 ps against 47.15 ps, setup +0.772 ps, hold +5.438 ps, power 51.77 mW
     - +0.8
     - 0.0
     - +5.4
     - 
     - 0
     - 
     - ``release.rst``
   * - place-9
     - synthesis, floorplan and placement of commit ``4aeddde`` (the register port's change of ``3d00b25`` and the flow changes of ``4aeddde``) from an empty ``build/``, 12 threads, beside bench runs: 110,977 cells after synthesis (109,859 for the RTL before it on the same tools), synthesis 12 min, placement 42 min; SLVT 9.5%, 55.2% of the L; early sign-off 5/5, floorplan 14/14, layout 3/3, scan shift 16/16, four-state 12/12 on the synthesized netlist; gatesim 24/24, equiv 6/6 and crossings 8/8 with this database as the configuration's ``files.odb``
     - -1.0
     - 0.0
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - cts-12
     - clock tree of place-9, 1 h 46 min (cts-11: 26 min): 4_1_tree read -157.0 ps and -46.5 ns with 1,173 endpoints failing, the bounded setup repair ran about 670 iterations, the hold repair added 8,821 buffers (worst -103.6 ps at a scan input at the start); 125,678 cells
     - -22.3
     - -1.28
     - +4.8
     - 
     - 
     - 
     - ``release.rst``
   * - grt-13
     - ``5_0_clock`` of cts-12 (three rounds of clock repairs: 39, 8 and 1 repeaters; the register tree's root on ``delaynet_41_clk`` through ``grt_balbuf``, port registers within 36.5 ps of their mean; ``delaynet_40_clk`` at 67.7 ps after the stage), 22 min, and the global-route stage with data slew repaired to 20% under the limit and data nets to 40 loads (341 buffers), 43 min; 126,950 cells (commit ``4aeddde``)
     - -24.9
     - -0.56
     - -1.1
     - 0
     - 
     - 
     - ``release.rst``
   * - place-10
     - synthesis, floorplan and placement of commit ``7cf28a9`` from an empty ``build/`` (the build folder of route-10 was lost), 12 threads: place-9's figures and cell counts exactly; synthesis 12 min, floorplan and placement 47 min
     - -1.0
     - 0.0
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-13
     - clock tree of place-10 with the script of ``7cf28a9``: ``4_1_tree`` as cts-12 (-157.0 ps, -46.5 ns, hold -104.6 ps at FF); setup repair to -37.4 ps at iteration 644; stopped in its hold repair at 8,229 buffers
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-14
     - clock tree of place-10 with the clock wire cuts on the placement estimates (commit ``4c28129``), run by hand, 1 h 36 min: ``4_1_tree`` -132.3 ps, -33.4 ns, hold -61.8 ps at FF; 7,683 hold buffers; 124,510 cells
     - -16.9
     - -1.31
     - +4.7
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - place-11
     - placement of place-10's floorplan with the built tree's leads as ideal latencies on the SRAM clock pins (-50 ps), the SRAMs' gates (-130 ps) and the other clock gates (-90 ps), a trial not committed, 38 min; figures against those latencies
     - -12.5
     - -0.13
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-15
     - clock tree of place-11 with the wire cuts: ``4_1_tree`` -166.4 ps, -29.6 ns, hold -130.7 ps at SS and -89.6 ps at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - place-12
     - place-11 with the scan chains stitched by clock gate (131 groups), a trial not committed, 40 min; figures against the latencies
     - -18.9
     - -0.60
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - cts-16
     - clock tree of place-12 with the wire cuts, first step only (``4_1_tree``): -164.7 ps, -43.3 ns, hold -89.4 ps at SS and -62.7 ps at FF; its repairs were stopped with the session
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst``
   * - grt-14
     - ``5_0_clock`` of cts-14 (three rounds of clock repairs: 4, 2 and 0 clock nets over 55 ps; the register tree's root on ``delaynet_41_clk`` through ``grt_balbuf``, port registers within 34.5 ps of their mean at SS), 20 min, and the global-route stage (345 buffers for data slew and loads, 451 hold buffers, 3,352 cells to SLVT), 45 min; 125,409 cells (route-11, commit ``4c28129``)
     - -24.7
     - -0.08
     - -0.2
     - 0
     - 
     - 
     - ``release.rst``
   * - route-11
     - detailed route of grt-14, 12 threads: iteration 0 in 58 min with 37,827 violations, iteration 1 in 70 min with 5,208; stopped with the session in iteration 2, so no GDS and no sign-off
     - 
     - 
     - 
     - 
     - 5,208
     - 
     - ``release.rst``
   * - place-13
     - synthesis (110,948 cells), floorplan and placement of commit ``a45c2ff`` from an empty stage chain, 12 threads: 0 setup violations at placement, SLVT 12.3%; synthesis 10 min, floorplan and placement 35 min; gatesim 24/24, equiv 6/6 and crossings 9/9 on its placed database
     - +0.5
     - 0.0
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - cts-17
     - clock tree of place-13 with the wire cuts (16, 3 and 1 clock nets over 45 ps in the three rounds, 10 register clock pins buffered): ``4_1_tree`` -192.7 ps, -13.8 ns, hold -82.2 ps at SS and -58.8 ps at FF; setup repair to -30.0 ps; 9,523 hold buffers; 124,809 cells; 1 h 9 min
     - -30.3
     - -1.83
     - +4.9
     - 
     - 
     - 
     - ``release.rst``
   * - grt-15
     - ``5_0_clock`` of cts-17 (4, 2 and 0 clock nets over 55 ps in the three rounds; the register tree's root on ``delaynet_49_clk`` through ``grt_balbuf``, port registers expected within 35.6 ps of their mean), 17 min, and the global-route stage (314 buffers for data slew and loads, setup repair to -57.1 ps and -10.1 ns, 609 hold buffers, 2,747 cells to SLVT), 28 min; 125,822 cells (route-12, commit ``a45c2ff``)
     - -37.7
     - -1.08
     - +0.4
     - 0
     - 
     - 
     - ``release.rst``
   * - route-12
     - detailed route of grt-15, 12 threads, 3 h 01 min (violations 37,380, 5,453, 4,017, 119, 4, 0; peak 42.5 GB; 754,815 um of wire); ``5_3_eco`` on its extraction: -45.5 ps, -1.11 ns, hold +4.7 ps at SS and -5.5 ps at FF, then 391 cells to SLVT in six rounds to -10.9 ps and -0.02 ns, SLVT 16.0%, 8 min; ``5_4_eco_repair`` (needed for setup and a data pin at 114% of its slew limit, 118 slew violations): 39 slew buffers, 2 setup buffers, 693 hold buffers, 1,452 nets to route again, 126,556 cells, on its estimates setup 0.0 ps, hold +10.3 ps at SS and +6.0 ps at FF, no slew violation, 10 min; the repairs' full route was started and stopped with the session, and the build folder was lost with the machine
     - 0.0
     - 0.0
     - +6.0
     - 
     - 0
     - 
     - ``release.rst``
   * - route-13
     - route-12's chain built again from an empty ``build/`` at commit ``f28bf4b`` (same RTL, constraints and flow), 12 threads: synthesis, placement, clock tree, ``5_0_clock`` and global route with route-12's figures and cell counts (11, 35, 66, 17 and 31 min); detailed route 0 violations (37,380, 5,453, 4,017, 119, 4, 0; 754,815 um of wire), as route-12; ``5_3_eco`` as route-12's, -10.9 ps and -0.02 ns after its swaps, hold -5.5 ps at FF; ``5_4_eco_repair`` as route-12's (126,556 cells, on its estimates setup 0.0 ps, hold +6.0 ps at FF); stopped at the start of the repairs' full route
     - 0.0
     - 0.0
     - +6.0
     - 0
     - 0
     - 
     - ``release.rst``
   * - route-14
     - route-12's chain built a third time from an empty ``build/`` (the machine was replaced with its build cache), the sources of commit ``f28bf4b``, 12 threads, 2026-12-31: every stage to ``5_4_eco_repair`` with route-13's figures and cell counts (synthesis 10 min, placement 32 min, clock tree 68 min, ``5_0_clock`` 17 min, global route 30 min, detailed route 3 h 23 min with 0 violations and 754,815 um, ``5_3_eco`` and ``5_4_eco_repair`` 16 min); ``5_4_eco_repair`` packed into ``checkpoints/arno_sda_5_4_eco_repair.tar.xz``; the repairs' full route not run
     - 0.0
     - 0.0
     - +6.0
     - 0
     - 0
     - 
     - ``release.rst``
