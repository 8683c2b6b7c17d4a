Release 1.4: the faster speed grade at 166.7 MHz
================================================

Release 1.4 runs the core clock at 166.7 MHz (6.0 ns, setup uncertainty 0.18 ns, hold 0.05 ns) and keeps everything else of release 1.3: the function with the interrupt on command errors, the cycle behaviour, the fabric clock and scan shift, the stream and interrupt budgets, the outline, the pins and their order, the layers and the power limits. It is a new base, so every mask may change. This record gives the timing plan, its review, each run and what failed.

Timing plan
-----------

The plan was written before the first layout run at 6.0 ns. Its figures come from release 1.3's routed tile, its routed top (the ECO top) and the flat top with six extracted tiles, rebuilt from commit ``64ca679`` with ``make layout extract eco`` and timed with the SDC of that commit at a period of 6.0 ns and a setup uncertainty of 0.18 ns, nothing else changed (run P1). ``scripts/endpoint_slacks.tcl`` writes the worst path of every endpoint, and ``scripts/path_classes.py`` sorts them into the classes below by their start and end registers; a path that no class takes fails the script.

Release 1.3 at 6.0 ns
~~~~~~~~~~~~~~~~~~~~~

Setup is at the slow corner with maximum RC, hold at the fast corner with minimum RC, in mission mode; scan shift is the shift mode at 20 ns. A failing count is the number of endpoints whose worst path of the class misses.

.. list-table:: Tile alone, at its port budgets of release 1.3
   :header-rows: 1

   * - Class
     - Setup slack, ns (failing ends of all)
     - Hold slack, ns (failing ends)
   * - Link launch to the tile edge
     - +0.121 (0 of 136)
     - +0.234 (0)
   * - Neighbor capture: operand and predicate select, ALU
     - -0.489 (16 of 125)
     - +0.143 (0)
   * - ALU result and route registers, from inside the tile
     - -0.534 (31 of 172)
     - +0.180 (0)
   * - Multiplier stage 1
     - -0.515 (69 of 356)
     - +0.115 (0)
   * - Multiplier stage 2
     - -0.513 (21 of 62)
     - +0.138 (0)
   * - Load stage t-1, context to the request register and west pin
     - +0.216 (0 of 124)
     - +0.135 (0)
   * - Address generators
     - -0.535 (3 of 193)
     - +0.108 (0)
   * - Load stage t+4, response pins to the load data register
     - -0.148 (15 of 16)
     - +0.091 (0)
   * - Request feedthrough
     - +0.141 (0 of 155)
     - +0.079 (0)
   * - Response feedthrough
     - +0.217 (0 of 80)
     - +0.075 (0)
   * - Configuration chain
     - -0.538 (45 of 5498)
     - +0.076 (0)
   * - Context store and selects
     - -0.050 (4 of 5371)
     - +0.103 (0)
   * - Loop units, other load-store logic, clock-gate enables, resets, scan ports
     - +0.121 and more (0)
     - +0.103 and more (0)
   * - Scan shift
     - +0.185 (0 of 8594)
     - +0.075 (0)

.. list-table:: Top with the tile's timing views
   :header-rows: 1

   * - Class
     - Setup slack, ns (failing ends of all)
     - Hold slack, ns (failing ends)
   * - Load stage t, tile request pins to the request register
     - +2.260 (0 of 186)
     - +0.352 (0)
   * - Load stage t+1, request register to the data bank SRAM inputs
     - +0.004 (0 of 600)
     - +0.098 (0)
   * - Load stage t+2, data bank SRAM to the bank read register
     - -0.300 (137 of 256)
     - +1.700 (0)
   * - Load stage t+3, bank read register to the return register
     - +1.531 (0 of 288)
     - +0.156 (0)
   * - Load stage t+4, return register to the tile pins
     - +2.209 (0 of 96)
     - +0.274 (0)
   * - Context bank SRAM reads (loader)
     - -0.254 (128 of 128)
     - no hold check
   * - Configuration, parser, loader and kernel control
     - -0.285 (157 of 3685)
     - +0.138 (0)
   * - Feeders and memory arbitration
     - -0.317 (15 of 2939)
     - +0.110 (0)
   * - Streams and FIFOs
     - +0.056 (0 of 2041)
     - +0.109 (0)
   * - Neighbor path through the channels (tile views)
     - -0.019 (4 of 680)
     - +0.363 (0)
   * - Configuration chain, scan and reset into the tiles
     - +0.396 (0 of 306)
     - +0.181 (0)
   * - Clock-domain crossings (max delay of one core period)
     - +2.074 (0 of 258)
     - +0.138 (0)
   * - Stream ports
     - +2.607 (0 of 720)
     - +0.098 (0)
   * - Scan shift
     - +0.974 (0 of 9969)
     - +0.098 (0)

