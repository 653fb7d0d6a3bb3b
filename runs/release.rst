Releases
========

Release 1.1 (route-5g) is the current release. route-12, route-13 and route-14, the builds of the present RTL (commit ``a45c2ff``), are not finished, and route-10 and route-11 were builds of the RTL of commit ``3d00b25``. route-8, the Release 1.2 candidate, was built from an empty ``build/`` at commit ``6574572`` and its sign-off failed only on the ``clk`` port skew. route-9 rebuilds route-8 from ``5_0_clock`` on, with the register tree balanced against the port registers, and its sign-off run (``RECORD=1``) passed every group. Release 1.0 (route-5e, commit ``d2c2dd1``) came before it. route-5f, the layout that the chain built from commit ``a66e61c`` to ``8ac209d`` (``runs/closure.rst``), passed the project's clock-tree check, but its sign-off run was open on two data pins over Liberty's slew limit, so it was not released.

Layout of the present RTL (route-12 to route-14, not finished)
--------------------------------------------------------------

Commit ``a45c2ff`` changed the register port again (``runs/rtl_freeze.rst``), so route-11 was stopped and the chain was built anew from synthesis with ``make gds NUM_CORES=12`` on 2026-12-29, with the flow of commit ``4c28129``. The stages ran with the project's sign-off of sources and a CI run in a clean clone beside them at nice 5 and 10, which changes their times but not their results at the fixed 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 16:24 to 16:33
     - 110,948 cells, 14,067 flip-flops, 19,935 um2
   * - floorplan and placement (place-13)
     - to 17:08
     - no setup violation at placement, SLVT 12.3%
   * - clock tree (cts-17)
     - to 18:13
     - ``4_1_tree`` -192.7 ps and -13.8 ns, then -30.3 ps, -1.83 ns, hold +12.4 ps at SS and +4.9 ps at FF, 9,523 hold buffers
   * - ``5_0_clock``
     - to 18:30
     - port registers expected within 35.6 ps of their mean, no clock net over 55 ps after three rounds
   * - global route (grt-15)
     - to 18:59
     - no overflow, -37.7 ps, -1.08 ns, hold +3.5 ps at SS and +0.4 ps at FF, 125,822 cells
   * - detailed route
     - from 19:00
     - stopped with the session of 2026-12-29
   * - detailed route, again from ``5_1_grt`` (``make gds NUM_CORES=12`` on 2026-12-30, the cached stage databases found up to date by their content stamps)
     - 01:06 to 04:31
     - 0 violations after five iterations (37,380, 5,453, 4,017, 119, 4), 3 h 01 min of routing, peak 42.5 GB
   * - ``5_3_eco``
     - to 04:39
     - extracted: -45.5 ps, -1.11 ns, hold +4.7 ps at SS and -5.5 ps at FF; after 391 cells to SLVT: -10.9 ps, -0.02 ns, SLVT 16.0%
   * - ``5_4_eco_repair``
     - to 04:49
     - needed for setup and for a data pin at 114% of its slew limit; 39 slew buffers, 2 setup buffers, 693 hold buffers, 126,556 cells; on its estimates setup 0.0 ps, hold +10.3 ps at SS and +6.0 ps at FF, no slew violation
   * - the repairs' full route (``5_5_eco_route``)
     - from 04:49
     - not finished in the session

Against cts-14 and grt-14 (route-11, the RTL before ``a45c2ff``), the clock tree took 1 h 9 min instead of 1 h 36 min and started from a smaller TNS (-13.8 ns against -33.4 ns), but its setup repair ended 13.4 ps worse, and the global-route stage ended at -37.7 ps against -24.7 ps. The stage's report (``5_1_setup.rpt``) puts four of the five worst paths on one start, ``u_split_evaluator.slot_state[94]``, into ``slot_wait``. The worst (-37.7 ps at SS) is launched at 421.5 ps through the clock gate of ``window[3]`` and two buffer levels after it, and captured at 314.9 ps on a leaf of the register tree, so 106.6 ps of skew stand against it. Its launching flip-flop is an SDFHx1 whose QN drives 8 loads at 105.6 ps of slew (103.5 ps from clock to output). The fifth runs from ``r_address[6]`` into ``lane[3].shifted[3]``. On the routed database's extraction (``5_3_eco``) the worst path, at -45.5 ps, runs from ``buffer[3].location[1]`` into ``lane[1].shifted[3]``, gate branch against gate branch as at global route; the threshold-voltage swaps took setup to -10.9 ps and the repairs to 0.0 ps on their estimates, which the repairs' full route and the sign-off's extraction have still to confirm. Sign-off of the repaired netlist (``5_4_eco_repair``, a copy of the configuration naming it as ``files.odb``, 2026-12-30): gatesim 24 of 24, equiv 6 of 6, crossings 9 of 9. Its only later changes are the route of the repairs, threshold-voltage swaps and fill, so this is the netlist that the final layout will hold up to cells' flavors; the bench on the final netlist has still to run in the sign-off run. Sign-off of the placed database (place-13, a copy of the configuration naming it as ``files.odb``): gatesim 24 of 24, equiv 6 of 6, crossings 9 of 9, the last with the new entry for ``rst_n`` into the register port printed as listed and not verified.

