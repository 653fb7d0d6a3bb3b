Power grid from the bumps
=========================

The whole sign-off of route-4 measured a static drop of 2.75% on VDD and 3.62% on VSS at workload power, against the specification's 2.4% (3% at 1.25 times that power). Both worst points lay under a west cost bank: the VSS one under bank 0 at (15.8, 21.9), the VDD one under bank 4 at (15.8, 157.3). The standard cells around the bank were 2.6 mV better than the bank's own pins.

Cause
-----

Each cost bank draws about 5.7 mA (its Liberty power plus the fixed 1.0 mW that the sign-off limits add) on 8.4 um by 42 um, four times the average current density of the block. In the route-4 grid the bank's M4 supply pins met one or two core M5 straps, M5 met M6 every 5.4 um, and M6 reached M7 only every 20 um, so the bank's current ran sideways on 0.288 um M6 straps for up to 10 um. Above that, M9 existed only under the pads, so all current between the bump columns and out to the west strip (x < 32 um, where the banks stand) crossed on M8 at 20% of the area for each net.

Fix (commit f6bcfb0)
--------------------

``flow/grid.tcl`` now holds the grid, and ``flow/pdn.tcl`` sources it.

- M8: 1.6 um straps every 4 um for each net (40% of the layer for each, was 20%). pdngen refuses M8 wider than 2.0 um.
- M9: 1.6 um straps every 2 um down each bump column, nine under each pad, each taking the net of the pad that it passes up to halfway to the next pad of the column. Every one of the 450 feed points of the sign-off limits lies on M9 of its own net; ``scripts/check_floorplan`` now checks that (item "bump feed points"), and ``tests/run_check_faults`` shows it failing on a VDD feed point moved onto a VSS pad.
- Over each cost bank and 1 um around it, its own macro grid: M5 every 2.16 um, M6 every 2.16 um and M7 every 2.048 um for each net, joined down to the bank's M4 pins and up to M8. The statistics memories keep the core's straps, since signals cross them.

M9 straps between the bump columns were tried as well. With them, OpenROAD's grid solver (PSM) reported the rails of the west arm as unconnected (PSM-0038, PSM-0069) although a count of the vias in that region matched the grid without them, one strap alone at x = 20 um was accepted, and the sign-off's IR check runs the same solver. They were left out.

Estimate
--------

``scripts/ir_trial.tcl`` lays a grid again on a routed database (signal wires and the old grid removed), sets each instance's power from the sign-off power report plus the fixed SRAM powers of the limits, feeds each net at the limits' 25 points for each bump, and runs OpenROAD's ``analyze_power_grid``. Layer and via resistances are the platform's per-length values times each layer's minimum width, with M7's sheet resistance for M8 and M9. On route-4's own grid it reads 2.75% on VDD, the sign-off figure. All figures are on route-4's placement and power (79.75 mW) and are estimates resting on the fixed SRAM powers.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (%)
     - VSS worst (%)
     - VDD average (mV)
   * - route-4 as built (sign-off run)
     - 2.75
     - 3.62
     - 4.0
   * - route-4 as built (own estimate)
     - 2.75
     -
     - 4.0
   * - M9 columns at 2 um, M8 at 40%, dense grid over every SRAM
     - 1.44
     - 1.86
     - 2.4
   * - the same, statistics memories on the core straps (committed)
     - 1.44
     - 1.86
     - 2.5

The worst VDD point moved to the northwest corner (x = 10 um, y = 177 um), 10 mV down. The committed grid has not yet been through the sign-off IR check; that waits for the next routed database.
