Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second reading of the plan and the requirements added cases R11 to R16. Every case below held for the plan as first written, and the plan in ``plan.rst`` and the specification in ``interface.rst`` carry the fix. The last column names the bench run (``+test=NAME`` of ``tb/kieserite_tb.sv``), script or flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The FIR overloads tile 0's request slot. At II = 12, PE (0, 0) loads every cycle and also stores two outputs, 14 accesses in 12 cycles, so the sizing case reaches only 12/14 of an iteration per cycle.
     - serious
     - U-shaped sample chain. PE (0, 0) only loads. Tile 0's two outputs reach the load-store PE of tile 1 through the route register of PE (1, 0) and the diagonal link. Accumulation windows are staggered so that no slot needs two accesses in one cycle.
     - Reference model FIR schedule (``model/fir.py``); bench run ``workload`` (multiplies and ALU operations per cycle, every output against a direct FIR)
   * - R2
     - A reset of one domain breaks the FIFO pointers. Core reset alone with both pointers at 6 returns the read pointer to 0 while the synchronized write pointer stays at 6, so entries 0 to 5 are read again. Fabric reset alone with the write pointer at 9 makes a three-bit Gray jump across the synchronizer.
     - serious
     - Each reset is synchronized into the other domain and clears both pointers of both FIFOs. ``s_axis_tready`` stays low until both domains are out of reset.
     - Bench runs ``core_reset`` and ``fabric_reset``; FIFO unit test
   * - R3
     - Packet framing is lost on a reset or a truncated packet. A core reset after word 15 of a 40-word configuration packet leaves the parser idle, and it decodes word 16 as a header, possibly a START.
     - serious
     - The stream side marks the first word of every packet. The parser starts only on a marked word, and an early marked word or ``tlast`` discards the partial packet and sets the framing error.
     - Bench runs ``framing`` and ``core_reset``
   * - R4
     - A surplus data word blocks configuration. A 260-word data packet for a 256-word pattern leaves four words at the head of the shared ingress FIFO, and every later configuration packet waits behind them.
     - moderate
     - Data words with no armed pattern are discarded and counted. A pattern also ends at ``tlast``.
     - Bench run ``framing`` (discard counter reads 4, the next packet is accepted)
   * - R5
     - Feeder collisions set the conflict flag in normal operation. Feeder timing follows the asynchronous stream, so a feeder and tile 0 meet on a bank within a burst, and the flag no longer shows a tile conflict that loses data.
     - moderate
     - Tile conflicts drop the access and set a sticky flag with bank and requester. Feeder requests wait, and their wait cycles are counted apart. Both are in the status packet.
     - Bench run ``conflict``
   * - R6
     - The scan return of tile 5 was tied off. With every east pin of tile 5 tied, ``scan_ret_w_out`` of tile 0 is constant and no tile chain can be unloaded.
     - serious
     - The top connects ``scan_out`` of tile 5 to its own ``scan_ret_e_in``, pin beside pin, and ties off only ``mesh_e_in`` and ``lsu_req_e_in``.
     - ``scripts/scan_shift``: every chain of the routed top with all six tiles shifts a pattern through (``make check-scan``)
   * - R7
     - The single-port data SRAM has no ``B_DLY`` pin, so a wrapper that connects it does not elaborate.
     - minor
     - ``A_DLY`` is tied to 1 in ``kieserite_sram``.
     - Elaboration of the top; sign-off's macro pin check
   * - R8
     - The neighbor-path budget left out OCV and setup. 6.666 - 0.2 - 0.5 - 1.2 - 0.1 leaves 4.67 ns, but 5% OCV (0.28 ns on data, 0.12 ns on the unshared clock) and 0.35 ns of scan-flop setup leave 3.92 ns against about 4.25 ns for select, add, saturate, merge and predicate.
     - serious
     - Budgets derived with OCV and setup, with 0.2 ns of skew between adjacent tiles inside the 0.5 ns global limit. One-hot AND-OR operand selects with the link inputs at the last level. Link registers and operand selects near the tile's mid-height.
     - Tile timing with the port budgets of ``plan.rst`` (``runs/tile_neighbor_budget.rst``); ``scripts/flat_timing.tcl`` with each corner's extraction: every tile edge both ways, worst +0.600 ns setup at the slow corner and +0.427 ns hold at the fast corner
   * - R9
     - The tile outline fitted only at synthesis. 0.37 mm2 of cells in 0.50 x 1.12 mm is 66% before the clock tree and repair, which add 15 to 20% on this kit, giving 74 to 85% after routing.
     - serious
     - Tiles of about 0.58 x 1.16 mm and a die of about 5.1 x 1.22 mm, under 7 mm2. The first synthesis sets the final outline.
     - ``scripts/check_floorplan.py`` on the routed tile: 64.2% utilization
   * - R10
     - The load return to tile 5 had almost no margin. From a bank in the westmost SRAM column, stage t + 4 needs about 6.26 ns of 6.67, and wider tiles push it over.
     - serious
     - Data banks beside the crossbar, context banks (read only by the loader) at the far west, feedthrough delay budgeted per millimetre. R13 moves this stage further.
     - Routed top timing; ``scripts/flat_timing.tcl``: load return to tile 5 +2.775 ns setup at the slow corner
   * - R11
     - The asynchronous assertion of one domain's reset upsets the domain that keeps running. With ``fabric_rst_n`` falling just before a ``clk`` edge, the core-side empty flag and read data change inside the setup window of feeder registers and SRAM pins that are not in reset, so an address can advance without a write. Likewise ``rst_n`` would drop ``s_axis_tready`` in mid-cycle and the master and the FIFO would disagree on a transfer.
     - serious
     - The other domain's reset is synchronized on assertion as well as release and stops that side's transfers on its own edge before the pointers clear. The pointers cross through three stages and the resets through two, so a pointer jump never arrives ahead of the reset.
     - Bench runs ``core_reset`` and ``fabric_reset``; FIFO unit test with a reset of each side in mid-traffic
   * - R12
     - The next kernel's loop parameters had nowhere to wait. Slot 1's contexts take 480 of its 512 words, leaving 1,024 bits, while the address generators need 1,008 bits and alpha, rho and omega 576 more. Writing them into the tiles would change the running kernel's strides.
     - serious
     - Every tile holds one parameter set per slot (2 x 264 bits), written by PARAM_WRITE at any time and selected by the slot of the running kernel. Their registers are in the tile's size.
     - Bench run ``kernels`` (second kernel's parameters written while the first runs); bench run ``workload`` (two FIR kernels in two slots)
   * - R13
     - The load return to tile 5 missed 150 MHz by the plan's own figures. Stage t + 4, about 6 ns, plus 0.20 ns uncertainty and 0.5 ns skew is 6.70 ns before setup, and 7.0 ns with 5% OCV.
     - serious
     - A load address needs no operand, so the load fills the request register at the end of cycle t - 1. The freed cycle holds a return register after the return multiplexer, so stage t + 4 is only the feedthrough to the tile. A store in cycle t and a load in cycle t + 1 of one PE meet in the request register: the store is issued and the load returns zero.
     - Bench run ``lsu`` (load-to-use 5 from every tile, store-then-load rule); ``scripts/flat_timing.tcl`` on the return path to tile 5
   * - R14
     - A reset of one domain broke the packet on ``m_axis``. With a data packet at its third word and ``m_axis_tready`` low, ``rst_n`` alone withdrew the offered word, which AXI4-Stream forbids, and the packet never got its ``tlast``. After ``fabric_rst_n`` alone, the first words out were the tail of an old packet.
     - serious
     - The output register and packet state are reset by the fabric reset only. After a core reset the offered word stays until taken, and an open packet is closed with the abort word. After a fabric reset the output side discards words until the first word of a new packet.
     - Bench runs ``core_reset`` and ``fabric_reset``
   * - R15
     - Stores could not be predicated, so an untaken branch (``if (p) y[i] = v``) still wrote memory.
     - serious
     - Store fields carry a predicate source and invert bit. A false predicate sends the request as not valid. The store address generator steps on every store, suppressed or not.
     - Bench run ``pred``
   * - R16
     - An interrupt acknowledge could clear the next kernel's completion. With kernels A and B queued, B completes before the acknowledge of A is parsed, and that acknowledge clears ``irq_done``, so B's completion never raises an interrupt.
     - moderate
     - Each status packet carries an 8-bit completion number, and IRQ_ACK returns it. ``irq_done`` stays high while the latest completion is not acknowledged.
     - Bench run ``kernels``

The floorplan was later changed from three SRAM columns to two, which moves data banks 6 and 7 one column away from the crossbar, against the fix of R10. That change was worked through in the same way:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Three SRAM columns force a west region of 1.42 mm whose rows are 36.5% full at placement, about 48% after scan and the tree, far under the 62% target and wider than the strip needs. Two columns put banks 6 and 7 about 480 um further from the crossbar, on the stage from the SRAM to the bank read register (5.2 ns of clock-to-output) and on the crossbar stage into the SRAM pins.
     - moderate
     - Banks 6 and 7 sit at the north end of the far column, and the far column is stacked from the same top edge as the near one, so that their pin channels line up. Since R13 the return multiplexer has a cycle of its own, so only the read register stage must reach the far banks.
     - Placed and routed top timing: bank read registers of banks 6 and 7 at +0.59 and +0.41 ns after placement, top setup slack +0.412 ns at sign-off (``runs/top_sram_columns.rst``, ``runs/tile_outline_66.rst``); flat setup +0.100 ns with the slow corner's extraction

A case found after the RTL freeze changed the request slot and the status, and was worked through in the same way:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A store in cycle t and a load in cycle t + 1 of one load-store PE meet in its request register. The store wins and the load returns zero without any flag, so a schedule error gives a wrong sample in the radio loop, while the requirements ask the hardware to flag any conflict that occurs. The crossbar cannot see it, since only one request leaves the tile.
     - serious
     - The request slot gains a clash bit (31 bits a slot), set beside the store, also with a false store predicate. The top keeps a sticky clash flag and the tile of the first clash in status word 1 (bit 13, bits 18:16), cleared by CLEAR and core reset. The pinout grows by 6 and 5 pins on the west and east edges, which the load-store band takes at the same three-track pitch.
     - Bench run ``clash`` (one tile, two tiles in one cycle, false predicate, across the context wrap, the store written, CLEAR); ``lsu``; reference model test ``test_store_load_clash``; tile and memory unit benches

Release 1.1 adds the dropped-request count to status word 1 as an ECO. The change, its RTL and testbench patches and the model were worked through in the same way, by a reviewer who took no part in them, and the first layout of the change added R19:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The count added the drops of a cycle in the cycle of the crossbar, behind the grant of every bank: request register, bank decode, grant, drop, a count of 12 bits, an 8-bit add and the saturation in one cycle. On the routed top that path missed setup by 1.73 ns.
     - serious
     - The drops, the clashes and CLEAR are registered, and the count adds them one cycle later. The specification counts a drop one clock edge after its flag, and CLEAR clears the count one cycle after the conflict and clash flags.
     - ECO runs E1 and E2 (``runs/eco_release_1_1.rst``); unit bench ``memory_count`` (the count every cycle); sign-off's slack check on the ECO top
   * - R20
     - No run could see in which cycle a drop is counted or when CLEAR acts on the count: every CLEAR of the testbench comes with the array idle. A count that rises with the flag, a CLEAR without its delay and a CLEAR that loses the drops of its own cycle all passed the twelve runs.
     - moderate
     - A unit bench of the memory that drives the request registers and CLEAR directly and checks the count against its own model in every cycle.
     - Unit bench ``memory_count``, seen to fail on each of those three faults
   * - R21
     - Saturation was reached only by sums above 256 (252 + 11), so a compare that took 256 for a carry-free sum passed: 255 + 1 and 245 + 11 both gave 0 instead of 255.
     - moderate
     - Bench run ``drops`` adds exactly one drop at 255 and reaches exactly 256 once; the unit bench covers 245 + 11, 250 + 11 and 255 + 1.
     - Bench run ``drops``; unit bench ``memory_count``
   * - R22
     - The specification said that CLEAR acts on the count one cycle after "the flags", while the error flags of the parser clear a cycle before the conflict and clash flags, so the rule named two different cycles.
     - minor
     - The rule names the conflict and clash flags. The clash cycle is given for a store in cycle t.
     - ``interface.rst``, Output stream packets

The review also worked through these items and found them sound: load-to-use of 5 cycles for every tile with the SRAM's 5.19 ns clock-to-output at the slow corner, the slot shifting and requester numbering, the start countdown, Q15 rounding and the -1 x -1 saturation, 480 context words per kernel within two banks, four 17-bit links per tile edge, edge pin counts against the Metal3 tracks, straight 20 um channel crossings, the crossbar and multiplier stages, the 1.5% plus 1.5% IR-drop split, and hold buffers against the SRAM hold times (tight, near 2%).

In the FIR schedule the windows that end before the first sample arrives produce outputs for negative indices. The schedule writes them to a guard area in front of the output array, and the reference model checks that no store lands outside the output array and its guard area.
