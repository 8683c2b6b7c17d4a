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

Release 1.2 is a new implementation of both levels for less power, with spare cells. Its plan and estimate (``runs/release_1_2.rst``) were read before the first trial run by a reviewer who took no part in them, with release 1.1's power and activity reports, netlists and layouts. The reviewer recomputed the figures and found these cases:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The skew bound had no mechanism. Release 1.1's flat skew was 0.289 ns at the slow corner against the bound of 0.211 ns, and the planned gates add about 70 gated branches a tile, which the tree builder balances only coarsely.
     - serious
     - At most eight registers stand behind an inferred gate, so the gate drives its registers directly and the tree builder balances the gates as leaves. The tree keeps its bound of 0.1 ns on its own skew, and the flat skew is measured on every trial layout.
     - ``make check-levels`` (``scripts/clock_skew.tcl``) on runs P1 to P3
   * - R24
     - Gated launch registers would sit on the tile's worst paths. The five worst tile setup paths of release 1.1 (+0.100 to +0.103 ns) start or end at the PEs' product, ALU and select registers, and a gated branch that arrives later takes that time off their slack.
     - moderate
     - The PEs' link and result registers and the context selects keep their enable multiplexers and take no inferred gate.
     - Sign-off's slack check on the tile (run P1)
   * - R25
     - The plan's gates conflict with the specification, where every clock gate is the kit's gate behind a wrapper and ``test_mode`` forces it open. Inferred gates with their test enable on ``scan_en`` follow their enables in capture.
     - serious
     - The plan states two kinds of gate: the RTL's gates behind the wrapper (context-store entries, and from release 1.2 the FIFO entries and the configuration parameters), which ``test_mode`` opens, and the gates that synthesis infers for registers with an enable, which ``scan_en`` opens in shift and which follow their enables in capture. The proofs hold ``scan_en`` low.
     - ``doc/plan.rst`` (Clocks and scan); sign-off's rtl and equiv checks; the scan shift simulation through every chain
   * - R26
     - One tie cell a value at each SRAM would drive up to 77 pins, over the fanout limit of 8, and repair would buffer or split it again. The pins held are 1,064, not about 1,150.
     - moderate
     - Each tie cell serves at most eight pins of one SRAM, in order along its edge, and the shared ties are held out of repair: 1,064 tie cells become 148.
     - Sign-off's electrical check (fanout); ``scripts/cell_classes.py`` (tie cells at the top, 1,363 to 447)
   * - R27
     - The spare groups as planned failed three checks: one tie cell drove the group's 19 inputs, the spare flops are on no scan chain, which the project's chain check counts as a fault, and a spare flop held with dont_touch stops the tree builder.
     - moderate
     - Each group has three tie cells of at most eight loads. The chain check leaves out the flops named ``spare_*``, and says how many. The spare flops are placed and held like the other spare cells but are not marked dont_touch.
     - ``scripts/spare_cells.py``; ``scripts/check_floorplan.py`` (scan chains); the clock-tree stage of both levels
   * - R28
     - The west region had no budget. At 62.4% it is above the 62% bound, so it needs at least 2,868 um2 less, while the spare groups add area there. The 210 buffers that carry the FIFO storage's constant reset were also missed.
     - moderate
     - The region's fill is measured on every trial layout. The RTL gates of the FIFO entries and the configuration parameters remove their enable logic (the top's synthesized cells fall from 17,107 to 13,503), and the shared ties remove 916 cells. The FIFO storage's reset pins stay tied high through buffers (196 buffers and 32 tie cells for 1,123 pins in run P3); sharing those ties as the SRAMs' are would save about 800 um2 and was not done.
     - ``scripts/check_floorplan.py top`` (west region 58.1% in run P2)
   * - R29
     - The clock tree's cell count had the wrong sign: gated branches use more buffers for their registers than the main tree, so the tree gains cells rather than losing about 100.
     - minor
     - The estimate of cells is corrected by the run's count.
     - ``scripts/cell_classes.py`` (tile clock tree 686 to 734 buffers)
   * - R30
     - The chip goal of 95.0 mW gave up 26% of the expected saving, the top's own power of 30.3 mW left out the SRAMs (33.6 mW with them), and the chip's leakage is 0.040 mW, not 0.006 mW.
     - minor
     - The top's goal is 90.0 mW, about 15% of the saving given up, and the figures are corrected in the record.
     - ``signoff/kieserite.toml`` goals; ``runs/release_1_2.rst``

