Routing
=======

grt-1 took the cts-3 database through ``flow/global_route.tcl``: pin access, global route on M2 to M7 (clock nets M4 to M7) with the platform's 25% capacity reduction on every layer, and up to 50 extra iterations against overflow. The router needed 29 of them and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              836323        401116           47.96%             0 /  0 /  0
    M3             1136367        494945           43.56%             0 /  0 /  0
    M4              877981        245952           28.01%             0 /  0 /  0
    M5              902510        194145           21.51%             0 /  0 /  0
    M6              627355        114108           18.19%             0 /  0 /  0
    M7              668848         42149            6.30%             0 /  0 /  0
    Total          5049384       1492415           29.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1082693 um

The total is 1.6 times the 678,000 um of half-perimeter wirelength after the clock tree's legalization, where 1.1 to 1.3 is usual, so some nets take long detours. On the routed estimates the design reads 618 ps short at SS and 267 ps short for hold at FF, against 98 ps and +2.6 ps on placement parasitics. The worst setup path runs through nets of 27 to 40 fF with a single load, and its capture clock pin sees 270 ps of slew behind a leaf net of nine sinks and 42 fF. That leaf net's pins lie within x = 49 to 78 um and y = 69 to 85 um, south of the statistics memories, while its guides reach y = 153 um.

Timing repair on such estimates was stopped after the first attempt, since it would only pile up buffers. For this pass the stage repairs slews and loads alone (``repair_design``), which brought setup to -435 ps, and goes on to detailed route.

.. list-table::
   :header-rows: 1

   * - point
     - WNS at SS (ps)
     - TNS (ns)
     - hold WNS at FF (ps)
     - cells
   * - cts-3, placement parasitics
     - -97.9
     - -18.2
     - 2.6
     - 125,399
   * - grt-1, after global route
     - -618.1
     - -383.2
     - -267.1
     - 125,399
   * - grt-1, after slew and load repair
     - -435.1
     - -240.2
     - -270.9
     - 125,970

Not yet found: why the router detours with 30% of the tracks in use. The placement picture (``doc/images/placement.png``) shows cells packed into the channel of about 5 um between the two statistics memories and into the gaps beside each pair of cost banks, where every route must pass the macros' pin edges; such channels are the usual place for overflow that extra iterations resolve by detours. A placement blockage over those channels, the congestion map of the first routing pass and the clock nets' restriction to M4 and above are the next things to try and read.

Detailed route
--------------

route-1 stopped in the first iteration, two minutes in, on cost-bank pins that it could not reach::

    Failed to find a path between pin u_split_evaluator.bank\[0\].u_cost_bank.u_ram/rd_out[5] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_split_evaluator.bank\[0\].u_cost_bank.read_data\[5\] in worker of routeBox ( 39900 0 ) ( 43890 3990 ).

Pin access had already warned for every one of the 600 bank pins (``DRT-0418 ... has no pins on routing grid``). The bank pins are 24 nm squares on M4, and M4's tracks lie at y = 12 + 48 k nm. The floorplan placed the bank rows at the core's edges with ``place_macro -exact``, which put each pin centre 24 nm off a track (3,780 nm for ``rd_out[5]`` of a south bank). The statistics memories' pins happened to fall on tracks. ``flow/floorplan.tcl`` now moves the south row up and the north row down until the pins are on the grid (y = 1.104 um and 136.176 um).

grt-2 routed cts-4 (place-3, banks on tracks) the same way. It needed 45 of the 50 extra iterations and ended with no overflow and 1,093,515 um of wire. It reads -574.4 ps at SS and -204.9 ps of hold at FF after routing, and -415.2 ps after the slew and load repair, with 126,726 cells.

route-3 routed grt-2 with the same script at 8 threads. It ended after 18 iterations with two violations, metal spacing on M5 and M7 between ``orig_data[265]`` and the notch's obstruction at the pin's edge (``first_pass.rst``). The router's own figures after its initial route show that the detours of grt-2 cost the router little: 39,348 violations at first, against 38,311 for route-4, whose global route had no detours (``macro_placement.rst``).
