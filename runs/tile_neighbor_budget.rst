Tile: link selects and the neighbor-path split
==============================================

Runs T4, T7 and T8, tile, routed and extracted, slow corner; sign-off's slack check on each.

After the first route (T4) the tile missed setup by 0.163 ns in the flow's own timing and by 0.133 ns in sign-off's, on the mesh outputs. The path ran from a context register bit through the decode of the 2-bit link code into the link multiplexer::

    ctx_ls[44] -> inv -> nand -> inv -> a22oi -> o21ai -> buf_8 -> mesh_w_out[37]
    0.42 ns clock-to-output, 0.69 ns of logic and wire, against 1.0 ns after uncertainty

The tile now decodes the link codes of the next entry and registers them one-hot beside the context register (``kieserite_link_decode``), which removes three levels. That left 0.056 ns (T7, sign-off): the output buffer sits about 250 um from the west pin and drives 64 fF, because the link registers stand near the middle of the tile, where the vertical and diagonal links meet. In the same layout the capture side, from a mesh input through the operand select and the ALU into the ALU register, kept 1.2 ns of slack.

The neighbor path's split of the cycle was therefore moved by 0.2 ns: 1.4 ns from the link register to the far pin, 0.1 ns of channel and 0.2 ns of adjacent skew, so a link arrives 1.7 ns after the mean clock and the capture side keeps 4.02 ns. The flat timing of the top with six extracted tiles checks that the sum holds: every tile-to-tile link path has 0.73 to 0.82 ns of setup slack at the slow corner (``scripts/flat_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup WNS (ns)
     - Sign-off setup slack (ns)
     - Sign-off hold slack (ns)
   * - T4
     - 2-bit link codes decoded behind the context register
     - -0.163
     - -0.133 (137 ends)
     - +0.049
   * - T7
     - one-hot link selects
     - -0.082
     - -0.056 (62 ends)
     - +0.070
   * - T8
     - launch 1.4 ns, capture input delay 1.7 ns
     - -0.072
     - +0.011
     - +0.070

In T8 the flow's own worst paths are the request feedthroughs (0.36 ns of a 0.6 ns crossing), where the flow pays the late and early derates on the reference register's clock path without common-path credit (0.116 ns). Sign-off's check passes them; the difference stands in ``signoff/pending`` as ``flow_kieserite_tile_setup``.