.. list-table:: Flat top with six extracted tiles, where it differs from the levels alone
   :header-rows: 1

   * - Class
     - Setup slack, ns (failing ends of all)
     - Hold slack, ns (failing ends)
   * - Neighbor path, tile to tile
     - +0.574 (0 of 4292)
     - +0.204 (0)
   * - Load stage t, tile request register to the top request register
     - +2.262 (0 of 186)
     - +0.352 (0)
   * - Load stage t+4, return register to the tile load data register
     - never the worst path of its ends
     - +0.274 (0)
   * - Tile classes inside the six tiles
     - as the tile alone, -0.535 worst (852 failing ends)
     - +0.103 (0)

Hold does not depend on the period and passes everywhere. Setup misses by up to 0.54 ns in the tile and 0.32 ns at the top.

Causes and fixes
~~~~~~~~~~~~~~~~

Release 1.3's netlists were built and repaired for 6.666 ns. Their worst paths are long chains of single-drive gates (``a21oi_1``, ``o21ai_1``) and of ``buf_1`` and ``buf_2`` repeaters, which synthesis and repair chose because 6.666 ns was met. Synthesis of the same RTL at 6.0 ns rates the tile met by its layout estimate with 0.003 ns to spare, at 314,142 um2 against 314,696 um2 at 6.666 ns, and the top missed by 0.02 ns on a context bank read. Most of each class's miss is therefore expected back from synthesis and repair at the new period. Three classes are logic depth or the clock plan, and get fixes of their own.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause read from the paths
     - Fix
     - Expected gain
   * - Multiplier stage 2
     - 33 levels: the add of the sum and carry rows with the Q15 rounding half as a third operand, built as a ripple adder, the saturation select, then a 16-input OR of the selected word for the nonzero flag
     - RTL: the rounding half goes into bits of rows 1 and 7 that the Booth rows leave at 0 (0x3fff and 1), so stage 2 is a two-row add on the prefix adder; the nonzero flag is formed beside the saturation select
     - one adder level and the OR behind the select, about 1 ns
   * - Address generators
     - 35 levels: the three index compares decide the advancing level in series, and only then is the stride selected and added
     - RTL: the three compares and the three next addresses are formed at once on prefix adders, and the advancing level selects among them
     - the compares (about 1.4 ns) leave the adder path
   * - Data bank reads (t+2) and context bank reads
     - the SRAM and its read register share only the first two of 14 levels of the tree, so the 5% derates on the rest of both branches (about 2 ns each) cost 0.19 ns (0.13 ns for the context banks); the SRAM's clock-to-output is 5.44 ns with derates, and t+1 into the SRAM has only +0.004 ns, so an early SRAM clock would move the miss there
     - clock tree: after the tree is built, each bank's read registers (``u_memory.read_q``, ``u_context_banks.bank_q``) are moved behind buffers on the SRAM's own leaf net, eight to a buffer, so that only the last buffer is unshared and the registers are clocked one buffer after the SRAM. Stage t+3 (+1.53 ns) and the loader's pair registers (+0.36 ns) behind them pay that buffer
     - 0.19 ns from the shared path and about 0.1 ns from the later clock
   * - Neighbor capture, ALU, multiplier stage 1, configuration chain, context store
     - single-drive cells and serial repeater chains, such as five ``buf_2`` in a row on the slot select behind ``cfg_w_in``
     - synthesis and repair at 6.0 ns; the capture side also gets 0.1 ns from the new split below
     - 0.5 ns
   * - Load stage t+4 in the tile
     - the budget gives the tile 0.82 ns from ``lsu_rsp_w_in`` slot 0 to the load data register, while the flat top shows that the whole stage has over 2 ns to spare
     - port budgets: 0.7 ns for a response crossing, so slot 0 arrives at 4.5 ns
     - 0.5 ns
   * - Configuration, parser and kernel control; feeders
     - FIFO read, parser and context write data in one cycle, and a 20-bit count reload from ``run_length - 1``, each on single-drive cells
     - synthesis and repair at 6.0 ns; if a run still misses, the reload value is registered when the run length is written
     - 0.3 ns

Synthesis at 6.0 ns with the two RTL changes gives the tile 16,308 cells and 317,025 um2 (+0.7%), rated met by its estimate with 0.001 ns to spare (run P2). Release 1.3's routed tile stands at 64.7% of its free rows, so the tile may grow by 9,000 um2 (2.1%) before it passes the limit of 66%; the floorplan check runs on every tile run.

Neighbor path at 6.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

A value made in one PE is an operand at each neighbor in the next cycle, so the cycle is shared between the launching tile, the channel and the capturing tile. In release 1.3 the launch took about 1.2 ns to the far edge pin (+0.121 ns against 1.32 ns after uncertainty), and the mean clock arrivals of adjacent tiles differed by 0.003 to 0.075 ns (flat, slow corner). The launch keeps its 1.5 ns. The adjacent skew term falls from 0.2 to 0.1 ns, which is the skew budget that the split assumes, so the capture side gets 4.12 ns after uncertainty, against 4.666 ns at 6.666 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - 6.666 ns
     - 6.0 ns
   * - Setup uncertainty
     - 0.20
     - 0.18
   * - Launch: clock-to-output, link select and drive to the far edge pin
     - 1.50
     - 1.50
   * - Channel
     - 0.10
     - 0.10
   * - Skew between adjacent tiles
     - 0.20
     - 0.10
   * - Left to the capture side
     - 4.666
     - 4.12

