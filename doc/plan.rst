Kieserite-CGRA plan
===================

Kieserite-CGRA is the loop accelerator of a narrowband software-radio SoC for industrial and satellite terminals. It runs modulo-scheduled inner loops (filters, correlators, mixers) on a 2 x 6 mesh of twelve processing elements (PEs), fed from 8 KB of banked local memory by two stream engines. It is built in IHP SG13G2 at 166.7 MHz as six identical hardened tiles and a top level that holds the memories, the feeders and the configuration logic.

The programmer's view, with every port, register, packet and encoding, is in ``interface.rst``. This document is the implementation plan: structure, pipelines, clocks, budgets, floorplan and sizes.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``kieserite``
     - memories, crossbar, feeders, FIFOs, configuration, loader, kernel controller
   * - Tile level
     - ``kieserite_tile``
     - six instances ``u_tile_0`` (west) to ``u_tile_5`` (east)
   * - Core clock
     - ``clk``
     - 6.0 ns, every PE, the banks, the crossbar and the control logic
   * - Fabric clock
     - ``fabric_clk``
     - 10.0 ns, asynchronous to ``clk``, the stream side of the FIFOs and ``irq_done``
   * - Resets
     - ``rst_n``, ``fabric_rst_n``
     - active low, asserted asynchronously, released through a synchronizer in their own domain
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs every clock at 20 ns with ``scan_en`` = 1 and ``test_mode`` = 1
   * - Sizing parameter
     - ``PE_ROWS``
     - PE rows per tile, 1 or 2; 2 is built
   * - Low-profile derivative
     - ``kieserite_h900``, ``kieserite_tile_h900``
     - the same modules laid out for a slot 0.90 mm high (release 1.5, ``VARIANT=h900``)

Structure
---------

The top receives words on ``s_axis`` into a 16-word asynchronous FIFO. The stream side marks the first word of each packet. On the core side the packet parser sends data packets to the ingress feeder and executes configuration packets: context words go to the four context banks, loop parameters travel over the configuration chain into the tiles, and START commands queue a kernel slot. The kernel controller takes a queued slot, lets the loader copy its 480 context words into the tiles over the chain, starts the tiles with a countdown so that all six start in the same cycle, stops them after the run length, waits for the pipelines to drain and sends a status packet. The egress feeder and the status packets share a second asynchronous FIFO to ``m_axis``.

Each tile holds two PEs, the tile's context counter, one stage of the configuration chain, the per-slot parameter registers and the feedthroughs. PE (0, c) is the load-store PE, with a load and a store address generator and the tile's request register. The eight data banks sit behind an 8 x 8 crossbar with fixed priority: tiles 0 to 5, then the ingress and egress feeders. From release 1.1 the crossbar also counts the dropped tile requests for the status. The drops, clashes and CLEAR of a cycle are registered and added to the count in the next cycle, which keeps the adder off the grant path that sets the flags.

Load-store ports are carried to the top through the tiles to the west of them, as plain wires. Every tile drives its own request into slot 0 of its west request port and shifts the requests arriving on its east port up by one slot, so all six copies share one pinout and need no tile number. Load data returns the same way in the other direction.

FIR sizing case
~~~~~~~~~~~~~~~

The array is sized on a 12-tap FIR, output-stationary at II = 12. Samples enter at PE (0, 0), one load per cycle, and pass along a U-shaped chain of route registers, east along the north row and west along the south row. Each PE multiplies the sample that it holds by the coefficient of the current context (the immediate) and adds the product into a resetting accumulator (``racc`` with rho = 12), so it completes one output every 12 cycles. The twelve accumulation windows are staggered by one cycle each, so the array completes one output per cycle: 12 multiplies and 12 ALU operations per cycle. PE (0, 0) only loads. Its output goes to the route register of PE (1, 0), the end of the chain, and both outputs of tile 0 reach the load-store PE of tile 1 over the diagonal link. Every other load-store PE stores its own output and its partner's. The reference model (``model/fir.py``) runs this schedule cycle by cycle with its bank assignment and checks that no two tile requests meet on one bank.

Pipelines
---------

