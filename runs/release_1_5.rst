Release 1.5: the low-profile derivative
=======================================

Release 1.5 adds a second design for an SoC whose blocks to the north and south leave a slot only 0.90 mm high. The derivative is release 1.4 laid out again in that slot, as the levels ``kieserite_tile_h900`` and ``kieserite_h900`` of the modules ``kieserite_tile`` and ``kieserite``. The RTL, the function and cycle behaviour, the clocks (core 6.0 ns, fabric 10.0 ns, scan shift 20 ns), the modes, the testbench, the port names and the pin order are release 1.4's, and so is every limit of the specification but one part of the outline. The strip keeps the SRAMs and top logic at the west end with the tiles eastward, the tile pins on the east and west edges at matching offsets, clock and reset from the south, and the stream and interrupt pins on the west third of the south edge. It is not "near 4:1": the utilization limits fix the areas, so a strip 0.90 mm high is about 7.2:1. Release 1.4 stays the product for the first slot and builds from the same checkout to the same routed DEF and netlist (``make check-release-1-4``).

You build the derivative with ``VARIANT=h900`` on any flow target, for example ``make layout VARIANT=h900``. Its settings are in ``flow/settings.mk`` (``TILE_OUTLINE_h900``, ``TOP_OUTLINE_h900``) and reach every layout stage of the level; the stage scripts are release 1.4's, with each figure of release 1.4's outline taken as a setting whose default is release 1.4's value. The tile constraints give the derivative its own port budgets when ``OUTLINE`` is ``h900``. Both designs share the synthesized netlists.

Plan
----

The figures of the plan come from trial runs H1 to H5 (see Runs below), which took release 1.4's synthesized netlists through the whole flow in the new outline, since a tile runs in about 5 minutes and a top in about 10. The trials therefore came before the plan's review, which read the plan with their figures; runs H6 to H9 followed it. Each decision below names the run that it rests on.

Outline
~~~~~~~

The top is at most 900 um high and at most 5,845,000 um2, and the tile at most 683,000 um2 at 66% utilization. Rows are 3.78 um and sites 0.48 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Derivative
   * - Tile core
     - 306 rows x 1,210 sites, 580.80 x 1,156.68 um
     - 225 rows x 1,650 sites, 792.00 x 850.50 um (673,596 um2)
   * - Tile die, with one row and four sites of margin a side
     - 584.64 x 1,164.24 um (680,661 um2)
     - 795.84 x 858.06 um (682,878 um2, 122 um2 under the goal)
   * - Tile cells after routing
     - 438,372 um2, 65.3%
     - 441,532 um2, 65.5% (run H5b)
   * - Top height: margin, strip, tile, one row, margin
     - 3.78 + 30.24 + 1,164.24 + 3.78 + 3.78 = 1,205.82 um
     - 3.78 + 30.24 + 858.06 + 3.78 + 3.78 = 899.64 um
   * - Tile row: six tiles and five channels of 41 sites (19.68 um)
     - 3,606.24 um
     - 4,873.44 um
   * - Rows east of tile 5 and the east margin
     - 30.16 um
     - 30.16 um
   * - West region, die edge to tile 0
     - 1,194.72 um (2,489 sites)
     - 1,593.12 um (3,319 sites)
   * - Top die
     - 4,831.12 x 1,205.82 um (5,825,461 um2)
     - 6,496.72 x 899.64 um (5,844,709 um2, 291 um2 under the goal), 7.2:1