Release 1.3 raises the interrupt on a command error by a metal-only ECO with spare cells. Its estimate (``runs/release_1_3.rst``), the change to the specification and the patch were read by a reviewer who took no part in them, with release 1.2's routed top and the stage's first run by hand. The reviewer found these cases:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The driver procedure could lose an error. With STATUS_REQ, then a START of an unloaded slot, then CLEAR, the CLEAR erases the not-loaded flag before any answer reports it, the START gives no completion, and a driver that sent STATUS_REQ again after CLEAR still sees no error: the hang of release 1.2 comes back.
     - moderate
     - ``doc/interface.rst`` (Interrupt) says that every command error comes from a packet, that the driver sends nothing between its STATUS_REQ and its CLEAR, and that an error from a packet in between is lost. The sentence that promised to recover it is gone.
     - Bench run ``irq`` (STATUS_REQ, error, CLEAR, STATUS_REQ: the last answer shows no error and ``irq_done`` is low)
   * - R32
     - The ECO's start was the build folder's live top, not a fixed copy of release 1.2's, so a rebuild that changed the top would move the start and the mask comparison with it.
     - moderate
     - ``release/v1.2/kieserite/routed.sha256`` holds the hashes of release 1.2's routed DEF and netlist, and the change step starts only after the start's files match them.
     - ``make eco-patch`` (start check), in CI and in ``make signoff``
   * - R33
     - The estimate named groups 13 and 12 as the nearest, but group 11 lies nearer the level register (145 um against 240 um), and group 12's NOR2 is 247 um from the level register, 3 um inside the reach of 250 um.
     - minor
     - The estimate is corrected. The assignment keeps group 12's NOR2, which lies nearer the framing and feeder-busy flags than group 11's.
     - ``runs/release_1_3.rst`` (Estimate)
   * - R34
     - The estimate's path shape was wrong: the framing, feeder-busy and not-loaded paths run through four cells and up to about 410 um of wire, and the flag and level registers sit on different clock leaves (capture 0.11 ns later at the fast corner).
     - minor
     - The estimate is corrected with the stage's own figures of the changed input: setup 4.046 ns at the slow corner, hold 0.333 ns at the fast corner.
     - The stage's report of the changed input's slack at both corners (run E6)
   * - R35
     - Synthesis pairs the cone's inputs by their order, not by place, so the feeder-busy and not-loaded flags, 17 um apart, go to cells in different groups and their branches run 155 um and 228 um.
     - minor
     - None. The longer branches cost wire and touched neighbours, not timing (4 ns of setup left). Ordering the leaves by place before mapping is left for a later ECO.
     - ``build/eco/kieserite/routes.txt`` (17 nets rerouted, within the goal of 40)
   * - R36
     - Nothing in the stage stopped a neighbour that the router moves from coming back on Metal4 or Metal5, and the mask comparison runs only in ``make signoff``.
     - minor
     - ``scripts/spare_eco.py routes`` compares each net's wiring with the start and fails on a change outside the frozen layers or on more nets than the goal. It runs right after the stage, in CI too, and was seen to fail on trial T2's layout (a branch on Metal4 and Metal5).
     - ``make eco-route``
   * - R37
     - The waiting rule after IRQ_ACK and CLEAR gave no point to sample ``irq_done`` from, since neither command answers.
     - minor
     - The procedure's step 4 sends STATUS_REQ and reads its answer before it reads ``irq_done``.
     - ``doc/interface.rst`` (Interrupt)
   * - R38
     - The reset section still said that core reset lowers ``irq_done`` only through the completion numbers, and did not say that ``irq_done`` rises again after a fabric reset while an error is set.
     - minor
     - Both bullets are corrected.
     - Bench run ``irq`` (fabric reset with an error flag set)
   * - R39
     - Release 1.4's plan clocked the bank read registers 0.4 ns later by buffers on their own leaves. The "0.24 ns" that the SRAM's clock came late was the 5% derate on about 2 ns of unshared tree, not skew, so the lag would add 0.38 ns of real skew for 0.36 ns of slack and take the spread over all registers to at least 0.35 ns, over the plan's 0.3 ns budget.
     - serious
     - The read registers are moved behind buffers on their SRAM's own leaf net, so the SRAM and its registers share the tree up to the last buffer, and the registers are clocked one buffer after the SRAM.
     - ``flow/top/cts.tcl``; the top's runs in ``runs/release_1_4.rst``; skew in ``make check-levels``
   * - R40
     - Any later clock at the read registers cuts hold from the registers that feed them: 16 ends had under 0.20 ns, such as the scan path from ``u_feeder_in.head_data_q[5]`` into ``read_q[2][4]`` (+0.150 ns), and the loader's pair registers behind ``bank_q`` have only +0.36 ns of setup, not 1.53 ns.
     - minor
     - The move comes before the tree's hold repair, and the hold buffers count in the 2% budget. The plan names the pair registers' slack.
     - The top's runs (hold at the fast corner); ``scripts/hold_buffer_area.py``
   * - R41
     - Release 1.3's tile fills 64.7% of its free rows, so 2.1% of growth takes it over 66%, while the plan expected a few percent from repair at 6.0 ns and synthesis already added 0.7%.
     - serious
     - The plan states the area headroom (9,000 um2) and the floorplan check runs on every tile run.
     - ``scripts/check_floorplan.py`` on each tile run
   * - R42
     - The adjacent skew term fell from 0.2 to 0.1 ns, but the skew script still judged 0.2 ns, and the tile pins are balanced in steps of 0.08 ns, so two adjacent tiles can differ by 0.08 ns from the step alone.
     - minor
     - ``scripts/clock_skew.tcl`` judges the plan's budgets (0.1 ns adjacent, 0.3 ns total) beside the specification's 0.5 ns.
     - ``make check-levels``
   * - R43
     - The tile's ``scan_in`` budget at the core period stayed at 5.0 ns, which leaves the first flop 0.82 ns at 6.0 ns; three scan inputs missed by up to 0.05 ns in release 1.3 timed at 6.0 ns.
     - minor
     - 4.6 ns at the core period: the lockup latch presents its bit by 4.0 ns, and channel and skew take 0.6 ns.
     - The tile's scan port class in each run
   * - R44
     - Two figures of the plan were wrong: the capture side had 4.666 ns at 6.666 ns, not 4.47 ns, and the failing tile ends in the flat top add up to 852, not 846.
     - minor
     - Corrected.
     - ``runs/release_1_4.rst``