A PE executes one context entry per cycle. The context entry for cycle t is read from the 16-entry store and registered in cycle t - 1, so the 16:1 read multiplexer is off the datapath. Operand selects are one-hot AND-OR selects decoded from the registered context, with the link inputs at the last level. The ALU writes its register at the end of the cycle. The multiplier has two stages and writes its register at the end of the next cycle. Its first stage reduces the Booth rows to a sum row and a carry row. For Q15 the rounding half (0x4000) is carried in bits that the shifted Booth rows leave at 0, as 0x3fff in row 7 and 1 in row 1. The second stage is therefore a two-row add on a 32-bit prefix adder, followed by the saturation select, and the nonzero flag is formed beside that select.

The load path is six register stages long and gives a load-to-use of five cycles from every tile. A load address needs no operand, so the request register is filled one cycle ahead of the load's context cycle. Each address generator compares its three indices with their counts and forms the three next addresses on prefix adders in parallel, and the advancing level then only selects among the finished sums.

.. list-table:: Load path of a load in context cycle t (estimates at the slow corner)
   :header-rows: 1

   * - Stage (ends at the end of cycle)
     - From, to
     - Content
     - Estimate
   * - t - 1
     - context store read, tile request register
     - 16:1 entry select, load enable, address generator output
     - 2.0 ns
   * - t
     - tile request register, top request register
     - feedthrough through up to five tiles and 0.2 mm at the top (3.3 mm at 0.8 ns/mm)
     - 3.5 ns
   * - t + 1
     - top request register, SRAM inputs
     - bank compare, priority, 8:1 address and data select
     - 3.0 ns
   * - t + 2
     - SRAM, bank read register
     - SRAM clock-to-output (5.2 ns), into a register at the bank pins that is clocked from its SRAM's own clock leaf, one buffer after the SRAM
     - 5.6 ns
   * - t + 3
     - bank read register, return register
     - 8:1 return multiplexer and halfword select
     - 1.5 ns
   * - t + 4
     - return register, tile load data register
     - feedthrough to tile 5 (3.3 mm)
     - 3.5 ns

Stage t + 2 is the tightest. Its 5.2 ns of clock-to-output plus 0.35 ns of setup, 0.18 ns of uncertainty and about 0.26 ns of OCV come to 5.99 ns against the 6.0 ns period, which leaves about 0.01 ns and no room for the derates on separate clock branches of the SRAM and its read register. After the clock tree is built, the layout flow therefore moves each bank's read registers behind buffers on the SRAM's own leaf net, eight to a buffer. Only that last buffer is unshared, so the 5% derates apply to it alone, and the registers are clocked one buffer after the SRAM. Stage t + 3 behind them pays that buffer, which it can afford (+1.53 ns in release 1.3 timed at 6.0 ns, ``runs/release_1_4.rst``). The context banks' read registers are clocked in the same way.

The data banks stand next to the crossbar, with their read registers at the macro pins. The context banks are read only by the loader, which has no latency target, so they stand at the far west.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 6.0 ns
     - 0.18 ns, 0.05 ns
     - PEs, tiles, banks, crossbar, feeders, parser, loader, kernel controller, FIFO read or write side
   * - ``fabric_clk``
     - 10.0 ns
     - 0.30 ns, 0.05 ns
     - FIFO stream sides, ``m_axis`` output register, ``irq_done`` synchronizer
   * - both, mode ``shift``
     - 20.0 ns
     - 0.60 ns, 0.05 ns
     - scan shift

Timing is checked at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets, and hold also at the fast corner. The specification allows the core clock to skew by at most 0.5 ns across all tiles and the top. Within that limit the skew budget is 0.3 ns over all registers of the top and the six tiles, and 0.1 ns between the mean arrivals of adjacent tiles, whose clock pins are 0.6 mm apart on one trunk. Release 1.3 measured 0.242 ns and 0.075 ns. ``scripts/clock_skew.tcl`` judges both budgets beside the specification's limit.

