Kieserite-CGRA integration
==========================

Kieserite-CGRA comes to you as one hard macro, ``kieserite``, in IHP SG13G2. It holds six copies of the hardened tile ``kieserite_tile``, twelve SRAM macros and the top's own logic, and it runs from one supply. The macro is an east-west strip that you place between the front-end block to the north and the CPU subsystem to the south. Every signal pin is on its south edge. The function of the ports is given in ``interface.rst``.

Views
-----

``make handoff`` writes the views of both levels from their routed databases into ``build/handoff/kieserite`` and ``build/handoff/kieserite_tile``. Every file name begins with the name of its level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``.gds``
     - the top with the six tiles and the twelve SRAMs merged in
   * - Abstract
     - ``.lef``
     - outline, pins, obstructions and the antenna data of each pin
   * - Timing
     - ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one timing model for each corner, written in a session of its own with that corner's libraries and extraction
   * - Netlist
     - ``.v``
     - functional netlist without fill cells, in which the top has the tiles and SRAMs as instances
   * - LVS netlist
     - ``_lvs.v``
     - the netlist with the physical cells and the supply connections
   * - Parasitics
     - ``_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the extraction of each corner, in which the top's files hold the top's own nets up to the pins of the tiles and SRAMs
   * - Constraints
     - ``_func.sdc``, ``_shift.sdc``
     - the constraints of each mode as the timer resolved them on the extracted layout at the slow corner
   * - Pin order
     - ``_pins.csv``
     - every signal pin with its edge, layer and position (see `Pins`_)

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Liberty
     - SPEF
   * - slow
     - 1.08 V, 125 C
     - maximum RC, capacitance +12 %
   * - typ
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - minimum RC, capacitance -12 %

The kit has one set of extraction rules, so the corners keep the nominal resistance and scale every capacitance, to ground and between nets. Note that the SRAM's fast library is characterized at -55 C and the top's fast model is built with it. The timing models are made with ``scan_en`` and ``test_mode`` free, so they hold the arcs of the shift paths as well as the functional ones.

Before it writes ``build/handoff/manifest.txt``, the hand-off compares each abstract with its GDS, each timing model with the flow's timing of its level at that corner, and the LVS netlist with the functional one. The manifest lists every view with its size in bytes and its SHA-256 checksum.

``make release-views`` copies the LEF, Liberty, SDC and pin order files into ``release/v1.9/kieserite`` and ``release/v1.4/kieserite_tile``, and sign-off checks that these copies are equal to the views that ``make handoff`` has just built. The GDS, the netlists and the SPEF stay build products, which you identify by their sizes and checksums in the manifest. ``release.rst`` gives the release commit and the run that made the views.

Release 1.9 is a drop-in replacement for releases 1.4 to 1.8 in each design's slot. Its tops are laid out anew with one mend in their RTL, and the tiles are the releases' own, unchanged. The outline, pins, pin order, clocks, modes and port budgets are unchanged, and the timing models of the tops give new figures for the same pins. The tops' views are in ``release/v1.9`` and the tiles' stay in ``release/v1.4`` and ``release/v1.5``. Since release 1.7 ``rst_n`` acts on ``clk`` edges (`Clocks and resets`_), so ``clk`` must run while you hold the core in reset, and ``s_axis_tready`` falls up to two fabric cycles later than in release 1.6. Every SRAM and, since release 1.9, the output FIFO are held idle through a core reset, so the data and context banks keep their words and ``m_axis`` delivers a cut packet's own words before its closing word. For software, a CTX_WRITE cut at its header leaves its slot not loaded since release 1.7 (``interface.rst``, Changes in release 1.7, 1.8 and 1.9).