The failing paths of grt-15 were read again with ``scripts/register_tree_shift.tcl`` on its database (2026-12-30, the global route's estimates, ``PARASITICS=global_routing``), which gives the stage's figures (-37.7 ps, -1,082 ps, hold +3.5 ps at SS and +0.4 ps at FF), and ``scripts/failing_skew.py`` on its report: 99 failing endpoints, every one launched by a register under a clock gate, and launched on average 78.5 ps after its capture (clock arrivals of about 390 to 421 ps against 309 to 345 ps). 29 of them are captured on the register tree, which ``5_0_clock`` hangs through ``grt_balbuf``; the rest are captured under other clock gates that hang higher in the tree, such as ``lane[3]`` (312 ps) against ``u_gate_r``'s clone (397 ps). By gate: ``window[3]`` 28, ``u_gate_r``'s first clone 27, ``buffer[3]`` 8, the second clone of ``u_gate_r`` 8, ``buffer[4]`` 6. So the miss is one of clock skew between gate branches, not of long logic alone. The same script on the placement estimates (its default) reads -7.3 ps with 4 failing endpoints, all from ``window[2]`` into ``slot_wait`` on the register tree, and then moves the register tree's root later by one, two and three BUFx16f: +2.9 ps with one (hold at FF from -3.3 to +0.1 ps), +2.6 ps with two, -17.5 ps with three. It does not judge the ``clk`` port skew, and ``5_0_clock``'s own trials of a later root (``delaynet_50_clk`` through a buffer: port registers within 56.5 ps of their mean, against the 47.15 ps limit) say that one buffer more would fail it. No change was made from this.

route-12's build folder did not survive: on 2026-12-30 the machine came back without it, so nothing of route-12 could be carried on, and its repairs' route was never finished. route-13 is the same chain built again from an empty ``build/`` at commit ``f28bf4b``, with ``make gds NUM_CORES=12`` started at 15:30 in the checkout, nothing else running beside it. Nothing in ``rtl/``, ``constraints/``, ``flow/`` or the Makefile changed between ``a45c2ff`` (``4c28129`` for the flow) and that commit. Every stage that finished gave route-12's figures and cell counts:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result, the same as route-12's
   * - synthesis
     - 15:30 to 15:41
     - 19,935 um2
   * - floorplan and placement
     - to 16:16
     - SLVT 12.3%
   * - clock tree
     - to 17:22
     - ``4_1_tree`` -192.7 ps, hold -82.2 ps at SS and -58.8 ps at FF; 9,523 hold buffers; -30.3 ps, -1.83 ns, hold +12.4 ps at SS and +4.9 ps at FF, 124,809 cells
   * - ``5_0_clock``
     - to 17:39
     - port registers within 35.6 ps of their mean at SS after the stage
   * - global route
     - to 18:10
     - -37.7 ps, -1.08 ns, hold +3.5 ps at SS and +0.4 ps at FF, 125,822 cells
   * - detailed route
     - 18:10 to 21:48
     - 0 violations after five iterations (37,380, 5,453, 4,017, 119, 4), 754,815 um of wire, peak 41,974 MB by the router's count; 3 h 26 min of router time with pin access
   * - ``5_3_eco``
     - to 21:56
     - extracted -45.5 ps before the swaps (as route-12), then -10.9 ps, -0.02 ns, hold +4.7 ps at SS and -5.5 ps at FF, SLVT 16.0%
   * - ``5_4_eco_repair``
     - to 22:02
     - needed, as on route-12 (118 slew violations); 39 slew buffers, 2 setup buffers, 693 hold buffers, 1,452 nets to route again, 126,556 cells; on its estimates setup 0.0 ps, hold +10.3 ps at SS and +6.0 ps at FF

The repairs' full route (``5_5_eco_route``) had started when the build was stopped at 22:03 to end the session. So route-13 has no repairs' route, no GDS and no sign-off. ``make gds NUM_CORES=12`` goes on from ``5_4_eco_repair`` where the build folder survives; what is left is a full route of the repairs of about 3 h, 30 min of last stages and the sign-off run of about an hour.

route-13's build folder did not survive either: on 2026-12-31 the machine came back with an empty ``/var/cache``. route-14 is the same chain built a third time from an empty ``build/``, ``make gds NUM_CORES=12`` started at 06:27 in the checkout at commit ``a8f714e`` (the sources of ``f28bf4b``), nothing else running beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result, the same as route-12's and route-13's
   * - synthesis
     - 06:27 to 06:37
     - 19,935 um2
   * - floorplan and placement
     - to 07:09
     - SLVT 12.3%
   * - clock tree
     - to 08:17
     - ``4_1_tree`` -192.7 ps; 9,523 hold buffers; -30.3 ps, -1.83 ns, hold +12.4 ps at SS and +4.9 ps at FF, 124,809 cells
   * - ``5_0_clock``
     - to 08:34
     - the stage's database, 124.7 MB
   * - global route
     - to 09:04
     - -37.7 ps, -1.08 ns, hold +3.5 ps at SS and +0.4 ps at FF, 125,822 cells
   * - detailed route
     - 09:04 to 12:27
     - 0 violations after five iterations (37,380, 5,453, 4,017, 119, 4), 754,815 um of wire, peak 42,103 MB by the router's count, 3 h 12 min elapsed in the router
   * - ``5_3_eco``
     - to 12:34
     - extracted -45.5 ps, -1.11 ns, hold +4.7 ps at SS and -5.5 ps at FF; after the swaps -10.9 ps, -0.02 ns, SLVT 16.0%
   * - ``5_4_eco_repair``
     - to 12:43
     - needed (setup -10.9 ps, a pin at 114% of its slew limit, 118 slew violations); 734 cells added, 1 resized; on its estimates setup 0.0 ps, hold +10.3 ps at SS and +6.0 ps at FF, no slew violation

The three builds show that the chain to ``5_4_eco_repair`` takes about six and a half hours on this machine, and the rest with the sign-off run about five more, so no working session holds a chain from an empty ``build/``; twice the machine was replaced with its build cache between sessions. route-14's ``5_4_eco_repair`` is therefore packed by ``make checkpoint`` into ``checkpoints/arno_sda_5_4_eco_repair.tar.xz`` (29.8 MB, with the synthesized netlist, the placed database, the scan chains, the stamps, reports and logs), and ``make restore`` puts it into an empty ``build/`` with its source hashes checked against the tree. ``make restore`` of it into a build folder of another name gave a ``5_4_eco_repair.odb`` equal byte for byte to route-14's, ``make -n gds`` there planned the repairs' route as its first stage, and with one line added to ``flow/cts.tcl`` the source check failed (``flow/cts.tcl: FAILED``) until the line was taken out. The repairs' full route, the last stages and the sign-off run of route-14 start from it; none of them ran in the session of 2026-12-31.

Layout of the RTL of commit 3d00b25 (route-10 and route-11, not finished)
-------------------------------------------------------------------------

route-9 is built from the RTL before commit ``3d00b25``, which changed the register port so that a write open when ``rst_n`` falls is kept (``runs/rtl_freeze.rst``). So it is not a layout of the present RTL, and Release 1.2 needs a new build of it. route-10 is that build: ``make cts`` and then ``make gds`` (``NUM_CORES=12``, 12 threads in every stage) from an empty ``build/`` in the checkout, with the content of commit ``4aeddde``. That commit also changes two stages of the flow, each aimed at one cause of route-8's and route-9's second full detailed route:

- The global-route stage repairs data slew to 20% under Liberty's limit, where it had 10%, and data nets to 40 loads. route-8 and route-9 left the first route with a data pin at 104% and 107% of the limit, and route-7's two worst data nets were placement buffers' nets of 78 and 82 loads that read 1.3 and 1.7 times slower on extraction than on the global route's estimates (``runs/eco.rst``).
- The clock repairs give a buffer that a move left over the limit a repeater in front of it, instead of moving it midway again. route-9's SRAM clock driver on ``delaynet_40_clk`` was moved in every round and ended at 73.3 ps at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 12 min
     - 110,977 cells, 16,053 of them SLVT (the RTL before ``3d00b25``, synthesized again on this machine: 109,859 cells, 20,508 SLVT)
   * - floorplan and placement (place-9)
     - 44 min
     - -1.0 ps, SLVT 9.5% of 112,354 cells
   * - clock tree (cts-12)
     - 1 h 46 min
     - -22.3 ps, -1.28 ns, hold +6.2 ps at SS and +4.8 ps at FF, 125,678 cells (cts-11: -11.7 ps, 26 min)
   * - clock repairs and balance (``5_0_clock``)
     - 22 min
     - three rounds: 39, 8 and 1 repeaters, the SRAM clock drivers of banks 0 to 2 and 4 to 7 and of both statistics memories behind repeaters; the register tree's root hung on ``delaynet_41_clk`` through ``grt_balbuf``, port registers within 36.5 ps of their mean at SS on the estimates (route-9: 40.6 ps); ``delaynet_40_clk`` at 67.7 ps after the stage (route-9: 96.6 ps)
   * - global route and repair (``5_1_grt``)
     - 43 min
     - no overflow, 967,134 um; on the first route's estimates -127.5 ps and -32.4 ns; slew and fanout repair 341 buffers on 231 nets, bounded setup repair to -47.5 ps, 737 hold buffers, 3,690 cells to SLVT in 9 rounds of swaps, 121 buffers before short hold endpoints; the stage's report -24.9 ps, -0.56 ns, hold +5.7 ps at SS and -1.1 ps at FF, SLVT 15.6%, 126,950 cells (grt-12: -10.4 ps, -0.04 ns, 124,746 cells)
   * - detailed route (``5_2_route``)
     - started at 22:06
     - still running when the session ended

The clock tree took four times as long as cts-11 and ended 10.6 ps worse. After the register port's small change ABC put 4,455 fewer cells on SLVT and 5,910 more on RVT (most of them XNOR2, OA21, AO21 and MAJ cells), 1,118 cells and 132 um2 more in all; both netlists are from the same tools on this machine. ABC's delay target is not the lever: the synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 850 instead of 943 gave a netlist identical to the byte (2026-12-29), since the flow's ABC script maps with ``&nf`` and ``&if`` and does not read it. A probe of the rebuilt tree found the stage's own cause, a register-tree wire of 94 um at 187 ps of slew, which ``flow/cts.tcl`` now cuts before its repairs (``runs/clock_tree.rst``, section "Clock wire cuts before the repairs").

In ``5_0_clock`` the last repeater, ``grt2_clkrep_7`` in front of the two statistics memories' clock drivers, still read 83.0 ps at its input in the third round, and no repeater could be placed before it: ``clock_midpoint`` searches only the straight line from the net's driver, about 100 um away, and every point on it lies in a macro's halo or off the rows. Commit ``7cf28a9`` adds a search along the two L-shaped paths. A probe of ``5_0_clock`` with it on cts-12's database (4 threads, run by hand after route-10's ``5_1_grt`` was built) placed ``grt3_clkrep_1`` at (111.9, 71.7) um for that driver, left no clock net over 55 ps after the stage and put the port registers within 32.0 ps of their mean at SS; it was not in route-10's build.

The build was still in its detailed route when this record was written (see the table), so route-10 has no detailed route, no GDS and no sign-off here. Its first figures are in ``runs/runs.rst`` (place-9, cts-12 and the rows after them). The present RTL passed the sign-off groups that do not need a layout: lock, design, bench 16/16 with the locked bench's restored check, coverage and mutants at commit ``3d00b25``, and, with place-9's database named as the configuration's ``files.odb``, gatesim 24/24, equiv 6/6 and crossings 8/8 (``tb/pending`` keeps gatesim until a routed netlist exists).

The detailed route was stopped with the session, and the build folder did not survive it. On 2026-12-29 the build was made again from an empty ``build/`` at commit ``7cf28a9`` (``make synth``, ``make place``, ``make gds``, ``NUM_CORES=12``): synthesis (12 min) and placement (47 min, place-10) gave place-9's figures and cell counts exactly, and the clock tree's first step gave cts-12's. That clock-tree stage (cts-13) was stopped in its hold repair for the stage of commit ``4c28129`` (cts-14), run by hand on place-10's database and taken into the build with its content stamp; ``make gds`` went on from ``5_0_clock``. The figures of that route (route-11) are in ``runs/runs.rst``. It was not finished in that session either: with the clock-tree stage at 1 h 36 min, the chain from an empty ``build/`` to the GDS takes about five hours and a half, and the sign-off run about an hour more.

Release 1.2 candidate (route-9)
-------------------------------

route-9 is the build of commit ``54eb1f9``: one run of ``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=14`` in the checkout, at 12 threads in every stage. Synthesis, floorplan, placement and the clock tree are route-8's (place-8 and cts-11), found up to date by their content stamps, since nothing they read changed; every stage from ``5_0_clock`` on was rebuilt, because that stage's script changed. It is not a release, since the stages before ``5_0_clock`` were carried over from route-8's build at commit ``6574572``.

What changed from route-8
~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on route-8's final database with the sign-off's SS parasitics read the late arrival of every ``clk`` register clock pin and walked each up its clock tree (an OpenROAD script run by hand, not committed). The 737 registers behind ``clkbuf_regs_0_clk``, the tree that the builder makes for ungated registers behind its delay chain ``delaybuf_35_clk`` to ``delaybuf_42_clk``, stood 43.7 ps above the mean of the 13,209 gated ones on average (+3.7 to +76.1 ps); the gated ones spread -55.7 to +46.3 ps about the mean. 57 of those ungated registers sit on port paths, and they are the late ones of the port skew: all 43 port registers more than 47.15 ps after the mean in that probe's measure were ungated, 24 of them under ``grt_clkrep_15``, 9 under ``grt_clkrep_18`` and 7 under ``grt_clkrep_17``. The repeaters of ``5_0_clock`` added about 5 ps on average to that side; the chain's length, set by the tree builder on placement estimates, was the main cause. The same read on the first global route's estimates of ``5_0_clock`` gave +44.8 ps for the ungated port registers before the repairs and +50.3 ps after.

``5_0_clock`` now:

- goes round its clock repairs while a clock pin reads over 55 ps on the incremental route's estimates, three rounds at most. On route-8 the SRAM clock drivers on ``delaynet_40_clk`` read under 55 ps on the first route's estimates and 192 ps once the stage's incremental route had run; only the repairs after detailed route caught them (151 ps on the extraction).
- then tries the register tree's root on the present chain net and on the two above it, straight and through a buffer of its own, each on the incremental route's estimates, and keeps the one that puts the port registers nearest their mean at SS.

Three forms of the balance were tried first on this build and stopped: one balanced before the repairs, after which the second round's repeater on the clock port's net, in front of the gated branch only, left the ungated registers 25.5 ps early; one matched the mean of all ungated registers to the gated ones' and kept the tree as it was at +13.3 ps, where the port registers stood within 40.9 ps of their mean on the estimates, set by gated ones; a third chose the tap on the port registers by arithmetic on the tap's arrival, with no buffer between, and kept the tree too (46.7 ps a whole stage up). The fourth form, with the trials on the route, is the one built. The runs of these forms are not in ``runs/runs.rst``; each was stopped at or after ``5_0_clock``. A fifth start stopped at once on a syntax slip in the script (commit ``54eb1f9`` fixed it).

Stage times
~~~~~~~~~~~

Times from the run's log (``make`` started at 00:40:38).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to clock tree
     - 0
     - route-8's (cts-11: -11.7 ps, 123,983 cells), up to date
   * - clock repairs and balance on the first global route (``5_0_clock``)
     - 9 min
     - three rounds of repairs: 3 drivers upsized, 30 repeaters on 17 nets, 11 buffers moved, 5 register clock pins buffered; the register tree's root hung on ``delaynet_41_clk`` through ``grt_balbuf`` (port registers within 40.6 ps of their mean on the estimates; 40.9 ps as it stood, 41.5 ps straight on ``delaynet_41_clk``); -85.2 ps, hold -16.1 ps at FF; ``delaynet_40_clk`` still at 96.6 ps after the stage
   * - global route and repair (``5_1_grt``)
     - 32 min
     - -10.4 ps, -0.04 ns, hold -0.9 ps at FF, 124,746 cells (route-8: -32.8 ps, -0.40 ns)
   * - detailed route (``5_2_route``)
     - 1 h 43 min
     - 38,097 and 5,333 violations after the first two iterations (33 and 34 min), then down to 0
   * - swaps on its extraction (``5_3_eco``)
     - 3.5 min
     - -13.2 to +0.2 ps, no negative slack left; hold -2.2 ps at SS, -7.9 ps at FF
   * - repairs (``5_4_eco_repair``)
     - 6 min
     - needed (a data pin at 107% of its slew limit, 42 pins over 95%; a clock pin at 74.4 ps, ``sram_clkdrv_u_stats_memory_slot_1__u_ram/A`` on ``delaynet_40_clk``, moved midway to its gate once more); +0.2 ps, hold +6.0 ps at FF, 20 pins over 95% of the slew limit and that pin at 74.4 ps on its estimates
   * - the repairs' full route (``5_5_eco_route``)
     - 1 h 42 min
     - 37,967, 5,342, 4,041, 115 and down to 0 violations; peak 40.9 GB
   * - swaps on its extraction (``5_6_eco``)
     - 4 min
     - -1.2 to +0.8 ps; hold +10.1 ps at SS, +3.7 ps at FF
   * - swaps for hold (``5_7_eco_hold``)
     - 9.5 min
     - 127 swaps in 3 rounds: hold +5.4 ps at FF, +12.1 ps at SS, setup +0.8 ps, on the flow's extraction; 125,424 cells
   * - fill, final database and GDS
     - 2 min
     - 
   * - from ``5_0_clock`` to the GDS
     - 4 h 30 min
     - 

The two detailed routes took 1 h 43 min and 1 h 42 min, against 1 h 20 min and 1 h 19 min on route-8 with the same threads and violation profile; nothing else was started beside them.

Sign-off
~~~~~~~~

The sign-off started at 05:10 after the GDS, in the checkout at commit ``9a24285``, with ``signoff/pending`` empty, and ended at 06:17: ``SIGNOFF PASS arno_sda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (record N/A: the run wrote its figures to ``runs/signoff.csv``, committed with this record). Every group passed: lock 3/3, size, structure, bench 16/16, design, placement, grid, crossings, coverage, equiv, gatesim 24/24, lvs, mutants, macros, parasitics, electrical 13/13, slack 36/36 (setup and hold in both modes at every corner), corners, drc, power, rtl, ir, clocks 16/16, constrained, sdc, routing and goals 4/4. Group times (s): routing 4,028, clocks, constrained and sdc about 3,496, ir 1,230, rtl 1,079, power 991, drc 946, macros 807, mutants 687.

Its figures: ``clk`` port skew 45.8 ps against 47.15 ps (route-8: 72.8 ps), power 51.77 mW on the workload against at most 66 mW (Release 1.1: 81.7 mW; clock network 9.05 mW, macros 19.97 mW), setup slack +0.772 ps and hold slack +5.438 ps (the worst of every corner and mode; the aim of 5 ps at FF met), ``clk`` latency 346.9 ps and skew 84.7 ps, worst clock-pin slew 47.3 ps, cell area 17,341 um2, 749,385 um of wire, 109,849 cells after synthesis.

The project's own checks in the same run: scan shift 16/16, four-state reset 12/12, layout 3/3 (SLVT 16.5%, 20,647 of 125,424; 59.5% of the L), floorplan 14/14, and the fault cases of the own checks 6/6 (``slvt_swap`` now leaves dont-touch instances and builds its bad database). ``scripts/check_clock_tree`` failed 6 of 12 (526 s): in both modes at every corner one clock-network pin is over 60 ps, ``sram_clkdrv_u_stats_memory_slot_1__u_ram/A`` on ``delaynet_40_clk``, 73.3 ps at SS, 71.6 ps at TT and 72.7 ps at FF (route-8: 64.8 ps at SS). That driver hangs on the delay chain about 100 um from it, where the clock-tree stage put it, and each round of the clock repairs (three in ``5_0_clock``, one in ``5_4_eco_repair``) moved it midway towards its clock gate instead of giving the net a repeater, which lengthens its output wire as much as it shortens the input; the rule does not converge for such a driver. ``clk`` latency is 308.0 to 392.7 ps at SS (mean 346.9 ps), 84.7 ps of skew (route-8: 127.0 ps), the SRAMs 16 to 96 ps ahead of the register mean. So ``make signoff`` ends with that check failed, and the layout misses the specification's clock-pin slew limit at every corner on that one pin: this must be fixed, and the layout rebuilt from the stage that changes, before a release. Shift coverage, the IR maps and the bump currents follow in ``scripts/run_signoff`` and are not recorded here.

This run is the record that a release run of the same layout compares with. It is not itself a release: its stages before ``5_0_clock`` were built at commit ``6574572`` and carried over by their stamps, and a release is one ``make signoff RELEASE=1`` from an empty ``build/``. The flow repeats from empty at its fixed thread count (route-8 repeated route-7 stage by stage), so such a run at this commit is expected to rebuild this layout and meet the record; that run has not been made.

Release 1.2 candidate (route-8)
-------------------------------

route-8 is the build of commit ``6574572`` from an empty ``build/``: one run of ``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=14`` in a clean clone of that commit, with nothing carried over from an earlier build, at 12 threads in every stage (``FLOW_THREADS``). CI (``.ci/run`` in a second clean clone, at nice 10) ran beside its synthesis, placement and clock tree. That run wrote its figures to the clone's ``runs/signoff.csv``; they are not committed, since this layout is not to be released, and ``runs/signoff.csv`` keeps route-5g's. It is not a release. Its sign-off failed one check, the ``clk`` port skew (below), and a release run (``RELEASE=1``) reads ``runs/signoff.csv`` in its record check, which held Release 1.1's figures, so a release from an empty ``build/`` needs a sign-off run with ``RECORD=1`` of the same layout first; the two flags cannot be combined in one run. The run was made in a clone outside the work tree, where the sign-off finds no lock to compare (lock N/A); ``signoff run --only lock`` passes in the checkout.

Stage times
~~~~~~~~~~~

Times from the run's log, each from the line where ``make`` found the stage's inputs changed to the next such line.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis (``1_synth``)
     - 5 min
     - 
   * - floorplan (``2_floorplan``)
     - 1 min
     - 
   * - placement (``3_place``)
     - 16 min
     - +0.6 ps, 109,947 cells (place-7's figures)
   * - clock tree (``4_cts``)
     - 26 min
     - -11.7 ps, hold +4.6 ps at FF, 123,983 cells (cts-10's)
   * - clock repairs on the first global route (``5_0_clock``)
     - 4.5 min
     - 3 drivers upsized, 26 repeaters on 13 nets, 4 buffers moved, 3 register clock pins buffered
   * - global route and repair (``5_1_grt``)
     - 31 min
     - -32.8 ps, -0.40 ns, hold -1.2 ps at FF, 124,944 cells (grt-10's)
   * - detailed route (``5_2_route``)
     - 1 h 20 min
     - 38,233, 5,656, 3,955, 93, 6, 4, 4 and 0 violations (route-7's)
   * - swaps on its extraction (``5_3_eco``)
     - 3 min
     - -41.6 to +0.1 ps; hold +2.2 ps at SS, -5.2 ps at FF
   * - repairs (``5_4_eco_repair``)
     - 6 min
     - needed (a data pin at 104% of its slew limit, a clock pin at 151.0 ps): 697 cells added, 13 resized; +0.1 ps, hold +6.0 ps at FF, 16 pins over 95% of the slew limit and ``delaynet_40_clk`` at 85.3 ps on its estimates
   * - the repairs' full route (``5_5_eco_route``)
     - 1 h 19 min
     - 38,282, 5,490, 3,960, 122, 3 and 0 violations; peak 40.6 GB
   * - swaps on its extraction (``5_6_eco``)
     - 3 min
     - +0.2 ps; hold +7.2 ps at SS, +1.4 ps at FF
   * - swaps for hold (``5_7_eco_hold``)
     - 5.5 min
     - 89 swaps: hold +5.8 ps at FF, setup +0.2 ps, on the flow's extraction; 125,641 cells
   * - fill, final database and GDS
     - 1.5 min
     - 
   * - whole, to the GDS
     - 4 h 21 min
     - 

Every stage to the repairs repeated route-7's figures and cell counts (``runs/eco.rst``), so the flow repeats from an empty ``build/`` at a fixed thread count.

Sign-off
~~~~~~~~

The sign-off started at 21:24 after the GDS and ended ``SIGNOFF FAIL arno_sda (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (record N/A: 16 figures written, not compared). Its figures: power 51.80 mW on the workload, setup slack +0.163 ps and hold slack +5.78 ps (the worst of every corner and mode), cell area 17,358 um2, 749,790 um of wire, 109,849 cells after synthesis. Every group passed except ``clocks``: lock N/A (no lock beside the clone), size, structure, bench 16/16, design, crossings, coverage, equiv, placement, lvs, gatesim 24/24, mutants, grid, macros, power, drc, parasitics, electrical 13/13, slack 36/36 (setup and hold in both modes at every corner), corners, rtl, ir, exceptions, constrained and sdc. ``clocks`` failed 2 of 16 items, the ``clk`` port skew:

- ``port_skew/func/SS/clk``: 72.8 ps against at most 47.15 ps (5% of the period); the latest port register, ``u_sample_input.pred_count[1]``, at 394.4 ps against a mean of 321.6 ps; 54 of 2,704 port registers over.
- ``port_skew/func/TT/clk``: 54.5 ps; 30 of 2,704 over.

Release 1.1 met this with 43.2 ps at SS. A probe on the final database with the sign-off's SS parasitics (``report_checks -path_delay min -format full_clock_expanded`` to ``u_sample_input.pred_count[1]``, the latest register, read only for that register) shows its clock path: the port, the delay chain ``delaybuf_35_clk`` to ``delaybuf_42_clk``, the register tree ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs``, ``clkbuf_1_0_0_clk_regs``, ``clkbuf_3_1_0_clk_regs``, then ``grt_clkrep_15``, a repeater that ``5_0_clock`` cut into the trunk net on the first global route's estimates (24.0 ps of cell delay and 3.0 ps of wire), then the leaf ``clkbuf_leaf_24_clk_regs`` with 19 loads; the register's clock pin arrives at 421.8 ps in that report. So the repeaters of ``5_0_clock``, added without regard to the branches beside them, put the registers below them about 27 ps later than the tree built them. That is the likely cause for this register; whether it explains all 54 was not read. Release 1.1 cut clock wires only after detailed route, on other nets. The fix belongs in the clock repairs (a repeater only where the branch has port-skew room, or a larger driver instead), and needs a new build. The row stands in ``signoff/pending``.

goals passed 4 of 4, power among them: 51.80 mW against at most 66 mW (Release 1.1: 81.7 mW). The power check's instance table (``power/instances.tsv``) sums to 38.8 mW, 6.97 mW of it the macros' Liberty power, and the 13.0 mW of fixed SRAM powers of the limits come on top. Hold at +5.78 ps meets the aim of 5 ps that Release 1.1 missed (+1.41 ps). The project's own checks in the same run: scan shift, four-state reset, layout (SLVT 16.5%, 59.6% of the L) and floorplan (14/14) passed. The fault cases of the own checks passed 5 of 6: ``slvt_swap`` could not build its bad database, since its script tried to change the master of the dont-touch buffer ``scan_en_delay_0`` (ODB-0368), so that case is a miss of the test and stays listed until its script leaves dont-touch cells alone. ``scripts/check_clock_tree`` failed 6 of 12: one pin over 60 ps in both modes at every corner, ``sram_clkdrv_u_stats_memory_slot_1__u_ram/A`` on ``delaynet_40_clk`` (64.8 ps at SS, 62.3 ps at TT; the repairs had read 85.3 ps on their estimates); ``clk`` latency 269.7 to 396.7 ps at SS (mean 321.6 ps, Release 1.1: 355.9 ps) with 127.0 ps of skew (Release 1.1: 104.8 ps). Shift coverage, the IR maps and the bump currents were still running when this record was written and are not recorded.

Release 1.1 (route-5g)
----------------------

Release 1.1 of Arno-SDA is the layout route-5g, signed off by one run of ``make signoff RELEASE=1 NUM_CORES=12 SIGNOFF_JOBS=14`` in the checkout at commit ``8023862``. While it ran, README, ``doc/integration.rst``, ``doc/images/layout.png`` and the records in ``runs/`` were being edited for this release; ``signoff/``, ``rtl/``, ``tb/``, ``constraints/``, ``flow/``, ``scripts/`` and ``tests/`` were as committed. ``RELEASE=1`` makes ``scripts/run_signoff`` call ``signoff run signoff/arno_sda.toml --release``, in which nothing may be open; ``signoff/pending`` was empty. It followed the sign-off run with ``RECORD=1`` at commit ``344f8d5`` (``SIGNOFF PASS arno_sda: 28 passed``), which wrote ``runs/signoff.csv``, since the two flags cannot be combined.

How the databases were built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` first brings ``build/arno_sda/6_final.gds`` up to date by the content stamps of each stage's inputs. At ``8023862`` every stage was up to date, so the run built nothing:

- synthesis to detailed route (``5_2_route.odb``) and the first swaps (``5_3_eco``) were built by earlier commits (route-5, ``runs/closure.rst``), whose stage scripts are unchanged;
- ``5_4_eco_repair`` to the GDS were built by ``make gds NUM_CORES=12`` at commit ``8ac209d``, the first commit with the data slew margin (about 1 h 40 min).

No run from an empty ``build/`` was made at the release commit; on this machine that takes about five hours.

Verdict
~~~~~~~

``SIGNOFF PASS arno_sda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (report ``build/signoff/arno_sda/report.json``, ``"release": true``), in about 52 min. The groups and their times (s): lock 0, design 86, bench 71, coverage 146, mutants 704, gatesim 437, size 31, equiv 262, rtl 842, structure 61, crossings 166, placement 110, macros 654, grid 144, routing 3,134, power 648, ir 872, drc 712, lvs 506, corners 738, parasitics 735, slack 738, clocks 2,764, electrical 735, sdc 2,766, constrained 2,764, exceptions 2,764, goals 0, record 0. The record check found every recorded figure within its tolerance of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release run of route-5g
     - release run of route-5e (Release 1.0)
   * - setup WNS, func, SS / TT / FF
     - +1.26 / +124.2 / +187.3 ps
     - +0.18 / +129.1 / +185.8 ps
   * - hold WNS, SS / TT / FF (func and shift alike)
     - +16.4 / +8.5 / +1.41 ps
     - +11.3 / +6.3 / +0.54 ps
   * - shift setup WNS at SS
     - +4.86 ns
     - +4.86 ns
   * - register clock pins over 60 ps at TT
     - 0, worst 49.4 ps
     - 0, worst 47.6 ps
   * - ``clk`` port skew at SS
     - 43.2 ps (limit 47.2 ps)
     - 43.8 ps
   * - data pins over 320 ps
     - 0, worst 307.7 ps at SS, 309.8 ps at FF
     - 0, worst 318.2 ps at SS
   * - IR drop at workload, VDD / VSS
     - 1.41% / 1.92% (9.87 mV / 13.4 mV)
     - 1.41% / 1.92% (9.8 mV / 13.5 mV)
   * - power on the workload at TT
     - 81.7 mW (42.9 mW in the macros)
     - 81.5 mW
   * - cells placed, cell area, wire length
     - 127,047, 17,404 um2, 782,216 um
     - 126,849, 17,384 um2, 780,020 um
   * - coverage, lines / branches
     - 99.9% / 98.6%
     - 99.9% / 98.6%
   * - mutants caught, all / control
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The IR figures are estimates resting on the fixed SRAM powers of the sign-off limits; at 1.25 times the workload's power they are 1.76% and 2.40%.

Own checks in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/run_signoff`` ran the project's own checks on the same layout and parasitics, and all 10 passed: scan shift 16/16, four-state reset 12/12, layout 3/3 (SLVT 15.0%, utilization 59.7% of the L), floorplan 14/14 (55.5% of the L on the placed database), the fault cases of the own checks 6/6, clock tree 12/12 (every clock-network pin within 60 ps in both modes at every corner, worst 53.0 ps at SS; ``clk`` latency 289.3 to 394.1 ps at SS, mean 355.9 ps, skew 104.8 ps; SRAMs 38 to 107 ps ahead of the register mean; clock gates 87.7 ps ahead of their registers on average, 113.9 ps at most), shift coverage 3/3 (all 13,750 register clock pins get their active edge in shift), IR maps and bump currents written (up to 26.0 mA a bump at workload, 32.4 mA at 1.25 times). ``make signoff`` ended without an error.

What the release does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF passes by 1.41 ps, with no margin for the 4 to 6 ps by which hold inside a block can read worse in flat timing at the top.
- The worst data pin reads 307.7 ps at SS and 309.8 ps at FF against 320 ps; the 10% margin of the repairs covered the route's growth on this layout only.
- The clock wire cuts run after detailed route; the clock-tree stage itself still leaves the SRAM clock buffers that it moves up the tree where they stood. ``clk`` skew is 104.8 ps at SS.
- The hand-off views were rebuilt from this database by ``make views`` and ``scripts/check_views`` passed on them (0 failed, 1,149 s, beside the release run), with the new abstract (3,435 obstruction rectangles, 0.4 MB).

Release 1.0 (route-5e)
----------------------

Release 1.0 of Arno-SDA is the layout route-5e at commit ``d2c2dd1``, signed off by one run of ``make signoff RELEASE=1 NUM_CORES=12 SIGNOFF_JOBS=14`` in a checkout of that commit with no local change. ``RELEASE=1`` makes ``scripts/run_signoff`` call ``signoff run signoff/arno_sda.toml --release``, in which nothing may be open; ``signoff/pending`` was empty.

How the databases were built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` first brings ``build/arno_sda/6_final.gds`` up to date. Every stage is redone when the content of its inputs changes (the stamps in ``build/arno_sda/stamps``), and at ``d2c2dd1`` every stage was up to date, so the run built nothing and went straight to ``scripts/run_signoff``:

- synthesis to detailed route (``5_2_route.odb``) were built by the flow of commit ``5fc3fdc`` (route-5, ``runs/closure.rst``), whose stage scripts are unchanged at ``d2c2dd1``;
- the post-route stages of ``make eco`` (``5_3_eco`` to ``5_7_eco_hold``), the final stage and the GDS were built by the flow of ``d2c2dd1`` (commits ``a67acbb`` to ``530c612``), at 12 threads.

No run from an empty ``build/`` was made at the release commit; on this machine that takes about five hours (route-5's stage times in ``runs/closure.rst`` plus the post-route stages).

Verdict
~~~~~~~

``SIGNOFF PASS arno_sda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (report ``build/signoff/arno_sda/report.json``, ``"release": true``). The groups and their times (s): lock 0, design 59, bench 67, coverage 162, mutants 374, gatesim 360, size 35, equiv 266, rtl 779, structure 68, crossings 518, placement 58, macros 538, grid 96, routing 3,102, power 651, ir 870, drc 656, lvs 396, corners 652, parasitics 644, slack 649, clocks 2,699, electrical 645, sdc 2,700, constrained 2,699, exceptions 2,699, goals 0, record 0; about 54 min in all. Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels (one level), faults (no fault is listed).

Figures against README
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - README before the run (route-5)
   * - setup WNS, func, SS / TT / FF
     - +0.18 / +129.1 / +185.8 ps
     - +0.1 / +124 / +196 ps
   * - hold WNS, SS / TT / FF (func and shift alike)
     - +11.3 / +6.3 / +0.54 ps
     - -9.6 / -9.7 / -13.4 ps
   * - shift setup WNS at SS
     - +4.86 ns
     - at least +4.86 ns
   * - register clock pins over 60 ps at TT
     - 0, worst 47.6 ps
     - 3, worst 77.2 ps
   * - ``clk`` port skew at SS
     - 43.8 ps (limit 47.2 ps)
     - 43.2 ps
   * - pins over 320 ps
     - 0, worst 318.2 ps at SS
     - 78, worst 387.5 ps
   * - IR drop at workload, VDD / VSS
     - 1.41% / 1.92% (9.8 mV / 13.5 mV)
     - 1.61% / 1.92%
   * - power on the workload at TT
     - 81.5 mW (42.9 mW in the macros)
     - 81.4 mW
   * - cells placed, cell area, wire length
     - 126,849, 17,384 um2, 780,020 um
     - 125,981, 17,319 um2, 777,925 um
   * - coverage, lines / branches
     - 99.9% / 98.6%
     - 99.9% / 98.6%
   * - mutants caught, all / control
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The IR figures are estimates resting on the fixed SRAM powers of the sign-off limits; at 1.25 times the workload's power they are 1.76% and 2.40%, since static drop is linear in current.

Own checks in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/run_signoff`` ran the project's own checks on the same layout and parasitics, those that read only the layout beside the sign-off: scan shift 16/16, four-state reset 12/12, layout 3/3 (SLVT 15.0%, utilization 59.6% of the L), the fault cases of the own checks 6/6, shift coverage 3/3 (all 13,750 register clock pins get their active edge in shift), IR maps and bump currents written. Two failed:

- ``scripts/check_clock_tree``: 37 buffer and inverter inputs over the SDC's 60 ps clock-path limit at SS (26 at TT, 23 at FF), worst 128.4 ps at ``clkbuf_leaf_51_clk_regs/A``, all on trunk nets driven by the largest buffer; no register or SRAM pin over. ``clk`` latency 282.2 to 423.7 ps at SS (mean 351.4 ps, skew 141.5 ps), SRAMs 17 to 70 ps ahead of the register mean, clock gates 87.7 ps ahead of their registers on average and 116.2 ps at most.
- ``scripts/check_floorplan``: 13 of 14 items; utilization 60.1% of the L (cells 17,585 um2 with taps and ties, macros 5,618 um2) against its band of 48 to 60%.

``make`` ended with an error, since ``scripts/run_signoff`` exits non-zero when an own check fails; the sign-off verdict is PASS.

What the release does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF passes by 0.54 ps, with no margin for the 4 to 6 ps by which hold inside a block can read worse in flat timing at the top.
- ``scripts/check_clock_tree`` fails on buffer inputs of the tree's trunk nets over the SDC's 60 ps clock-path limit; sign-off judges register clock pins only.
- ``scripts/check_floorplan`` fails its utilization band on the final layout (60.1% of the L against 48 to 60%).
- The hand-off views were rebuilt from this database by ``make views`` after the run, and ``scripts/check_views`` passed on them (0 failed, 1,057 s): the LEF's size and pins, the netlists, the SPEF, the SDC of each mode and corner against the source constraints, and the Liberty models' setup and clock-to-output arcs at the stream ports against the block's own timing at each corner (largest gap 0.000 ps).