The two domains meet only in the two FIFOs (Gray pointers through three-stage synchronizers), in the reset synchronizers and in the ``irq_done`` level (two stages). The fabric reset is asserted asynchronously and released through a two-stage synchronizer. The core reset's synchronizer has three stages, and only its first is cleared by the pin, so the core domain enters reset on the second ``clk`` edge after ``rst_n`` falls and leaves it on the third after it rises. The third stage's tree then clears the domain's registers through their clear arcs, and those clears reach the SRAM pins and the gate enables of the output FIFO's entries within the next cycle, on paths that no timing check of an edge covers. A register beside the third stage, ``g_sram_run.run_q``, takes the same level at the same edge and holds every SRAM's ``A_MEN`` low and the output FIFO's push low (its ``wr_store_run`` input, taken into ``wr_ready``), through ordinary timed paths, from the next edge until the release. The macro's view checks its other inputs only while ``A_MEN`` is high, and each entry's gate enable is the push decoded with the write pointer, so neither the SRAMs nor the FIFO's entries sample any of the clears, however the pointer moves between edges. The FIFO's storage is the only clock-gated storage of the core domain whose words outlive a core reset; the parameter registers and the tiles' context stores are cleared by it. ``scripts/sram_reset_timing.tcl`` times the clears into the SRAM pins and into the 80 gate enables of the output FIFO on the routed tops: hold at the entry edge, setup at the next edge with ``run_q`` at 0, and setup at the edge after that with ``run_q`` free, which covers the shortest reset. The ingress FIFO's write side is in the fabric domain, whose reset is asserted asynchronously, so no edge bounds its clears; its ``wr_store_run`` is tied high (``README.rst``, Open). Each reset is also carried into the other domain through a two-stage synchronizer, asserted and released on that domain's edges. Every crossing has a ``set_max_delay`` of one core period with the clock latency ignored, and no hold check.

Every flip-flop of the logic is a scan flip-flop, and chains do not mix clocks. The four tile chains run east through the six tiles, with a lockup latch at each tile's ``scan_out``, and come back west through the ``scan_ret`` feedthrough. The top has two core-clock chains and one fabric-clock chain of its own. The flops of the spare-cell groups have every input tied and are on no chain. ``test_mode`` bypasses the reset synchronizers.

Every clock gate is the kit's latch-based gate with a test enable (``sg13g2_slgcp_1``). There are two kinds:

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers behind each gate
     - Test enable
   * - In the RTL, behind the wrapper ``kieserite_clock_gate``
     - one context-store entry of a PE (77 bits); from release 1.2 also one entry of an input or output FIFO (35 bits) and one configuration parameter (16 bits)
     - ``test_mode``, so every such gate is open in both test modes
   * - Inferred by synthesis for registers with an enable (184 in a tile, none at the top)
     - at most eight register bits that share one enable, so the gate drives its registers without a tree behind it; the PEs' link and result registers and the context selects take no gate
     - ``scan_en``, so the gate is open in shift and follows its enable in capture

Synthesis infers no gate at the top. Every register of the top is cleared through a reset synchronizer whose output passes the test-mode bypass multiplexer, and synthesis keeps the enable multiplexer of a register behind a clear that is neither a declared reset input nor timed to the clock. With the synchronizer's output taken straight from its second stage or from the port, trial syntheses gated 787 or 943 bits (run P3 in ``runs/release_1_4.rst``). The bypass is needed for scan, so the top's RTL gates (FIFO entries and configuration parameters, 200 gates) stand in for the inferred ones.

The RTL gates of release 1.2 clock a FIFO entry or a parameter only in the cycle that writes it. Each register keeps what it held before, so its value in mission mode is that of release 1.1's RTL, where the same register loaded through an enable. The routed netlists of both levels are proved equal to release 1.1's RTL with ``test_mode`` and ``scan_en`` held low (``make equiv-release``). With ``test_mode`` high the gates are open and these registers load in every cycle, which only capture in test sees.

Each level carries its resets to its flops through a buffer tree built by location after placement: at most eight sinks a buffer, each buffer at the centre of what it drives, leaves of ``sg13g2_buf_2`` and a trunk of ``sg13g2_buf_8``, held out of timing repair. The tile's tree starts at its ``rst_n`` input buffer. The top has one tree behind the core reset synchronizer and one behind the fabric reset synchronizer, each starting at the synchronizer's test-mode bypass. The SRAMs' ``run`` net is an ordinary signal net, buffered by the flow's repair.

Timing budgets
--------------