Release 1.4 is a drop-in replacement for release 1.3 at 166.7 MHz. It is built anew from synthesis to GDS at both levels, with release 1.3's function, cycle behaviour, outline, pins and pin order, and with release 1.3's fabric clock, scan shift and stream and interrupt budgets. Four things change for your integration. Your SDC creates the core clock with a period of 6.0 ns and a setup uncertainty of 0.18 ns, and the hold uncertainty stays 0.05 ns. The timing models of both levels, the tile's included, give new figures for the same pins. The hand-off views are in ``release/v1.4``. The power changes, and its figures are in ``release.rst`` (Changes in release 1.4). Nothing changes for software. Before the hand-off passes, ``make check-same-pins`` compares each abstract's pins and each pin order with ``release/v1.3/kieserite`` for the top and ``release/v1.2/kieserite_tile`` for the tile.

Release 1.3 changed the top by a metal-only ECO on release 1.2's routed top: ``irq_done`` also stays high while a command error is set (``interface.rst``, Changes in release 1.3). Six spare cells of the top were wired into the interrupt's logic, and only the masks Metal1, Via1, Metal2, Via2 and Metal3 changed; every base layer, Metal4, Metal5, the top metals and their vias were release 1.2's. ``make handoff-eco`` wrote the top's views of release 1.3 into ``build/handoff-1.3/kieserite``, with ``kieserite_masks.txt``, the list of masks that differ from release 1.2's GDS, for the mask order. ``make release-views-eco`` copied the text views and the mask list into ``release/v1.3/kieserite``. The pins, pin order and outline equal release 1.2's, and the tile's views are release 1.2's. A driver written for release 1.2 must now clear a command error with CLEAR (``interface.rst``, Interrupt).

Release 1.2 is a drop-in replacement for release 1.1: the same function, outline, pins and pin order at both levels, built anew from synthesis to GDS for less power and with spare cells. Before the hand-off passes, ``make check-same-pins`` compares each abstract's pins (names, directions, uses and shapes) and each pin order with release 1.1's committed views, ``release/v1.1/kieserite`` for the top and ``release/v1.0/kieserite_tile`` for the tile, which release 1.1 kept. The supply pins and the port timing budgets are unchanged, and only the timing models' figures differ. The views of releases 1.0 and 1.1 stay in ``release/v1.0`` and ``release/v1.1`` as the records of their hand-offs; this checkout no longer builds them, and ``release.rst`` gives the commits that do.

Outline and placement
---------------------

You place the macro in orientation N, with its north edge toward the front-end block and its south edge, which carries the pins, toward the CPU subsystem.

.. list-table::
   :header-rows: 1

   * - Item
     - ``kieserite``
     - ``kieserite_tile``, for reference
   * - Outline
     - 4831.12 x 1205.82 um (5.83 mm2)
     - 584.64 x 1164.24 um
   * - Origin
     - lower-left corner
     - lower-left corner
   * - Orientation
     - N
     - N
   * - Position
     - chosen by you
     - tile k (0 to 5, west to east) at x = 1194.72 + 604.32 k um, y = 34.02 um
   * - Layers for cells and signals
     - Metal1 to Metal5
     - Metal1 to Metal4
   * - Supply pins
     - TopMetal2 straps
     - Metal5 straps

The tiles stand in one row with 19.68 um channels between them, from x = 1194.72 to 4800.96 um. The SRAMs and the top's logic fill the region west of the row.

Pins
----

Each signal pin is a Metal2 rectangle 0.2 um wide that reaches 0.8 um into the macro from the south edge, so you bring your wires to it from the south. The pins of the west group are 1.92 um apart, and the bits of a bus rise from west to east. The west, east and north edges have no signal pins.

.. list-table:: Signal pins on the south edge (pin centres)
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``scan_in[0]`` to ``scan_in[6]``
     - 720.96 to 732.48
   * - ``scan_out[0]`` to ``scan_out[6]``
     - 734.40 to 745.92
   * - ``scan_en``, ``test_mode``
     - 747.84, 749.76
   * - ``fabric_clk``, ``fabric_rst_n``
     - 751.68, 753.60
   * - ``s_axis_tdata[0]`` to ``s_axis_tdata[31]``
     - 755.52 to 815.04
   * - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 816.96, 818.88, 820.80
   * - ``s_axis_tready``
     - 822.72
   * - ``m_axis_tready``
     - 824.64
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - 826.56, 828.48, 830.40
   * - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``
     - 832.32 to 891.84
   * - ``irq_done``
     - 893.76
   * - ``rst_n``, ``clk``
     - 1164.96, 1174.56

