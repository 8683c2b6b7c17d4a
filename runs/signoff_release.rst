Sign-off of release 1.0
=======================

Runs T12 and P10 in the working tree at commit ``1482943``, then one ``make signoff`` from a clean checkout of the same commit (``git clone``, an empty ``build/``, 8 threads). That target builds both levels to GDS and their hand-off views, runs ``signoff run --release`` on the tile and then the top, the stricter antenna deck beside them, and the project's own checks.

The first sign-off of this layout, in the working tree, recorded the figures with ``signoff run --record`` on each level (a release run refuses to record). A combined ``--release --record`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The clean run took 43 minutes of wall time, exited 0 and ended::

    SIGNOFF PASS kieserite_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS kieserite: 32 passed; not applicable: frozen, faults

Its figures equal the recorded ones (``record 18 of 18`` at each level), and its flat timing, skew, hold-buffer area, channel routes, scan shift, equivalence and current-density results equal those of the working tree, so the layout flow repeats exactly at a pinned thread count. The netlists and the text views of the hand-off are byte-equal between the two builds; the GDS and SPEF files differ only by the date that they carry.

.. list-table::
   :header-rows: 1

   * - Check
     - ``kieserite_tile``
     - ``kieserite``
   * - Setup slack, slow corner
     - +0.0997 ns (``g_row_1.ctx[4]`` to ``g_row_1.u_pe_1.alu_reg[10]``)
     - +0.4118 ns (context bank 1 read data to ``bank_q[1][3]``)
   * - Hold slack
     - +0.0694 ns
     - +0.0318 ns
   * - Static IR drop, VDD and VSS (limit 1.5 % each)
     - 0.140 %, 0.094 %
     - 0.158 %, 0.149 %
   * - Die area against its goal
     - 680,661 um2 (683,000)
     - 5,825,461 um2 (5,845,000)
   * - Power on the FIR workload, typical corner
     - 15.93 mW
     - 128.9 mW with the six tiles
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - DRC
     - clean, main rules (the kit's extra rules are left out at a release of over 10,000 cells)
     - clean, main rules
   * - Stricter antenna deck
     - no violation (472 s)
     - no violation (1230 s)

The project's own checks in the same run: floorplan targets 6 of 6 at each level (tile 65.6 %), flow results 6 of 6, scan shift through 4 tile chains and 7 top chains (5,940 to 5,946 flops through the six tiles), equivalence of both routed netlists (exit 0), flat timing with each corner's extraction (setup +0.100 ns slow, hold +0.032 ns fast and +0.189 ns slow, every tile edge both ways), skew 0.211 ns slow and 0.090 ns fast, hold buffers 0.020 % and 0.800 %, 2,125 inter-tile routes of at most 1.03 channel widths, the two four-state reset runs, and current density at most 0.131 (tile) and 0.176 (top) of the limit.

Not run at this release: the kit's extra DRC rules, which sign-off leaves out at a release of this size; they passed in the recording run in the working tree. Density is not checked by sign-off.
