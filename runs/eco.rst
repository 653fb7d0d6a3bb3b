Repair after detailed route (eco-1)
===================================

The whole sign-off of route-4 found 108 pins over Liberty's 320 ps slew at SS, 25 register clock pins over 60 ps at TT, setup -58.1 ps at SS and hold -6.6 ps at FF, all on extracted parasitics, while the flow repairs only on placement and global-route estimates. ``flow/eco.tcl`` (``make eco``) is the stage that repairs on the routed database: OpenRCX extraction in a session of its own (extracting in the working session stripped all 210,379 router patches from the database), repair of clock-net slew, ``repair_design``, setup repair with the bound used after global route, hold repair with 5 ps of margin, the SLVT cap, placement of new and resized cells with the others locked, removal of the wires of every net whose pins changed or whose cells moved, incremental global route and detailed route, then a second extraction and a report. It stops on any router violation or failed extraction.

It was run on a copy of route-4's ``5_2_route.odb`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4, stage's own extraction
     - after the repairs, before routing (estimates)
   * - setup WNS at SS
     - -58.1 ps
     - -14.3 ps
   * - setup TNS at SS
     - -7.9 ns
     - about -0.15 ns, 47 endpoints
   * - hold WNS at FF
     - -6.6 ps
     - +5.0 ps
   * - pins over 320 ps, SS or FF
     - 136
     - not measured before routing

The repairs added 1,451 cells (1,362 of them hold buffers, 31 copies of clock drivers that already had the largest size) and changed the master of 1,173, and 4,216 nets lost their wires. The detailed route then ran at the pace and memory of a route from scratch: 20% of its first pass in 3 min 49 s at 35.6 GB, with 39 GB free at its start. It was stopped there to keep the machine's memory, so the stage has no routed result, no violation count and no sign-off figures.

Open: ``detailed_route`` in a new session routes every net again; it reroutes only what changed when it runs a second time in the session that routed the design, as the stock flow's antenna loop does. The stage must therefore move into the detailed-route session, with the extraction still in a session of its own. The copies of clock drivers shifted skew and doubled the hold endpoints (470 to 1,084) against a run without them. Until then the stage stands outside the chain to the final database.

Threshold-voltage swaps after detailed route (eco-2)
----------------------------------------------------

Since a flavor swap keeps a cell's footprint and pins, it needs no new route, and ``flow/eco.tcl`` is now the stage in the chain to the final database (``make eco``): extraction in its own session, then rounds that swap every LVT and RVT cell on the failing setup paths at SS to its SLVT twin, then rounds that step cells on failing hold paths at SS or FF down a flavor where their own setup slack is over 30 ps, then the SLVT cap. ``repair_timing -sequence vt_swap`` crashed on this database (signal 11), and a slack query inside the loop over a search's paths crashed OpenSTA (signal 6), so the paths' pins are gathered first and the swaps made after each search.

On route-4's routed database (own OpenRCX extraction at SS and FF):

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (ps)
     - TNS (ns)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - SLVT cells
   * - route-4 as routed
     - -58.1
     - -7.9
     - -3.3
     - -6.6
     - 18,777
   * - swaps on every cell of the paths, 20 rounds
     - +0.7
     - 0.0
     - -11.1
     - -6.6
     - 21,298
   * - the same with hold rounds
     - 0.0
     - 0.0
     - -25.8
     - -20.7
     - 21,253
   * - clock-network cells left alone, 20 rounds with hold rounds (committed, with 40 rounds)
     - -10.7
     - -0.01
     - -0.4
     - -6.6
     - 21,328

The first two rows swapped clock buffers too, since a path's pins include its clock path, and the clock tree's skew moved with them. With the clock network left alone, setup gained 47 ps and hold at SS 3 ps; the miss at FF is on a path whose cells have no setup slack to give.

Route of the repairs: full or incremental
-----------------------------------------

The repairs' route (``flow/eco_route.tcl``) removes every signal wire and routes all nets again along their guides, because the route that kept the untouched wires stopped twice on DRT-1231 on route-5 and once on route-5f (``runs/closure.rst``). On route-5g it took 1 h 20 min at 12 threads, about as long as the first detailed route (``runs/closure.rst``).

