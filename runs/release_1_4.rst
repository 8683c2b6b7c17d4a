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

Runs
----

P1 to P3 came before the first layout run at 6.0 ns, F1 to F3 after the review. Every layout run starts from synthesis at 6.0 ns with the RTL of commit ``31df4f3`` or later, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - P1
     - both, flat
     - release 1.3 rebuilt from ``64ca679`` and timed at 6.0 ns
     - the tables of the plan: setup -0.538 ns in the tile, -0.317 ns at the top
   * - P2
     - tile
     - synthesis at 6.0 ns with the multiplier and address generator changes
     - 16,308 cells, 317,025 um2, met by synthesis's estimate with 0.001 ns to spare; synthesis setup margins of 0.4 and 0.6 ns were tried beside it and gave 1.6 and 2.3% more area, so the flow builds without a margin
   * - P3
     - top
     - trial syntheses for the missing clock gates
     - cause found (open items above)
   * - F1
     - tile
     - first layout at 6.0 ns
     - sign-off setup +0.061 ns, hold +0.074 ns; 438,372 um2, 65.3% of the free rows
   * - F1
     - top
     - first layout at 6.0 ns, bank read registers behind their SRAMs' leaves
     - sign-off setup +0.023 ns (a context bank read), hold +0.096 ns
   * - F2
     - top
     - F1 with eight spare groups along the strip, placed after the clock tree
     - layout as F1, but the flat timing stopped at loading: each new clock buffer and its net had one name, so the SPEF's internal nodes of the net read as pins of the buffer (1,993 unannotated drivers counted, 2,377 listed)
   * - F3
     - top
     - F2 with the nets renamed
     - sign-off setup +0.036 ns, hold +0.042 ns; flat +0.036 ns slow setup, +0.042 ns fast hold; skew 0.265 ns slow, 0.127 ns fast

In F1 the tile met 6.0 ns at its first layout. The repair at the new period took the cells that the 6.666 ns netlist had left at single drive, and the tile grew from 434,326 to 438,372 um2 (65.3%, within the 2.1% of headroom that review R41 set). The layout flow's own timer still gives the response feedthrough -0.034 ns, where sign-off gives the tile +0.061 ns; the difference is the reference clock's derates that the flow charges to every output budget (``runs/flow_port_timing.rst``), and it stays in ``signoff/pending``.

At the top the worst path moved from the data bank reads to the context bank reads once the read registers hung on their SRAMs' leaves: 384 registers behind 48 buffers, and 30 clock buffers left without a load were removed. Stage t+2 went from -0.300 to +0.170 ns and the context bank reads from -0.254 to +0.036 ns, while stage t+3 behind them kept +1.670 ns. The hold repair after the move added buffers on the scan paths into the read registers, and the top's hold buffers take 1.293% of its cell area.

The spare groups along the strip take free row segments after the tree is built and repaired, so no tree buffer moved for them, and the flat skew stayed at 0.265 ns against the plan's 0.3 ns. The eight groups stand 454 um apart along the strip, so a cell of the strip lies within about 230 um of a group by their pitch; that was not measured cell by cell. The farthest cell from any group is a fanout buffer in the rows east of tile 5, at their north end, 1,204 um from the nearest strip group; those rows are 25 um wide, narrower than a group (40.3 um), so no group fits there.

Release 1.3 at 6.0 ns against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at the slow corner and hold at the fast corner, worst slack of each class in ns, from ``scripts/path_classes.py`` on run P1 and on runs F1 (tile) and F3 (top).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, release 1.3 at 6.0 ns
     - Setup, release 1.4
     - Hold, release 1.4
   * - Tile: link launch to the tile edge
     - +0.121
     - +0.086
     - +0.253
   * - Tile: neighbor capture, operand and predicate select, ALU
     - -0.489
     - +0.061
     - +0.127
   * - Tile: ALU result and route registers
     - -0.534
     - +0.108
     - +0.164
   * - Tile: multiplier stage 1
     - -0.515
     - +0.175
     - +0.140
   * - Tile: multiplier stage 2
     - -0.513
     - +0.356
     - +0.141
   * - Tile: address generators
     - -0.535
     - +1.086
     - +0.142
   * - Tile: load stage t-1
     - +0.216
     - +0.167
     - +0.128
   * - Tile: load stage t+4
     - -0.148
     - +0.456
     - +0.088
   * - Tile: request feedthrough
     - +0.141
     - +0.158
     - +0.080
   * - Tile: response feedthrough
     - +0.217
     - +0.090
     - +0.074
   * - Tile: configuration chain
     - -0.538
     - +0.301
     - +0.081
   * - Tile: context store and selects
     - -0.050
     - +0.460
     - +0.083
   * - Tile: scan shift
     - +0.185
     - +0.221
     - +0.074
   * - Top: load stage t
     - +2.260
     - +2.232
     - +0.351
   * - Top: load stage t+1
     - +0.004
     - +0.779
     - +0.054
   * - Top: load stage t+2
     - -0.300
     - +0.170
     - +1.739
   * - Top: load stage t+3
     - +1.531
     - +1.670
     - +0.166
   * - Top: load stage t+4
     - +2.209
     - +2.323
     - +0.244
   * - Top: context bank SRAM reads
     - -0.254
     - +0.036
     - no hold check
   * - Top: configuration, parser, loader and kernel control
     - -0.285
     - +0.479
     - +0.110
   * - Top: feeders and memory arbitration
     - -0.317
     - +0.649
     - +0.069
   * - Top: streams and FIFOs
     - +0.056
     - +0.784
     - +0.111
   * - Top: clock-domain crossings
     - +2.074
     - +2.414
     - +0.145
   * - Top: scan shift
     - +0.974
     - +1.480
     - +0.042

