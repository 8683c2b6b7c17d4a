Release 1.2: a new implementation for less power, with spare cells
==================================================================

Release 1.2 is a new implementation of both levels, from synthesis to GDS, with release 1.1's function, outline, pins and pin order. Its aim is at least 10% less power on the FIR workload at the typical corner (at most 116.2 mW for the chip, against 129.2 mW) and spare-cell groups for metal-only ECOs at both levels.

Where the power goes in release 1.1
-----------------------------------

The figures below are from sign-off's power runs of the release 1.1 sign-off (``build/signoff/kieserite_tile`` and ``build/signoff/kieserite-eco``, typical corner, FIR workload of the testbench with its activity annotated on every pin), sorted by ``scripts/power_classes.py``. The script reads sign-off's per-instance table and fails unless the instances add up to the report's total. At the top, each tile counts at the power of the tile's own sign-off run.

.. list-table:: Power by class, release 1.1, typical corner, FIR workload
   :header-rows: 1

   * - Class
     - Tile, cells
     - Tile, mW
     - Top, cells
     - Top, mW
   * - Registers (scan flops)
     - 3,963
     - 10.523
     - 3,526
     - 20.379
   * - Clock buffers
     - 686
     - 4.486
     - 632
     - 8.961
   * - Clock gates
     - 32
     - 0.072
     - 0
     - 0
   * - Lockup latches
     - 4
     - 0.006
     - 3
     - 0.017
   * - Combinational logic
     - 18,352
     - 0.841
     - 20,015
     - 0.956
   * - SRAM macros
     - 
     - 
     - 12
     - 3.290
   * - Tiles (six, at 15.929 mW each)
     - 
     - 
     - 6
     - 95.572
   * - Total (leakage in it)
     - 
     - 15.929 (0.006)
     - 
     - 129.176 (0.006)

Sign-off's own split of the tile is 4.558 mW clock network, 10.529 mW sequential and 0.841 mW combinational. Combinational logic is 5% of a tile's power and 3% of the top's own, and leakage is negligible at the typical corner. The combinational cells carry no unit in their names in the flat netlists, so they are given as one row.

Every clocked scan flop takes 5.8 to 6.6 uW at 150 MHz (3.9 uW at 100 MHz) whether its value changes or not: almost all of it is the internal power of the clock pin. The context-store entries, which the RTL already gates, take 0.02 to 0.06 uW each. The registers that cost most are those that hold most of the time:

.. list-table:: Register groups, release 1.1 (idle: output toggles in under 0.1% of the clock edges)
   :header-rows: 1

   * - Level
     - Register
     - Bits
     - Idle bits
     - Enable in the RTL
     - mW
   * - Tile
     - ``u_params.addr_param``
     - 336
     - 336
     - yes
     - 2.134
   * - Tile
     - ``u_params.word_param``
     - 192
     - 192
     - yes
     - 1.226
   * - Tile
     - other ``u_params`` fields (counts, strides, alpha, rho, omega)
     - 240
     - 240
     - yes
     - 1.526
   * - Tile
     - register files of both PEs
     - 136
     - 120
     - yes
     - 0.857
   * - Tile
     - ``u_chain.staging``
     - 64
     - 56
     - yes
     - 0.406
   * - Tile
     - context word registers (``ctx_ls``, ``g_row_1.ctx``)
     - 123
     - 89
     - yes
     - 0.735
   * - Tile
     - all registers with an enable
     - 1,395
     - 1,187
     - yes
     - 8.745
   * - Tile
     - all registers without an enable
     - 2,568
     - 2,402
     - no
     - 1.778
   * - Top
     - ``u_fifo_out.storage``
     - 560
     - 334
     - yes
     - 3.409
   * - Top
     - ``u_fifo_in.storage`` (fabric clock)
     - 560
     - 54
     - yes
     - 2.185
   * - Top
     - ``u_config.param_value``
     - 320
     - 320
     - yes
     - 2.000
   * - Top
     - ``u_memory.read_q``, ``request_q``, ``return_q``
     - 538
     - 111
     - no
     - 3.282
   * - Top
     - all registers with an enable
     - 2,680
     - 1,277
     - yes
     - 15.237
   * - Top
     - all registers without an enable
     - 846
     - 217
     - no
     - 5.142