Low-profile derivative
----------------------

The plan for the low-profile derivative (release 1.5) was reviewed before any layout of it by a reviewer with no part in it, who read the requirements, the derivative's plan and limits against release 1.4's records, views and floorplan scripts, and recomputed the outline, pin and chain figures (D1 to D5). A second reviewer with no part in the plan read ``runs/release_1_5.rst`` with the figures of trial runs H1 to H5, the derivative's scripts, limits and trial layouts (R45 to R51). The plan in ``runs/release_1_5.rst`` carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two columns of six SRAMs were counted as bare macros, but release 1.4 stacks facing pairs with 80 um pin channels and 20 um gaps: 3 x (2 x 118.78 + 80) + 2 x 20 = 993 um against an 892 um core, so the lowest SRAM would stand below the die.
     - serious
     - Three columns of two pairs (655 um high), the data banks in the two columns nearest tile 0 and the context banks at the far west. The outline arithmetic carries the second gap and states the length left under the area goal.
     - The derivative top's floorplan in every run from H1 (``flow/top/floorplan.tcl``, ``TOP_SRAM_COLUMNS``); ``scripts/check_floorplan.py``; sign-off's die-area goal
   * - D2
     - The tile pin plan put all 472 west pins at 1.68 um, which leaves 7 um of an 858 um edge and moves the mesh band 80 to 310 um off the mid-height link registers, which the capture side cannot pay for.
     - serious
     - The mesh band stays centred at mid-height. The plan split the load-store band around it, but the split reorders 789 pins against release 1.4's pin order (runs H1 to H3). The load-store band stays above the mesh at 0.84 um instead, which keeps release 1.4's order exactly; pin access and Metal3 demand were checked on trial runs H4 and H5b.
     - Runs H4 and H5b (router violations, global-route capacity, load-store slack); ``scripts/check_same_pins.py --order-only`` in ``make handoff VARIANT=h900``
   * - D3
     - The locked top limits bounded only the die area, so a 903 um die would have passed a release run.
     - serious
     - A goal ``die_height_um`` of at most 900 in the locked limits of ``kieserite_h900``, and the floorplan check reads both outline goals from each level's limits.
     - Sign-off's goals on ``kieserite_h900``; ``scripts/check_floorplan.py --limits``, which fails on the derivative's top raised by 1 um (``runs/release_1_5.rst``)
   * - D4
     - Requirements item 8 asks for a strip near 4:1, while the same areas 0.90 mm high give at least 6.4:1, and the plan said that every limit held.
     - serious
     - The plan states which parts of item 8 the derivative keeps and that it departs from "near 4:1" by design (7.2:1); release 1.4 keeps the 4:1 outline for the first slot.
     - ``README.rst``, ``doc/integration.rst`` and ``runs/release_1_5.rst``
   * - D5
     - The rows east of tile 5 stay about 25 um wide, narrower than a spare group (40.3 um), and their north end is about 850 um from the nearest group, beyond the metal-only ECO stage's reach of 250 um.
     - serious
     - Those rows hold only the tie cells of tile 5's unused east inputs, on a tie of their own, and the spare-cell check lists each of them with its distance instead of failing; every other cell of both derivative levels is held to 250 um, cell by cell.
     - ``scripts/spare_cells.py --max-distance 250 --list-ties-east-of-blocks`` in ``make check-spares VARIANT=h900``
   * - R45
     - The spare-cell check listed the shared tie from synthesis as a tie of tile 5's unused inputs, although it stood in the rows east of tile 5 and fed eight inverters strung 4.6 mm west to two flops of the west region (252 um from the nearest group in one trial).
     - moderate
     - The floorplan gives tile 5's tied east inputs ties of their own in those rows, so the shared tie stays with its loads, and the check lists a tie only when every load is a pin of the easternmost block; any other cell there is held to 250 um.
     - ``make check-spares VARIANT=h900``; run H7 failed it with two cells (532 and 316 um), run H9 passes with 204 um at worst
   * - R46
     - The trial already measured 0.353 ns of skew over all registers against the plan's 0.3 ns, and the plan's fallback was to list the miss.
     - moderate
     - The placement stage moves each bank's read registers, with the gates that feed them alone, beside their SRAM's data pins, so the buffers that clock them from the SRAM's leaf stand close to it.
     - ``make check-levels VARIANT=h900``: 0.289 ns slow and 0.142 ns fast in run H9
   * - R47
     - Flat timing of the derivative (requirements item 10) had been run only at the slow corner and failed there by 0.022 ns, inside a tile older than the one the plan rests on.
     - serious
     - Flat timing at both corners on the final tile and top, recorded in each run from H7.
     - ``scripts/flat_timing.tcl`` in ``make check-levels VARIANT=h900``; run H9 and the release run
   * - R48
     - The flow's own timer gives the derivative tile -0.005 ns on a link launch, which ``signoff/pending`` did not list, so the flow check would fail.
     - moderate
     - ``flow_kieserite_tile_h900_setup`` in ``signoff/pending``, with sign-off's +0.072 ns on the same layout; the cause is release 1.4's (``runs/flow_port_timing.rst``).
     - ``scripts/check_flow.py`` in ``make check-flow VARIANT=h900``
   * - R49
     - The trial runs behind the plan were not recorded, and one ran with a pin script that is not the repository's.
     - minor
     - Runs H1 to H9 are recorded with their settings; the trial's pin script gave the same pin database as the committed one.
     - ``runs/release_1_5.rst`` and ``runs/runs.rst``
   * - R50
     - The power-grid argument took the straps as running north-south; Metal5 and TopMetal2 run east-west, so the tile's straps get longer and fewer and are fed a third less often.
     - minor
     - Corrected; the drops are measured by sign-off's ir check.
     - Sign-off's ir check on both derivative levels
   * - R51
     - The plan gave the crossbar strip as 209.92 um; the floorplan leaves 198.40 um of rows once the tile row starts at 3,319 sites.
     - minor
     - Corrected.
     - ``build/kieserite_h900/logs/floorplan.log``