The skew budget is 0.1 ns between the mean arrivals of adjacent tiles and 0.3 ns over all registers of the top and the six tiles, within the specification's 0.5 ns; release 1.3 measured 0.075 ns and 0.242 ns. ``scripts/clock_skew.tcl`` judges both budgets beside the specification's limit.

Tile port budgets
~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the tile's registers. Request crossings keep 0.8 ns, since the flat top shows stage t with 2.26 ns to spare; the top's share from tile 0's west pin to its request register falls from 1.666 to 1.0 ns. Response crossings fall to 0.7 ns, which moves 0.5 ns of stage t+4 from the channel to the tile's load data register. The configuration chain gets the neighbor path's split, with a launch of 1.4 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (6.666 ns)
     - Output delay (6.666 ns)
     - Input delay (6.0 ns)
     - Output delay (6.0 ns)
   * - ``mesh_*``
     - 1.8
     - 5.166
     - 1.7
     - 4.5
   * - ``lsu_req_w_out`` slot 0
     -
     - 5.666
     -
     - 5.0
   * - ``lsu_req_e_in`` to ``lsu_req_w_out`` slots 1 to 5
     - 4.2
     - 1.666
     - 4.2
     - 1.0
   * - ``lsu_rsp_w_in`` slot 0
     - 5.0
     -
     - 4.5
     -
   * - ``lsu_rsp_w_in`` slots 1 to 5 to ``lsu_rsp_e_out``
     - 1.0
     - 4.866
     - 1.0
     - 4.3
   * - ``cfg_w_in``, ``cfg_e_out``
     - 2.0
     - 5.0
     - 1.6
     - 4.6
   * - ``scan_in``, ``scan_out`` at the core period
     - 5.0
     - 2.0
     - 4.6
     - 2.0

Power
~~~~~

Release 1.3 drew 69.07 mW on the FIR workload at 150 MHz (sign-off's power check at the typical corner). Switching power scales with the clock, so the same netlist would draw 76.7 mW at 166.7 MHz. Larger cells from repair at the shorter period and the new adders add a few percent of cell area, so about 79 mW is expected against the goal of 84.0 mW.

Open items that the new base can close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock gates at the top: synthesis reports ``0 clock gates for 0 bits`` for the top module, so its enable registers never become candidates. Trial syntheses of the top at 6.0 ns (run P3) found the cause:

  .. list-table::
     :header-rows: 1

     * - Trial
       - Synthesis's gating report for the top module
     * - As built
       - 0 gates for 0 bits
     * - Reset exceptions (``set_max_delay`` and ``set_false_path -hold`` from the reset ports) taken out of the SDC
       - 0 gates for 0 bits
     * - Register policy left free instead of keeping every register
       - 0 gates for 0 bits
     * - Mission-mode SDC, with ``test_mode`` held at 0 by case analysis
       - 0 gates for 0 bits
     * - Reset synchronizers' output taken from the reset port alone (a copy of the RTL)
       - 131 gates for 943 bits
     * - Reset synchronizers' output taken from their second stage alone, without the test-mode bypass (a copy of the RTL)
       - 111 gates for 787 bits

  Every register of the top is cleared through ``kieserite_reset_sync``, whose output is ``test_mode ? rst_n_in : stage2``. Synthesis keeps the enable multiplexer of any register behind a clear that is neither a declared reset input nor timed to the clock, and it treats this multiplexed clear as neither. The bypass is what lets scan control every reset pin, so it stays, and the top's RTL gates (200, on the FIFO entries and the configuration parameters) stand in for the inferred ones.
- Spare groups at the top stand in the west region only; groups are to be placed along the strip below the tiles as well, away from the clock trunk.
- The flat skew is judged against the 0.3 ns budget above.
- The flow timer's tile figure is judged again at 6.0 ns.

Review
~~~~~~

One reviewer with no part in the plan read it, the constraints and the RTL changes before the first layout run, and recomputed its budgets from release 1.3's path data. The six faults that it showed are rows R39 to R44 of ``doc/design_review.rst``; the plan above carries their fixes. It also simulated the multiplier against release 1.3's RTL (400,000 vectors, both operations, every ``b`` for four edge values of ``a``) and the address generator (300,000 random cycles with restarts and wraps), with no mismatch, and found the port budgets, the request and response chains (1.0 + 5 x 0.8 + 1.0 and 1.0 + 5 x 0.7 + 1.5 ns) and the neighbor split consistent.