The tile's height is the slot's: 900 um less the strip, the margins and the row above the tile row leaves 858.42 um, so the tile gets 225 rows. Its width is then the largest within the die-area goal, 1,650 sites, because the tile's cells after repair grow with its longer wires (run H5b: 441,532 um2 against 438,372 um2 in release 1.4) and 66% of a narrower core would not hold them. The top's length follows from the die-area goal: 5,845,000 / 899.64 um leaves 6,497.0 um, and the tile row, the east rows and the margin take 4,903.6 um of it, so the west region may start the tile row at most 1,593.4 um from the die edge. The floorplan stage sizes the west region from the top's cell area (324,631 um2 with scan flops) at 53% of its free rows, which lands near 62% after the tree and repair in release 1.4, and asks for 1,586.88 um: the outline keeps 6.2 um to spare. A lower outline costs the west region more than its length suggests, because the strip below the tiles (30.24 um), the margins and the SRAM gaps are a larger share of 892 um of core than of 1,198 um.

West region
~~~~~~~~~~~

Release 1.4 stacks the SRAMs in facing pairs: the upper SRAM stands upright with its pins on its lower edge and the lower one is mirrored, so that both pin edges face an 80 um logic channel, and pairs stand 20 um apart. A pair is 2 x 118.78 + 80 = 317.56 um high. Three pairs and two gaps need 992.7 um against 892.08 um of core (review finding D1), so the derivative stands the SRAMs in three columns of two pairs, 655.1 um high, from the north edge of the core down. The columns are 476.64 um apart (416.64 um of SRAM and a 60 um gap without rows, which carries the far columns' wires north and south). Under the columns, 57 rows (216 um) run the whole width of the west region.

.. list-table::
   :header-rows: 1

   * - Column (x of its west edge)
     - Upper pair (SRAM y, um)
     - Lower pair (SRAM y, um)
   * - Near, 958.08 um: data banks 0 to 3, beside the crossbar strip (198.40 um of rows between the column's halo and tile 0's) and tile 0's west edge
     - bank 0 at 767.00 (R0), bank 1 at 568.22 (MX)
     - bank 2 at 429.44 (R0), bank 3 at 230.66 (MX)
   * - Middle, 481.44 um: data banks 4 to 7
     - bank 4 at 767.00, bank 5 at 568.22
     - bank 6 at 429.44, bank 7 at 230.66
   * - Far, 4.80 um: the four context banks, which only the loader reads
     - context 0 at 767.00, context 1 at 568.22
     - context 2 at 429.44, context 3 at 230.66

The feeders, the FIFOs and the configuration logic are left to the placer in the rows under the columns, near the stream pins, which stand on the south edge between the far column's east edge and tile 0 (925.9 to 1,098.7 um, within the west third of 6,496.7 um). The strip below the tiles keeps its soft blockages but for one 80 um window below each tile, where that tile's reset synchronizer sits. The channels between tiles are 19.68 um and hold no rows.

Tile pins
~~~~~~~~~

Release 1.4's west edge holds, from the south: 54 test and configuration slots at 1.68 um, 136 mesh slots at 1.68 um with the mesh band centred at mid-height on the link registers, and 282 load-store slots at 1.26 um. The same order on an 858 um edge puts the mesh band at 315.8 to 542.6 um, still centred at mid-height, the test band at 20.2 to 109.2 um, and leaves 285 um above the mesh for the load-store slots. The derivative puts them there at 0.84 um (two Metal3 tracks), from 552.7 to 788.8 um. The east edge holds the matching 425 pins at the same offsets. Clock, reset, scan enable and test mode stay at the middle of the south edge.

The plan first split the load-store band around the mesh, requests above and responses below it (review finding D2), and runs H1 to H3 used that split. It changes the order of the pins along both edges: against release 1.4's pin order 789 rows differ, although each bus keeps its bit order. Run H4 kept release 1.4's order with the load-store slots at two tracks, and its trial showed the pitch to be sound:

- pin access: the detailed route left 0 violations and 0 antenna violations (runs H4 and H5b);
- Metal3 demand over the load-store PE: global routing left no cell of its grid over capacity in H5b, and five cells over by one track in H4, none of them in the load-store band (release 1.4: one);
- the load-store classes kept their slack: load stage t-1 +0.119 ns and stage t+4 +0.426 ns in H5b, against +0.142 and +0.487 ns with the split in H1.

The derivative therefore keeps release 1.4's pin order exactly (``check_same_pins.py --order-only`` against release 1.4's views).