The second reviewer of the derivative also found sound: the tile's outline (1,651 sites would pass the die-area goal) and the top's, rebuilt from the DEF; the SRAM stack and its channels; the pin bands and counts; the port budgets against the constraints, the sign-off configuration and the plan, with the neighbor split and both load chains; the trial tile's class slacks and utilization; the hold buffers, channels, west-region utilization and cell counts; and the power estimate. It did not check shift-mode timing, DRC, LVS or the scan chains, which the release run covers.

16 KB derivative
----------------

The plan for the 16 KB derivative (release 1.6) was reviewed before the design work by a reviewer with no part in it, who read the requirements, the derivative's plan and its limits against release 1.4's specification, memory RTL, run records and the SRAM's views, and recomputed the outline and stage figures (P1 to P5). A second reviewer with no part in the plan read ``runs/release_1_6.rst`` with the figures of trial runs F0 to F4, the two-page RTL, the floorplan scripts and the trial layouts (Q1 to Q14). The specification in ``interface.rst`` and the plan in ``runs/release_1_6.rst`` carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Ping-pong as first written let the next kernel overwrite results that FEED_OUT had not yet read: a kernel on page 0 ends, the queued START on page 1 is taken and stores into page 1 while a 1,024-word FEED_OUT of page 1 still reads it, for longer when ``m_axis`` stalls. The ordering table left egress reads and a running kernel's stores unordered, and the kernel controller waited only for the array.
     - serious
     - A queued kernel is not taken while the egress feeder still has reads to issue on its store page; the ordering table has the page rows.
     - bench run ``drops,irq,interlock``: a FEED_OUT of page 1 with ``m_axis`` stalled and a START with store page 1 queued, every drained word checked
   * - P2
     - The stated purpose, buffers longer than 8 KB, was not delivered: with one page per kernel and the tile's 12-bit halfword addresses wrapping within the page, a loop over 5,000 samples reads sample 0 again at sample 4,096.
     - serious
     - The purpose is double buffering and split working sets. START names a load page (bit 16) and a store page (bit 17), chosen at the top by the request's write bit, so a kernel reads 8 KB from one page and writes 8 KB into the other with the tile unchanged. "Store, then load" holds when the pages are equal.
     - bench run ``lsu,pages``: copies between the pages both ways, and wraps within a page; the reference model's page tests
   * - P3
     - A column of seven SRAMs with release 1.4's channels is 1,191.5 um and ended 3.3 um outside the core; the row band under the columns, where release 1.4 keeps the feeders, FIFOs and configuration logic, was gone, and the west region's rows came to about 61% against 62%.
     - serious
     - The single SRAM of each column gets a 56.72 um channel; the stream-side logic stands at the south end of the crossbar strip beside the stream pins, and the strip is lengthened until the west region's rows are within 62%.
     - ``scripts/check_floorplan.py`` with the west region held to 62%; sign-off's die-area and die-height goals
   * - P4
     - Release 1.4's SRAM wrapper reads whenever it is enabled and not written, so an enable shared by both pages would read every SRAM of the idle page each cycle (about 0.4 to 0.7 mW more).
     - moderate
     - Each SRAM is enabled only by a granted request of its page and bank.
     - the enable assertions in the memory RTL, in every bench run; the fault ``sram_enable_idle_page``, which only they see, fails the bench; sign-off's power check
   * - P5
     - Keeping releases 1.4's and 1.5's routed hashes rested on release 1.4's top synthesizing to the same netlist once the top takes a page count, which nothing checked; the plan also did not state its departure from requirements item 4 and the twelve SRAMs.
     - moderate
     - The hash of release 1.4's synthesized top was recorded before the RTL change and is compared after it; the departures are stated in the plan, the release notes and the integration notes.
     - ``make check-release-1-4`` and ``make check-release-1-5`` in CI and in ``make signoff``
   * - Q1
     - The goal of at most 23,000 placed cells, copied from release 1.4's configuration, does not fit the derivative: 27,864 cells on F4 by a count of non-filler instances, against 21,538 for release 1.4, mostly buffers on the buses that span three columns.
     - serious
     - The derivative's goal is set from its own measured count with a margin, and the reason is written beside it in its sign-off configuration.
     - sign-off's goals check on ``kieserite_16k``
   * - Q2
     - The flat top of F4 measured 0.368 ns of skew over all registers against the plan's 0.3 ns, and the plan did not say so.
     - serious
     - Register-only leaves that come more than 0.05 ns before the median register get a copy of their own buffer in front (runs F5 to F8).
     - ``scripts/clock_skew.tcl`` in ``make check-levels VARIANT=16k``: F8 0.287 ns slow, 0.112 ns fast, adjacent tiles at most 0.092 ns
   * - Q3
     - CI took the derivative only through placement, although its routed top exists, and CI already took 32 minutes without it.
     - serious
     - CI runs the three designs side by side; the 16 KB top goes through placement with its function, early and floorplan checks, which the release asks for, and the release run covers its routed checks. CI's time is measured on an idle machine against 45 minutes.
     - the CI run recorded in this release's record
   * - Q4
     - ``make check-spares`` had no settings for the derivative: an empty group count and no reach, so ``make signoff`` would fail, and the ties east of tile 5 would fail at up to 992 um.
     - moderate
     - The derivative takes release 1.5's reach and list of the ties east of tile 5, with its own group count.
     - ``make check-spares VARIANT=16k``: 50 groups, 227 um at worst; without the list the ties fail
   * - Q5
     - The timing table set the top's own slacks of the tile-5 chains beside release 1.4's flat ones; on the flat measure the chains lost 0.76 and 0.47 ns, and the top's share of the request chain is about 1.16 ns against its 1.0 ns.
     - moderate
     - The plan quotes the flat slacks and lists the top's share as over its budget; the tile is unchanged and its request leaves tile 0 about 1.6 ns ahead of its budget.
     - flat timing in ``make check-levels VARIANT=16k``
   * - Q6
     - Banks 6 and 7 stand 1.39 to 1.81 mm from tile 0, not 1.25 to 1.67 mm.
     - minor
     - Corrected.
     - ``build/kieserite_16k/final.def``
   * - Q7
     - The single SRAM's channel holds 12 rows outside the SRAM's halo, not 15.
     - minor
     - Corrected.
     - ``build/kieserite_16k/final.def``
   * - Q8
     - Hold at the SRAM inputs is tight at the fast corner (+0.09 to +0.10 ns), and the two SRAMs of a pair share their input nets on different leaves, which the plan did not name.
     - moderate
     - Named among the risks; the copy of the leaf buffer stands on the shared leaf's parent net, so both SRAMs of a pair are clocked at the same depth.
     - sign-off's slack check at the fast corner
   * - Q9
     - The power and IR-drop figures of the plan were estimates, although routed layouts existed.
     - moderate
     - Measured by sign-off's power and ir checks and given in the record.
     - sign-off's power and ir checks on ``kieserite_16k``
   * - Q10
     - The plan cited runs that the repository did not record, and the scripts had moved past the run that it quoted.
     - moderate
     - The runs are recorded in ``runs/release_1_6.rst``, and the plan quotes the last run, whose scripts are committed.
     - the release run, which rebuilds the layout from the committed scripts
   * - Q11
     - The routing cost of three columns was not named: 125 of the 347 grid edges over their adjusted capacity lay in the 60 um gap between the west and middle columns.
     - minor
     - Named among the risks; the router's report is read on every run.
     - the router's congestion report, with no overflow
   * - Q12
     - The risk table named the wrong stages: the worst request path in F4 was the middle column's, and the context read (+0.050 ns) and the SRAM read stage (+0.18 ns) were missing.
     - minor
     - Each stage is listed with its next step.
     - the stage table of ``runs/release_1_6.rst``
   * - Q13
     - The enable assertion computes the page from the same signals as the logic it checks, so it cannot see a wrong page choice, and it had not been seen to fail.
     - minor
     - A wrong page choice changes the data, which the bench's page tests check word by word; a fault that enables an idle page's SRAM without changing any output must fail the bench through the assertion.
     - sign-off's faults check with ``sram_enable_idle_page``; bench runs ``lsu,pages`` and ``kernels,pingpong``
   * - Q14
     - The derivative's 4.52:1 was not stated beside its other departures.
     - minor
     - Stated in the plan, the release notes and the integration notes.
     - ``runs/release_1_6.rst``, ``doc/integration.rst``