Neighbor path
~~~~~~~~~~~~~

A value made in one PE is an operand at every neighbor in the next cycle, also across a tile edge. The link registers are the PE's result registers, so the whole cycle is shared between the launching tile, the channel and the capturing tile.

The launch side gets 1.5 ns from the link register to the far edge pin, which is about 250 um away because the link registers sit near the middle of the tile. The channel takes 0.1 ns and the skew between adjacent tiles 0.1 ns, so the capture side has 4.12 ns after the setup uncertainty. The OCV rows are 5% of the whole data path (launch, channel and capture logic, 5.0 ns at 6.0 ns) and of the unshared clock path.

The launch was first given 1.2 ns and grew to 1.5 ns with the routed tile (``runs/tile_neighbor_budget.rst``, ``runs/tile_outline_66.rst``). At 6.0 ns the launch keeps 1.5 ns, although release 1.3's took about 1.2 ns, and the adjacent skew term falls from 0.2 to 0.1 ns, since release 1.3's adjacent tiles differed by at most 0.075 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.4, ns
     - Release 1.3, ns
   * - Period
     - 6.0
     - 6.666
   * - Setup uncertainty
     - -0.18
     - -0.20
   * - Skew between adjacent tiles
     - -0.10
     - -0.20
   * - Clock-to-output, link select and drive to the far edge pin
     - -1.50
     - -1.50
   * - Channel (20 um)
     - -0.10
     - -0.10
   * - Capture side after uncertainty
     - 4.12
     - 4.666
   * - OCV, 5% of the data path
     - -0.25
     - -0.28
   * - OCV, 5% of the unshared clock path
     - -0.12
     - -0.12
   * - Scan flip-flop setup
     - -0.35
     - -0.35
   * - Left for the west pin, operand and predicate select, add or compare, saturation and merge
     - 3.40
     - 3.92

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's SDC turns these budgets into port delays counted from the mean clock arrival at the tile's registers. An input delay is the time already used outside the tile; an output delay is the time left outside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Reason
   * - ``mesh_*_in``
     - 1.7 ns
     -
     - 1.5 ns launch, 0.1 ns channel, 0.1 ns adjacent skew
   * - ``mesh_*_out``
     -
     - 4.5 ns
     - 1.5 ns from the link register to the pin
   * - ``lsu_req_w_out`` slot 0
     -
     - 5.0 ns
     - 1.0 ns from the request register to the pin
   * - ``lsu_req_e_in`` to ``lsu_req_w_out`` slots 1 to 5
     - 4.2 ns
     - 1.0 ns
     - 1.0 ns to the own pin and four crossings of 0.8 ns before the east pin, one more after it
   * - ``lsu_rsp_w_in`` slot 0
     - 4.5 ns
     -
     - 1.0 ns from the top's return register and up to five crossings of 0.7 ns
   * - ``lsu_rsp_w_in`` slots 1 to 5 to ``lsu_rsp_e_out``
     - 1.0 ns
     - 4.3 ns
     - 0.7 ns for one tile crossing
   * - ``cfg_w_in``, ``cfg_e_out``
     - 1.6 ns
     - 4.6 ns
     - one chain register per tile, no latency target; 1.4 ns from the chain register to the east pin, with the neighbor path's 0.1 ns channel and 0.1 ns adjacent skew
   * - ``scan_in``, ``scan_out`` at the core period
     - 4.6 ns
     - 2.0 ns
     - the lockup latch presents its bit 4.0 ns after the mean clock, and the next tile sees it by 4.6 ns

A crossing of a tile and its channel (0.6 mm) takes about 0.37 ns of wire and two buffers. A request crossing gets 0.8 ns, which also covers the setup uncertainty (0.18 ns), OCV, and the late and early derates that the layout flow's timer puts on the reference register's clock path of a port budget without common-path credit (0.12 ns, see ``runs/flow_port_timing.rst``). Five request crossings and the own request's 1.0 ns leave the top 1.0 ns from tile 0's west pin to its request register. Release 1.3's flat timing at 6.0 ns gave that stage 2.26 ns to spare.

