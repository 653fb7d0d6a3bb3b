Scan flop sizing
================

The worst setup path of route-4 starts at ``u_split_evaluator.fresh_record[15]``, an ``SDFHx1_ASAP7_75t_L`` whose output drives 24.6 fF with 319 ps of slew. ``DONT_USE_CELLS`` holds ``SDF*``, so that synthesis maps no scan flop and the repairs insert none, and ``set_kit_rules`` applies it in every stage, which also keeps the repairs from sizing the scan flops that the floorplan stage swaps in.

A trial (sizing-1) ran the flow of commit 8774a81 from the floorplan to global route with one line added to ``set_kit_rules`` in ``flow/kit.tcl``, ``unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]``, in a separate work tree. The repairs then sized 646 of the 13,735 scan flops up (483 to x2, 61 to x3, 102 to x4).

.. list-table::
   :header-rows: 1

   * - stage
     - flow as committed (place-4, cts-5, grt-4)
     - scan flops sizable (sizing-1)
   * - placement: WNS, TNS at SS
     - -3.3 ps, -0.019 ns
     - -0.5 ps, -0.001 ns
   * - clock tree: WNS, TNS at SS; hold at FF
     - -32.2 ps, -1.96 ns; +4.7 ps, 5,269 hold buffers
     - -25.5 ps, -1.39 ns; +4.4 ps, 1,594 hold buffers
   * - global route before repair: WNS at SS
     - -83.3 ps
     - -97.7 ps
   * - global route after repair: WNS, TNS at SS; hold at FF
     - -51.8 ps, -10.8 ns; +4.5 ps
     - -60.9 ps, -5.4 ns; +3.9 ps
   * - cells after global route
     - 126,020
     - 126,949

TNS halved at every stage, but the worst path after global route is 9 ps worse, and it is no longer a register-to-register path of the evaluator: it ends on the enable of the clock gate ``u_split_evaluator.leaf_queue[0].u_gate``, from ``buffer_head[0]``, which loses the gate's early clock arrival. The change is not in the flow. The trial was not routed in detail or signed off.