The second reviewer of the 16 KB derivative also found sound: the outline (6,572,684 um2, 1,205.82 um high, 4.52:1), the column, west-region and strip arithmetic, the utilization at placement and after routing, the SRAMs' orientations against their LEF, the pins within the west third, the clock leaves within the fanout limit, flat timing at both corners on F4, the hold-buffer count, the chain lengths and the page logic of the RTL. It did not rerun the per-bank slacks, and it did not check power, IR drop, DRC, LVS, antennas, the bench, scan shift, equivalence, the hashes of releases 1.4 and 1.5 or CI's time, which the release run and CI cover.

Kernel reuse
------------

The plan for kernel reuse and the pipelined loader (release 1.7) was reviewed before the design work by a reviewer with no part in it, who read the requirements, the plan and its release 1.7 section against the specification, the kernel controller, loader, configuration and context bank RTL, release 1.4's tile RTL and release 1.6's records and bench (K1 to K5). A second reviewer with no part in the plan read ``runs/release_1_7.rst`` with the figures of trial placements G0 and G1, the changed RTL, the working bench and the trial layouts (W1 to W9). The specification in ``interface.rst`` and the plan in ``runs/release_1_7.rst`` carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Reuse keyed on the slot alone never hits in ping-pong: the recipe writes one kernel into both slots and alternates them, since a START of a queued or running slot is discarded with slot-busy, so every block reloads (about 7.2 multiplies per cycle against the goal of 9.0).
     - serious
     - A resident bit per slot; during a load of s the loader also reads s' at the same address and compares the words, and s' becomes resident where every word matched and s' stayed loaded through the load. A comparison read that yields to a CTX_WRITE counts as a mismatch.
     - bench runs ``kernels,pingpong,alternate`` (``pingpong_mul_per_cycle`` against the goal, two kernels in turn) and ``clash,resident`` (s' equal, one word apart, rewritten during the load, cut short, and a CTX_WRITE of the resident slot, each followed by a START checked word by word); ``make check-probe``; ``tests/unit/loader``; the model's resident tests
   * - K2
     - A resident START with a run length of 0 would load the counter with R - 1 and run about a million cycles, because the check for R = 0 sat only in the load state.
     - moderate
     - A resident START with R = 0 goes straight to the drain and the status packet.
     - bench run ``lsu,pages,resident_empty``, with the status time checked
   * - K3
     - The pipelined loader holds the chain every cycle of a load, and parameter beats had the lowest priority, so a PARAM_WRITE for the other slot and every packet behind it on ``s_axis`` would wait about 570 cycles.
     - moderate
     - Parameter beats go ahead of the loader's beats; they touch no tile's staging register.
     - bench run ``framing,page_status,resident_params``: parameters, contexts and the time to take the packets behind the PARAM_WRITE
   * - K4
     - The specification had no rule that a core reset must follow shift mode, so a resident bit left by scan data could skip a needed load.
     - minor
     - The specification and the integration notes state the rule.
     - the four-state runs ``core_reset,resident_reset`` and ``fabric_reset`` on the RTL and the routed netlist
   * - K5
     - About 200 flip-flops and under 1% of the top's cells understated the change; with a second pair register it is about 400 to 600 cells.
     - minor
     - Counted on the trial placements: the word-by-word refill needs no second pair register, 233 cells.
     - runs G0 and G1 of ``runs/release_1_7.rst``; sign-off's cell figures
   * - W1
     - The committed design JSON did not set ``KIESERITE_REUSE``, so sign-off's bench would have run the serial loader while the flow laid out the pipelined one.
     - serious
     - The JSON sets the choice for the design and the bench, committed with the bench.
     - sign-off's bench on ``kieserite_16k``, whose ping-pong run fails without reuse
   * - W2
     - The working bench expected a load of 583 cycles after the specification had moved to 579, and 21 of its checks failed.
     - serious
     - The bench takes 579 from the specification.
     - the five new bench tests
   * - W3
     - The power window holds two loads in release 1.6 (kernels A and B have equal contexts) and one in release 1.7, so it shrinks by 1,917 of 10,490 cycles, not about 670, and the plan's split of the power was wrong; the figure could come near 84.0 mW.
     - moderate
     - The plan gives the window and the split and lists power as a risk; it is measured on the routed trial and in the release run.
     - sign-off's power check on ``kieserite_16k``
   * - W4
     - Three one-line changes passed the bench: the resident update without the loaded term, the loader without the clear on a slot that is not loaded, and without the yield term.
     - moderate
     - A cycle-exact unit bench of the configuration, context banks, loader and kernel controller, which scans the cycle of each case.
     - ``tests/unit/loader`` in ``make check-units``
   * - W5
     - How release 1.6 is rebuilt and where its hand-off views go was undefined; the derivative's rebuilt views still named ``release/v1.6``.
     - moderate
     - Release 1.6 is rebuilt from its commit; release 1.7's views go to ``release/v1.7`` and the sign-off configuration holds them.
     - a clone of ``0ff66b7`` rebuilt the 16 KB top to ``release/v1.6/kieserite_16k/routed.sha256``; sign-off's rebuilt check
   * - W6
     - The plan stated that release 1.4's synthesized top keeps its hash without a run of it.
     - minor
     - Synthesized after the change and compared.
     - ``make check-release-1-4`` in CI and ``make signoff``
   * - W7
     - The integration notes lacked the core reset after shift mode.
     - minor
     - Added to the scan section of the integration notes.
     - ``doc/integration.rst``
   * - W8
     - The plan cited finding K5 and the 400 to 600 cells, which no file held.
     - minor
     - This table holds K1 to K5.
     - this table
   * - W9
     - The risk of feeder-wait checks was already retired by a bench run on the new RTL.
     - minor
     - The risk table gives that run.
     - ``runs/release_1_7.rst``

The reviewers of kernel reuse also found sound: the word flags of the loader (a word released by a beat is one that the beat uses, so free and full never meet), reads that depend on registers only, the match bit one cycle ahead of the last beat, every event of the resident table in the RTL including a CTX_WRITE header in the cycle of completion, parameter beats that never touch a staging register and lead a resident START by at least 11 cycles, the cell, utilization and slack figures of G1 and the ping-pong arithmetic. They did not check routing, the clock tree, hold or scan.

The reviewer of release 1.4's timing plan also found sound: the port budgets against the constraints at both periods, the request and response chains, the neighbor split, the configuration chain's split, the multiplier's rounding bits and nonzero flag and the address generator's priority (both simulated against release 1.3's RTL with no mismatch), the later stages' slack with the bank registers moved, and the power estimate.

The reviewer of release 1.3 also found sound: the interrupt's timing in the RTL against the specification (the level register takes the registered numbers and flags, so a change at edge t shows at t + 1, and no logic lies between the level and the synchronizer), that no error can be set in the cycle of a CLEAR and that CLEAR and IRQ_ACK never share a cycle, the cone's function and its mapping, the patch's wiring, the fifteen touched nets, hold and setup of the changed input on the first stage run, and that the stage's route check fails on a short between a branch and a held wire.

The reviewer of release 1.2 also found sound: the power-by-class and register tables (both reproduced), the idle bits (the parameters are written in 0.01% of the FIR run's cycles, the chain's staging in 0.65%, each FIFO entry in at most a sixteenth), the gate's own cost (about 2.2 uW at the typical corner), ``scan_en`` on the inferred gates for shift, capture and the proofs, no synchronizer with an enable, the FIFO's enables in its own write domain, and the size of the reset trees against recovery (about 3.1 ns available at the slow corner). Enable setup at the gates, fast-corner hold with the new branches and shift-mode hold between gated and free branches were left to the runs.

The review also worked through these items and found them sound: load-to-use of 5 cycles for every tile with the SRAM's 5.19 ns clock-to-output at the slow corner, the slot shifting and requester numbering, the start countdown, Q15 rounding and the -1 x -1 saturation, 480 context words per kernel within two banks, four 17-bit links per tile edge, edge pin counts against the Metal3 tracks, straight 20 um channel crossings, the crossbar and multiplier stages, the 1.5% plus 1.5% IR-drop split, and hold buffers against the SRAM hold times (tight, near 2%).

In the FIR schedule the windows that end before the first sample arrives produce outputs for negative indices. The schedule writes them to a guard area in front of the output array, and the reference model checks that no store lands outside the output array and its guard area.
