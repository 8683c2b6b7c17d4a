Release 1.6: the 16 KB derivative
=================================

Release 1.6 adds a design for SoCs whose radio loops need more buffer than 8 KB. The derivative, ``kieserite_16k``, is release 1.4's design with two pages of eight 256 x 32 data banks, so that the feeders fill and drain one page while a kernel works on the other, and a kernel can read one page and write the other. It stands in release 1.4's slot (the die at most 1,206 um high) on six copies of release 1.4's hardened ``kieserite_tile``, unchanged, with its views and routed hashes, and under the specification's 7 mm2 at 6.0 ns. The clocks, the modes, the ports and their order, the pipeline with its load-to-use of 5 cycles, the crossbar and its rules, and every other limit of the specification are release 1.4's.

The derivative departs from the specification in three places. It has 16 KB of local memory in sixteen data banks, where the specification asks for eight banks and 8 KB, and twenty SRAM macros where the specification names twelve, both by design, and its outline of 4.52:1 is longer than "near 4:1", because the slot fixes its height (Outline below). Releases 1.4 and 1.5 stay the products for their slots and build from the same checkout to their recorded routed hashes.

You build the derivative with ``VARIANT=16k`` on any flow target, for example ``make layout VARIANT=16k``. The page count is a design-time choice of the top's RTL (``KIESERITE_PAGES``, 1 by default), which ``designs/kieserite_16k.json`` and ``flow/settings.mk`` set to 2. The top synthesizes into ``build/kieserite_16k`` and lays out there with ``OUTLINE=16k``, reading release 1.4's tile from ``build/kieserite_tile``. The stage scripts are release 1.4's, with the derivative's floorplan as a branch of the floorplan stage.

Plan
----

The figures of the plan come from trial runs F0 to F8 (see Runs below). The floorplan scripts were written and tried on a placement first (F0, F1), and runs F2 to F4 then took the derivative through the whole flow, since a top runs in about 6 minutes. They therefore came before the plan's review, which read the plan with the figures of F4; runs F5 to F8 followed it. Each decision below names the run that it rests on.

Release 1.4's top synthesizes to the same netlist after the RTL change: ``make check-release-1-4`` compares its hash with ``release/v1.4/kieserite/synth.sha256``, recorded before the change, along with both routed levels.

Outline
~~~~~~~

Rows are 3.78 um and sites 0.48 um. The SRAM (``RM_IHPSG13_1P_256x32_c2_bm_bist``) is 416.64 x 118.78 um with its pins on one long edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Derivative
   * - Top height: margin, strip, tile, one row, margin
     - 1,205.82 um
     - 1,205.82 um, the same
   * - SRAMs
     - 12 in two columns of six
     - 20 in three columns of seven slots: three facing pairs and one single each
   * - Column of three pairs and two 20 um gaps
     - 992.68 um
     - 992.68 um, from 10 um below the core top, then a single SRAM 20 um lower
   * - Channel below the single SRAM
     - none
     - 56.72 um to the core's south edge, into which its pins face
   * - West region, die edge to tile 0
     - 1,194.72 um (2,489 sites)
     - 1,814.40 um (3,780 sites)
   * - Crossbar strip
     - east of the near column, along tile 0
     - between the middle and east columns, 439.68 um between SRAM edges, 419.68 um of rows
   * - Die
     - 4,831.12 x 1,205.82 um (5,825,422 um2, 4.0:1)
     - 5,450.80 x 1,205.82 um (6,572,684 um2, 4.5:1)

A column of seven needs three pairs (3 x 317.56 um), two 20 um gaps, the single and its channel. With release 1.4's 80 um channel the column is 1,191.5 um and ends 3.3 um below the core's south edge when it starts 10 um below the north edge (review finding P3). The derivative gives the single a channel of 56.72 um instead, of which 46.72 um lie outside the SRAM's 10 um halo, 12 rows that hold its read registers and the gates that drive its pins, and keeps the 10 um from the north edge that release 1.4's stacks keep. The column is 1,131.46 um from the top of its first pair to the bottom of the single.

