Arno-SDA integration notes
==========================

Arno-SDA is the binary-ternary split decision engine of an MPEG-5 EVC encoder core. It takes 8x8 original blocks and their motion candidates from motion estimation and sends one split tree per 128x128 CTU to mode decision. It is delivered as one flat hardened block, ``arno_sda``, in the ASAP7 PDK at 1.06 GHz (943 ps). The block contains two statistics memories (``fakeram_256x128``) and eight cost banks (``fakeram7_256x32``) in an L-shaped outline, and its power grid is fed directly from the chip's bumps.

The block is released as route-5g, the layout that the flow builds from commit ``8ac209d`` on, signed off by the release run of the whole sign-off (the run record "Release 1.1"). Release 1.0 was route-5e, the layout of commit ``d2c2dd1``. route-5g adds the post-route clock wire cuts, which bring every clock-network pin within 60 ps, and repairs data slew with a 10% margin ahead of the repairs' route. Its IR drop, bump currents and port skew differ from route-5e's by at most 0.1 mV, 0.1 mA and 1 ps. The bumps' currents, the IR drop, the power and the insertion delays come from route-5g. The pin table and the SDC reference arrivals were measured on route-4, the layout of commit ``5684367``, and name that run; the signal pins and the outline are the same in all three, and the clock tree differs. Each figure names the run that made it. A figure marked as an estimate rests on the fixed SRAM powers of the sign-off limits, which add 2.5 mW to each statistics memory and 1.0 mW to each cost bank on top of their Liberty power.

Outline and pins
----------------

The box is 268.974 um wide and 179.280 um high, with the origin at its lower-left corner. The L is the box less its northeast corner, the notch, which starts at x = 161.406 um and y = 89.640 um and holds the reference buffer of motion estimation. The box covers 48,222 um^2 and the L 38,579 um^2. The outline in the LEF is the polygon (0, 0), (0, 179.280), (161.406, 179.280), (161.406, 89.640), (268.974, 89.640), (268.974, 0).

.. table:: Pins in the LEF of route-4 (coordinates in um)

   ============  ================  =========  ====  ================  ============================================================
   edge          position          layers     pins  span              ports
   ============  ================  =========  ====  ================  ============================================================
   south         y = 0             M5         111   x 84.3 to 267.0   ``clk``, ``rst_n``, ``cfg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   west          x = 0             M4, M6     68    y 2.0 to 177.3    ``tree_*``
   notch wall    x = 161.406       M4, M6     652   y 91.6 to 177.3   ``pred_*``
   notch floor   y = 89.640        M5         651   x 163.4 to 267.0  ``orig_*``
   pads          over the L        M9         90    bump pads         ``VDD`` (45 shapes) and ``VSS`` (45 shapes)
   ============  ================  =========  ====  ================  ============================================================

The edge pins are 0.3 um deep, 24 nm wide on M4 and M5 and 32 nm wide on M6, and the two layers of a wall carry half of its pins each. On the south edge the ports run from west to east in this order: ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register request and its fields, ``cfg_ack``, ``cfg_rdata``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. Each bump is brought out as five M9 straps, 1.6 um wide, across its 16 um pad.

Route-4 routes signals on M2 to M7 (the specification allows M1 to M7). M8 and M9 carry the supply mesh only. The abstract obstructs each of M1 to M9 over the whole L, so a top router treats the block's area as taken on every metal and needs no routing blockages of its own there. Around each pin, on the pin's layer, a window 0.1 um wider than the pin on every side is left out of that cover, and within the window the block's drawn shapes on that layer stand as obstructions instead; the top reaches a signal pin on its own layer from outside the outline, and a bump pad from above M9. Cut layers carry no obstructions, since no via can land on a covered metal. ``scripts/check_views`` judges the cover on a 2 um grid of points inside the outline and clear of the pins on each metal. The hand-off views are extracted without any top wiring, which the cover keeps off the L.

Bumps and static IR drop
------------------------

