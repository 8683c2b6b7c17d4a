Sign-off of release 1.1
=======================

Run E6 in the working tree, then one ``make signoff`` from a clean checkout of commit ``7e63c67`` (``git clone``, an empty ``build/``, 8 threads). That target builds release 1.0's levels to GDS, applies the patches, synthesizes the patched top, runs the ECO on release 1.0's routed top and its finish, writes the hand-off views of both releases, runs ``signoff run --release`` on the tile, the top and the ECO top, the stricter antenna deck beside them, and the project's own checks on both tops.

The first sign-off of E6, in the working tree, recorded the ECO top's figures with ``signoff run signoff/kieserite_eco.toml --record``, which passed 32 checks. The clean run rebuilt release 1.0 and the ECO byte for byte: its ECO DEF, patch, exceptions to the frozen start and text views equal those of the working tree. It ended::

    SIGNOFF PASS kieserite_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS kieserite: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS kieserite-eco: 33 passed; not applicable: faults

The ECO top's record passed 18 of 18, its rebuilt views 7 of 7, and its frozen check kept ports, pins, pin order, outline, placement and the clock tree with the 220 removed cells and the 21 new flops excepted::

    PASS  frozen       7 of 7 items passed, 282 s
            note: placement: frozen.except allows 220 changes
            note: clock_tree: frozen.except allows 21 changes
    figures: cells_added=323 cells_removed=220 cells_resized=0 cells_moved=0 nets_rerouted=1072

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 top (``kieserite``)
     - Release 1.1 top (``kieserite-eco``)
   * - Setup slack, slow and fast corners
     - +0.412 ns, +2.475 ns
     - +0.240 ns (``u_feeder_out.read_ptr_q[1]`` to ``u_fifo_out.storage[8][29]``), +2.475 ns
   * - Hold slack, slow and fast corners
     - +0.189 ns, +0.032 ns
     - +0.189 ns, +0.032 ns (``u_config.ctx_wr_data[19]`` to context bank 1)
   * - Static IR drop, VDD and VSS (limit 1.5 % each)
     - 0.158 %, 0.149 %
     - 0.158 %, 0.152 %
   * - Power on the FIR workload, typical corner
     - 128.9 mW with the six tiles
     - 129.2 mW with the six tiles
   * - Placed cells, cell area
     - 24,073, 407,977 um2
     - 24,176, 410,288 um2
   * - Coverage, lines and branches
     - 97.6 %, 95.8 %
     - 97.6 %, 95.8 %
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS
     - clean (main rules)
     - clean (main rules)

The project's own checks on the ECO top in the same run: floorplan targets 6 of 6 (utilization 55.8 % of the free rows, west region 62.4 %), flow results 6 of 6, scan shift through all seven chains (chain 5 with the 21 new flops, 1,440 flops), equivalence of the ECO netlist with the patched RTL (exit 0), flat timing with each corner's extraction (setup +0.100 ns slow, hold +0.032 ns fast and +0.189 ns slow, every tile edge both ways, load return to tile 5 +2.773 ns), skew 0.289 ns slow and 0.126 ns fast, hold buffers 0.796 %, inter-tile routes of at most 1.03 channel widths, the two four-state reset runs on the routed netlists with the patched bench, current density at most 0.176 of the limit from this run's own currents, and the stricter antenna deck with no violation (1,577 s). The same checks on release 1.0 passed with its figures of ``signoff_release.rst``, and both hand-offs passed their checks, release 1.1's pins and pin order equal to release 1.0's. The whole run took 92 minutes of wall time and exited 0.

Not run at this release: the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells. Density is not checked by sign-off.
