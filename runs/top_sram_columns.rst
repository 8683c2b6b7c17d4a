Top: SRAM columns and their pin channels
========================================

Runs P4 and P5, top, placement to final, slow corner for setup, fast for hold.

The first floorplan had three SRAM columns, which forced a west region of 1.42 mm and left its rows 36.5% full (about 48% expected after scan and the clock tree, against the 62% target). Two columns hold all twelve SRAMs: six data banks next to the crossbar, and banks 6 and 7 with the four context banks in the far column.

In P4 the context pairs sat at the south end of the far column, so their pin channels did not line up with those of the near column. Setup fell from +0.285 ns after the clock tree to -3.35 ns at global route, and the extracted register arrivals spread from 2.01 to 3.00 ns (0.09 ns at the tree). Routed clock leaves were four to six times their half-perimeter (``clknet_leaf_165_clk``: 232 um estimated, 1,508 um routed), and 707 hold buffers went in at global route on estimates that extraction did not confirm. The congestion map showed the 20 um gap between the columns full from y = 200 to 1000 um, where the context banks' nets climbed to their pins. In P5 the far column is stacked from the same top edge as the near one (banks 6 and 7, then the context pairs), which lines up every pin channel.

.. list-table::
   :header-rows: 1

   * -
     - P4
     - P5
   * - Global route setup before repair (ns)
     - -3.352
     - +0.324
   * - Final setup WNS (ns)
     - -0.593
     - +0.338
   * - Final hold WNS, fast (ns)
     - 0.083
     - 0.036
   * - Register clock arrivals, extracted, slow (ns)
     - 2.01 to 3.00
     - 1.90 to 2.05
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0

Kept: two columns, aligned pin channels.