The west region's length follows from its rows. The floorplan stage sizes it from the top's cell area with scan flops (360,367 um2 against release 1.4's 324,631 um2) and the twenty SRAM keep-outs, which gave 1,752 um in F1. At that length the west region's rows came to 64.3% at placement, because timing-driven placement buffers the read and request buses that now span three columns on both sides of the strip (155,173 um2 of buffers against 57,413 um2 in release 1.4). The tile row therefore starts at 3,780 sites (F2), and the added 62 um all go to the crossbar strip, where two thirds of the west region's cells stand. The top is 5,450.80 um long, 427,316 um2 under the 7 mm2 of the specification, and 4.52:1, a little longer than release 1.4's 4.0:1 and than the specification's "near 4:1".

Four columns of five would need 6.975 mm2 (review P3) and are kept as the fallback if three columns miss the utilization limit.

West region
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - West edge
     - Pairs, north to south (page 0 above page 1)
     - Single
   * - East, 60 um from tile 0
     - 1,337.76 um
     - banks 0, 1, 2
     - none
   * - Middle
     - 481.44 um
     - banks 3, 4, 5
     - context bank 3
   * - West
     - 4.80 um
     - banks 6, 7, context banks 0 and 1
     - context bank 2

The page pair of a bank index stands as one facing pair: bank b of page 0 upright with its pins down, bank b of page 1 mirrored below it, so crossbar port b's address, data, mask and write enable reach both SRAMs in one channel and only the two enables differ. The crossbar and its request and return registers stand in the strip between the middle and the east columns, so every data pair but banks 6 and 7 faces the strip from one column away. Banks 6 and 7 stand in the west column, 1.39 to 1.81 mm from tile 0's west edge and 0.49 to 0.90 mm from the strip. The context banks, which only the loader reads, take the west column's last pair slot and the two singles. The east column's single slot stays empty, so the rows south of it are free for the stream-side logic.

The columns leave no row band under them, so the feeders, the FIFOs and the configuration logic stand at the south end of the strip, and the stream and interrupt pins are centred under the strip on the south edge, within the west third of the die. The 60 um band between the east column and tile 0 has rows, which take the ties and repeaters of tile 0's west pins. The 60 um gap between the west and middle columns holds no rows and carries the west column's wires north and south, as in release 1.4.

Timing
~~~~~~

The load path is release 1.4's: stage t from tile 0's west pin to the request register, t+1 from the request register to the SRAM inputs, t+2 the SRAM's read into its read register, t+3 through the return crossbar, with the page select, to the return register, and t+4 back to tile 0's west pin. The tile's budgets give the top 1.0 ns of each chain from tile 0's west pin: the request chain from the pin to the request register, and the response chain from the return register to the pin.

On F1's placement, with ideal clocks, stage t+1 had +0.743 ns at worst (bank 6, in the west column; release 1.4's placement +1.453 ns), of which 1.3 ns was the buffer tree of the bank select bits, and stage t+3 +2.170 ns. The far pairs therefore meet t+1 with the crossbar in the strip between the middle and east columns, and no stage is moved. The extracted layout of F8 gave, at the slow corner with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4
     - Derivative (F8)
   * - t+1 to the east column (banks 0 to 2)
     - +0.779 ns at worst over all banks
     - +0.824 to +1.081 ns
   * - t+1 to the middle column (banks 3 to 5)
     -
     - +0.744 to +1.097 ns
   * - t+1 to the west column (banks 6 and 7)
     -
     - +0.629 to +0.805 ns
   * - t+2, SRAM to read register
     -
     - +0.182 to +0.192 ns
   * - t+3, read register to return register, with the page select
     - +1.670 ns
     - +0.699 ns (page 0), +0.674 ns (page 1)
   * - context bank read into the loader
     - -0.047 ns at placement, met after the tree
     - +0.053 ns
   * - feeders to the SRAMs
     -
     - +1.201 ns

The request and response chains cross the tiles and are timed on the flat top with six extracted tiles (``make check-levels VARIANT=16k``), from register to register. On F4 the request from tile 5 met its capture by +1.470 ns and the load return to tile 5 by +1.848 ns, against +2.23 and +2.32 ns in release 1.4 (review finding Q5). The strip stands behind the east column, so a request crosses 476 um of SRAM and gap before it reaches the crossbar's registers, and the top's share of the request chain, from tile 0's west pin to the request register, is about 1.16 ns against the 1.0 ns that the tile's budgets leave it. The tile is release 1.4's and unchanged, and its request leaves tile 0 about 1.6 ns ahead of its budget, so the chain holds; the share is listed as over the plan's budget rather than hidden in the chain's slack.

