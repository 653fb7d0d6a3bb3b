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