A response crossing gets 0.7 ns, so slot 0 of ``lsu_rsp_w_in`` may have crossed five tiles and arrives 4.5 ns after the mean clock. That leaves the tile 1.5 ns to its load data register, 0.5 ns more than with 0.8 ns crossings.

Flat timing of the top with six extracted tiles is the check that the budgets add up across the hierarchy.

Stream ports
~~~~~~~~~~~~

Inputs on ``s_axis`` and ``m_axis_tready`` have 4.0 ns of input delay, and the stream outputs and ``irq_done`` 5.0 ns of output delay, from the mean arrival of ``fabric_clk``. Every stream port is registered at the top with no logic between the pin and the register.

Floorplan
---------

The die is an east-west strip of 4.83 x 1.21 mm (5.83 mm2, aspect 4.0:1), under 7 mm2, because the front-end block lies to the north and the CPU subsystem to the south. Tiles of 0.585 x 1.164 mm stand in one row from tile 0 in the west to tile 5 in the east, with 19.68 um channels (41 sites), so every net between tiles crosses a channel straight. The tile outline follows from its synthesized cell area with the scan flops, which the clock tree and repair grow by 14.7 %, and from the antenna diode at each of its 445 input pins, so that the routed tile of release 1.0 landed just under the 66% target (65.6%, ``runs/tile_outline_66.rst``). From release 1.2 both outlines are fixed at release 1.0's sizes, which keeps every later release a drop-in replacement, and the utilization follows from the cells.

The top's logic and the twelve SRAMs (416.64 x 118.78 um, 0.05 mm2 each) fill a west region of about 1.35 x 1.16 mm. The SRAMs stand in two columns of facing pairs with their pin edges toward 80 um logic channels. Six data banks fill the column next to the crossbar and request registers, which sit along tile 0's west edge. The far column holds data banks 6 and 7 at its north end and the four context banks below them, which only the loader reads. Both columns are stacked from the same top edge, so that their pin channels line up, and stand 60 um apart with no rows between them. The SRAMs block Metal2 and Metal4, so that gap is the only north-south passage west of the crossbar (``runs/top_sram_columns.rst``). The feeders, FIFOs and configuration logic sit in the south-west, next to the stream pins. A strip of about 30 um below the tile row carries the core clock trunk, reset and test controls to each tile's south pins, with soft placement blockages that keep the top's logic out of it (``runs/top_trunk_strip.rst``). Each tile's reset synchronizer and tie cell stand in the strip below that tile.

Tile pins lie on the west and east edges at matching offsets, so that the pin a tile drives on its east edge lines up with the pin the next tile reads on its west edge. The mesh links are placed near mid-height, where the two PE rows meet. Clock, reset, ``scan_en`` and ``test_mode`` enter on the south edge. Stream, interrupt, fabric clock, fabric reset and scan pins lie on the west third of the die's south edge, and the core clock and reset enter on the south edge at the west end of the tile row.

Tiles route signals on Metal1 to Metal4 and use Metal5 for straps. The top routes signals on Metal1 to Metal5 and has its grid on Metal5, TopMetal1 and TopMetal2. A tile has Metal1 rails, sparse Metal4 stripes and Metal5 straps, which are its supply pins. The top has a Metal5 macro grid over the SRAMs (whose supply pins run vertically on Metal4), TopMetal1 stripes across the tile and SRAM straps, and TopMetal2 straps. The 3% static IR-drop limit is split into 1.5% in the tile and 1.5% at the top, because the drops of the two levels add.

Low-profile floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative of release 1.5 fits the same design into a slot 0.90 mm high, a strip of 6.50 x 0.90 mm (5.84 mm2, 7.2:1). The specification's "near 4:1" gives way, since the utilization limits fix the areas; the rest of the outline's rules hold. Its tile is 0.796 x 0.858 mm, 225 rows by 1,650 sites, the widest that the die-area goal allows, because its longer wires grow the cells after repair to 65.55% of the core. Its top stands the SRAMs in three columns of two facing pairs, since three pairs do not fit the 892 um core: data banks 0 to 3 in the column next to the crossbar, 4 to 7 in the middle one and the four context banks in the far west column. After placement each bank's read registers move beside their SRAM's data pins, which keeps the clock skew over all registers within 0.3 ns. The tile pins keep release 1.4's order, with the mesh band centred at mid-height and the load-store slots at 0.84 um above it. The wider tile takes 0.8 ns for a response crossing, the top's share of the response chain falls to 0.5 ns, and the channel allowance of the neighbor path to 0.05 ns. ``runs/release_1_5.rst`` derives every figure.

