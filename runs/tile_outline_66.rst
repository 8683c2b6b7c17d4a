Tile at 66 %: outline, diodes and repair
========================================

Runs T9 to T11, tile, routed, ECO stage and finish, both corners extracted; sign-off's slack check on T11.

The tile of T8 filled 64.2 % of its core (601.92 x 1164.24 um, 700,780 um2). The specification asks for 66 %, and the die-area goal for the tile is 683,000 um2. T8 grew the cell area by 14.7 % from the synthesized netlist with its scan flops (383,517 um2) to the finish (439,787 um2). The floorplan now sizes the core from that growth plus one antenna diode for each of the 445 input pins (5.44 um2 each), aiming at 65.9 %, and the side margins shrink from 4.80 to 1.92 um. The new outline is 584.64 x 1164.24 um (680,661 um2).

T10 reached 66.3 % and failed the floorplan check::

    FAIL  utilization: 66.3 % (445582 um2 in 23145 cells over 671800 um2 of free rows), limit 66 %

The growth stages of T10 were 383.6k um2 after the scan swap, 422.4k after placement (port buffers and fanout repair), 439.1k after the tree, 441.3k with the diodes and 445.6k after setup repair on the global routes. That last repair aimed at zero slack on global-route wires, which read about 0.4 ns worse than the extracted layout: T10's extracted slack was +0.060 ns after it. In T11 the global-route repair stops at -0.3 ns, and the ECO stage after routing would mend any path that the extracted layout still misses. It found none.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells at finish (um2)
     - Utilization
     - Flow setup / hold (ns)
     - ECO
   * - T8
     - 601.92 x 1164.24
     - 439,787
     - 64.2 %
     - -0.072 / +0.021
     - none
   * - T10
     - 584.64 x 1164.24
     - 445,582
     - 66.3 % (fail)
     - +0.060 / +0.025
     - nothing to fix
   * - T11
     - 584.64 x 1164.24
     - 442,382
     - 65.9 %
     - +0.012 / +0.027
     - nothing to fix

Sign-off's slack and electrical checks on T11 passed with setup +0.076 ns and hold +0.076 ns (``signoff run --only slack,electrical`` on a copy of the configuration that points at the trial build).

Port budgets
------------

The narrower tile moves the link registers no closer to the far edge pin, which the placer keeps near mid-height where the vertical and diagonal links meet. In T10 the launch took up to 1.41 ns in the flow's timing and the capture side kept 0.23 ns, so the mesh split moved by another 0.1 ns: 1.5 ns launch and 1.8 ns capture input delay (``constraints/kieserite_tile.sdc``). In T11 the worst link register to pin path takes 1.21 ns (flow slack +0.012 ns, which includes the flow's 0.12 ns of uncredited reference derate) and the capture side keeps +0.114 ns.

The feedthroughs were budgeted at 0.6 ns a crossing with requests arriving at 3.0 ns, which did not add up (1.0 ns to the own pin and four crossings make 3.4 ns). Each crossing of a tile and its channel now gets 0.8 ns for requests and responses alike, so requests arrive at an east pin by 4.2 ns and leave tile 0 by 5.0 ns, and a tile's own load data arrives by 5.0 ns. In T11 a request crossing takes 0.389 ns (flow slack +0.100 ns) and a response crossing leaves +0.106 ns. The own load data path keeps +0.602 ns.

.. list-table::
   :header-rows: 1

   * - Budget
     - T8
     - T11
   * - Mesh launch / capture input delay
     - 1.4 / 1.7 ns
     - 1.5 / 1.8 ns
   * - Request crossing, east input delay
     - 0.6 ns, 3.0 ns
     - 0.8 ns, 4.2 ns
   * - Response crossing, own slot input delay
     - 0.6 ns, 4.0 ns
     - 0.8 ns, 5.0 ns

Flat timing of the top with six extracted tiles is the check that these budgets add up.

T9 failed: its ECO stage took the kit's Magic corner rules (``ihp-sg13g2.max.magic.rules``) for maximum RC, which read setup at -3.398 ns with 607 slew misses on the same routed tile. The ECO added or resized 3,893 cells, routed them clean and still left -1.437 ns. Sign-off extracts with the flow's nominal rules and scales capacitance by 12 % either way, and the flow now does the same (``scripts/scale_spef.py``).