Clock
~~~~~

The core clock enters at the south edge west of tile 0, as in release 1.4, and the tree runs along the strip below the tiles to each tile's clock pin. The twenty SRAMs are clock sinks of the top's tree. Each SRAM's read registers, with the gates that feed them alone, move into the SRAM's pin channel level with the data pin that they read (``TOP_READ_REGISTERS_BY_SRAM``, release 1.5's step), and hang on group buffers behind the SRAM's leaf, so stage t+2 sees almost no skew.

The tree builder put both SRAMs of a page pair, or the context pair, on one leaf with their eight group buffers: ten loads against the fanout limit of 8 (F2, F3). The clock stage therefore gives the first SRAM of each shared leaf a copy of the leaf buffer of its own, on the same parent net (F4).

The budgets are 0.3 ns over all registers and 0.1 ns between adjacent tiles, measured on the flat top (``scripts/clock_skew.tcl``). F4 measured 0.368 ns over all registers at the slow corner (review finding Q2). The loader, configuration and FIFO registers now stand at the strip's south end beside the clock pin, where release 1.4 had them in the row band under the columns, so their leaves came 0.26 ns before the read registers behind the SRAMs' leaves. The clock stage now gives each leaf that clocks registers alone, and whose mean arrival lies more than 0.05 ns before the median register, a copy of its own buffer in front (F8). Delaying every leaf below the latest (F5), or also the leaves that feed the tiles' clock-delay buffers (F6, F7), made the spread worse. F8 measured 0.287 ns at the slow corner and 0.112 ns at the fast one, and 0.092 ns at most between adjacent tiles.

Power grid and power
~~~~~~~~~~~~~~~~~~~~

The grid is release 1.4's: TopMetal1 and TopMetal2 straps over the whole top, Metal5 stripes over every SRAM's supply pins, and the tile's own grid reached through its Metal5 straps. Twenty SRAMs draw from the same straps, but only the SRAM that a granted request addresses is enabled in a cycle, so the SRAMs' current on the FIR workload is release 1.4's, and the drop is expected near release 1.4's 0.211% VDD at the top, against the 1.5% of the limit that each level takes. On the FIR workload at the typical corner release 1.4 drew 74.57 mW; the derivative adds eight SRAMs' leakage, 256 read registers and the longer buses of three columns, and about 76 to 77 mW is expected against the goal of 84.0 mW. An SRAM that no request addresses is never enabled (review finding P4), which an assertion in the memory RTL holds in every bench run.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The top's registers, the page-1 read registers and page registers among them, are stitched into the top's chains by location as in release 1.4, and the shift simulation runs through every chain with the six tiles' chains. Spare groups stand along the strip below the tiles and in the west region as in release 1.5, and every cell must lie within 250 um of a group, measured cell by cell (``scripts/spare_cells.py --max-distance``). The rows east of tile 5 hold only the ties of tile 5's unused east inputs, which the check lists with their distances as in release 1.5. On F4 the farthest cell stood 227.1 um from a group.

Risks
~~~~~

.. list-table::
   :header-rows: 1

   * - Risk
     - What is tried next if it misses
   * - The west region passes 62% after repair (F1: 64.3% at placement)
     - a longer strip (F2); then four columns of five (6.975 mm2)
   * - Stage t+1 misses: the middle column had the worst request path in F4 (+0.666 ns, bank 5), the west column in F8 (+0.629 ns)
     - the crossbar's request registers placed toward the farther column; then banks 6 and 7 exchanged with banks of the middle column
   * - The context read into the loader (+0.053 ns) and the SRAM read stage t+2 (+0.18 ns), which the SRAM's clock-to-output sets
     - as in release 1.4, the read register at the SRAM's pins on the SRAM's own leaf; the context read has no latency target, so a register stage may be added there
   * - The return select of t+3 misses (F8: +0.674 ns)
     - the page select moved ahead of the bank select
   * - Hold at the SRAM inputs at the fast corner (+0.09 to +0.10 ns in F4); the two SRAMs of a pair share their input nets on different leaves, so a hold fix for one costs the other setup (review finding Q8)
     - the leaf copy stands on the same parent net as the shared leaf, so both SRAMs of a pair are clocked at the same depth; the flow's hold repair with sign-off's fast corner
   * - Clock leaves over the fanout limit of 8 where SRAMs share a leaf (F2, F3)
     - each shared SRAM on a copy of its leaf buffer (F4)
   * - Skew over all registers passes 0.3 ns (F4: 0.368 ns)
     - early register leaves delayed by a copy of their buffer (F8)
   * - Congestion in the 60 um gap between the west and middle columns, which carries the west column's wires (125 of the 347 grid edges over their adjusted capacity in one trial, all with free tracks)
     - the router's report is read on every run; a wider gap is the next step if it overflows
   * - Release 1.4's or 1.5's layout moves with a change of a shared script
     - every change is guarded by the outline; ``make check-release-1-4`` and ``make check-release-1-5`` in CI and in ``make signoff``

Review
~~~~~~

The plan was first reviewed before the design work by a reviewer with no part in it: findings P1 to P5 of ``doc/design_review.rst``, which the specification and this plan carry. A second reviewer with no part in the plan read this record with the figures of trial runs F0 to F4, the two-page RTL, the floorplan scripts and the trial layouts, and recomputed the outline, utilization, stage, clock, power and spare-cell figures. Its fourteen findings are rows Q1 to Q14 of ``doc/design_review.rst``. The serious ones were the cell-count goal that the derivative would miss, the skew over all registers, the derivative's place in CI, and the spare-cell check's settings, which the Makefile lacked. The plan above carries the fixes, and runs F5 to F8 and the release run show them.

Runs
----

Every run starts from the two-page netlist of the committed RTL (F0 from release 1.4's netlist with eight SRAMs added by hand), at 8 threads, and reads release 1.4's tile from ``build/kieserite_tile``. F2 to F8 ran every stage to the finished layout; the slacks are the flow's at the slow corner unless a run says flat.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - F0
     - release 1.4's synthesized top with eight page-1 SRAMs added by hand, to try the floorplan, pin, grid and placement scripts
     - scripts clean; west region 56.7% at placement; t+1 +0.832 ns with ideal clocks
   * - F1
     - the two-page netlist (15,837 cells), tile row at 3,650 sites (6.497 mm2)
     - west region 64.3% at placement, over the limit: 155,173 um2 of buffers against 57,413 um2 in release 1.4, on the read and request buses that span three columns; t+1 +0.743 ns with ideal clocks
   * - F2
     - tile row at 3,780 sites, the extra length to the crossbar strip
     - west region 59.2% at placement and 51.0% after routing; setup +0.053 ns, hold +0.092 ns; 9 clock leaves with ten loads against the fanout limit of 8
   * - F3
     - each page-1 SRAM on a leaf buffer of its own
     - one leaf left over the limit, the context pair's
   * - F4
     - any SRAM that shares a leaf gets its own copy of the leaf buffer
     - no violation in the flow; flat timing met at both corners (setup +0.052 ns, hold +0.083 ns); skew 0.368 ns over all registers, over the plan's 0.3 ns; adjacent tiles at most 0.094 ns
   * - F5
     - every register leaf earlier than the latest less 0.19 ns delayed by a buffer (307 leaves)
     - spread 0.311 to 0.334 ns at the clock stage, worse: the SRAMs became the earliest sinks
   * - F6
     - leaves earlier than the median less 0.07 ns (30 leaves)
     - flat skew 0.404 ns: the step also took the leaves that feed the tiles' clock-delay buffers, so the tiles came 0.08 to 0.13 ns later
   * - F7
     - a smaller delay buffer (``sg13g2_buf_4``), median less 0.05 ns
     - flat skew 0.427 ns; the smaller buffer was not the cause
   * - F8
     - only leaves whose every sink is a register's clock pin, each delayed by a copy of its own buffer
     - setup +0.053 ns, hold +0.060 ns; flat skew 0.287 ns slow and 0.112 ns fast, adjacent tiles at most 0.092 ns; hold buffers 0.394% of cell area; west region 51.2% after routing

Each change to a shared stage script was checked against the earlier releases: release 1.4's and 1.5's tops, run through all eight stages in scratch folders with the changed scripts, gave their recorded routed hashes.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- ``sha256sum --strict -c release/v1.4/kieserite/synth.sha256`` against a copy of release 1.4's synthesized top with one ``sg13g2_inv_1`` changed to ``sg13g2_inv_2``: ``synth_changed.v: FAILED``, exit 1; and with one digit of the recorded hash changed: ``synth.v: FAILED``, exit 1.
- ``scripts/check_floorplan.py`` with the derivative's limits on a copy of F4's DEF with the die 1 um higher: ``FAIL outline die_height_um: 1206.82 um (5450.80 x 1206.82 um die), max 1206``, exit 1; and on a copy with every fifth row west of tile 0 deleted: ``FAIL utilization: 58.8 % ... west region 63.8 % ... limit 62 %``, exit 1.
- The fault ``tests/cases/faults/sram_enable_idle_page.patch``, which enables each page-1 SRAM whenever its bank reads in page 0 and changes no output, fails the bench through the memory's enable assertions (sign-off's faults check).
- The reference model's page tests failed with the page offset of the memory broken (five tests) and with the interlock left out (one test).

Release run
-----------

The release run is ``make signoff`` in a fresh clone of commit ``0ff66b7`` with an empty build folder, at 8 threads: synthesis of release 1.4's levels, release 1.4's tile through its layout and hand-off views, then the three designs side by side, each through ``signoff run --release`` on its levels and the project's own checks, the 16 KB top's sign-off once the tile's report was written, and at the end ``make check-release-1-4`` and ``make check-release-1-5``. It took 79 minutes (05:32 to 06:51) and ended with exit 0.

CI (``.ci/run`` with an empty HOME) passed on commit ``8803cea`` in 32 minutes (07:04 to 07:36) on an otherwise idle machine, with the three designs side by side: the low-profile derivative through routing with release 1.5's hashes, and the 16 KB top through placement with its bench, early and floorplan checks. A first CI run on ``df5b37c`` failed, because it built the low-profile top's floorplan before its tile's views; ``8803cea`` builds the tile with its views first.

- SIGNOFF PASS for ``kieserite_tile`` (30 checks), ``kieserite`` (33), ``kieserite_tile_h900`` (30), ``kieserite_h900`` (33) and ``kieserite_16k`` (33), the record, rebuilt, levels and faults checks included.
- Release 1.4's synthesized top and both routed levels, and release 1.5's routed levels, rebuilt to their recorded hashes; the 16 KB top rebuilt to the routed DEF and netlist of run F8 (``release/v1.6/kieserite_16k/routed.sha256``). The pictures ``doc/images/kieserite_16k.png`` and ``kieserite_16k_west.png`` are drawn from that DEF.
- Every own check of the 16 KB top passed: floorplan with the outline goals (die 1,205.82 um high, 6,572,684 um2) and utilization (47.4% of the rows, 51.2% in the west region), flow, spare cells (50 groups, 227.3 um at worst, the ties east of tile 5 listed), scan shift through all seven chains with the six tiles' chains, equivalence of the routed netlist with the two-page RTL, the four-state reset runs on the RTL and on the routed netlist, flat timing, skew, hold-buffer area, channel routes, current density (worst 0.191 of the limit, VDD Metal1), the stricter antenna deck (no violation) and the pin check against release 1.4's names, order and edges (95 pins).

.. list-table:: 16 KB top's worst slack per class against release 1.4's top (ns, from ``scripts/path_classes.py`` on the routed tops; setup at the slow corner, hold at the fast corner)
   :header-rows: 1

   * - Class
     - Release 1.4 setup
     - 16 KB setup
     - Release 1.4 hold
     - 16 KB hold
   * - context bank SRAM reads
     - +0.036
     - +0.056
     - -
     - -
   * - load stage t+2, data bank SRAM to the read register
     - +0.170
     - +0.183
     - +1.739
     - +1.740
   * - configuration, parser, loader and kernel control
     - +0.479
     - +0.479
     - +0.110
     - +0.105
   * - feeders and memory arbitration
     - +0.649
     - +0.331
     - +0.069
     - +0.115
   * - load stage t+1, request register to the data bank SRAM inputs
     - +0.779
     - +0.710
     - +0.054
     - +0.060
   * - load stage t+3, read register to the return register
     - +1.670
     - +0.691
     - +0.166
     - +0.170
   * - load stage t, tile request pins to the request register
     - +2.232
     - +1.400
     - +0.351
     - +0.277
   * - load stage t+4, return register to the tile pins
     - +2.323
     - +1.832
     - +0.244
     - +0.374
   * - neighbor path through the channel (tile views)
     - +0.422
     - +0.441
     - +0.412
     - +0.410
   * - streams and FIFOs
     - +0.784
     - +0.915
     - +0.111
     - +0.092
   * - context bank SRAM inputs
     - +1.498
     - +1.388
     - +0.042
     - +0.071

The request chain, on the flat top with six extracted tiles, leaves tile 0's west pin at 5.539 ns and reaches the request register's D pin at 6.087 ns (0.548 ns), and with the register's setup of 0.478 ns the top uses 1.03 ns of the chain against its 1.0 ns; the chain meets with +1.400 ns. The response chain reaches tile 0's west pin 0.92 ns after the return register's clock edge, within its 1.0 ns.

Worst paths of the 16 KB top in mission mode, from sign-off's reports (``build/signoff/kieserite_16k/timing/func/CORNER``):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - slow, setup
     - +0.056
     - ``u_context_banks.g_bank[2].u_sram.u_macro``
     - ``u_context_banks.bank_q[2][15]``
   * - slow, hold
     - +0.286
     - ``u_feeder_in.head_data_q[17]``
     - ``u_memory.g_bank[5].u_sram.u_macro`` (``A_DIN[17]``)
   * - fast, setup
     - +2.247
     - ``u_tile_3``
     - ``u_tile_4``
   * - fast, hold
     - +0.060
     - ``u_feeder_in.head_data_q[17]``
     - ``u_memory.g_bank[5].u_sram.u_macro`` (``A_DIN[17]``)

The worst setup path is a context bank read, as in release 1.4: the SRAM's clock pin at 2.331 ns, 5.451 ns of clock-to-output and two gates to the register::

   2.3313 ^ u_context_banks.g_bank[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   7.7827 ^ u_context_banks.g_bank[2].u_sram.u_macro/A_DOUT[15] (RM_IHPSG13_1P_256x32_c2_bm_bist)
   7.8579 v _23224_/Y (sg13g2_nand2_2)
   7.9131 ^ u_context_banks.bank_q[2][15]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
            0.0563   slack (MET)

The worst hold path at the fast corner is the ingress feeder's write data into bank 5 of page 0, the SRAM input hold that the plan names among its risks::

   0.9207 ^ u_feeder_in.head_data_q[17]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   1.0533 v u_feeder_in.head_data_q[17]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   1.3196 v load_slew23156/X (sg13g2_buf_1)
   1.4090 v u_memory.g_bank[5].u_sram.u_macro/A_DIN[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)
            0.0604   slack (MET)

The other four levels gave release 1.4's and release 1.5's figures, since their layouts are byte for byte the same: setup +0.061 and +0.036 ns, hold +0.074 and +0.042 ns for release 1.4's tile and top, setup +0.072 and +0.049 ns, hold +0.086 and +0.079 ns for release 1.5's.

Sign-off's own skew figure for the top (``clock_skew_ns``) is 0.311 ns: it also counts the lockup latches that end the top's scan chains, whose gates are clocked early (``scan_lockup_4`` at 2.150 ns in shift mode, against the latest flip-flop at 2.462 ns). For release 1.4 and 1.5 this figure equals the flat one (0.265 and 0.289 ns). Over the flip-flops of both levels the 16 KB top stays within the plan's 0.3 ns, and with the latches it exceeds it by 0.011 ns; both lie within the specification's 0.5 ns.

Sign-off's figures of the 16 KB top: 15,791 synthesized cells, 27,831 placed cells, 465,557 um2 of cells, 79.04 mW on the FIR workload at the typical corner with the six tiles at the tile's own figure, static IR drop 0.146% (VDD) and 0.106% (VSS), skew 0.287 ns at the slow corner and 0.112 ns at the fast one, adjacent tiles at most 0.092 ns, hold buffers 0.394% of the cell area, the bench's FIR at 12 multiplies and 12 ALU operations per cycle and the ping-pong at 5.062 multiplies per cycle, coverage 97.7% of lines and 96.1% of branches, mutants 29 of 30 and 18 of 20 in control logic.