16 KB floorplan
~~~~~~~~~~~~~~~

The derivative of release 1.6 has two pages of data memory, twenty SRAMs in all, on release 1.4's tiles in release 1.4's slot: 5.45 x 1.21 mm (6.57 mm2, 4.52:1). A column of seven SRAMs does not fit the 1,198 um core with release 1.4's 80 um channels, so each column holds three facing pairs and a single whose pins face a 56.72 um channel along the core's south edge. Bank b of page 0 and bank b of page 1 form one facing pair and share crossbar port b's nets in its channel. Data banks 0 to 2 stand in the east column, 60 um from tile 0, banks 3 to 5 in the middle one, banks 6 and 7 and the context banks in the west column, and the crossbar strip between the middle and east columns, within one column of every data pair but banks 6 and 7. The columns leave no row band under them, so the feeders, FIFOs and configuration logic stand at the strip's south end beside the stream pins, and the strip is long enough for the west region's rows to stay within 62%. Placement moves each SRAM's read registers beside its data pins, the clock stage gives each SRAM that shares a leaf a leaf buffer of its own, and register-only leaves that come early are delayed by a copy of their buffer, which keeps the skew over all registers within 0.3 ns. ``runs/release_1_6.rst`` derives every figure.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for fixes in metal alone. A group holds two NAND2, two NOR2 and two inverters (``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``), a MUX2 (``sg13g2_mux2_1``), a buffer (``sg13g2_buf_2``), a scan flop with reset (``sg13g2_sdfrbpq_1``, the kind of every flop of the design) and three tie cells (``sg13g2_tielo``). From one group a fix can make an inverted term, any two-input function, a select, a repeater or a registered bit. Every input is tied low, with at most eight pins on a tie cell, and every output is open. A group takes 152.4 um2 in one row.

The groups are placed before global placement and held in place (FIRM), so that the logic is placed around them, and the spare gates are also held out of repair. The spare flops are left free of that mark, because the tree builder stops on a held flop, and they are on no scan chain. The tile has 30 groups on a grid of five columns and six rows over its core. The top has 28 groups about 200 um apart over its west region and eight along the strip below the tiles, 36 in all. The eight in the strip are placed after the clock tree is built and repaired, in free row segments only, so no tree buffer moves for them. The cells are named ``spare_<group>_<kind><n>``, and ``scripts/spare_cells.py`` lists them from a routed DEF and checks their mix, ties, open outputs and placement status. After a metal-only ECO, with the start's DEF given, it reports the cells used and left in each group and holds the used ones to their new connections.

Release 1.3 uses six cells of groups 12 and 13 for the interrupt's new logic (``runs/release_1_3.rst``). The metal-only stage computes the changed logic from the patched RTL as a function of nets that the layout already has, maps it onto the spare types alone and gives it the nearest free spare cells, then routes only the touched nets on Metal1 to Metal3. A net that gains a load keeps its wire and gains a branch, so no wire above Metal3 changes.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Main content
   * - Tile
     - 16,000 cells, 0.37 mm2 of cells at synthesis, 0.43 to 0.45 mm2 after routing
     - 17,512 cells, 3,962 registers, 0.326 mm2 of cells; 0.440 mm2 after routing
     - 2 x 16 x 77 context flip-flops and their read multiplexers, 2 x 264 parameter flip-flops (one set for each slot) and the running set, two multipliers, two ALUs
   * - Top
     - 22,000 cells
     - 17,287 cells, 3,495 registers
     - FIFOs, crossbar, two feeders, configuration, loader, kernel controller
   * - SRAM
     - 12 x 0.0495 mm2
     - 12 x 0.0495 mm2
     - 8 data banks, 4 context banks

With two PE rows a tile comes to 17,512 cells, near the 16,000 planned, so ``PE_ROWS`` stays at 2. The whole design has 122,359 cells after synthesis.

Utilization targets are 66% in the tiles and 62% at the top, measured over the rows that each level's own cells may use.

