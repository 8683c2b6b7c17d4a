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