Timing split
~~~~~~~~~~~~

The tile is 36% wider, so each side of a neighbor link and each feedthrough crossing carries about 0.1 mm more wire. The table gives the worst slack of each class that crosses the tile edge, from ``scripts/endpoint_slacks.tcl`` and ``scripts/path_classes.py`` on the extracted tile at the slow corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 budget (ns)
     - H1: release 1.4's budgets and margins, split pins
     - Derivative budget (ns)
     - H5b: derivative budgets and margins
   * - Link launch to the far edge pin
     - 1.5
     - +0.023
     - 1.5
     - +0.101
   * - Neighbor capture, from a mesh input
     - 1.7 (launch 1.5, channel 0.1, adjacent skew 0.1)
     - -0.017
     - 1.65 (channel 0.05)
     - +0.074
   * - Request feedthrough, one crossing
     - 0.8
     - +0.087
     - 0.8
     - +0.147
   * - Response feedthrough, one crossing
     - 0.7
     - +0.013
     - 0.8
     - +0.167
   * - Load stage t+4, slot 0 into the load data register
     - arrives at 4.5
     - +0.487
     - arrives at 4.5
     - +0.426

The neighbor path at 6.0 ns: 0.18 ns of setup uncertainty, 1.5 ns for the launch to the far pin, 0.05 ns for the channel and 0.1 ns of adjacent skew leave 4.17 ns to the capture side. The channel allowance falls from 0.1 to 0.05 ns because the 19.68 um crossing itself takes a few picoseconds, and release 1.4's flat top met every neighbor path by 0.422 ns or more; the flat timing of the derivative checks it again (run H2: +0.136 ns at worst in the flat top, where the tile alone missed its capture budget by 0.007 ns).

The load chains keep their totals. A request leaves its register and reaches the west pin within 1.0 ns, crosses up to five tiles at 0.8 ns each and leaves tile 0 at 5.0 ns: 1.0 + 5 x 0.8 + 1.0 ns. A response crossing of the wider tile gets 0.8 ns instead of 0.7, and the top's share, from its return register to tile 0's west pin, falls from 1.0 to 0.5 ns, so slot 0 still arrives at tile 5 at 4.5 ns: 0.5 + 5 x 0.8 + 1.5 ns. Release 1.4's flat top met stage t+4 by 2.32 ns, and the derivative's (H2) by 1.756 ns to tile 5 and the request from tile 5 by 1.791 ns, so the top's share has room. Tile 5's own launch and capture are the same netlist as every tile's and keep their budgets.

.. list-table:: Derivative tile port budgets, from the mean clock arrival, in ns
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``mesh_*``
     - 1.65
     - 4.5
   * - ``lsu_req_w_out`` slot 0
     -
     - 5.0
   * - ``lsu_req_e_in`` to ``lsu_req_w_out`` slots 1 to 5
     - 4.2
     - 1.0
   * - ``lsu_rsp_w_in`` slot 0
     - 4.5
     -
   * - ``lsu_rsp_w_in`` slots 1 to 5 to ``lsu_rsp_e_out``
     - 0.5
     - 4.7
   * - ``cfg_w_in``, ``cfg_e_out``
     - 1.55
     - 4.6
   * - ``scan_in``, ``scan_out`` at the core period
     - 4.6
     - 2.0

Inside the tile, the wider outline spreads each PE over 0.79 mm, and the repair at global route, which release 1.4 began only below -0.3 ns, left the multiplier's first stage and the ALU result registers at -0.02 ns in H2. Global route read the derivative tile about 0.2 ns worse than the extracted layout (H2: -0.498 against -0.271 ns), against about 0.4 ns in release 1.4, so the derivative repairs there from -0.15 ns (``ROUTE_SETUP_MARGIN``). That cost 2,200 to 4,600 um2 of repair in H3 to H5, which the 1,650-site core holds at 65.5%.