Placed cells
~~~~~~~~~~~~

The layout flow adds cells to the synthesized netlist, so a level places more cells than synthesis gives it. ``scripts/cell_classes.py`` sorts the cells of a routed DEF into classes by the instance names that the flow gives, and it finds the synthesized cells by their names in the level's synthesized netlist, where a flop keeps its name when it becomes a scan flop. Tie cells and antenna diodes are told by their master. The classes must add up to the placed count, or the script fails. Fillers and decaps are not placed logic and are counted apart. The table is the run of the script at commit ``b4bfd19`` on the databases of release 1.0 (``build/kieserite_tile/final.def`` and ``build/kieserite/final.def``, each with the ``synth.v`` of its level), with the cell areas of the LEF. The chip is six tiles and the top.

.. list-table:: Placed cells by class, release 1.0
   :header-rows: 1

   * - Class
     - Tile, cells
     - Tile, um2
     - Top, cells
     - Top, um2
     - Chip, cells
     - Chip, um2
   * - Synthesized logic (names in the netlist)
     - 16,783
     - 381,095
     - 15,172
     - 329,158
     - 115,870
     - 2,615,726
   * - Port buffers (``input``, ``output``, ``port_buffer``)
     - 661
     - 8,290
     - 91
     - 726
     - 4,057
     - 50,466
   * - Fanout and design-rule buffers (``fanout``, ``load_slew``, ``max_length``)
     - 502
     - 3,803
     - 626
     - 5,430
     - 3,638
     - 28,248
   * - Clock tree buffers (``clkbuf_``)
     - 686
     - 15,397
     - 632
     - 10,658
     - 4,748
     - 103,040
   * - Setup repair, new buffers and rebuilt logic (``rebuffer``, ``remap``)
     - 3,493
     - 25,959
     - 5,252
     - 43,825
     - 26,210
     - 199,577
   * - Hold buffers (``hold``)
     - 11
     - 87
     - 285
     - 3,264
     - 351
     - 3,787
   * - Antenna diodes (``pin_diode_``, ``load_diode_``)
     - 445
     - 2,422
     - 190
     - 1,034
     - 2,860
     - 15,568
   * - Tie cells
     - 2
     - 15
     - 1,363
     - 9,892
     - 1,375
     - 9,979
   * - Scan enable buffers and lockup latches (``scan_en_buffer_``, ``scan_lockup_``)
     - 454
     - 3,527
     - 462
     - 3,990
     - 3,186
     - 25,153
   * - Other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Placed total
     - 23,037
     - 440,594
     - 24,073
     - 407,977
     - 162,295
     - 3,051,543
   * - Fillers and decaps, not in the total
     - 27,683
     - 231,205
     - 34,431
     - 327,254
     - 200,529
     - 1,714,486
   * - Synthesized netlist
     - 17,617
     - 326,253
     - 17,102
     - 293,808
     - 122,804
     - 2,251,324

The flow inserts 46,425 cells across the chip, most of them in setup repair (26,210), the clock tree (4,748), the port buffers (4,057) and the design-rule buffers (3,638), and it takes out 6,934 synthesized ones, so 162,295 cells are placed against 122,804 from synthesis. The specification's estimate of about 118,000 is the sum of the estimates in the table above (six tiles of 16,000 and a top of 22,000), which are set against synthesis and leave nothing for the cells that the flow inserts. Synthesis alone exceeds it by 4,804, because each tile came to 1,617 cells over its estimate and the top to 4,898 under its own.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built anew at both levels with the same outlines. The tables are the runs of ``scripts/cell_classes.py`` and ``scripts/power_classes.py`` on the routed databases and the sign-off power runs of release 1.2 (run N14) and of release 1.1, whose tile is release 1.0's. The reset trees replace fanout and repair buffers on the resets, and the chain of 14 repair buffers on the tile's reset is gone.