Whether the router can route only what the repairs changed was tried on the platform's small design ``gcd`` (ASAP7, 435 instances, routed by the flow of ``$FLOW_HOME``, 2 threads). Five buffers were inserted on the routed database, their nets' wires removed, the global route updated incrementally and ``detailed_route`` called again, once in a new session on the saved database and once in the session that had just routed it.

.. list-table::
   :header-rows: 1

   * - run
     - pin access
     - track assignment
     - iteration 0
     - time
   * - first route from global route
     - every pin, 98 unique instances
     - 1,483 vertical and 933 horizontal wires
     - 63 violations
     - 42 s
   * - new session on the routed database, wires of 5 nets removed
     - every pin, 98 unique instances
     - 1,483 and 933 wires
     - 9 violations
     - 35 s
   * - same session, after the first route
     - every pin, 98 unique instances
     - 1,482 and 932 wires
     - 28 violations
     - 29 s

In both repeated routes the router ran pin access on every instance and track assignment on every guide again, and its first iteration worked over the whole die, as the full route does. This version of OpenROAD has no route of changed nets alone, so the full route of the repairs stays. The cause of the DRT-1231 stops, which hit pins of nets that the repairs had not touched, was not found; the full route has never stopped on it.

The second route only where it is needed (route-7)
--------------------------------------------------

A build from an empty ``build/`` held two full detailed routes: the first from the global route, and the repairs' route after the repairs on its extraction (about 1 h 20 min each on route-5g and route-6). With the stage times of a quiet machine (route-7: synthesis 5 min, floorplan 1 min, placement 15 min, clock tree 27 min), the two routes and the sign-off would take the build past the time that one session allows for a release. Three changes aim at one detailed route (commits ``8327a7c`` and ``0e119f5``):

- The clock network's slew repairs of ``flow/eco_repair.tcl`` (drivers sized up, long trunk wires cut, register clock pins buffered) also run after the first global route, on its estimates, in a stage of their own (``flow/grt_clock.tcl``, ``5_0_clock``). The procedures moved to ``flow/repairs.tcl``.
- The global-route stage then routes that database again and repairs data slew with the 10% margin of the repairs, setup with the bound used before, hold to 5 ps, and swaps flavors on the failing setup paths (the procedures of ``flow/eco.tcl``, moved to ``flow/swaps.tcl``).
- ``flow/eco_repair.tcl`` passes the routed database on unchanged where, on the extraction of ``5_3_eco``, it meets every bar that its repairs work to: setup and hold at SS and FF at 0 ps or more, no pin over 95% of its slew limit, no capacitance or fanout violation, no clock pin over 57 ps, and no violation left by the first route (which ``flow/detail_route.tcl`` now writes to ``5_2_route_violations.txt``). The repairs' route (``flow/eco_route.tcl``) then finds every signal net of two pins or more with its wire and saves the database as it is. The bars other than hold are read first; only where all of them are met does the stage swap flavors for hold (the procedure of ``flow/eco_hold.tcl``, moved to ``flow/swaps.tcl``) and read hold. Where a bar is missed, the stage lists the reasons and the repairs and their full route run as before.

Two faults of this OpenROAD showed on the way. After ``estimate_parasitics`` (placement or global route), ``insert_buffer`` stops with EST-0104 (inconsistent parasitics state); a probe on the placed database and three on ``4_cts`` found it at the first insertion, with the estimates made again or the parasitics source set to placement before it. The stages that estimate (``5_0_clock``, ``5_1_grt``) therefore make their buffers in the database (``add_buffer`` in ``flow/repairs.tcl``); after such edits the resizer stopped with the same error for the rest of the session, so the clock repairs have their own session and the swaps and the buffers for short hold endpoints come last in the global-route stage. ``sta::max_fanout_violation_count`` crashed (signal 11) until ``report_check_types`` had set up the limit checkers, which the decision now runs first.