Clock
~~~~~

The core clock enters at the south edge 30 um west of tile 0, and the tree runs along the strip below the tiles to each tile's clock pin at the middle of its south edge: about 4.5 mm from the root to tile 5's pin, against 3.4 mm in release 1.4. The top's clock stage balances each tile pin by the mean arrival of the tile's registers, as in release 1.4. The tile's own tree is about 1.2 ns deep at the slow corner with 0.27 ns between its earliest and latest registers (H2; release 1.4 1.13 to 1.40 ns).

The flat top of H2 measured 0.007 to 0.040 ns between adjacent tiles (budget 0.1 ns) but 0.353 ns over all registers at the slow corner (budget 0.3 ns, specification 0.5 ns). The latest registers were the data banks' read registers, which hang one buffer behind their SRAM's leaf (release 1.4's fix for stage t+2, review R39). In the middle column the placer had drawn them up to 400 um from their SRAM, over both pin channels of the column, toward the crossbar, so the leaf's wire to their buffers was long and they came 0.2 ns after the SRAM. The derivative's placement stage therefore moves each bank's read registers, with the gates that feed them alone, into the SRAM's pin channel level with the data pin that they read (``TOP_READ_REGISTERS_BY_SRAM``), before the reset trees and repair. Run H9 measured 0.289 ns over all registers at the slow corner and 0.142 ns at the fast one.

Power grid and power
~~~~~~~~~~~~~~~~~~~~

The tile grid is release 1.4's: Metal1 rails, Metal4 stripes every 60 um and Metal5 straps every 80 um, the straps being the tile's supply pins. Metal5 runs east-west, so the wider tile has fewer straps (10 against 14), each 792 um long instead of 581 um, and the top's TopMetal1 stripes, which repeat eight times per tile pitch, cross them every 101.9 um instead of every 75.5 um. Each strap is fed about a third less often, so the tile's drop may rise above release 1.4's 0.063%. The top's TopMetal2 straps, its supply pins, run east-west over the whole 6.5 mm strip every 75.6 um, with fewer of them (12 against 16) in the lower outline. Both drops stay far below the 1.5% that each level takes of the 3% limit, and sign-off's ir check measures them (Release run). On the FIR workload at the typical corner, release 1.4 drew 74.57 mW; the derivative has the same logic with about 0.7% more tile cell area and a 30% longer trunk, so about 76 mW is expected against the goal of 84.0 mW.

Risks
~~~~~

.. list-table::
   :header-rows: 1

   * - Risk
     - What is tried next if it misses
   * - The tile's utilization passes 66% after repair (H4 reached 66.06% at 1,646 sites)
     - 1,650 sites is the die-area limit, so the repair margin goes back toward release 1.4's and the remaining paths are left to the ECO stage
   * - The tile's internal paths miss by a few picoseconds from run to run
     - the route-stage margin; then a scripted ECO on the routed tile
   * - The top's die area is 291 um2 under its goal and the west region 6.2 um over its sizing
     - utilization is checked on every top run; the SRAM columns' gaps are the next room
   * - Skew over all registers passes the plan's 0.3 ns (H2: 0.353 ns)
     - read registers beside their SRAMs (H9); next, the group buffers beside the SRAM's leaf driver
   * - Spare cells beyond reach in the strip, where twelve groups stand about 407 um apart
     - more groups along the strip

Review
~~~~~~

The plan was first reviewed, before any layout of the derivative, by a reviewer with no part in it: findings D1 to D5 of ``doc/design_review.rst``. A second reviewer with no part in the plan read this record after trial runs H1 to H5, with the requirements, the derivative's limits, scripts and trial layouts, and recomputed the outline, SRAM, pin and budget figures. Its seven findings are rows R45 to R51 of ``doc/design_review.rst``: a tie in the rows east of tile 5 that the spare-cell check listed although it fed the west region, the skew over all registers over the plan's budget, flat timing not yet shown at both corners, the flow timer's tile figure missing from ``signoff/pending``, trial runs not recorded, the power grid's strap directions, and the crossbar strip's width. The plan above carries the fixes, and runs H7 to H9 show them.

Runs
----

Every run starts from release 1.4's synthesized netlists (commit ``2cb786f``'s RTL and constraints; synthesis leaves the derivative's budgets aside), at 8 threads. Tile runs H3 to H5 ran in scratch build folders with the settings given on the command line; H5b and H6 gave byte-equal routed DEFs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - H1
     - both
     - release 1.4's settings in the new outline: tile 225 rows x 1,646 sites with the load-store band split around the mesh, release 1.4's budgets and margins; top with three SRAM columns, the tile row at 3,343 sites, ten spare groups along the strip
     - tile: sign-off setup -0.017 ns (3 ends: a mesh input into the ALU register, 0.17 ns of it the register's early clock, and an ALU result path), 440,779 um2 (65.6%); top: flow +0.024 ns, but sign-off's electrical check failed a 1.013 ns slew on a buffer chain of the shared tie-high cell, which repair ran 4.9 mm from tile 5's synchronizer window to the FIFO flops' reset pins
   * - H2
     - both
     - each tile's synchronizer tied in its own window; the tile's channel allowance 0.05 ns
     - tile: -0.022 ns (multiplier stage 1), -0.009 ns (ALU), 439,306 um2; top: electrical clean; flat top -0.022 ns (inside the tiles), neighbor paths +0.136 ns; skew 0.353 ns over all registers (budget 0.3 ns), adjacent tiles 0.007 to 0.040 ns
   * - H3
     - tile
     - repair at global route from -0.15 ns instead of -0.3 ns
     - every class met, worst +0.002 ns (response feedthrough at 0.7 ns a crossing); 442,258 um2 (65.8%)
   * - H4
     - tile
     - release 1.4's pin order, load-store slots at 0.84 um above the mesh; response crossings 0.8 ns, the top's share 0.5 ns
     - every class met, worst +0.073 ns; 443,866 um2, 66.06% of the core, over the limit
   * - H5a
     - tile
     - H4 with repair from -0.2 ns
     - worst +0.033 ns; 443,666 um2 (66.03%), over the limit
   * - H5b
     - tile
     - H4 at 1,650 sites, the widest core within the die-area goal
     - worst +0.072 ns (ALU), link launch +0.101 ns, capture +0.074 ns; 441,532 um2 (65.55%); flow timer -0.005 ns (a link launch)
   * - H6
     - both
     - tile as H5b; top with the tile row at 3,319 sites and twelve strip groups
     - tile: sign-off with every layout check passing, setup +0.072 ns, hold +0.086 ns, 7.81 mW; tile 5's east inputs stayed on the shared tie, because the floorplan took the pins' west edges for the tile's east edge
   * - H7
     - top
     - tile 5's tied east inputs on ties of their own
     - sign-off setup -0.052 ns on four context bank reads (bank 2, in the far column: its read register 75 fF of wire from the SRAM), flat top the same; skew 0.367 ns; two cells beyond 250 um of every spare group, a copy of tile 4's west-input tie that repair put into the rows east of tile 5 with three inverters after it
   * - H8
     - top
     - each bank's read registers held in its SRAM's pin channel by placement regions
     - failed: the regions kept other cells out of the channels, the placer spilled top registers into the rows east of tile 5, the reset tree reached them over 1 pF wires (-9.6 ns of recovery), and global route stopped on congestion (GRT-0116); with inclusive regions the first placement still missed by 5.2 ns
   * - H9
     - top
     - no regions: after placement each read register, with the gates that feed it alone, moves beside its SRAM's data pin; every tie at most eight loads
     - sign-off setup +0.049 ns, hold +0.079 ns; flat top +0.049 ns setup (slow) and +0.079 ns hold (fast); skew 0.289 ns slow and 0.142 ns fast, adjacent tiles at most 0.058 ns; hold buffers 1.36%; farthest cell 204 um from a spare group; channels at most 1.033 widths

The tile of H6 and the top of H9 are the derivative's layouts; the release run rebuilt them from a clean clone (below).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check that this release adds or widens was run once on a bad input:

- ``scripts/check_floorplan.py --limits`` on a copy of the derivative top's DEF with the die 1 um higher (DIEAREA ``( 6496720 900640 )``): ``FAIL outline die_height_um: 900.64 um (6496.72 x 900.64 um die), max 900`` and the die area 5,851,206 um2 over 5,845,000 um2, exit 1.
- ``scripts/check_same_pins.py --order-only`` on the derivative tile's pin order with ``mesh_w_in[0]`` and ``mesh_w_in[1]`` swapped: ``pin order differs from row 283``, two east-west pairs at different offsets, exit 1. On the split pin plan of H1 to H3 it failed with 789 rows out of order.
- ``scripts/clock_skew.tcl`` on release 1.4's flat top with the capacitance of the net into ``u_tile_3/clk`` raised 50 times in a copy of the top's SPEF (tile 3's registers 0.224 ns later): ``FAIL skew_u_tile_2_u_tile_3_slow: 0.149 ns (limit 0.100 ns)``, ``FAIL skew_u_tile_3_u_tile_4_slow: 0.210 ns`` and ``FAIL skew_total_budget_slow: 0.400 ns (limit 0.300 ns)``, exit 1; the same copy unchanged passed. The derivative's own H2 and H7 layouts failed the total budget (0.353 and 0.367 ns).
- ``scripts/spare_cells.py --max-distance 250`` on H7's top failed two cells (532.0 and 315.7 um); ``--list-ties-east-of-blocks`` lists a tie only when all its loads are pins of the easternmost block.
- ``scripts/hold_buffer_area.py`` given the derivative's top DEF as the tile level: ``FAIL hold_area_kieserite_tile_h900: ... holds kieserite, not kieserite_tile``.
- ``make check-release-1-4``: ``sha256sum -c`` with one digit of the tile's DEF hash changed reports ``final.def: FAILED``, exit 1.

Release run
-----------

The release run is ``make signoff`` in a fresh clone of commit ``71583f7`` with an empty build folder, at 8 threads: synthesis once, then both designs side by side, each from its layout and hand-off views through ``signoff run --release`` on its tile and top and the project's own checks, and at the end ``make check-release-1-4``. It took 58 minutes (00:37 to 01:35) and ended with exit 0.

- SIGNOFF PASS for ``kieserite_tile`` (30 checks), ``kieserite`` (33), ``kieserite_tile_h900`` (30) and ``kieserite_h900`` (33), the record and rebuilt checks included.
- Release 1.4's levels rebuilt to the routed DEF and netlist hashes of ``release/v1.4`` (``make check-release-1-4``), and the derivative's to those of ``release/v1.5``, which runs H6 and H9 had given.
- Every own check of both designs passed: floorplan with the outline goals (die 899.64 um high, 5,844,709 um2; tile 682,878 um2) and utilization (tile 65.5%, top 54.4% of its rows; the west region alone 62.4%, which the check reports without holding it to the limit, against 60.8% in release 1.4 and the plan's "near 62%"), flow (the derivative tile's -0.005 ns of the flow timer listed), spare cells (tile 106.7 um and top 204.0 um at worst, the 223 ties east of tile 5 listed), scan shift through every chain, equivalence of each routed netlist with the RTL, the four-state reset runs on the routed netlists, flat timing, skew, hold-buffer area, channel routes, current density (worst 0.251 of the limit, top VSS Metal1; tile 0.183), the stricter antenna deck (no violation at either level) and the pin check against release 1.4's names, order and edges (903 tile pins with 425 pairs at one offset, 95 top pins).

.. list-table:: Derivative's worst slack per class, against release 1.4 (ns, setup at the slow corner, from ``scripts/path_classes.py`` and ``scripts/flat_timing.tcl``)
   :header-rows: 1

   * - Class
     - Release 1.4 (F1, F3)
     - Derivative (H6, H9)
   * - Tile: link launch to the far edge pin
     - +0.086
     - +0.101
   * - Tile: neighbor capture
     - +0.061
     - +0.074
   * - Tile: ALU result and route registers
     - +0.108
     - +0.072
   * - Tile: response feedthrough (budget 0.7 ns, derivative 0.8 ns)
     - +0.090
     - +0.167
   * - Top: context bank SRAM reads
     - +0.036
     - +0.049
   * - Top: load stage t+1, request register to the data bank SRAM inputs
     - +0.779
     - +0.282
   * - Top: load stage t+2, data bank SRAM to the read register
     - +0.170
     - +0.181 (H7: +0.029)
   * - Flat: neighbor paths through the mesh pins
     - +0.422
     - +0.423
   * - Flat: load return to tile 5 and request from tile 5
     - +2.32, +2.23
     - +2.085, +2.016

Worst paths of the release run in mission mode, from sign-off's reports (``build/signoff/LEVEL/timing/func/CORNER``):

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - ``kieserite_tile_h900``, slow, setup
     - +0.072
     - ``u_pe_0.u_loop.count_nonzero``
     - ``u_pe_0.alu_reg[4]``
   * - ``kieserite_tile_h900``, slow, hold
     - +0.281
     - ``cfg_w_in[20]``
     - ``u_chain.staging[52]``
   * - ``kieserite_tile_h900``, fast, setup
     - +0.409
     - ``scan_ret_e_in[2]``
     - ``scan_ret_w_out[2]``
   * - ``kieserite_tile_h900``, fast, hold
     - +0.086
     - ``lsu_rsp_w_in[15]``
     - ``u_lsu.load_data[15]``
   * - ``kieserite_h900``, slow, setup
     - +0.049
     - ``u_context_banks.g_bank[2].u_sram.u_macro``
     - ``u_context_banks.bank_q[2][19]``
   * - ``kieserite_h900``, slow, hold
     - +0.291
     - ``s_axis_tdata[4]``
     - ``u_fifo_in.g_entry[7].g_byte[0].value[4]``
   * - ``kieserite_h900``, fast, setup
     - +2.161
     - ``u_tile_0``
     - ``u_tile_1``
   * - ``kieserite_h900``, fast, hold
     - +0.079
     - ``s_axis_tdata[4]``
     - ``u_fifo_in.g_entry[7].g_byte[0].value[4]``

The top's worst setup path is still a context bank read, now with its read register beside the SRAM: 5.452 ns of the SRAM's clock-to-output and 0.132 ns of gates to the register, where H7 had 0.284 ns::

    2.5839 ^ u_context_banks.g_bank[2].u_sram.u_macro/A_CLK
    8.0363 ^ u_context_banks.g_bank[2].u_sram.u_macro/A_DOUT[19]
    8.1687 ^ u_context_banks.bank_q[2][19]$_DFFE_PP0P_/D    data arrival time
   -0.1800   clock uncertainty
    0.2453   clock reconvergence pessimism
   -0.3223   library setup time
    8.2182   data required time
    0.0495   slack (MET)

CI (``.ci/run`` with an empty HOME) passed on commit ``71583f7`` in 32 minutes (01:50 to 02:22) on an otherwise idle machine, the derivative's tile through its views and its top through placement with sign-off's early checks and the floorplan check included.

Not checked here: the derivative's power and IR figures rest on the same typical-corner activity of the bench's sustained run as release 1.4's, without glitch power.