.. list-table:: Placed cells by class
   :header-rows: 1

   * - Class
     - Tile 1.2, cells
     - Tile 1.2, um2
     - Tile 1.1, cells
     - Tile 1.1, um2
     - Top 1.2, cells
     - Top 1.2, um2
     - Top 1.1, cells
     - Top 1.1, um2
   * - Synthesized logic
     - 15,366
     - 368,987
     - 16,783
     - 381,095
     - 12,712
     - 314,419
     - 14,977
     - 327,496
   * - Port buffers
     - 661
     - 8,243
     - 661
     - 8,290
     - 86
     - 659
     - 91
     - 726
   * - Fanout and design-rule buffers
     - 464
     - 3,447
     - 502
     - 3,803
     - 450
     - 3,852
     - 625
     - 5,423
   * - Clock tree, with the top's tile balancing buffers
     - 734
     - 16,656
     - 686
     - 15,397
     - 699
     - 14,350
     - 632
     - 10,658
   * - Reset tree
     - 569
     - 6,222
     - -
     - -
     - 364
     - 4,042
     - -
     - -
   * - Spare cells
     - 360
     - 4,572
     - -
     - -
     - 336
     - 4,267
     - -
     - -
   * - Setup repair
     - 2,691
     - 19,559
     - 3,493
     - 25,959
     - 4,173
     - 34,582
     - 5,229
     - 43,667
   * - Hold buffers
     - 63
     - 457
     - 11
     - 87
     - 475
     - 5,476
     - 285
     - 3,264
   * - Antenna diodes
     - 445
     - 2,422
     - 445
     - 2,422
     - 193
     - 1,051
     - 190
     - 1,034
   * - Tie cells
     - 2
     - 15
     - 2
     - 15
     - 1,363
     - 9,892
     - 1,364
     - 9,899
   * - Scan enable buffers and lockup latches
     - 461
     - 3,745
     - 454
     - 3,527
     - 424
     - 3,502
     - 462
     - 3,990
   * - ECO cells of release 1.1
     - -
     - -
     - -
     - -
     - -
     - -
     - 321
     - 4,131
   * - Placed total
     - 21,816
     - 434,326
     - 23,037
     - 440,594
     - 21,275
     - 396,093
     - 24,176
     - 410,288
   * - Synthesized netlist
     - 16,272
     - 314,811
     - 17,617
     - 326,253
     - 13,842
     - 271,819
     - 17,107
     - 293,808

.. list-table:: Power by class on the FIR workload at the typical corner, mW
   :header-rows: 1

   * - Class
     - Tile 1.2, cells
     - Tile 1.2, mW
     - Tile 1.1, cells
     - Tile 1.1, mW
     - Top 1.2, cells
     - Top 1.2, mW
     - Top 1.1, cells
     - Top 1.1, mW
   * - Registers (scan flops; 1.2 with the spare flops)
     - 3,993
     - 2.949
     - 3,963
     - 10.523
     - 3,554
     - 13.324
     - 3,526
     - 20.379
   * - Clock buffers
     - 734
     - 2.884
     - 686
     - 4.486
     - 699
     - 8.290
     - 632
     - 8.961
   * - Clock gates
     - 216
     - 0.502
     - 32
     - 0.072
     - 200
     - 0.413
     - 0
     - 0
   * - Lockup latches
     - 4
     - 0.006
     - 4
     - 0.006
     - 3
     - 0.012
     - 3
     - 0.017
   * - Combinational logic
     - 16,869
     - 0.801
     - 18,352
     - 0.841
     - 16,819
     - 0.887
     - 20,015
     - 0.956
   * - SRAM macros
     - -
     - -
     - -
     - -
     - 12
     - 3.290
     - 12
     - 3.290
   * - Tiles, at each tile's own figure
     - -
     - -
     - -
     - -
     - 6
     - 42.853
     - 6
     - 95.572
   * - Total (leakage in it)
     - 
     - 7.142 (0.006)
     - 
     - 15.929 (0.006)
     - 
     - 69.069 (0.006)
     - 
     - 129.176 (0.006)

The registers of a tile take under a third of what they took, since 1,264 of their bits hold behind closed gates through most of the run. The clock buffers of a tile take a third less, since the tree behind a closed gate is still. At the top the FIFO entries and the parameters hold behind their gates, and the registers that load in every cycle in the RTL (the banks' request, read and return registers, 3.3 mW) are as in release 1.1. The top's own logic with its SRAMs takes 26.2 mW, against 33.6 mW.