The clock tree of a tile has 216 ``sg13g2_buf_4`` (2.37 mW), 416 ``sg13g2_buf_8`` (1.50 mW) and 54 ``sg13g2_buf_16`` (0.62 mW), seven levels and about 1.3 ns of insertion. The leaf buffers, each driving up to eight clock pins, take the largest share.

Placed cells by class, release 1.1 (``scripts/cell_classes.py`` on ``build/kieserite_tile/final.def`` and ``build/eco/kieserite/final.def``):

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, cells
     - Tile, um2
     - Top, cells
     - Top, um2
   * - Synthesized logic
     - 16,783
     - 381,095
     - 14,977
     - 327,496
   * - Port buffers
     - 661
     - 8,290
     - 91
     - 726
   * - Fanout and design-rule buffers
     - 502
     - 3,803
     - 625
     - 5,423
   * - Clock tree
     - 686
     - 15,397
     - 632
     - 10,658
   * - Timing repair
     - 3,493
     - 25,959
     - 5,229
     - 43,667
   * - Hold buffers
     - 11
     - 87
     - 285
     - 3,264
   * - Antenna diodes
     - 445
     - 2,422
     - 190
     - 1,034
   * - Tie cells
     - 2
     - 15
     - 1,364
     - 9,899
   * - Scan enable buffers and lockup latches
     - 454
     - 3,527
     - 462
     - 3,990
   * - Other (the ECO's cells)
     - 0
     - 0
     - 321
     - 4,131
   * - Placed total
     - 23,037
     - 440,594
     - 24,176
     - 410,288

Of the top's 1,364 tie cells, about 1,150 hold the SRAMs' BIST and mask inputs, one tie cell to each pin, and about 220 the east inputs of tile 5. Most of them stand in the west region, beside the SRAMs.

Estimate
--------

This estimate was written before the first trial run of release 1.2, from the figures above.

.. list-table:: Planned measures and expected savings
   :header-rows: 1

   * - Measure
     - Power
     - Cells
     - Area
   * - M1: clock gates inferred by synthesis for registers with an enable
     - tile -5.5 mW, top -9 mW
     - tile -900, top -1,500
     - tile -8,000 um2, top -14,000 um2
   * - M2: clock tree with smaller leaf clusters behind the gates, buffers of drive 4 and 8
     - tile -0.5 mW, top -1 mW
     - tile -100, top -100
     - tile -2,000 um2, top -2,000 um2
   * - M3: designed reset tree at each level
     - none
     - about the same as the fanout buffers and the repair chain it replaces
     - none
   * - M4: spare-cell groups, about 1% of the cell area
     - leakage only, under 0.001 mW
     - tile +360, top +320
     - tile +4,400 um2, top +4,000 um2
   * - M5: one tie cell for the constant inputs of each SRAM
     - none
     - top -1,100
     - top -6,000 um2, nearly all in the west region
   * - Total
     - tile 15.9 to 9.9 mW, top's own 30.3 to 20.3 mW, chip 129.2 to 83 mW
     - tile -640, top -2,400
     - tile -5,600 um2, top -18,000 um2

M1. Synthesis turns each register enable into a clock gate of the kit (``sg13g2_slgcp_1``, the gate with a test enable, whose test enable the scan step ties to ``scan_en`` so that every gate is open in shift). A gated register that holds takes what a context-store entry takes, about 0.05 uW a bit, instead of 6.3 uW, and its enable multiplexer goes. A gate costs about 2.3 uW (the 32 gates of release 1.1 take 0.072 mW). In a tile, the 768 ``u_params`` bits and the chain's staging hold through the whole run, and the register files and address generators mostly do: of the 1,187 idle bits with an enable, about 1,000 are expected to hold behind a closed gate, which is 6.3 mW less, less about 120 gates (0.3 mW), and less a share of bits that the gates do not reach (timing or width), so 5.5 mW. At the top, the output FIFO's 560 storage bits are written one entry of 35 bits at a time, so 15 of 16 entries hold in every cycle (-3.2 mW); the input FIFO's 560 bits on the fabric clock likewise (-2.0 mW); the 320 ``param_value`` bits and about 400 other configuration and feeder bits hold through the run (-4.5 mW); less about 200 gates (0.5 mW): -9 mW. The cells that go are the enable multiplexers of the gated bits (the bits of a gate share one enable, so one multiplexer per bit goes, and about one gate per 8 bits comes). The registers without an enable at the top (bank read, request and return registers, 3.3 mW) load in every cycle in the RTL and are left as they are, since gating them would change what they hold.

M2. With the gates, a leaf buffer of the tree drives gates instead of flops where the gates stand, and the flops behind a closed gate take no clock. The tree behind the gates idles with them. The expected saving is the share of the leaf level behind the gates, about 100 of the 216 leaf buffers of a tile, at 11 uW each, half of which the gates' own tree branches take again: about 0.5 mW a tile. The tree keeps the limit of 8 sinks a cluster and the bound on skew, since skew may not grow past release 1.0's 0.211 ns.

M3. The tile's reset reaches its flops through a fanout tree that design repair builds and a chain of 14 buffers that setup repair built on it (recovery slack +0.18 ns). A tree built by location after placement, with each buffer at the centre of the sinks that it drives and at most eight sinks a buffer, has four or five levels of ``sg13g2_buf_8`` (about 0.6 ns at the slow corner) and is held out of setup repair. It saves no power (the reset does not toggle in the run) and about as many cells as it takes.

M4. Each group has two NAND2, two NOR2, two inverters, a MUX2, a buffer, a flop with reset and a tie cell that holds every input: these make any small fix (an inverted term, a two-input function, a select, a repeater, a retimed bit) from one group. The group takes about 120 um2, so about 36 groups make 1% of a tile's cell area and about 34 that of the top's, spread on a grid over the rows that each level's logic uses. Their flops are not on a scan chain and take no clock. A group's cells are placed before timing repair and held where they are.

M5. The SRAMs' constant inputs need no separate drivers: one tie cell of each value beside each SRAM serves all of its pins, which removes about 1,100 tie cells (about 8 um2 each) from the west region.

Not planned: synthesis for delay to cut the timing-repair buffers (combinational logic and its buffers take 5% of the power, so a saving there is under 0.5 mW a tile; the repair cells are area, not power, and stay a later measure), operand isolation and idle-PE gating (the same 5% bound), and gating the top's pipeline registers without an enable (they change value in the RTL, so that is not a change of implementation).

Goals
-----

The goals in ``signoff/kieserite_tile.toml`` and ``signoff/kieserite.toml`` are the estimate with a margin of about 15% on the saving: ``power_mw`` at most 11.0 in the tile and at most 95.0 for the chip at the top (the target is 116.2); ``placed_cells`` at most 23,000 in the tile and 23,000 at the top (release 1.1: 23,037 and 24,176).

Review
------

The estimate was read before the first trial run by a reviewer who took no part in it. Its findings are R23 to R30 of ``doc/design_review.rst``. They changed the plan before the first run: the inferred gates take at most eight registers and leave out the PEs' link and result registers and the context selects (R23, R24); each SRAM tie cell serves at most eight pins and is held out of repair (R26); each spare group has three tie cells, and the spare flops are left off the chains and free of dont_touch (R27). After the review the top's goal became 90.0 mW (R30). The review also corrected three figures of the tables above: the top's own power with its SRAMs is 33.6 mW, the chip's leakage is 0.040 mW, and the SRAMs hold 1,064 tied pins.

Runs
----

Runs N1 to N3 built both levels from synthesis to GDS with ``make layout`` at 8 threads. Each level took under two minutes of layout.

N1 is the first trial of M1 and M3 to M5 with the clock tree as in release 1.1. Synthesis gated the tile's registers as planned, 1,264 bits behind 184 gates with no enable multiplexer left, and the tile came to 16,272 cells (314,696 um2) against 17,617. The top got no gate at all: synthesis refused every register enable of the top, also when the FIFO storage and the configuration parameters were named to it (``tools/README.rst``, Synthesis, gives its messages). Neither a gate shut by the reset, a wider list of resets nor a weight on power changed that, while ``kieserite_config`` synthesized alone was gated. The cause was not found. The tile's layout met the bars at sign-off (``signoff run --only slack,electrical``): setup +0.1015 ns, hold +0.0746 ns, against release 1.1's +0.100 and +0.069 ns. Flat timing gave setup +0.111 ns (slow) and hold +0.090 ns (fast), and the flat skew fell to 0.186 ns at the slow corner, since every inferred gate drives its registers directly. The tile's power on the FIR workload fell from 15.929 to 7.142 mW (sign-off's power check). Two faults showed:

- Setup repair split the SRAMs' shared tie cells again, adding 916 tie cells, so the top still held 1,363.
- The flat timing script failed on 1,872 outputs without parasitics, which are the open outputs of the spare cells. The script now passes over outputs on no net and counts them; any other driver without parasitics still fails it.

N2 took the top's gating into the RTL: each output FIFO and input FIFO entry and each configuration parameter is clocked through the clock-gate wrapper only in the cycle that writes it. Synthesis of the top fell from 17,107 to 13,503 cells, since the enable logic of those 1,440 bits went. The routed netlists of both levels are proved equal to release 1.1's RTL with ``test_mode`` held low (``make equiv-release``). The shared tie cells are held out of repair (1,064 to 148). The synthesized reset bypass now lay behind buffers that timing-driven global placement put on the synchronizer's output, so the search for the reset net runs through buffers to the first other gate. The top's west region filled 58.1% of its rows (release 1.1: 62.4%), and the top placed 20,048 cells (24,176). The top's own spare groups stood only in the west region, so a logic cell east of tile 5 was 3.7 mm from a group.

N3 adds six spare groups in the strip below the tile row, whose soft blockages keep out only the placer's cells, and spaces the west region's groups 230 um apart (22 groups), so the top's spare cells are 1.14% of its logic area. The farthest logic cell from a group is now a fanout buffer in the rows east of tile 5, 1.2 mm away, where no group fits.

N3's flat skew was 0.243 ns at the slow corner, over release 1.0's 0.211 ns, while N1's was 0.186 ns. The top's own registers now spread 0.164 ns (N1: 0.099 ns), and the latest were the configuration parameters behind their RTL gates, each gate with 16 registers and a tree behind it. Runs N4 to N14 went after the skew:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers' spread (ns)
     - Tiles' registers against the top's mean (ns)
     - Flat skew, slow (ns)
   * - N4
     - a gate for each byte of a parameter
     - 0.172
     - -0.15 to -0.09
     - 0.304
   * - N5
     - each tile clock pin balanced after the tree by the tile's mean register arrival, which the tile's view stage writes (``clock_arrival.txt``)
     - 0.196
     - +0.04 to +0.11
     - 0.254
   * - N6
     - a gate for each byte of a FIFO entry, so that no gate needs a tree behind it
     - 0.169
     - +0.05 to +0.11
     - 0.255
   * - N7
     - no skew on purpose in the top's tree
     - 0.169
     - the same tree as N6
     - 0.255
   * - N8
     - a tighter bound on the top's tree skew (0.05 ns against 0.1 ns)
     - 0.196
     - +0.02 to +0.15
     - 0.271
   * - N9
     - release 1.1's top RTL, without the top's gates, to test them as the cause
     - 0.167
     - +0.04 to +0.08
     - 0.245
   * - N10
     - the gates back; no spare groups in the strip
     - 0.204
     - +0.09 to +0.13
     - 0.287
   * - N11
     - the balancing buffers placed beside each tile pin
     - 0.182
     - +0.06 to +0.13
     - 0.269
   * - N12
     - the shared SRAM ties no longer held out of repair (repair splits them again)
     - 0.131
     - +0.08 to +0.10
     - 0.222
   * - N13
     - the balancing done on the global routes instead of after the tree
     - 0.157
     - +0.07 to +0.12
     - 0.287
   * - N14
     - the balancing back after the tree; the flow without the tie sharing
     - 0.168
     - +0.04 to +0.11
     - 0.242

Two causes were found and mended. Gates with a tree behind them came late (N4, N6), and the tree builder balances each tile by the late latency of its timing model, which put the tiles' registers 0.09 to 0.15 ns early against the top's (N4). The balancing after the tree took that away, but its estimate on the placement came out about 0.1 ns short of the routed tree, so each tile pin took one buffer too many or too few by the routed figures; on the global routes it did no better (N13). The top's own spread moved between 0.13 and 0.20 ns with changes that do not touch the tree (N9 to N14), and N12, the only run under 0.15 ns besides N1, differed from N11 only in the ties. That pair is one sample, and the cause of the spread was not found. The release is N14, with the flat skew of 0.242 ns as a listed miss (``signoff/pending``); the specification's limit of 0.5 ns is met.

Against the estimate
--------------------

The figures are those of the sign-off runs of N14 that wrote ``runs/signoff.csv`` (``signoff run --record`` on each level in the working tree; the tile's run passed every check, the top's every check but the levels check, which found the tile's run older than the top's last RTL change).

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured
     - Goal
   * - Power of a tile
     - 15.9 to 9.9 mW
     - 7.142 mW
     - at most 11.0 mW: met
   * - Power of the top's own logic and SRAMs
     - 33.6 to 23.6 mW (30.3 to 20.3 mW without the SRAMs)
     - 26.2 mW
     - 
   * - Power in all
     - 129.2 to 83 mW
     - 69.1 mW (-46.5%)
     - at most 90.0 mW, and the target of 116.2 mW: met
   * - Placed cells of a tile
     - 23,037 to about 22,400
     - 21,816
     - at most 23,000: met
   * - Placed cells of the top
     - 24,176 to about 21,800
     - 21,275
     - at most 23,000: met
   * - Clock tree cells of a tile
     - 686 to about 586 (R29: wrong sign)
     - 734
     - 

The tile saved more than estimated, because the gated bits that toggle save as much as the idle ones and the clock tree behind the gates is still. The top saved less, because synthesis gated none of its registers and only the FIFO entries and the parameters are gated in the RTL; the bank registers, the loader's pair register and the feeders' buffers still load in every cycle. The shared SRAM ties of M5 were given up after N12, so the top keeps 1,363 tie cells.

Release run
-----------

One ``make signoff`` from a clean clone of commit ``f258a75`` (8 threads, 51 minutes, machine shared with a CI run for its first 22 minutes) rebuilt both levels from synthesis, wrote the hand-off views, checked their pins against release 1.1's, and ran the sign-off and the project's own checks. Its DEF files and netlists of both levels are byte-identical to those of the working tree that the record runs read::

    SIGNOFF PASS kieserite_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS kieserite: 32 passed; not applicable: frozen, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    PASS setup_slow: 0.111 ns WNS, TNS 0.000 ns
    PASS hold_fast: 0.098 ns WNS, TNS 0.000 ns
    PASS skew_total_slow: 0.242 ns (limit 0.500 ns) over 26649 registers (min 2.362 ns, max 2.604 ns)
    PASS hold_area_kieserite: 1.382% (limit 2.0%), 475 hold cells of 5475.9 um2 in 21275 cells of 396092.6 um2
    check_same_pins: PASS: 95 pins with the same shapes, directions and order
    antenna: pass: 0 violations tolerated, none fail, in kieserite

Every own check passed: floorplan, flow (the tile's flow-timer figure as listed), spare cells, scan shift through all seven chains, equivalence with the RTL, flat timing and skew against the specification's limits, hold-buffer area, channel routes, the four-state reset runs on the RTL and on the routed netlists, current density (worst segment at 0.174 of its limit in the tile and 0.172 at the top) and the stricter antenna deck. ``make equiv-release`` was not part of that target then; it ran on the routed netlists of the CI dry run, which are byte-identical, and proved both equal to release 1.1's RTL. From the next commit on, ``make signoff`` and ``make ci`` run it.
