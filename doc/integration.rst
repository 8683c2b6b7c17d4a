Integration notes
=================

Kieserite-CGRA is delivered as one hard macro, ``kieserite``, of 4935.76 x 1205.82 um, which holds six copies of the hardened tile ``kieserite_tile`` (601.92 x 1164.24 um) and twelve SRAM macros. The macro is meant to sit in an east-west strip between the front-end block to the north and the CPU subsystem to the south. This guide tells you what you receive, how to connect it and what it expects of the chip.

Views
-----

``make handoff`` collects the views of both levels from the routed databases into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Top (``kieserite``)
     - Tile (``kieserite_tile``)
   * - Layout
     - ``final.gds`` with the tiles and SRAMs merged
     - ``final.gds``
   * - Abstract
     - ``kieserite.lef``
     - ``kieserite_tile.lef``
   * - Timing
     - use the netlist and SPEF; no Liberty view of the top is made
     - ``kieserite_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``, each written in a session with that corner alone
   * - Netlist
     - ``final.v``, with the tiles and SRAMs as instances
     - ``final.v``
   * - Parasitics
     - ``final.spef``
     - ``final.spef``
   * - Constraints
     - ``kieserite.sdc``
     - ``kieserite_tile.sdc``
   * - Pin order
     - ``kieserite.pins``
     - ``kieserite_tile.pins``

A pin order file lists each edge's pins as you walk the edge (west and east from south to north, south and north from west to east) with their layer and coordinates.

Pins and placement
------------------

Every signal pin of the top is on its south edge. The stream ports, ``irq_done``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, ``test_mode`` and the scan ports are on Metal2 between x = 721 and 895 um, inside the west third. ``rst_n`` and ``clk`` enter at x = 1166 and 1176 um, at the west end of the tile row. The north edge has no pins, so the front-end block can abut it.

Signals route on Metal1 to Metal5 inside the macro. TopMetal1 and TopMetal2 carry its power grid. The supply pins are the TopMetal2 straps ``VDD`` and ``VSS``, 2.2 um wide on a 75.6 um pitch, which your grid must reach from above. The IR-drop limit of 3% is shared out as 1.5% inside the tile and 1.5% in the top's grid, so your grid must deliver the supply to the straps with its own drop accounted separately.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 150 MHz core clock. The macro balances its own tree, tiles included, within 0.5 ns.
   * - ``fabric_clk``
     - 100 MHz, asynchronous to ``clk``; the clock of both streams and of ``irq_done``
   * - ``rst_n``
     - active low, asserted asynchronously, released asynchronously; the macro releases it through a synchronizer in each tile's region and one for the top's logic
   * - ``fabric_rst_n``
     - active low, asserted asynchronously; the stream master on ``s_axis`` and the slave on ``m_axis`` must share it
   * - ``scan_en``, ``test_mode``
     - tie low in functional mode; both high in scan shift

``interface.rst`` describes what a reset of one domain alone does.

Stream timing
-------------

The stream ports are timed against ``fabric_clk`` at its mean arrival at the macro's registers. Inputs on ``s_axis`` and ``m_axis_tready`` may arrive up to 4.0 ns after the clock edge. The macro's outputs on ``s_axis_tready``, ``m_axis`` and ``irq_done`` leave 5.0 ns for the path outside it. Each stream port is registered inside the macro with no logic between pin and register.

Scan
----

Seven chains shift at 50 MHz, each starting at ``scan_in[k]`` and ending at ``scan_out[k]`` with a lockup latch:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Path
   * - 0 to 3
     - ``clk``
     - 5,940 to 5,946 flip-flops
     - east through the six tiles, then back west through the tiles' return feedthrough
   * - 4, 5
     - ``clk``
     - 1,414 flip-flops each
     - the top's core-clock logic
   * - 6
     - ``fabric_clk``
     - 667 flip-flops
     - the top's fabric-clock logic

With ``test_mode`` high, every clock gate is open and every reset synchronizer is bypassed, so the resets come straight from the pins. Take ``scan_out`` after the rising edge: the lockup latch passes the last bit while the clock is low.

Hardened tile
-------------

The tile is used only inside the macro. Its signal pins lie on the west and east edges at matching offsets, so abutted copies line up across a 19.68 um channel. Its clock, reset and test pins are on the south edge, and its supply pins are Metal5 straps. It routes signals on Metal1 to Metal4. ``plan.rst`` gives its port budgets.
