Top: the strip below the tile row
=================================

Runs P1 to P3, top, placement to global route, slow corner.

In P1 the placer filled the 30 um strip below the tiles with FIFO storage flops up to 4.5 mm east of their neighbours. Global route then needed 401 nets across the strip below tile 0, where 186 tracks were free, and failed. Hard placement blockages over the strip (P2, with 80 um windows at each tile's south pins) kept the logic out, but left the clock trunk no room for buffers: tile 2's clock pin came 2.8 ns late and the tree reported 735 ps of slew. Soft blockages (P3) keep the logic out and let the tree and repair use the rows. With a target density of 0.65 the remaining spill went to the rows east of tile 5 while the west region was 64% full; 0.72 keeps everything but the tie cells of tile 5's east inputs in the west region.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - Density
     - Place WNS (ns)
     - Tree WNS (ns)
     - Tile clock pin arrivals (ns)
     - Global route
   * - P1
     - open
     - 0.65
     - +0.295
     - -0.942
     - 1.06 to 1.19
     - failed, 401 nets across the strip below tile 0
   * - P2
     - hard blockage
     - 0.65
     - -4.572
     - -2.204
     - 1.00 to 2.83
     - failed
   * - P3
     - soft blockage
     - 0.72
     - -0.239
     - +0.454
     - 0.89 to 0.96
     - not run; P4 and P5 continue

Kept: soft blockages over the strip, target density 0.72.