Route-7 is the first build through these stages, from an empty ``build/`` at 12 threads with the machine otherwise idle (``runs/runs.rst``: place-7, cts-10, grt-10). Placement and the clock tree took 15 and 27 min, where the trials place-6 and cts-9 had taken 30 and 62 min beside other runs; cts-10 gave cts-9's figures and cell count exactly. On the first global route's estimates, before any repair, setup read -73.3 ps at SS (-24.9 ns in all) and hold -13.5 ps at FF, against -11.7 ps and +4.6 ps on the clock tree's placement estimates. The clock repairs added 26 repeaters on 13 trunk nets (the ``clk`` port's net among them, at 129 ps) and buffered 3 register clock pins. In the global-route stage the bounded setup repair ended at -55.9 ps; the swaps on the failing paths then took 1,834 cells to SLVT in 5 rounds and read -5.3 ps in the session, and after legalization and the incremental route the stage's own report read -32.8 ps, -0.40 ns and hold -1.2 ps at FF (grt-9: -49.6 ps, -3.24 ns). A probe beside the build ran the setup repair without its bound on ``5_0_clock``, routed again with the stage's settings, at 4 threads: it stood at -36.0 ps after 590 iterations (48 min) and was stopped to keep memory for the detailed route. The swaps, not more repair, gave this stage most of its gain.

The first detailed route took 1 h 12 min (38,233, 5,656, 3,955, 93, 6, 4, 4 and 0 violations; peak 41.8 GB). On its extraction setup read -41.6 ps at SS and -0.42 ns in all, hold +2.2 ps at SS and -5.2 ps at FF; the swaps of ``5_3_eco`` took 339 cells to SLVT in 3 rounds and setup to +0.1 ps with no negative slack left. The repairs' route was still needed: 38 data pins stood over Liberty's 320 ps (worst 333.9 ps at ``_167638_/A1``; the global-route stage repairs every data pin over 288 ps on its estimates), and the SRAM clock drivers of banks 4 to 6 read 151.0 ps on ``delaynet_40_clk``, a net that the clock repairs had read under 55 ps on the first global route's estimates. The stage listed both (``repairs: needed for a pin at 104% of its slew limit; a clock pin at 151.0 ps``) and repaired as before: it added 697 cells, among them 411 hold buffers, 10 buffers for data slew and 2 clock repeaters on ``delaynet_40_clk``, and moved 5 SRAM clock buffers. On its estimates (extraction for the nets it left, placement for those it changed) it read +0.1 ps of setup at SS, hold +7.0 ps at SS and +6.0 ps at FF, and ``delaynet_40_clk`` still at 85.3 ps, the figure that route-6's repairs had left on the same net. Whether the full route and its extraction leave that net within 60 ps is not known: the route was running when this record was written. A read of ``5_4_eco_repair.odb`` places the net: its driver, the BUFx24 ``delaybuf_40_clk`` of the tree's delay chain, stands at (86.6, 45.1) um; its loads after the cut are ``delaybuf_41_clk`` beside it, the two new repeaters at (48.9, 81.3) and (78.4, 80.7) um, and the clock driver of statistics memory 1 at (110.8, 122.3) um, about 101 um of wire away. The cut moved that driver midway towards its gate instead of giving it a repeater, because the rule moves a lone buffer with a single load whenever the load is within 120 um of the net's driver. The SRAM clock drivers hang on the delay chain where the clock-tree stage's climb puts them, far from their macros, so such legs are long. A first form of the stage swapped flavors for hold before it read the other bars; it kept about 17 swaps a minute and was stopped after 5 minutes, and the stage now reads the other bars first.

Two probes read the two worst data nets at SS, one on ``5_3_eco`` with its extraction and one on ``5_1_grt`` routed again globally with the stage's settings. Both nets are placement buffers' high-fanout nets: ``net16390`` (a BUFx6f, ``place16390``, with 82 loads) and ``net15177`` (a BUFx10, ``place15177``, with 78 loads). On ``net16390`` the global route's estimate gave 15.8 fF of wire and 191.1 ps at ``_136428_/A``; the extraction gave 14.3 fF and 331.5 ps. On ``net15177`` the estimate gave 19.6 fF and 243.0 ps at ``_167638_/A1``; the extraction gave 18.2 fF and 313.0 ps (333.9 ps in the stage's report, with both corners loaded). The wire capacitance agrees within 10%, and the slew does not: the difference lies in the wire resistance that the estimate gives these long, branching nets. That is a cause to confirm on more nets, not a finding of the whole design.

So on route-7 setup closed on the first route with swaps alone; hold at FF read -5.2 ps, on which the swaps for hold did not run, since the other two bars were missed; and the data slew and one SRAM clock net missed their bars: the global route's estimates read those slews up to 1.7 and 2.7 times lower than the extraction did. Until the estimates or the margins cover that, a build from an empty ``build/`` still holds two full detailed routes.