In the flat top of F3 with six extracted tiles every class passes at both corners, with +0.036 ns of setup (a context bank read) and +0.042 ns of hold at worst. The neighbor paths through the mesh pins keep +0.422 ns at the slow corner (``scripts/flat_timing.tcl``), while the tile alone keeps +0.086 ns on the launch side and +0.061 ns on the capture side against its budgets, so the split holds with room.

The tile's own ports are timed at release 1.4's budgets in the right-hand columns and at release 1.3's in the left one, so the load stage t+4 and the capture side gain from the new split as well as from the logic.

Release run
-----------

Each release run is ``make signoff`` in a fresh clone of the commit, with an empty build folder, on 8 threads: both levels from synthesis to GDS, their hand-off views, sign-off with ``--release`` on both levels, and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Sign-off
     - Own checks
   * - ``2a9702c``
     - 59 minutes (18:27 to 19:26)
     - SIGNOFF FAIL for both levels on the record check alone: ``runs/signoff.csv`` still held release 1.3's figures (period 6.666 ns, 9,751 bench cycles, 69.07 mW), and the top's levels check failed on the tile's verdict; every other check passed (29 at the tile, 31 at the top)
     - all passed
   * - ``21f57e1``
     - 61 minutes (20:00 to 21:01)
     - SIGNOFF PASS for the tile (30 checks) and the top (33 checks), the record check included
     - all passed (make exit 0)

Between the two runs ``runs/signoff.csv`` was written anew by ``signoff run --record`` on each level of the working tree, whose layouts hash to the release run's (``release/v1.4/kieserite/routed.sha256``), and release 1.3's ECO rows were taken out of it. The second run rebuilt the same routed top (same hashes of ``final.def`` and ``final.v``). Its figures: power 74.57 mW in all and 7.463 mW a tile (goal 84.0 mW); coverage 97.8% of lines and 96.0% of branches at the top; mutants 27 of 30 at the top and 29 of 30 in the tile; IR drop 0.211% at the top and 0.063% in the tile; DRC and LVS clean; the stricter antenna deck found no violation at either level; current density at most 0.465 of the limit (top, VSS Metal1 inside a cell) and 0.145 (tile). CI (``.ci/run``, empty HOME) passed on ``792cf3c`` in 32 minutes, at low priority beside the second release run.

Worst paths of the release run, in mission mode, from sign-off's reports (``build/signoff/LEVEL/timing/func/CORNER``):

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - From
     - To
     - Slack (ns)
   * - tile, slow, setup
     - ``mesh_w_in[0]``
     - ``u_pe_0.alu_reg[16]``
     - +0.0610
   * - tile, slow, hold
     - ``lsu_rsp_w_in[60]``
     - ``lsu_rsp_e_out[44]``
     - +0.2538
   * - tile, fast, setup
     - ``lsu_rsp_w_in[30]``
     - ``lsu_rsp_e_out[14]``
     - +0.3357
   * - tile, fast, hold
     - ``lsu_rsp_w_in[60]``
     - ``lsu_rsp_e_out[44]``
     - +0.0743
   * - top, slow, setup
     - ``u_context_banks.g_bank[0].u_sram.u_macro``
     - ``u_context_banks.bank_q[0][20]``
     - +0.0362
   * - top, slow, hold
     - ``u_config.ctx_wr_data[26]``
     - ``u_context_banks.g_bank[0].u_sram.u_macro``
     - +0.2300
   * - top, fast, setup
     - ``u_tile_2`` (scan lockup latch, falling edge)
     - ``u_tile_3``
     - +2.2468
   * - top, fast, hold
     - ``u_config.ctx_wr_data[16]``
     - ``u_context_banks.g_bank[0].u_sram.u_macro``
     - +0.0423

The tile's worst setup path at the slow corner and the top's worst hold path at the fast corner::

    Startpoint: mesh_w_in[0] (input port clocked by clk)
    Endpoint: u_pe_0.alu_reg[16]$_DFFE_PN0P_
                                            6.6005   data arrival time
                                 -0.1800    6.9970   clock uncertainty
                                 -0.3355    6.6615   library setup time
                                            0.0610   slack (MET)

    Startpoint: u_config.ctx_wr_data[16]$_DFFE_PP0P_
    Endpoint: u_context_banks.g_bank[0].u_sram.u_macro
                                            1.3996   data arrival time
                                  0.0500    1.1155   clock uncertainty
                                  0.3015    1.3573   library hold time
                                            0.0423   slack (MET)

The top's worst setup path is a context bank read, about 5.4 ns of the SRAM's clock-to-output with derates into a register beside it, and the tile's is the neighbor capture side from a west mesh input into the ALU register.