The stream group lies under the feeders and FIFOs, between the far SRAM column and tile 0. The core clock and reset enter just west of tile 0.

The pin order file ``<level>_pins.csv`` is written by ``scripts/pin_order.py`` from the routed DEF. It has one row for each signal pin, and the supply pins are not in it. The rows run edge by edge in the order west, east, south and north, and along each edge as you walk it (west and east from south to north, south and north from west to east).

.. list-table:: Columns of the pin order file
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``west``, ``east``, ``south`` or ``north``
   * - ``index``
     - position of the pin along its edge, from 0
   * - ``pin``
     - port name with its bit (``s_axis_tdata[7]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - layer of the pin shape
   * - ``offset_um``
     - distance of the pin centre from the lower-left corner along the edge (y on the west and east edges, x on the south and north edges)
   * - ``x_um``, ``y_um``
     - pin centre
   * - ``width_um``
     - width of the pin along the edge

Port timing
-----------

The ports are timed against their clocks, and every budget counts from the mean arrival of that clock at the macro's registers, not from the clock pin. An input delay is the time already used outside the macro, and an output delay is the time left outside it. The minimum delay of every budget is 0.0 ns. Each stream port is registered inside the macro right behind its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tready``
     - ``fabric_clk``
     - func, shift
     - 4.0 ns
     -
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``irq_done``
     - ``fabric_clk``
     - func, shift
     -
     - 5.0 ns
   * - ``scan_in[5:0]``
     - ``clk``
     - shift (func)
     - 5.0 ns (2.0 ns)
     -
   * - ``scan_in[6]``
     - ``fabric_clk``
     - shift (func)
     - 5.0 ns (2.0 ns)
     -
   * - ``scan_out[5:0]``
     - ``clk``
     - shift
     -
     - 2.0 ns
   * - ``scan_out[6]``
     - ``fabric_clk``
     - shift
     -
     - 2.0 ns

``scan_out`` is not timed in func mode. ``scan_en`` and ``test_mode`` are static, and the two resets are asynchronous.

The budgets assume that an ``sg13g2_buf_4`` drives every input and that every output drives 10 fF. Where your driver is weaker or your load heavier, time your side with the Liberty models, whose arcs start at the clock pins and include the macro's own clock insertion delay.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 166.7 MHz
     - 6.0 ns
     - 0.18 ns, 0.05 ns
     - tiles, SRAMs, crossbar, feeders, packet parser, loader, kernel controller
   * - ``fabric_clk``
     - 100 MHz, asynchronous to ``clk``
     - 10.0 ns
     - 0.30 ns, 0.05 ns
     - stream side of the two FIFOs, ``m_axis`` output register, ``irq_done``
   * - both, in shift
     - 50 MHz
     - 20.0 ns
     - 0.60 ns, 0.05 ns
     - scan shift

The two domains meet only in the FIFOs and synchronizers inside the macro, so you can drive the clocks from unrelated sources. Each clock can run at any frequency up to its rated one; the cycle counts in these documents hold at the rated frequencies.

Both resets are active low, and you can assert and release each at any time. ``fabric_rst_n`` takes effect at once and is released through a two-stage synchronizer. ``rst_n`` is taken in on ``clk`` edges: the core domain enters reset at the second ``clk`` edge after the fall and leaves it at the third after the rise, so ``clk`` must run for a core reset to take effect, and every SRAM and the output FIFO are held idle from the entry edge until the release, so the data and context banks keep their words and the output FIFO's words stay as they were pushed. Each is also carried into the other domain through a two-stage synchronizer. ``rst_n`` is released by one synchronizer for the top's logic and one below each tile. The stream master on ``s_axis`` and the slave on ``m_axis`` are expected to share ``fabric_rst_n``. After both resets have been released, ``s_axis_tready`` rises 8 ``fabric_clk`` cycles after the synchronizers have seen the later release, which is 8 to 16 cycles after the release at the pins.

You can reset one domain alone. The ports then behave as shown below, and ``interface.rst`` (Reset of one domain) gives the full effect.

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_n`` alone
     - ``fabric_rst_n`` alone
   * - ``s_axis_tready``
     - It is low, at the latest from the fifth ``fabric_clk`` edge after ``rst_n`` falls, until 8 to 16 ``fabric_clk`` cycles after the release at the pin.
     - It is low until 8 to 16 ``fabric_clk`` cycles after the release at the pin.
   * - ``m_axis``
     - The word on offer stays until it is taken. If its packet was still open, one closing word follows (0xFFFFFFFF with ``tuser`` and ``tlast`` high). No further word is offered until ``rst_n`` is released.
     - ``m_axis_tvalid`` is low during the reset. After the release the output starts again at the first word of a whole packet.
   * - ``irq_done``
     - It goes low, because the completion numbers return to 0 and the error flags are cleared.
     - It goes low at once, since its synchronizer is reset. The completion numbers and the error flags in the core domain are kept, so it rises again at the fourth ``fabric_clk`` edge after the release where one of them still asks for it.
   * - Programmed state
     - All core state is reset and both slots are marked not loaded. The context banks keep their contents. The data banks keep their contents too.
     - A packet that was being received is discarded without an error. A running kernel runs on.

Supply
------

The supply pins of the macro are straps of ``VDD`` and ``VSS`` on TopMetal2, which run east-west across the whole macro from x = 4.8 to 4825.92 um. TopMetal2 is the kit's top metal, so your grid joins these straps on TopMetal2 itself, for example at their west and east ends. Under them, TopMetal1 stripes run north-south and carry the supply down to the tiles' Metal5 straps, the SRAMs' Metal5 grid and the Metal1 rails. TopMetal1 is not a pin layer.

.. list-table:: Supply straps (centre lines)
   :header-rows: 1

   * - Layer
     - Net
     - Width
     - Pitch
     - Position
   * - TopMetal2 (pins)
     - ``VSS``
     - 2.2 um
     - 75.6 um
     - 16 straps at y = 17.38 to 1151.38 um
   * - TopMetal2 (pins)
     - ``VDD``
     - 2.2 um
     - 75.6 um
     - 16 straps at y = 55.18 to 1189.18 um
   * - TopMetal1
     - ``VSS``
     - 2.2 um
     - 75.54 um
     - x = 70.62 to 4754.10 um, and 4811.44 and 4819.44 um east of tile 5
   * - TopMetal1
     - ``VDD``
     - 2.2 um
     - 75.54 um
     - x = 108.39 to 4791.87 um, and 4815.44 and 4823.44 um east of tile 5
   * - Metal5, tile pins
     - ``VSS``
     - 4.0 um
     - 80 um
     - 15 straps at y = 23.78 to 1143.78 um in tile coordinates
   * - Metal5, tile pins
     - ``VDD``
     - 4.0 um
     - 80 um
     - 14 straps at y = 63.78 to 1103.78 um in tile coordinates

The TopMetal1 pitch is one eighth of the tile pitch (604.32 um), so every tile sees the same crossings over its straps. The last two pairs feed the rows east of tile 5, which the tile-fitted stripes miss.

Sign-off limits the static IR drop to 3 % on each rail in total, with 1.5 % inside the tile and 1.5 % in the top's grid, because the drops of the two levels add. The drop in your grid up to the TopMetal2 straps is outside both shares and must be accounted in your own budget.

Sign-off's power figure for the whole macro on the FIR workload at the typical corner (1.2 V) and 166.7 MHz is given in ``release.rst`` (Release 1.9), with each tile's share. The figure comes from the activity of the bench's sustained run, without glitch power (``release.rst`` names the run). The static IR drop that sign-off finds in the top's grid and inside a tile is recorded with each release in ``release.rst``.

Routing over the macro
----------------------

The macro uses Metal1 to Metal5 for its cells and signals and TopMetal1 and TopMetal2 for its grid, and its abstract obstructs all seven layers over the whole outline. You can route nothing across the macro, so wires between the front-end block and the CPU subsystem must pass around its west or east end. Your only connections are the Metal2 pins on the south edge and the TopMetal2 straps.

Antenna protection
------------------

Every input pin of the tile has an ``sg13g2_antennanp`` diode beside it inside the tile, and the top places one beside every gate that a tile output drives. The wires between the tiles, and between the tiles and the top, are therefore guarded at every gate they drive.

The top places no diode at its own ports, so the stream pins, like the clock, reset, test and scan pins, have none beside them. If your wires to these pins are long, add a diode at the driver side or in your own top-level routing. The abstract gives the antenna data of each pin (gate area and partial metal areas) for your antenna check.

Memories
--------

The twelve SRAMs are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (eight data banks and four context banks). Their test and delay pins are tied inside the macro, and none of them reaches its boundary.

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Connection
   * - ``A_DLY``
     - tied to 1
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - tied to 0, so the BIST port stays inactive
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - tied to 0
   * - ``A_REN``
     - the inverse of ``A_WEN``, so every enabled cycle that does not write reads

The scan chains do not reach into the SRAMs. You can test the data banks through the streams, writing them with FEED_IN packets and reading them back with FEED_OUT (``interface.rst``). The context banks are read only by the loader.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and the layout flow stitches seven chains by placement. Chains do not mix clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Path
   * - 0
     - ``clk``
     - 990 in each tile, 5,940 in all
     - from ``scan_in[0]`` east through tiles 0 to 5, then back west through the tiles' ``scan_ret`` feedthrough to ``scan_out[0]``
   * - 1 to 3
     - ``clk``
     - 991 in each tile, 5,946 in each chain
     - as chain 0
   * - 4, 5
     - ``clk``
     - 1,429 and 1,430
     - the top's core-clock registers
   * - 6
     - ``fabric_clk``
     - 667
     - the top's fabric-clock registers

A tile chain ends in a lockup latch at each tile's ``scan_out``, six in all, and each of the top's chains ends in one lockup latch before its ``scan_out``. The lengths are those of release 1.2's layout. The flops of the spare-cell groups (30 in a tile, 36 at the top) are on no chain, with every input tied low. The layout flow writes the order of every chain into ``scan_chains.rpt`` and ``scan_chains.json`` beside the level's routed database.

To shift, hold ``test_mode`` and ``scan_en`` high and both resets released (``rst_n`` and ``fabric_rst_n`` high), and run both clocks at 20 ns. ``test_mode`` bypasses every reset synchronizer, so the resets come straight from the pins, and it opens the clock gates of the RTL. The gates that synthesis adds for registers with an enable are opened by ``scan_en``, so in shift every gate is open, and in capture those follow their registers' enables. Apply ``scan_in`` within the input delay of `Port timing`_ and strobe ``scan_out`` in the last 2.0 ns before the next rising edge. ``scan_out`` changes after the falling edge, because the lockup latch is open while the clock is low. In functional mode, tie ``scan_en`` and ``test_mode`` low.

Only the func and shift modes are constrained. Capture cycles, with ``scan_en`` low and ``test_mode`` high, have no constraints of their own.

Shift and capture leave every register with scan data, the kernel controller's slot state among them. Apply a core reset (``rst_n`` low for at least one ``clk`` edge with ``test_mode`` low) after test and before the first packet. In ``kieserite_16k`` this is required since release 1.7, because a resident bit left set by scan data would let a START skip the load of contexts that the tiles do not hold (``interface.rst``, Resident kernels).

Low-profile derivative
----------------------

Release 1.5 adds a second design of the same macro for a slot 0.90 mm high: ``kieserite_h900``, with six tiles ``kieserite_tile_h900``. It is release 1.4's netlist laid out again, so its function, ports, pin order, clocks, modes, port budgets at the macro's pins and software are release 1.4's, and everything in the sections above holds for it but the figures of this section. The strip is 7.2:1 instead of near 4:1, because the utilization limits fix the areas. You use one design or the other, never both, because they share every cell name: the macros are ``kieserite`` and ``kieserite_tile`` in the LEF and Liberty files of both, and in both GDS files the top cell and the tile cell carry these names with different layouts (the SRAM and the standard cells are the same). Keep the two designs' views in separate libraries, and read only one of them into a session or a GDS merge. The views come from ``make handoff VARIANT=h900`` into ``build/handoff/kieserite_h900`` and ``build/handoff/kieserite_tile_h900``, with file names that begin with the level, and the text views are committed in ``release/v1.9/kieserite_h900`` (top) and ``release/v1.5/kieserite_tile_h900`` (tile).

.. list-table::
   :header-rows: 1

   * - Item
     - ``kieserite_h900``
     - ``kieserite_tile_h900``, for reference
   * - Outline
     - 6496.72 x 899.64 um (5.84 mm2)
     - 795.84 x 858.06 um
   * - Position
     - chosen by you, orientation N
     - tile k (0 to 5, west to east) at x = 1593.12 + 815.52 k um, y = 34.02 um
   * - Layers for cells and signals
     - Metal1 to Metal5
     - Metal1 to Metal4

The signal pins are release 1.4's, in the same order and with the same spacing, moved east with the wider west region: each pin of the stream group lies 199.20 um east of its place in release 1.4 (``scan_in[0]`` at 920.16 um to ``irq_done`` at 1092.96 um), and ``rst_n`` and ``clk`` lie at 1563.36 and 1572.96 um, just west of tile 0. The whole group stays within the west third of the south edge. ``release/v1.9/kieserite_h900/kieserite_h900_pins.csv`` gives every pin.

The supply pins are TopMetal2 straps from x = 4.8 to 6491.52 um, 12 of ``VSS`` at y = 17.38 to 848.98 um and 12 of ``VDD`` at y = 55.18 to 886.78 um, 2.2 um wide at a pitch of 75.6 um. The TopMetal1 stripes under them repeat eight times per tile pitch (101.94 um). The tile's Metal5 straps are 11 of ``VSS`` and 10 of ``VDD`` at a pitch of 80 um. The IR-drop shares and the power of the derivative are given in ``release.rst`` (Release 1.8).

The core clock's tree runs about 4.5 mm along the strip below the tiles, from ``clk`` to tile 5's clock pin. The registers of the top and the six tiles are clocked within 0.3 ns of each other at the slow corner and adjacent tiles within 0.1 ns, and the timing models carry the macro's latency as in release 1.4.

16 KB derivative
----------------

Release 1.6 adds ``kieserite_16k``, release 1.4's design with 16 KB of local memory in two pages, for SoCs that double-buffer their radio loops. It stands in release 1.4's slot, 1,205.82 um high, on six copies of release 1.4's ``kieserite_tile``, and its ports, pin order, clocks, modes and port budgets at the macro's pins are release 1.4's, so everything in the sections above holds for it but the figures of this section. It departs from the specification by design in its memory (sixteen data banks and 16 KB against eight banks and 8 KB, twenty SRAMs against twelve) and in its aspect of 4.52:1 against near 4:1.

.. list-table::
   :header-rows: 1

   * - Item
     - ``kieserite_16k``
     - ``kieserite_tile``, release 1.4's
   * - Outline
     - 5450.80 x 1205.82 um (6.57 mm2)
     - 584.64 x 1164.24 um
   * - Position
     - chosen by you, orientation N
     - tile k (0 to 5, west to east) at x = 1814.40 + 604.32 k um, y = 34.02 um
   * - Layers for cells and signals
     - Metal1 to Metal5
     - Metal1 to Metal4
   * - SRAMs
     - twenty ``RM_IHPSG13_1P_256x32_c2_bm_bist`` in three columns at the west end
     - none

The signal pins are release 1.4's, in the same order and with the same spacing on the south edge. The stream group lies 309.60 um east of its place in release 1.4 (``scan_in[0]`` at 1030.56 um to ``irq_done`` at 1203.36 um), centred under the crossbar strip, and ``rst_n`` and ``clk`` lie at 1784.64 and 1794.24 um, just west of tile 0. The whole group stays within the west third of the south edge. ``release/v1.9/kieserite_16k/kieserite_16k_pins.csv`` gives every pin.

The supply pins are TopMetal2 straps from x = 4.8 to 5445.6 um, 16 of ``VSS`` at y = 17.38 to 1151.38 um and 16 of ``VDD`` at y = 55.18 to 1189.18 um, 2.2 um wide at a pitch of 75.6 um, as in release 1.4. The core clock's tree runs along the strip below the tiles, as in release 1.4, and the SRAMs and the top's registers hang on it in the west region. The registers of the top and the six tiles are clocked within 0.3 ns of each other at the slow corner and adjacent tiles within 0.1 ns (``release.rst``, Release 1.8). The power and IR drop are given in ``release.rst``.

For software the derivative has the page bits of ``interface.rst`` (Two pages of local memory): START's load page (header bit 16) and store page (bit 17), the page of FEED_IN and FEED_OUT (bit 16), and the completed kernel's pages in status word 0 (bits 25 and 26). A program written for release 1.4 has 0 in those bits and runs in page 0 with the same results. Tile addresses and feeder patterns wrap within their page, so a kernel reaches at most 8 KB for its loads and 8 KB for its stores.

The tile is release 1.4's hardened block, the same cell with the same layout, netlist and timing views (``release/v1.4/kieserite_tile``), and the derivative's views read it from there. The top is a different macro with release 1.4's cell name: ``kieserite`` in the LEF, the Liberty and as the GDS top cell of both releases, with different layouts. You use one design or the other, never both; keep the two tops' views in separate libraries, and read only one of them into a session or a GDS merge. The tile, the SRAM and the standard cells may be shared. The views come from ``make handoff VARIANT=16k`` into ``build/handoff/kieserite_16k``, with file names that begin with the level, and the text views are committed in ``release/v1.9/kieserite_16k``.

Spare cells
-----------

Both levels carry groups of spare cells for a later fix in metal alone (``plan.rst``, Spare cells). Each group holds two NAND2, two NOR2, two inverters, a MUX2, a buffer, a scan flop with reset and three tie cells, with every input tied low and every output open. ``scripts/spare_cells.py`` lists the groups of a routed DEF with their places, and gives the spare area and the largest distance from a logic cell to the nearest group:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare area
     - Largest distance from a logic cell to a group
   * - Tile
     - 30, on a grid of five columns and six rows
     - 4,572 um2, 1.06% of the placed logic
     - 110.8 um
   * - Top
     - 36: 28 in the west region and 8 along the strip below the tiles
     - 36 groups of 152.4 um2 (5,486 um2)
     - in ``release.rst`` for release 1.4; with the west region's 28 groups alone it was 3,727 um, from the buffers in the rows east of tile 5

To use a group, disconnect the inputs that the fix needs from the group's tie net, connect them and the output, route the changed nets and leave every other wire as it is. The spare flop joins no scan chain unless the fix stitches it in.

Release 1.3 used six of the top's spare cells: both NAND2, both NOR2 and one inverter of group 13, next to the interrupt's level register, and one NOR2 of group 12. No spare flop was used. After the ECO the top kept 330 spare cells in its 28 groups (``scripts/spare_cells.py --start``, which reports the cells used and left in each group), and the tile's spare cells were all unused. Release 1.4 is built anew, so every spare cell of both levels is unused again. The top's eight groups along the strip below the tiles are placed after the clock tree is built, in free row segments, so no tree buffer moves for them.