The bumps lie on a 40 um lattice whose origin is the box's lower-left corner. The bump at (40 i, 40 j) is VDD where i + j is even and VSS where it is odd. Each bump is a 16 um square pad on M9 and serves the block only when its whole pad lies over the L. Bumps over the notch belong to the neighbour. The frozen outline takes 18 bumps, nine of each net, and sign-off feeds each pad at 25 points on M9, 4 um apart, over the pad (the specification, section "Power grid").

The current of a bump is the sum of the branch currents that leave its 25 feed points in the IR analysis of the sign-off run, taken from the branches that join a feed node to a node that is not fed (``scripts/bump_currents.py``, which ``make signoff`` runs on the sign-off's IR results). A feed node is held at the supply voltage, the extreme of its net, so all these branches carry current in the same direction and their magnitudes add. In route-5g the nine bumps of each net sum to 116.7 mA, which is the block's 81.7 mW at 0.7 V, so the split is complete (sign-off run). At 1.25 times the workload's power each current scales by 1.25.

.. table:: Bumps and their current at workload power, TT, and at 1.25 times (route-5g, sign-off run, an estimate)

   =======  =======  ====  ============  ==================
   x (um)   y (um)   net   current (mA)  at 1.25 times (mA)
   =======  =======  ====  ============  ==================
   40       40       VDD   21.4          26.8
   80       40       VSS   25.6          32.1
   120      40       VDD   11.6          14.6
   160      40       VSS   8.5           10.6
   200      40       VDD   7.9           9.9
   240      40       VSS   5.2           6.5
   40       80       VSS   6.8           8.5
   80       80       VDD   9.2           11.5
   120      80       VSS   14.7          18.3
   160      80       VDD   7.6           9.5
   200      80       VSS   7.4           9.2
   240      80       VDD   4.9           6.2
   40       120      VDD   12.7          15.8
   80       120      VSS   15.1          18.8
   120      120      VDD   15.4          19.3
   40       160      VSS   19.3          24.2
   80       160      VDD   26.0          32.4
   120      160      VSS   14.1          17.6
   =======  =======  ====  ============  ==================

Each pad spans x - 8 to x + 8 and y - 8 to y + 8. The bumps next to the cost bank rows (x = 40 and 80 um, y = 40 and 160 um) carry the most current, up to 26.0 mA at workload and 32.4 mA at 1.25 times, and the bumps at x = 240 um the least.

No top-level grid lies between the bumps and the block's mesh, so the whole static drop budget of 3% belongs to the block. The specification sets that budget at 1.25 times the workload's power, which is 2.4% at the workload's power. The analysis solves a linear resistor network fed at a fixed voltage, with each instance drawing a fixed current, so the drop is proportional to the current. The columns at 1.25 times are therefore the workload figures times 1.25.

.. table:: Static IR drop, worst point of each rail in percent of 0.7 V, at 1.0 and 1.25 times the workload's power.

   ========================  ==========================  ========  ========  =========  =========
   grid                      run                         VDD 1.0   VSS 1.0   VDD 1.25   VSS 1.25
   ========================  ==========================  ========  ========  =========  =========
   limit                     specification               2.4       2.4       3.0        3.0
   route-4 as routed         route-4, whole sign-off     2.75      3.62      3.44       4.53
   committed grid            route-4, own estimate       1.44      1.86      1.80       2.33
   committed grid            route-5, whole sign-off     1.61      1.92      2.01       2.40
   committed grid            route-5e, release run       1.41      1.92      1.76       2.40
   committed grid            route-5g, sign-off run      1.41      1.92      1.76       2.40
   ========================  ==========================  ========  ========  =========  =========

All figures rest on the fixed SRAM powers and are estimates. In route-4 the worst drops lay under the west cost banks, 25.4 mV on VSS under bank 0 and 19.2 mV on VDD under bank 4. In route-5, with the committed grid, they are 13.45 mV on VSS at the southwest corner beside bank 0 and 11.24 mV on VDD. In route-5e they are 13.5 mV on VSS at (9.4, 20.5) um beside bank 0 and 9.8 mV on VDD at (9.5, 177.4) um beside bank 4 (release run). In route-5g, Release 1.1, they are 13.4 mV on VSS at (9.4, 20.5) um beside bank 0 and 9.87 mV on VDD at (155.9, 167.7) um (sign-off run).

Clocks
------

.. table:: Clocks

   ===========  ==================  =============  ==========================================
   clock        functional period   shift period   ports timed against it
   ===========  ==================  =============  ==========================================
   ``clk``      943 ps (1.06 GHz)   10 ns          stream ports and scan ports
   ``cfg_clk``  4 ns (250 MHz)      10 ns          register port, asynchronous to ``clk`` in functional mode
   ===========  ==================  =============  ==========================================

Both clocks take 28 ps of setup and 8 ps of hold uncertainty with 5% OCV on cells and nets. The insertion delay below is measured from the clock port to the register clock pins, each pin counted midway between its early and late arrival.

.. table:: Insertion delay in ps (route-5g, the reports of ``make views``, with the SS means also in the sign-off run)

   ===========  ======  =========  ======  ======  ======
   clock        corner  registers  mean    least   most
   ===========  ======  =========  ======  ======  ======
   ``clk``      SS      13,622     355.9   289.3   394.1
   ``clk``      TT      13,622     268.0   217.8   299.6
   ``clk``      FF      13,622     219.4   178.4   247.0
   ``cfg_clk``  SS      118        146.6   142.8   151.3
   ``cfg_clk``  TT      118        107.8   105.9   110.2
   ``cfg_clk``  FF      118        87.0    84.6    88.6
   ===========  ======  =========  ======  ======  ======

Each port budget counts from the clock arrival at a reference register, the register whose arrival lies nearest the mean of its clock, with its late arrival for maximum delays and its early arrival for minimum delays. The top therefore balances the neighbours' registers against the block's mean register arrival and not against the clock pin. The block's ``clk`` pin is a sink with the mean insertion delay of the table, and a neighbour register on the same clock should be clocked at the arrival at ``clk`` plus that mean. Any lead or lag of a neighbour register against the mean adds to or takes from the budgets of section "Port budgets". The same holds for ``cfg_clk`` and the register port.

The written SDC views turn the reference into numbers. Each input delay grows by the reference register's arrival and each output delay shrinks by it. At SS the ``clk`` reference arrives at 343.3 ps (early) and 402.9 ps (late), so ``orig_ready`` reads -22.9 ps (maximum) and -343.3 ps (minimum) against the ``clk`` port (route-4, views check). The sign-off holds the registers at the ports within 5% of the period of the mean (47.2 ps for ``clk``). Route-5g meets this with 43.2 ps at SS on its 2,707 port registers (route-5g, sign-off run; route-5e: 43.8 ps); route-4 missed it with 51.4 ps.

Resets
------

Each reset is active low and asynchronous at the port, and passes through a two-flop synchronizer clocked by its domain's clock, for assertion and release alike. ``rst_n`` also passes through one clocked by ``cfg_clk``, through which the register port learns of a ``clk`` reset, and it reaches one register of the port and the setting of ``cfg_ack`` directly, so that no ``cfg_ack`` rises once ``rst_n`` is low. The domain's logic is in reset from the second or third rising edge of its clock after the port falls until the second or third edge after it rises. The second synchronizer flop drives the domain's synchronous resets, the clock-gate enables and the gates of its valid, ready and acknowledge outputs, so those outputs and ``cfg_rdata`` are 0 while the domain is in reset. Both clocks must run during a reset. From power-up the outputs are undefined until the first reset has acted, so the top must apply both resets after power-up. The synchronizer flops are off the scan chains, and ``test_mode`` at 1 bypasses them. The block's constraints bound the paths from ``rst_n`` to its two synchronizers and the register port by one ``clk`` period and the path from ``cfg_rst_n`` by one ``cfg_clk`` period, with no hold requirement, so the top's reset nets need no timing relation to either clock.

.. table:: Resets (the interface document, section "Resets")

   =============  ===========  ====================  ================================================================
   reset          clock        minimum length        effect when asserted alone
   =============  ===========  ====================  ================================================================
   ``rst_n``      ``clk``      8 ``clk`` cycles      Clears the stream state, both CTUs in flight, a tree being sent (it is not completed, and the next tree starts with a header), the registers and the CTU counters. The streams then realign. A register request whose ``cfg_ack`` has not risen when ``rst_n`` falls stays open and is served after the reset ends, once the ``clk`` side's hold-off of 15 cycles has passed. Such a write holds for every read and every CTU after its ``cfg_ack``, and it may be performed more than once with the same value.
   ``cfg_rst_n``  ``cfg_clk``  8 ``cfg_clk`` cycles  Clears the register port. An open request ends without an acknowledge, and a write that it carried may or may not have been performed. The registers and the CTUs in flight are untouched.
   both           each         the longer one        Each domain as above, in either order and with any overlap.
   =============  ===========  ====================  ================================================================

Port budgets
------------

The budgets below are those of the sign-off limits and the functional constraints. An input budget is the time after the reference clock arrival at which the neighbour's data reaches the port, at most the maximum and at least the minimum. An output budget is the time that the neighbour's path from the port to its capture register takes before the next reference edge, setup included, and a minimum of 0 means that the neighbour's hold requirement at the port is at most 0.

.. table:: Functional port budgets in ps

   ===============  ===========  ==============  ==============  ================================================================
   group            clock        input max/min   output max/min  ports
   ===============  ===========  ==============  ==============  ================================================================
   originals        ``clk``      380 / 0         380 / 0         ``orig_valid``, ``orig_data``, ``orig_first``, ``orig_ctu`` in, ``orig_ready`` out (neighbour abuts)
   predictions      ``clk``      380 / 0         380 / 0         ``pred_valid``, ``pred_data``, ``pred_first``, ``pred_last``, ``pred_ctu`` in, ``pred_ready`` out (neighbour abuts)
   split tree       ``clk``      470 / 0         470 / 0         ``tree_ready`` in, ``tree_valid``, ``tree_data``, ``tree_first``, ``tree_last`` out (mode decision, across the core)
   register port    ``cfg_clk``  1,800 / 0       1,800 / 0       ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
   scan data        ``clk``      100 / 0         100 / 0         ``scan_in``, ``scan_out``, which move only in test
   resets           domain       0               none            ``rst_n`` and ``cfg_rst_n``, bounded by one period of their clock as above
   test controls    none         held at 0       none            ``scan_en``, ``test_mode``
   ===============  ===========  ==============  ==============  ================================================================

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input, a ``BUFx8_ASAP7_75t_R`` driving ``clk`` and ``cfg_clk``, and a load of 5 fF on each output. The paths between the two clocks inside the block are bounded by one ``clk`` period and pass two-flop synchronizers, so the top has no timing relation to keep between ``clk`` and ``cfg_clk`` in functional mode.

Scan test
---------

Every register except the reset synchronizers and the register port's sample of ``rst_n`` (``clk_reset_sample``), which take a reset port at their data input, lies on one of 16 chains from ``scan_in[n]`` to ``scan_out[n]``, balanced within 10% and stitched by location, with a lockup latch where a chain changes clock. Some cells invert, so a pattern is compared with the chain's recorded polarity. The chains exist only in the placed netlist, and the RTL ties ``scan_out`` to 0. In test, ``test_mode`` is 1 through shift and capture, and the tester holds ``rst_n`` and ``cfg_rst_n`` high. ``scan_en`` at 1 selects the scan inputs and opens the clock gates.

The tester drives ``clk`` and ``cfg_clk`` from one 100 MHz source, in phase at the pins. Both clocks pulse in each shift cycle. Each capture cycle pulses exactly one of the two clocks and holds the other low, because the register handshake's paths between the domains are not timed for hold when both capture together (the specification, section "Scan test").

.. table:: Test cycles

   ==========================  ===========  ==========  ============
   cycle                       ``scan_en``  ``clk``     ``cfg_clk``
   ==========================  ===========  ==========  ============
   shift                       1            pulsed      pulsed
   capture of ``clk``          0            pulsed      low
   capture of ``cfg_clk``      0            low         pulsed
   ==========================  ===========  ==========  ============

In test, each input, ``scan_en`` and ``scan_in`` included, may change from the rising clock edge on and must be stable 2 ns after it. Each output is sampled 2 ns before the next rising edge. Both times count from the mean clock arrival at the registers of the port's domain, which is ``clk`` for the scan ports. The shift constraints give the scan, stream and register ports these 2,000 ps budgets at 10 ns.

Power
-----

.. table:: Power on the workload at TT, 0.7 V (route-5g, sign-off run, an estimate)

   ===============================  ========
   part                             mW
   ===============================  ========
   macros                           42.9
   combinational cells              19.3
   sequential cells                 10.0
   clock network                    9.5
   total                            81.7
   ===============================  ========

The workload is the bench's sustained run of eight noise-like candidates per 8x8 with CTUs back to back. Of the macros' 42.9 mW, 13.0 mW are the fixed SRAM powers of the sign-off limits and 29.9 mW their Liberty power. The total draws 116.7 mA from each rail (route-5e: 81.5 mW, 116.5 mA; route-4: 79.7 mW, 113.9 mA).

Hand-off views
--------------

``make views`` builds the views from the final database and GDS (``build/arno_sda/6_final.odb`` and ``6_final.gds``) into ``build/arno_sda/views/``. Each file can also be built as a make target, and the variables ``VIEWS_DB`` and ``VIEWS_DIR`` select another database and folder. ``scripts/check_views`` reads each view back and compares it with the database and with the block's timing on its netlist.

.. table:: Views (paths below ``build/arno_sda/views/``)

   ======================================  ================================================================
   file                                    content and use
   ======================================  ================================================================
   ``arno_sda.gds``                        layout, copied from the final GDS
   ``arno_sda.lef``                        abstract with the pins, supply pads and obstructions described above
   ``arno_sda.v``                          netlist for timing, without fill and tap cells
   ``arno_sda_lvs.v``                      netlist for LVS, with the supply pins and the fill and tap cells
   ``spef/<corner>.spef``                  parasitics of the signal nets, for timing with ``arno_sda.v``
   ``sdc/<mode>_<corner>.sdc``             constraints of ``func`` and ``shift`` at SS, TT and FF, with the port budgets as numbers against the clock ports
   ``lib/arno_sda_<corner>.lib``           timing model of ``func``, one library for each corner
   ``reports/clock_<mode>_<corner>.txt``   insertion delay and reference register of each clock
   ======================================  ================================================================

The three SPEF files carry the same RC, because the extraction rules hold one process corner, and the corners differ in their Liberty views only. The Liberty models are made without the port driving cells, so the top adds its own drivers. The views of route-5g passed the read-back: the Liberty models' 2,604 setup and 138 clock-to-output arcs at the stream ports equal the block's own timing at each corner within 0.001 ps, and the abstract's 3,435 obstruction rectangles (0.4 MB) cover every metal over the L outside the pin windows (route-5g, views check, 0 failed). Note the following limits of the models.

- The models carry neither OCV nor clock uncertainty, so the top applies 5% derate on cells and nets, 28 ps of setup uncertainty and 8 ps of hold uncertainty to them.
- Each output has one clock-to-output arc, the late one, and no separate minimum arc. Hold at the inputs of the neighbours that the block drives must be checked with ``arno_sda.v`` and the SPEF.
- There is no model of ``shift``. Scan timing at the top uses ``arno_sda.v``, the SPEF and ``sdc/shift_*.sdc``.
- In ``shift``, on 38 outputs (``cfg_ack`` and ``cfg_rdata`` among them) whose worst path is a maximum-delay path that ignores clock latency, the written SDC shows a slack larger by the reference register's late arrival than the source constraints do.
