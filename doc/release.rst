Releases
========

Release 1.9
-----------

Release 1.9 mends one fault in the top's RTL, which all three designs share, and lays out the three tops again: ``kieserite``, ``kieserite_h900`` and ``kieserite_16k``. The tiles are release 1.4's ``kieserite_tile`` and release 1.5's ``kieserite_tile_h900``, unchanged. One ``make signoff`` from a clean clone of commit ``bfee45d`` built the three designs side by side and gave SIGNOFF PASS under ``signoff run --release`` at all five levels; the proof of the 16 KB top's routed netlist against its RTL ended without an answer, as in releases 1.7 and 1.8, so the run exits with an error (``runs/release_1_9.rst``).

Changes in release 1.9
~~~~~~~~~~~~~~~~~~~~~~

For software, in all three designs (``interface.rst``, Changes in release 1.9):

- The output FIFO takes no word from the edge at which the core domain enters reset until the edge at which it leaves. A push due after the entry edge is not made, and the words that ``m_axis`` delivers before the closing word of a packet that a core reset cut are the packet's own, in order. In release 1.8 the reset's clears could turn such a push into a write of the FIFO's first entry, over a word not yet delivered.
- No port, pin, packet, cycle count or error changes.

For integration:

- The outlines, pins, pin order, clocks, modes and port budgets are those of releases 1.4 to 1.8. The tops' timing models give new figures for the same pins.
- The tops' views are in ``release/v1.9``; the tiles' views stay in ``release/v1.4`` and ``release/v1.5``.
- Power on the FIR workload at the typical corner: 75.93 mW for ``kieserite`` (release 1.8: 73.33 mW), 78.13 mW for ``kieserite_h900`` (76.01 mW) and 81.14 mW for ``kieserite_16k`` (79.89 mW), the six tiles at the tile's own figure; the buffers that delay the gated registers' clocks account for part of the rise, which was not broken down. Static IR drop in the top's grid: 0.197% and 0.174% (VDD, VSS) for ``kieserite``, 0.225% and 0.258% for ``kieserite_h900``, 0.146% and 0.123% for ``kieserite_16k``.
- The registers of each top and its six tiles are clocked within 0.261 ns of each other at the slow corner (0.246 ns and 0.252 ns in the derivatives), and adjacent tiles within 0.047 ns.

In the design and the flow:

- The core synchronizer's run register, which holds the SRAMs, also holds the output FIFO's push low (``kieserite_async_fifo``'s ``wr_store_run``, taken into ``wr_ready``). ``scripts/sram_reset_timing.tcl`` times the reset's clears into the gate enables of the FIFO's 80 entry gates as well as into the SRAM pins; it failed on release 1.8's three tops.
- The ECO stage's clock step also delays the registers behind a clock gate that end early, by a copy of the gate's output buffer.

Views
~~~~~

The text views of the three tops are committed in ``release/v1.9``: LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order, with ``routed.sha256`` of each routed top and ``synth.sha256`` of the 8 KB top's synthesized netlist, all written by ``make handoff release-views``. The tiles' views and routed hashes are those of ``release/v1.4/kieserite_tile`` and ``release/v1.5/kieserite_tile_h900``. The pin orders equal those of release 1.8.

What stays open in release 1.9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ingress FIFO's entries through a fabric reset: that reset is asserted at once, with no edge to time its clears against, and they can reach an entry's gate enable close to a ``fabric_clk`` edge while a push is on (``runs/release_1_9.rst``, Open). No check covers it.
- Sign-off at ``kieserite`` and ``kieserite_h900`` (the record check, above). Sign-off's own skew figure for the 8 KB top is 0.326 ns, over the plan's 0.3 ns; the project's check over the flip-flops gives 0.261 ns.
- The open items of release 1.8 below stand, the proof of the 16 KB top's routed netlist against its RTL among them.

Release 1.8
-----------

Release 1.8 mends one fault in the top's RTL, which all three designs share, and lays out the three tops again: ``kieserite``, ``kieserite_h900`` and ``kieserite_16k``. The tiles are release 1.4's ``kieserite_tile`` and release 1.5's ``kieserite_tile_h900``, unchanged. One ``make signoff`` from a clean clone of commit ``27aee50`` built the three designs side by side and gave SIGNOFF PASS under ``signoff run --release`` at all five levels. Every check of the project's own passed but the proof of the 16 KB top's routed netlist against its RTL, which ended without an answer as in release 1.7 (``runs/release_1_8.rst``, Release run).

Changes in release 1.8
~~~~~~~~~~~~~~~~~~~~~~

For software, in all three designs (``interface.rst``, Changes in release 1.8):

- Every SRAM is held idle from the edge at which the core domain enters reset until the edge at which it leaves. A write that reaches an SRAM at the entry edge or earlier completes whole, a later one is not made, and no other word of the data or context banks changes. In release 1.7 the reset's clears reached the SRAM pins after the next edge, so a write next to the assertion could land at a wrong row.
- No port, pin, packet, cycle count or error changes.

For integration:

- The outlines, pins, pin order, clocks, modes and port budgets are those of releases 1.4 to 1.7. The tops' timing models give new figures for the same pins.
- The tops' views are in ``release/v1.8``; the tiles' views stay in ``release/v1.4`` and ``release/v1.5``.
- Power on the FIR workload at the typical corner: 73.33 mW for ``kieserite`` (release 1.7: 73.56 mW), 76.01 mW for ``kieserite_h900`` (76.34 mW) and 79.89 mW for ``kieserite_16k`` (80.17 mW), the six tiles at the tile's own figure. Static IR drop in the top's grid: 0.226% and 0.183% (VDD, VSS) for ``kieserite``, 0.340% and 0.163% for ``kieserite_h900``, 0.132% and 0.121% for ``kieserite_16k``.
- The registers of each top and its six tiles are clocked within 0.238 ns of each other at the slow corner (0.258 ns and 0.262 ns in the derivatives), and adjacent tiles within 0.066 ns.

In the design and the flow:

- The core domain's reset synchronizer has a register beside its third stage, with no clear, that takes the same level at the same edge and gates every SRAM's ``A_MEN``. ``scripts/sram_reset_timing.tcl`` times the reset's clears into the SRAM pins on the flat routed top at both corners, in CI for all three designs and at sign-off; it failed on release 1.7's three tops.
- The ECO stage's clock trim also delays an SRAM leaf that comes early, together with the read registers behind it.
- CI takes the 16 KB top through routing and compares its routed hash.

Views
~~~~~

The text views of the three tops are committed in ``release/v1.8``: LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order, with ``routed.sha256`` of each routed top and ``synth.sha256`` of the 8 KB top's synthesized netlist, all written by ``make handoff release-views``. The tiles' views and routed hashes are those of ``release/v1.4/kieserite_tile`` and ``release/v1.5/kieserite_tile_h900``. The pin orders equal those of release 1.7.

What stays open in release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The open items of release 1.7 below stand, the proof of the 16 KB top's routed netlist against its RTL among them; sign-off's own skew figure for the tops is 0.253, 0.214 and 0.274 ns. The 16 KB top is now routed in CI, so the last of release 1.7's open items no longer holds.

Release 1.7
-----------

Release 1.7 mends two faults in the top's RTL, which all three designs share, and lays out the three tops again: ``kieserite``, ``kieserite_h900`` and ``kieserite_16k``. The tiles are release 1.4's ``kieserite_tile`` and release 1.5's ``kieserite_tile_h900``, unchanged. The 16 KB top also gains resident kernels and a pipelined loader. One ``make signoff`` from a clean clone of commit ``c5bd687`` built the three designs side by side and gave SIGNOFF PASS under ``signoff run --release`` at all five levels. Every check of the project's own passed but the proof of the 16 KB top's routed netlist against its RTL, which ended without an answer (``runs/release_1_7.rst``, Release run).

Changes in release 1.7
~~~~~~~~~~~~~~~~~~~~~~

For software, in all three designs (``interface.rst``, Changes in release 1.7):

- A CTX_WRITE whose header carries ``tlast`` marks its slot not loaded, as a CTX_WRITE cut later always did, so a START of that slot is discarded with the not-loaded error. Before, the START ran the slot's old kernel.
- The core reset acts at the second ``clk`` edge after ``rst_n`` falls and ends at the third after it rises, so that the data banks keep their contents through it, like the context banks. Its clears could still reach the SRAM pins after the next edge, which release 1.8 mends.
- In ``kieserite_16k``, a START of a resident slot skips the load of its contexts, a load takes 579 cycles instead of 1,248, and you must apply a core reset after shift mode (``interface.rst``, Resident kernels).

For integration:

- ``clk`` must run while ``rst_n`` is low for a core reset to act, and ``s_axis_tready`` falls at the latest at the fifth ``fabric_clk`` edge after the fall of ``rst_n``. Both resets release ``s_axis_tready`` 8 to 16 ``fabric_clk`` cycles after the release at the pin.
- The outlines, pins, pin order, clocks, modes and port budgets are those of releases 1.4, 1.5 and 1.6. The tops' timing models give new figures for the same pins.
- The tops' views are in ``release/v1.7``; the tiles' views stay in ``release/v1.4`` and ``release/v1.5``.
- Power on the FIR workload at the typical corner: 73.56 mW for ``kieserite`` (release 1.4: 74.57 mW), 76.34 mW for ``kieserite_h900`` (75.78 mW) and 80.17 mW for ``kieserite_16k`` (79.04 mW), the six tiles at the tile's own figure. Static IR drop in the top's grid: 0.165% and 0.170% (VDD, VSS) for ``kieserite``, 0.187% and 0.203% for ``kieserite_h900``, 0.149% and 0.117% for ``kieserite_16k``.
- The registers of each top and its six tiles are clocked within 0.272 ns of each other at the slow corner (0.252 ns and 0.256 ns in the derivatives), and adjacent tiles within 0.067 ns.

In the design and the flow:

- The core reset synchronizer has three stages, of which only the first is cleared by the pin. ``scripts/reset_assertion.tcl`` checks, in CI and at sign-off, that the fall of ``rst_n`` reaches no register, SRAM or tile pin between clock edges.
- The ECO stage trims each top's clock on the extracted wires: early register leaves get a buffer, and each tile's clock pin is brought to the middle of the top's registers. Scan lockup latches of the derivatives take the clock ahead of their chain's clock gate, and an SRAM that shares its leaf gets a leaf buffer of its own in every top.
- The flow check holds each listed flow miss to its figure and worst path.

Views
~~~~~

The text views of the three tops are committed in ``release/v1.7``: LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order, with ``routed.sha256`` of each routed top and ``synth.sha256`` of the 8 KB top's synthesized netlist. The tiles' views and routed hashes are those of ``release/v1.4/kieserite_tile`` and ``release/v1.5/kieserite_tile_h900``. The pin orders equal those of releases 1.4, 1.5 and 1.6.

What stays open in release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The open items of release 1.4 below stand for all three designs, less the skew margins: sign-off's own skew figure for the tops, with the lockup latches, is 0.258, 0.227 and 0.227 ns.
- The top's share of the 16 KB derivative's request chain is 1.03 ns against the 1.0 ns that the tile's budgets leave it; the chain meets with +1.649 ns on the flat top.
- The proof of the 16 KB top's routed netlist against its RTL ends without an answer, because the pipelined loader reads its word flags with an index that could pass their end (never reached, but x in the RTL). The mend proved the synthesized netlist equal, and its layout is open: two runs missed the skew budget. Sign-off's proof that the routed netlist equals the synthesized one and the bench on both netlists pass.
- A zero-delay simulation cannot show an SRAM's hold window, so the SRAM write paths through a core reset are held by the structural check alone.
- CI takes the 16 KB top through placement; its routed checks run in ``make signoff``.

Release 1.6
-----------

Release 1.6 adds the 16 KB derivative, ``kieserite_16k``: release 1.4's design with two pages of eight 256 x 32 data banks, on six copies of release 1.4's hardened ``kieserite_tile``, in release 1.4's slot (5,450.80 x 1,205.82 um, 6.57 mm2). It departs from the specification by design in its memory (16 KB in sixteen data banks and twenty SRAMs, against eight banks, 8 KB and twelve SRAMs) and in its aspect of 4.52:1. Releases 1.4 and 1.5 stay the products for their slots, and this checkout still builds their levels to the same routed DEF and netlist. One ``make signoff`` from a clean clone of commit ``0ff66b7`` built the three designs side by side and gave SIGNOFF PASS under ``signoff run --release`` at all five levels, with every check of the project's own passing (``runs/release_1_6.rst``, Release run).

Changes in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

For software, in the derivative alone (``interface.rst``, Two pages of local memory):

- START header bit 16 names the kernel's load page and bit 17 its store page. Every tile load of the kernel reads the load page and every tile store writes the store page, so a kernel reads up to 8 KB from one page and writes up to 8 KB into the other. "Store, then load of the same address" holds when the two pages are equal.
- FEED_IN and FEED_OUT header bit 16 names the page of the pattern. Feeder word addresses and tile halfword addresses wrap within their page.
- Status word 0 bits 25 and 26 give the completed kernel's load and store page, 0 in an answer to STATUS_REQ.
- A queued kernel is not taken while the egress feeder still has reads to issue on that kernel's store page, so a double-buffered program can queue the next START at once.
- Arbitration stays by bank index whatever the page: bank b of both pages shares crossbar port b, and conflicts, drops and waits are release 1.4's.
- A program written for release 1.4 has 0 in the page bits and runs unchanged in page 0. In release 1.4's design the page bits stay ignored and must be 0.

For integration, the derivative is another macro, not a replacement:

- Outline 5,450.80 x 1,205.82 um, release 1.4's height. The signal pins keep release 1.4's names, order, layer and spacing on the south edge, moved east with the longer west region (``integration.rst``, 16 KB derivative).
- Its tiles are release 1.4's ``kieserite_tile``, the same cell with the same views. Its top is a different macro under release 1.4's name ``kieserite``, so you keep the two tops' views apart and read only one of them.
- Its views are in ``release/v1.6``, with file names that begin with the level.
- Power on the FIR workload at the typical corner is 79.04 mW in all, against release 1.4's 74.57 mW, with the six tiles at the tile's own figure. The static IR drop in the top's grid is 0.146% (VDD) and 0.106% (VSS).

In the design and the flow:

- The top's RTL takes the page count as a design-time choice (``KIESERITE_PAGES``, 1 by default). With one page, release 1.4's top synthesizes to its recorded netlist, which ``make check-release-1-4`` now compares.
- The derivative stands its twenty SRAMs in three columns of three facing pairs and a single, bank b of page 0 above bank b of page 1, with the crossbar strip between the middle and east columns and the feeders, FIFOs and configuration logic at the strip's south end beside the stream pins.
- Each SRAM is enabled only by a granted request of its page and bank, which assertions in the memory RTL hold in every bench run.
- The clock stage gives each SRAM that shares a leaf a leaf buffer of its own, and delays register-only leaves that come early, which keeps the skew within the plan's 0.3 ns.

Views
~~~~~

The text views of ``kieserite_16k`` are committed in ``release/v1.6``: LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order, with ``routed.sha256`` of the routed top. Release 1.4's views stay in ``release/v1.4``, which now also holds ``synth.sha256`` of release 1.4's synthesized top, and the derivative's tile views are those of ``release/v1.4/kieserite_tile``.

What stays open in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's share of the request chain is 1.03 ns against the 1.0 ns that the tile's budgets leave it, because the crossbar strip stands behind the east SRAM column; the chain meets with +1.400 ns on the flat top.
- The skew over the flip-flops of both levels (0.287 ns) and between tiles 4 and 5 (0.092 ns) leave little of the plan's budgets, and sign-off's skew figure for the top, which also counts the lockup latches at the ends of its scan chains, is 0.311 ns, over the plan's 0.3 ns and within the specification's 0.5 ns, and the step that delays early leaves is set on this netlist, so a change of the top's RTL needs the flat checks again.
- CI takes the derivative through placement; its routed checks run in ``make signoff``.
- The open items of release 1.4 below stand for all three designs. The bench's new ``lsu`` check raises release 1.4's top to 28 of 30 mutants caught.

Release 1.5
-----------

Release 1.5 adds the low-profile derivative of release 1.4, ``kieserite_h900`` with six tiles ``kieserite_tile_h900``, for an SoC whose blocks to the north and south leave a slot only 0.90 mm high. It is release 1.4's netlist laid out again at both levels in a strip 6,496.72 x 899.64 um (7.2:1, where the specification asks for near 4:1, because the utilization limits fix the areas). Its RTL, function, cycle behaviour, clocks (core 6.0 ns, fabric 10.0 ns, scan shift 20 ns), modes, testbench, port names and pin order are release 1.4's. Release 1.4 stays the design for the first slot, and this checkout still builds its levels to the same routed DEF and netlist. One ``make signoff`` from a clean clone of commit ``71583f7`` built both designs side by side and gave SIGNOFF PASS under ``signoff run --release`` at all four levels, with every check of the project's own passing (``runs/release_1_5.rst``, Release run).

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

For software nothing changes: every register, packet, field and cycle is release 1.4's, in both designs.

For integration, the derivative is a second macro, not a replacement:

- Outline 6,496.72 x 899.64 um (5.84 mm2), the tile 795.84 x 858.06 um. The signal pins keep release 1.4's names, order, layer and spacing on the south edge, moved east with the wider west region (``integration.rst``, Low-profile derivative).
- Its cells share release 1.4's names (``kieserite``, ``kieserite_tile``) with different layouts and timing, so you keep the two designs' views apart and read only one of them.
- Its views are in ``release/v1.5``, with file names that begin with the level.
- The tile's port budgets give the wider tile a response crossing of 0.8 ns, the top's share of the response chain 0.5 ns, and a channel allowance of 0.05 ns on the neighbor path (``runs/release_1_5.rst``, Timing split). The macro's own budgets at its pins are release 1.4's.
- Power on the FIR workload at the typical corner is 75.78 mW in all and 7.81 mW a tile, against release 1.4's 74.57 and 7.463 mW. The static IR drop is 0.176% (VDD) and 0.245% (VSS) in the top's grid and 0.072% and 0.064% inside a tile.

In the design and the flow:

- The flow builds either design from the same scripts: ``VARIANT=h900`` gives each level of the derivative its own folder and its settings (``flow/settings.mk``), and every figure of release 1.4's outline is a setting with release 1.4's value by default.
- The top stands the twelve SRAMs in three columns of two facing pairs, the data banks in the two columns nearest tile 0 and the context banks at the far west; after placement it moves each bank's read registers beside their SRAM's data pins.
- Constant inputs get ties of their own: each tile's reset synchronizer in its window of the strip, and tile 5's unused east inputs in the rows east of it, each tie with at most eight loads.
- Twelve spare groups stand along the strip, 37 at the top in all; every cell of both derivative levels lies within 250 um of a group but the ties east of tile 5, which the check lists.

Views
~~~~~

The text views of the derivative's levels are committed in ``release/v1.5``: LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order of ``kieserite_tile_h900`` and ``kieserite_h900``, with ``routed.sha256`` of both routed levels. Release 1.4's views stay in ``release/v1.4``, which now also holds the tile's ``routed.sha256``.

What stays open in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The layout flow's own timer gives the derivative's tile -0.005 ns on a link launch, where sign-off gives +0.072 ns (``signoff/pending``), as it does for release 1.4's tile.
- The derivative's outline leaves 291 um2 under the top's die-area goal and 122 um2 under the tile's; the tile is at 65.5% of the 66% limit, and the west region's rows are 62.4% full after routing (the top's rows as a whole 54.4%), so a change that adds cells has almost no room.
- The open items of release 1.4 below stand for both designs, but for the skew script's budget items, which are now seen to fail (``verification.rst``, Release 1.5).

Release 1.4
-----------

Release 1.4 of Kieserite-CGRA is the faster speed grade: the core clock runs at 166.7 MHz (6.0 ns, 0.18 ns of setup uncertainty) in place of 150 MHz, and the design is a drop-in replacement for release 1.3. Its function, with the interrupt on command errors, its cycle behaviour, the fabric clock, scan shift, the stream and interrupt budgets, the outlines, the pins and their order are release 1.3's. It is a new base, built from synthesis to GDS at both levels, so every mask differs. Release 1.3's RTL and testbench patches are folded into ``rtl/`` and ``tb/``. One ``make signoff`` from a clean clone of commit ``21f57e1``, in 61 minutes at 8 threads, rebuilt both levels and their hand-off views and gave SIGNOFF PASS for ``kieserite_tile`` (30 checks) and ``kieserite`` (33 checks) under ``signoff run --release``, and every check of the project's own passed (``runs/release_1_4.rst``, Release run).

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

For software nothing changes: every register, packet, field and cycle is release 1.3's.

For integration:

- The core clock is 6.0 ns. The committed SDC of each level (``release/v1.4/*/*_func.sdc``) creates ``clk`` at 6.0 ns with a setup uncertainty of 0.18 ns; hold uncertainty, the fabric clock and the shift mode are unchanged. The crossings' ``set_max_delay`` follows the core period (6.0 ns).
- The timing views of both levels are new (``release/v1.4``); their pins, pin order and outlines equal release 1.3's (``make check-same-pins``).
- The tile's port budgets follow the new split of the neighbor path (``plan.rst``, Tile port budgets). An integrator who builds the row from the views sees them only through the Liberty arcs.
- Power on the FIR workload at the typical corner is 74.57 mW in all, against 69.07 mW at 150 MHz.

In the design:

- The multiplier carries the Q15 rounding half in bits of its Booth rows that are otherwise 0, so its second stage is a two-row add on a 32-bit prefix adder, and its nonzero flag is formed beside the saturation.
- The address generators form their three compares and three next addresses at once and select among them.
- At the top each bank's read registers are clocked by buffers on the SRAM's own clock leaf, so the SRAM and its registers share the tree up to the last buffer (384 registers behind 48 buffers).
- The top has eight more spare groups along the strip below the tiles, placed after the clock tree is built, 36 in all.
- The top's missing clock gates have a cause: its registers are cleared through the reset synchronizers' test-mode bypass multiplexer, which synthesis treats as neither a declared nor a timed reset. The RTL gates stand in.

Views
~~~~~

The text views of both levels are committed in ``release/v1.4`` and are those that ``make handoff`` writes into ``build/handoff``: the LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order, with ``routed.sha256``, the hashes of the routed top from which a later ECO starts. The views of releases 1.0 to 1.3 stay in ``release/v1.0`` to ``release/v1.3``.

What stays open in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The layout flow's own timer gives the tile -0.034 ns on the response feedthrough, where sign-off gives +0.061 ns (``signoff/pending``).
- The rows east of tile 5 are 25 um wide, narrower than a spare group, so a buffer there stands 1.2 mm from the nearest group.
- The top's synthesis infers no clock gate (above).
- The skew script's budget items were not seen to fail on a layout (``verification.rst``, Release 1.4).
- The points that earlier releases leave open hold, but for the ECO's and the skew against release 1.0's, which the plan's budget replaces.

Release 1.3
-----------

Release 1.3 of Kieserite-CGRA raises ``irq_done`` while any of the five sticky command errors is set (``interface.rst``, Changes in release 1.3). In release 1.2 a START for a slot that was not loaded, or queued or running, was discarded with only a sticky flag and no completion, so a driver that waited for the interrupt waited for ever; the framing, bad-command and feeder-busy errors showed only in a status packet that software asks for after an interrupt. The change is a metal-only ECO on release 1.2's routed top, made with its spare cells: every base layer and every layer from Via3 up stays as release 1.2 has it, and the tile is release 1.2's.

Release 1.2 stays the design that ``make`` builds, and its RTL and testbench are locked. The RTL and testbench changes of release 1.3 are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies under ``build/eco/src``, and the ECO is a scripted stage on release 1.2's routed top (``runs/release_1_3.rst``). ``make signoff`` rebuilds release 1.2, checks that its routed top hashes to release 1.2's (``release/v1.2/kieserite/routed.sha256``), applies the ECO and signs off the tile, release 1.2's top and the ECO top. Its release run on commit ``20274aa`` took 51 minutes and gave SIGNOFF PASS for all three, with every own check passing (``runs/release_1_3.rst``, Release runs). Release 1.3 is commit ``64ca679``, tagged ``v1.3``, and is rebuilt from that commit; release 1.4 folds its patches into ``rtl/`` and ``tb/``.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``irq_done`` is high while a completion is unacknowledged, as before, or while any of bits 8 to 12 of status word 1 (framing, bad-command, slot-busy, feeder-busy, not-loaded) is set. The conflict and clash flags do not raise it.
- IRQ_ACK never clears an error. CLEAR clears the flags and lowers ``irq_done`` unless a completion is still unacknowledged. A driver written for release 1.2 must send CLEAR after an error, or ``irq_done`` stays high.
- A driver handles an interrupt with STATUS_REQ, IRQ_ACK of a new completion, CLEAR of a set error and STATUS_REQ again, and sends no other packet in between, since an error caused between the first STATUS_REQ and the CLEAR is cleared unseen (``interface.rst``, Interrupt).
- No other field, port, pin or cycle changes.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: images/kieserite_1_3_eco.png
   :alt: Release 1.3's changed region, about 250 x 320 um of the top's west region

The picture shows the changed region with the six used spare cells in green and the 17 rerouted nets in yellow, drawn whole, so the five flag nets show their old wire and their new branch alike (``make pictures-eco``).

- Six spare cells of the top (three NOR2, two NAND2 and an inverter, in groups 12 and 13) compute the OR of the old interrupt condition and the five flags in front of the level register ``u_config.irq_level``. No cell is added, removed, resized or moved, and no spare flop is used.
- 17 nets are rerouted on Metal1 to Metal3: six new nets, three tie nets, the old condition's net, the five flag nets, each of which keeps its wire and gains a branch, and two neighbours. The masks that differ from release 1.2's are Metal1, Via1, Metal2, Via2 and Metal3 (``release/v1.3/kieserite/kieserite_masks.txt``).
- Setup and hold of the top are release 1.2's (+0.329 ns and +0.098 ns in sign-off); the changed input has 4.046 ns of setup at the slow corner and 0.333 ns of hold at the fast corner.

Views
~~~~~

The text views of release 1.3's top are committed in ``release/v1.3/kieserite`` and are those that ``make handoff-eco`` writes into ``build/handoff-1.3``: the LEF, Liberty at the slow, typical and fast corners, SDC of each mode, the pin order and the list of changed masks. Their pins and pin order equal release 1.2's, and the LEF is byte for byte release 1.2's. The tile's views are release 1.2's, in ``release/v1.2/kieserite_tile``.

What stays open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's open items stand: the flat core-clock skew of 0.242 ns against release 1.0's 0.211 ns, and the tile's flow-timer row (``signoff/pending``).
- Synthesis pairs the cone's inputs by their order, not by place, so two branches are longer than needed (review R35).
- The interrupt's rise is timed at the ports only, within a window of about 50 ns (``verification.rst``, Release 1.3).

Release 1.2
-----------

Release 1.2 of Kieserite-CGRA is a drop-in replacement for release 1.1, built anew from synthesis to GDS at both levels. It has release 1.1's function at every port and in every cycle, release 1.1's outlines, pins and pin order, 47% less power on the FIR workload and spare-cell groups at both levels. Release 1.1's RTL and testbench patches are folded into ``rtl/`` and ``tb/``, and ``doc/interface.rst`` is unchanged. Release 1.2 is commit ``f258a75``, tagged ``v1.2``. One ``make signoff`` from a clean checkout of that commit, in 51 minutes at 8 threads, rebuilt both levels and their hand-off views and gave SIGNOFF PASS for ``kieserite_tile`` (30 checks) and ``kieserite`` (32 checks) under ``signoff run --release``, with the goals and the record included, and every check of the project's own passed (``runs/release_1_2.rst``, Release run). Commits after it change only ``README.rst``, ``doc/``, ``runs/``, ``tools/README.rst``, the check targets of the Makefile and the classes of ``scripts/power_classes.py``.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- Synthesis turns the enables of the tile's registers into clock gates of at most eight registers each (184 a tile), opened by ``scan_en`` in shift. The PEs' link and result registers and the context selects keep their multiplexers.
- In the RTL, each byte of an input and output FIFO entry and of a configuration parameter takes its clock from a gate behind the clock-gate wrapper, which opens only in the cycle that writes it (200 gates at the top); ``test_mode`` opens them. Both routed netlists are proved equal to release 1.1's RTL in mission mode (``make equiv-release``).
- Each level's resets run through a buffer tree built by location, at most eight sinks a buffer, in place of the repair chains: 569 buffers in six levels in a tile, 364 at the top.
- Both levels carry spare-cell groups placed before global placement and held in place: 30 a tile and 28 at the top, each of two NAND2, two NOR2, two inverters, a MUX2, a buffer, a scan flop with reset and three tie cells, about 1% of the cell area. The spare flops are on no scan chain.
- The top's clock stage puts a buffer beside each tile clock pin that is early against the top's registers, by the mean register arrival that the tile's view stage writes.
- The outlines are fixed at release 1.0's sizes. The tile's utilization falls from 65.6% to 64.7%, the top's west region from 62.4% to 60.3%.
- Power on the FIR workload at the typical corner falls from 129.2 mW to 69.1 mW: 15.929 to 7.142 mW a tile, and 33.6 to 26.2 mW for the top's own logic and SRAMs.

Views
~~~~~

The text views of both levels are committed in ``release/v1.2`` and are those that ``make handoff`` writes into ``build/handoff``: the LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order. Their pins and pin order equal release 1.1's (``make check-same-pins``). The views of releases 1.0 and 1.1 stay in ``release/v1.0`` and ``release/v1.1`` as the records of their hand-offs; this checkout no longer builds them.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from release 1.2's release run unless it names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.1
     - From
   * - Power on the FIR workload at the typical corner, at most 116.2 mW in all (10% under release 1.1)
     - 69.1 mW in all; 7.142 mW a tile (goal at most 11.0), 26.2 mW of the top's own logic and SRAMs
     - 129.2 mW in all; 15.929 mW a tile, 33.6 mW of the top's own
     - sign-off's power check on each level; goals ``power_mw``
   * - FIR, 12 multiplies and 12 ALU operations per core cycle
     - 12.000 and 12.000
     - the same
     - bench run ``workload`` in sign-off
   * - Function equal to release 1.1 at every port
     - both routed netlists proved equal to release 1.1's RTL in mission mode; release 1.1's twelve bench runs; coverage 97.4% of lines and 95.6% of branches at the top; mutants 29 of 30 at each level, 17 of 20 (tile) and 18 of 20 (top) in control logic
     - release 1.1's RTL and bench
     - ``make equiv-release``; sign-off's equiv, rtl, bench, coverage and mutants checks
   * - Outline, pins and pin order as release 1.1
     - tile 584.64 x 1164.24 um, top 4831.12 x 1205.82 um; 903 tile and 95 top LEF pins and both pin orders equal to release 1.1's views
     - the same
     - ``make check-same-pins``; sign-off's goals check
   * - Setup at the slow corner, at least release 1.1's
     - tile +0.102 ns, top +0.329 ns, flat +0.111 ns
     - tile +0.100 ns, top +0.240 ns, flat +0.100 ns
     - sign-off's slack check; ``scripts/flat_timing.tcl`` with six extracted tiles
   * - Hold at the fast corner, at least release 1.1's
     - tile +0.075 ns, top +0.098 ns, flat +0.098 ns
     - tile +0.069 ns, top +0.032 ns, flat +0.032 ns
     - the same
   * - Core-clock skew, at most 0.211 ns (release 1.0's); the specification's 0.5 ns
     - 0.242 ns at the slow corner, 0.148 ns at the fast one: miss, listed
     - 0.289 ns, 0.126 ns
     - ``scripts/clock_skew.tcl``, flat
   * - Utilization: 66% in tiles, 62% at the top and in its west region
     - tile 64.7%; top 53.9%, west region 60.3%
     - tile 65.6%; top 55.8%, west region 62.4%
     - ``scripts/check_floorplan.py``
   * - Placed cells (goals at most 23,000 a level)
     - 21,816 a tile, 21,275 at the top, 152,171 in all; synthesis 16,272 and 13,842
     - 23,037, 24,176, 162,398; 17,617 and 17,107
     - ``scripts/cell_classes.py``
   * - Spare cells, about 1% of the cell area
     - 30 groups a tile (1.06%, every logic cell within 111 um of a group), 28 at the top (1.09%, west region within 142 um)
     - none
     - ``scripts/spare_cells.py``
   * - Hold buffers under 2% of cell area
     - tile 0.105%, top 1.382%
     - 0.020%, 0.796%
     - ``scripts/hold_buffer_area.py``
   * - Each inter-tile route at most 1.5 channel widths
     - 1.033 channel widths, none buffered
     - 1.03
     - ``scripts/tile_channel_routes.py``
   * - Static IR drop 1.5% a level; DC current density
     - tile 0.060% VDD, 0.062% VSS; top 0.111% VDD, 0.165% VSS; worst segment at 0.174 (tile) and 0.172 (top) of its limit
     - top 0.158% VDD, 0.152% VSS; 0.176
     - sign-off's ir check; ``scripts/current_density.py``
   * - DRC and LVS; antennas across the block edges
     - clean at both levels; the stricter antenna deck finds no violation at either level
     - clean
     - sign-off's drc, lvs and antenna checks; ``scripts/check_antenna.py``

What stays open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flat core-clock skew is 0.242 ns at the slow corner, above release 1.0's 0.211 ns, which release 1.2 was to hold; the specification's 0.5 ns is met. The top's own registers spread 0.13 to 0.20 ns from run to run, and eleven runs did not find the cause (``runs/release_1_2.rst``). It stands in ``signoff/pending``.
- The layout flow's own timer gives the tile -0.018 ns on a feedthrough, where sign-off gives +0.102 ns (``signoff/pending``).
- Synthesis inferred no clock gate at the top, where every register enable was refused; the top's gates are in the RTL instead.
- The top's spare groups stand in its west region only.
- The FIFO storage's reset pins stay tied high through 196 buffers, which a shared tie could save.
- The points that releases 1.0 and 1.1 leave open hold for release 1.2 as well, but for the ECO's.

Release 1.1
-----------

Release 1.1 of Kieserite-CGRA is commit ``7e63c67``, tagged ``v1.1``. It adds the dropped-request count to status word 1 bits 31:24 (``interface.rst``, Changes in release 1.1) and is otherwise release 1.0. The change is an ECO on a frozen design: release 1.0's RTL and testbench stay as they are, so that ``make`` still rebuilds release 1.0 and ``make signoff`` still signs it off, and the RTL and testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies under ``build/eco/src``. The layout is a functional ECO on release 1.0's routed top (``runs/eco_release_1_1.rst``). One ``make signoff`` from a clean checkout of that commit rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS for ``kieserite_tile``, ``kieserite`` and ``kieserite-eco`` under ``signoff run --release``, and passed every check of the project's own on both tops, in 92 minutes (``runs/signoff_release_1_1.rst``). Commits after it change only ``README.rst``, ``doc/`` and ``runs/``.

What changed
~~~~~~~~~~~~

- Status word 1 bits 31:24 count the tile requests dropped since core reset or CLEAR, by crossbar conflicts and by clashes together, up to 11 in a cycle and saturating at 255. They read 0 in release 1.0, and every other field is unchanged.
- The memory gains 21 registers: the count, the drops and clashes of the cycle before and a delayed CLEAR. A drop is counted one clock edge after its flag.
- The testbench gains the run ``drops`` and checks the count in every status packet of every run. The unit bench ``tests/unit/memory_count`` checks the count in every cycle. The reference model counts drops and has a core reset.
- The ECO top adds 323 cells, removes 220 and moves none of release 1.0's cells; 1,072 nets are routed again. Its pins, pin order, outline and clock tree are release 1.0's, with 21 flops more on the tree.

Views
~~~~~

The text views of the ECO top are committed in ``release/v1.1/kieserite`` and are those that ``make handoff`` writes into ``build/handoff-1.1``: the LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order. Their pins and pin order are exactly release 1.0's (``scripts/check_same_pins.py``). The tile's views are release 1.0's, in ``release/kieserite_tile``. The GDS, the netlists and the SPEF files of the ECO top are build products in ``build/handoff-1.1/kieserite``.

Targets
~~~~~~~

Every figure below comes from the release run of release 1.1, on the ECO top with release 1.0's tiles. The tile's own figures are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.0
   * - Setup at the slow corner, hold at both (sign-off, top)
     - +0.240 ns; +0.032 ns fast, +0.189 ns slow
     - +0.412 ns; +0.032 ns fast, +0.189 ns slow
   * - Flat timing with six extracted tiles
     - setup +0.100 ns; hold +0.032 ns fast, +0.189 ns slow
     - the same
   * - Core-clock skew, flat
     - 0.289 ns slow, 0.126 ns fast
     - 0.211 ns slow, 0.090 ns fast
   * - Hold buffers (top)
     - 0.796%
     - 0.800%
   * - Utilization of the top's free rows; its west region
     - 55.8%; 62.4%
     - 55.5%; 62.1%
   * - Static IR drop of the top, VDD and VSS
     - 0.158%, 0.152%
     - 0.158%, 0.149%
   * - Current density, worst segment of the top
     - 0.176 of its limit
     - 0.176 of its limit
   * - Placed cells of the top; synthesized
     - 24,176; 17,107 in the resynthesized patched netlist
     - 24,073; 17,102
   * - Power on the FIR workload, all levels
     - 129.2 mW
     - 128.9 mW
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

What stays open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The estimate of the ECO's figures was written after its first two trial runs, not before them (``runs/eco_release_1_1.rst``).
- The testbench cannot place a CLEAR on a given core cycle, so the cycle in which the count takes a drop and the one in which CLEAR acts on it are checked only by the unit bench.
- The core-clock skew grew from 0.211 to 0.289 ns at the slow corner, because the new flops hang on clock leaves with room below the fanout limit rather than on a balanced branch.
- The points that release 1.0 leaves open below hold for release 1.1 as well.

Release 1.0
-----------

Release 1.0 of Kieserite-CGRA is commit ``1482943``, tagged ``v1.0``. It holds the RTL and testbench, the constraints, the layout flow of both levels with its ECO stage, the sign-off configuration and the hand-off text views in ``release/``. One ``make signoff`` from a clean checkout of that commit, which took 43 minutes, rebuilt both levels to GDS and their hand-off views, gave SIGNOFF PASS for ``kieserite_tile`` (30 checks) and ``kieserite`` (32 checks) under ``signoff run --release``, with every recorded figure equal to ``runs/signoff.csv``, and passed every check of the project's own (``runs/signoff_release.rst``).

Contents
~~~~~~~~

The text views that you read are committed in ``release/kieserite`` and ``release/kieserite_tile``, each marked as generated by ``make handoff``. Sign-off's rebuilt check proved them equal to the ones that the release run built.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``kieserite``)
     - Tile (``kieserite_tile``)
   * - Abstract
     - ``kieserite.lef``
     - ``kieserite_tile.lef``
   * - Timing, slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - ``kieserite_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``kieserite_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Constraints of each mode
     - ``kieserite_func.sdc``, ``kieserite_shift.sdc``
     - ``kieserite_tile_func.sdc``, ``kieserite_tile_shift.sdc``
   * - Pin order
     - ``kieserite_pins.csv``
     - ``kieserite_tile_pins.csv``

The GDS, the netlists and the SPEF files are build products of ``make handoff`` in ``build/handoff``. The release run wrote them with these sizes and SHA-256 checksums. The GDS and SPEF files carry the date of the run, so a rebuild gives the same sizes and other checksums for them; the netlists are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``kieserite/kieserite.gds``
     - 64,648,152
     - ``9949d12a81c8b0e474484fe82f19815bb2028e2a78a4bcde95d45f763ed8f56f``
   * - ``kieserite/kieserite.v``
     - 3,135,816
     - ``9883b896ef8602ffd7e5f921ea43f0754f8b50c6a33e71b277b1c3c587d8719c``
   * - ``kieserite/kieserite_lvs.v``
     - 5,859,096
     - ``bb1fd44fa3e359b85d3a6b86c592881bb11b6430c80d8598dbfb7bbf93c59060``
   * - ``kieserite/kieserite_slow.spef``
     - 28,625,091
     - ``ebf26963e181b7bce6014c9bfba26d341ea5b83be72e1cbdb8abfad3b5e8bc77``
   * - ``kieserite/kieserite_typ.spef``
     - 28,634,723
     - ``bbdb6236d1fe933b9da6aa343d089da84e7f12eaf02d7dedf5ad406e5bb8db61``
   * - ``kieserite/kieserite_fast.spef``
     - 28,648,993
     - ``aa19d8938d3e7e3ffcad8b5d67fc6a1f1fea19a6f31df567d59ca69eaa059aa1``
   * - ``kieserite_tile/kieserite_tile.gds``
     - 30,444,476
     - ``4c2c327bb83791f867dfc53712b26c2749792a8cfe4148bf854b76a5fefe0007``
   * - ``kieserite_tile/kieserite_tile.v``
     - 3,076,819
     - ``e7f191f3b17d1545c5d3546c2c2835fe470adb9d16d4bb584341927373c23425``
   * - ``kieserite_tile/kieserite_tile_lvs.v``
     - 5,366,335
     - ``df5a6b74b0e1d3ea078b4619c407b62f78b663f99edeed7cb51bb0221b3ea7bc``
   * - ``kieserite_tile/kieserite_tile_slow.spef``
     - 26,087,779
     - ``3f737db656b708e24658f499f1770ce02313aff51f3c85c41b6feaf7fb1e9b04``
   * - ``kieserite_tile/kieserite_tile_typ.spef``
     - 26,091,884
     - ``1587d8d61af1c16025946d87569cd7aa38c21235f97f8aa7df2058bd1e73ef0d``
   * - ``kieserite_tile/kieserite_tile_fast.spef``
     - 26,105,060
     - ``5bfa56097eea95924861e0aed85ccf0a3a341b5e3f16cb345d93920aa61bf42b``

Targets
~~~~~~~

Every figure below comes from the release run.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Measured
     - Check
   * - FIR at one iteration a cycle: 12 multiplies and 12 ALU operations per core cycle
     - 12.000 and 12.000
     - sign-off's bench, run ``workload``
   * - 150 MHz at the slow corner with 5% OCV and 3% setup uncertainty
     - setup +0.100 ns (tile), +0.412 ns (top), +0.100 ns flat
     - sign-off's slack check; ``scripts/flat_timing.tcl``
   * - Hold at the slow and fast corners, 50 ps uncertainty
     - +0.069 ns (tile), +0.032 ns (top); flat +0.032 ns fast, +0.189 ns slow
     - the same
   * - Stream input delay 4.0 ns, stream and interrupt output delay 5.0 ns
     - met in both modes
     - sign-off's slack and sdc checks on the top
   * - Core-clock skew 0.5 ns across tiles and top
     - 0.211 ns (slow), 0.090 ns (fast)
     - ``scripts/clock_skew.tcl``
   * - Hold buffers under 2% of cell area
     - 0.020% (tile), 0.800% (top)
     - ``scripts/hold_buffer_area.py``
   * - Utilization 66% in tiles, 62% at the top
     - 65.6% (tile), 55.5% (top's free rows, 407,977 um2 over 735,231 um2; 62.1% in its west region)
     - ``scripts/check_floorplan.py``
   * - Channels between tiles at most 20 um; each inter-tile route at most 1.5 channel widths
     - 19.68 um; longest of 2,125 routes 1.03 channel widths
     - ``scripts/check_floorplan.py``, ``scripts/tile_channel_routes.py``
   * - Outline under 7 mm2, near 4:1; die-area goals of 683,000 um2 (tile) and 5,845,000 um2 (top)
     - 680,661 um2 (tile); 5,825,461 um2 (top), 4.0:1
     - sign-off's goals check
   * - Static IR drop 3% per rail, 1.5% per level
     - tile 0.140% VDD, 0.094% VSS; top 0.158% VDD, 0.149% VSS
     - sign-off's ir check
   * - DC current density within the limits
     - worst 0.131 (tile) and 0.176 (top) of the limit
     - ``scripts/current_density.py``
   * - DRC, LVS, antennas
     - clean at both levels, the stricter antenna deck included
     - sign-off's drc, lvs and antenna checks; ``scripts/check_antenna.py``
   * - Layers: Metal1 to Metal4 for the tile's signals, Metal5 straps; Metal1 to Metal5 at the top, grid on Metal5, TopMetal1 and TopMetal2
     - held
     - sign-off's routing check; ``scripts/check_floorplan.py``

What stays open
~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These points are known and written down:

- The layout flow's timer pays the late and early derates of the reference register's clock path on every path to an output port, 0.12 ns at the slow corner, where sign-off pays none. The tile's port budgets carry that allowance (``runs/flow_port_timing.rst``).
- The top's west region fills 62.1% of its free rows (``scripts/check_floorplan.py`` on the release 1.0 database), above the 62% at which it was sized. A west region at 62% needs about 20 um more width, and the locked die-area goal leaves 19,500 um2.
- The top's own ports have no antenna diode, so a long wire of yours to one of its pins needs a diode on your side.
- Sign-off's mutation check leaves four mutants alive at each level, which no port shows (``doc/verification.rst``).
- The top's fast timing model takes the SRAM's fast library, which the kit gives at -55 C.

Known limits of the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A schedule must keep two tile requests off one bank in one cycle. The hardware serves the lower tile, drops the other request (a dropped load returns zero) and sets the conflict flag with the bank and requester of the first drop.
- A schedule must not place a load in the cycle after a store of the same load-store PE. The store is written, the load returns zero and the clash flag records the first tile.
- A feeder that loses a bank to a tile waits; its wait cycles are counted, not flagged.
- A store and a load of the same address from two tiles need two cycles between them for the load to see the store. The order of egress feeder reads and a running kernel's stores is free, so read results only after the kernel's completion.
- Load-to-use is five cycles from every tile.
