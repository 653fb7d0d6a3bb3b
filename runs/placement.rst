First placements of the full RTL
================================

Both runs went through ORFS synthesis and the project's floorplan and placement stages at a trial width of 280 um, since the cells of the full RTL fill about 87% of the first outline of 217 um. Timing is at SS with ideal clocks, 5% OCV and 28 ps of setup uncertainty.

place-1 used the depth-first walker. Placement repair recovered only about 170 ps:

::

    final |  0 | 1126 | 45 | 4 | 96 | +0.0% | -1756.491 | -1240320.1 | -3495216.5 | 4570 | u_tree_walker.visited\[0\]\[180\]$_DFF_P_/

Of the 4,570 failing endpoints, 1,749 were in the walker, whose step ran from the stack depth through the children's locations and the visited map into the stack and the map again in one cycle, about 2.65 ns of logic. The walker was then rebuilt to send every state above 8x8 in a fixed post-order from constant per-shape maps (review row R14), and the evaluator, lanes and stats_pack stayed as they were.

place-2 used the fixed-order walker. The cell count fell from 148,170 to 110,866 and the placed cell area from 25,156 to 14,730 um2.

::

    wns_ps -3.0
    tns_ps -13.2
    slvt_cells 12782
    std_cells 110866

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS at SS (ps)
     - -1,757
     - -3.0
   * - TNS at SS (ns)
     - -3,496
     - -0.013
   * - standard cells
     - 148,170
     - 110,866
   * - scan flops in 16 chains
     - 15,337
     - 13,735
   * - utilization of the L
     - 
     - 50.8%

place-2 is within 5% of the period (47 ps), so routing work can start from it. ``scripts/check_floorplan`` passed all 13 items on it. Not run on place-2: clock tree, routing, hold, IR drop; ``signoff run --early`` ran on place-1's database with the current SDC (sdc, constrained and exceptions pass).
