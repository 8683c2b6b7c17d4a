Verification
============

The design is verified at three levels: a reference model of the specification, unit benches for each part of the RTL, and a self-checking top-level testbench that drives the accelerator only through its ports. Sign-off runs the top-level testbench on the RTL and on both netlists, measures its coverage and plants mutants in the RTL to see that the bench catches them.

Reference model
---------------

``model/kieserite_model.py`` is a cycle model of the PEs, the tiles, the crossbar and banks, the feeders and the configuration packets, written from ``interface.rst``. ``model/fir.py`` builds the 12-tap FIR schedule of the plan and runs it on the model cycle by cycle. It checks every output against a direct FIR, shows 12 multiplies and 12 ALU operations per cycle in the steady state, and fails on any bank conflict or request slot used twice in a cycle. ``model/make_fir_cases.py`` writes the testbench's FIR cases into ``tests/cases/fir`` from that run, and ``model/test_model.py`` holds the model to the specification's own figures (Q15 corners, saturation, loop-nest sequences, address patterns, the context bank layout, load timing and conflicts).

In the FIR schedule all twelve accumulation windows end in the same cycle, because every PE's down counter starts at zero. The outputs are therefore copied into the register files and stored over eight context entries, which keeps every load-store unit to one access per cycle. Windows that end before the first sample arrives produce outputs for negative indices, which the schedule writes to a guard area in front of the output array.

Unit benches
------------

Each bench in ``tests/unit`` checks one part of the RTL against hand-worked values and a small model of its own, and each was seen to fail on deliberately broken copies of the RTL.

.. list-table::
   :header-rows: 1

   * - Bench
     - Scope
   * - ``pe``
     - every ALU and multiply operation, predicates, register file, route register, links and loop-nest operations, then 40,000 random cycles against an integer model
   * - ``tile``
     - six chained tiles: configuration chain, context store, start and stop at one edge, request timing and the slot shift, load data timing, per-slot parameters, links, with one and two PE rows
   * - ``memory``
     - crossbar, banks, load timing from every tile, halfword stores, conflicts and feeder waits, ingress and egress patterns under back-pressure
   * - ``top``
     - the asynchronous FIFO under resets of either side in mid-traffic, the stream sides (first-word marks, abort word, discard after a fabric reset), and the packet parser, configuration, loader and kernel controller

``make check-units`` runs them all. ``tests/unit/memory_count`` checks the dropped-request count of release 1.1 on the patched memory (``make check-units-eco``). It drives the request registers, CLEAR and the feeder requests directly and compares the count and both flags in every cycle with its own model: five and eleven drops in a cycle, clashes with valid and false stores, feeder waits, CLEAR in a cycle with drops, after drops and without drops, the sums 245 + 11, 250 + 11 and 255 + 1, core reset with drops in flight, and 5,500 cycles of random traffic. It fails on a CLEAR without its delay, on a saturation compare that is off by one, on a count without its register stage and on a CLEAR that loses the drops of its own cycle.

Top-level testbench
-------------------

``tb/kieserite_tb.sv`` programs kernels with configuration packets on ``s_axis``, fills and reads the local memory through the feeders, and checks every packet that comes back on ``m_axis``. Its expected values come from the specification: ``tb/kieserite_tb_pkg.sv`` holds context-word and packet encoders and a cycle model of the array, the crossbar and the load-store pipeline, and for every completed kernel the bench compares each word that it reads back. The core clock runs at the period given by ``+period_ns`` and the fabric clock at 10.0 ns, with its edges off the core clock grid.

Each run is selected with ``+test=NAME``. A run passes when its last line is ``BENCH PASS``. Every mismatch prints a ``BENCH FAIL`` line with the run, the core and fabric cycle, and the expected and seen values. A run that has made no check fails, and a watchdog ends a run that hangs. All eleven runs take about 8 s in Verilator.

The ``alu``, ``pred`` and ``loops`` runs give every PE the same or a per-PE varied context, so that each operation runs in all twelve PEs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Loads the two FIR kernels of ``tests/cases/fir/`` (A in slot 0, 240 cycles, and B in slot 1, 960 cycles, queued behind A), waits for both completions and ``irq_done``, reads both regions back and compares them word by word with ``expected_a.hex`` and ``expected_b.hex``. It then computes the direct FIR from ``taps.hex`` and ``samples.hex`` and checks every output that the map files place. It prints ``FIGURE fir_mul_per_cycle``, ``FIGURE fir_alu_per_cycle`` (12 (K2 - K1) / (N2 - N1), from the matching outputs K and the run lengths N) and ``FIGURE cycles``. A missing or unreadable file fails the run.
   * - ``alu``
     - Known answers of the bench arithmetic, then 170 ALU cases and 48 multiply cases in all twelve PEs. The ALU cases cover saturation, shift, compare and select corners, unsigned against signed order, borrows and carries across the adder groups, no-op and reserved codes, false predicates, the predicate bit of ``min`` and ``max`` results that are zero or hold bit 8 alone, and every bit of the immediate predicate of both operands and of the route register, including ``sel`` picking an immediate of zero. The multiply cases cover Q15 and integer products, rounding, 0x8000 x 0x8000 saturation and predicates. Each PE runs eight cases per kernel from a list rotated by three per PE, so every PE runs every case. The store predicate alternates between constant 1 and the result's predicate bit, so across the PEs both the word and the predicate bit of every case are checked. Each row then multiplies in every cycle, and both rows read every operand source and link direction, once with identifiers and once with their complements. Row 0 of every tile then stores from each register file entry, the immediate, its ALU, multiply and route registers and the load data, each holding a different word. Finally every PE holds a different word in each of its three registers, and both rows send the ALU, multiply and route registers and the zero code over each of the W, E, V, DW and DE links in turn. Row 0 stores what arrives on its own links, with and without the link's predicate bit as the store predicate, and row 1 takes the rest in as ALU operand b or into its route register and passes it on over V. These kernels also run with every word complemented (44 kernels in all).
   * - ``pred``
     - Every ALU and multiply predicate source with and without the invert bit in both rows of every tile, and every store predicate source. Each list starts once at entry 0 and once at entry 9, so every context entry holds both values of each invert bit. Every PE captures a second identifier at entry 7, so route and link predicates take both values. It also checks the constant-0 no-op, an if-converted branch merged by ``sel``, ``mov`` copying the predicate bit and register file writes gated by the ALU predicate, in both rows, and predicated stores that write nothing while their address generator steps on. Then ``sel`` picks operands that have no predicate bit of their own, as operand a and as operand b, and the result is stored under its predicate bit: in row 0 load data holding zero or each single bit (from a table that the feeder writes first), and in both rows an immediate of zero and of 0x0100, the load data of row 1 and sources 0 and 15. Every tile runs every case (18 kernels).
   * - ``loops``
     - ``iter``, ``racc`` and ``leap`` in every cycle (II = 1) in each row, with wrap, saturation, a rho of 0 and a predicated leaping index, and a second start of the same kernel that must restart D and F. At II = 2 both PEs of every tile run a loop-nest operation, and six kernels in alternating slots move each operation through every PE, so every PE runs ``iter``, ``racc`` and ``leap`` from both slots. Wraps, saturation, a rho of 0 and a leap predicated on a partner whose sum crosses zero are spread over the PEs, and the omegas of tile 1 have bit 8 clear. At II = 16 every PE runs one operation per iteration for a run length that is not a multiple of II, with an omega that has bit 8 set in tile 1, and every tile loads along a three-level pattern. Loads and stores use three-level address patterns with negative strides.
   * - ``lsu``
     - Loads and stores from every tile, load-to-use of exactly 5 cycles (the use at t + 5 sees the new data, at t + 4 the previous one), a load right after a store in the same PE (returns zero and sets the clash flag), a store followed by a load two cycles later from the same and from another tile, and the load data source in both rows.
   * - ``conflict``
     - A tile-tile conflict on one bank (conflict flag, bank and requester of the first drop, lower tile served, dropped load returns zero, dropped store writes nothing), a store against a load of another tile, CLEAR, a second conflict after CLEAR, and ingress feeder writes that wait while tile 0 loads the same bank in every cycle (wait counter above zero, no data lost, no conflict flag, loads unchanged).
   * - ``clash``
     - A store at cycle 2 and a load at cycle 3 of tile 3, framed by loads at cycles 0 and 4 whose data the PE stores at cycles 7 to 9, so the stores show the first load's word, zero from the dropped load and the clashing store's word. The status packet must show the clash flag and tile 3, the read-back the store. The same clash behind a store with a false predicate in tile 5 (cycles 4 and 5) writes nothing and still sets the flag. Tiles 2 and 4 then clash in one cycle and tile 1 later in the same kernel, and tile 0 in the next kernel across the wrap from entry 3 to entry 0 at II 4, which must all leave tile 2 recorded until CLEAR. A last kernel loads two cycles after a store, in a store's own cycle and in another tile right after a store, and must leave the flag and the tile field zero.
   * - ``kernels``
     - START of an empty slot (not-loaded error), two kernels queued back to back with different II, run length and loop parameters, the second written while the first runs, writes and START to the running slot refused with the slot-busy error, completion numbers 1 and 2, ``irq_done`` held through IRQ_ACK 1 and released by IRQ_ACK 2, a third run of slot 0 that shows the refused writes had no effect, STATUS_REQ, and random back-pressure on ``m_axis``.
   * - ``framing``
     - A FEED_IN right behind a PARAM_WRITE, a truncated PARAM_WRITE, a KERNEL_SETUP without ``tlast`` followed by command-like words, bad command codes, a later ``tuser`` and unused header bits that must be ignored, parameter indices above 19, a data packet longer than its pattern followed by a configuration packet (discard counter 4), data with no pattern armed, a pattern ended early by ``tlast``, FEED_IN and FEED_OUT while the feeder is busy, a FEED_IN with its data and a FEED_OUT refused as busy while the egress feeder still sends a 1024-word packet (the packet must follow its own pattern), a FEED_OUT with a negative stride while the ingress pattern waits for its data, and a truncated CTX_WRITE that leaves its slot not loaded. A final kernel shows that no broken packet changed its parameters or run length.
   * - ``core_reset``
     - ``rst_n`` alone while ``m_axis`` offers the first word of an open packet under back-pressure (the word is kept, then the closing word ``0xFFFFFFFF`` with ``tuser`` and ``tlast``, then nothing until the release, no replay), while it offers the last word of a packet (no closing word), and in the middle of a CTX_WRITE whose payload looks like commands (tail discarded, framing error, slot not loaded). It checks ``s_axis_tready`` low at every fabric edge of the reset and for 8 to 16 edges after the release, a transfer at the first edge that ``tready`` allows, ``irq_done`` falling, the completion number restarting at 1, parameters cleared, and a kernel that runs from the context words the banks kept. Six short core resets (0.9 to 12.4 ns, some shorter than a cycle) then hit an egress packet under random back-pressure at different points. After each, ``s_axis_tready`` must fall and then rise 8 to 16 edges after the release, the packet must be whole or cut with a correct prefix and its closing word, nothing may follow, and a status request, a write and a read-back must work.
   * - ``fabric_reset``
     - ``fabric_rst_n`` alone while a 6000-cycle kernel runs, ``s_axis`` is inside a CTX_WRITE and ``m_axis`` is inside a feeder packet. The kernel completes with correct results, the cut CTX_WRITE leaves its slot not loaded, ``m_axis`` resumes with a whole packet and never sends the tail of the cut one, ``s_axis_tready`` stays low for 8 to 16 edges and the waiting word goes at the first edge it allows. A second fabric reset while a completion is pending takes ``irq_done`` low, after which it returns. Three pairs of short fabric resets, 3 to 11 fabric cycles apart, are each followed by a status request, a write and a read-back.

Every run also checks, at each fabric edge after reset, that ``m_axis_tvalid``, ``s_axis_tready`` and ``irq_done`` are known, that ``m_axis`` keeps an offered word unchanged until it is taken (except in fabric reset), that a status packet has three words with ``tuser`` set on each, and that no packet arrives that the run did not ask for.

The ``workload`` run is the sustained run: it gives sign-off the activity for power and the figures ``bench_fir_mul_per_cycle`` and ``bench_fir_alu_per_cycle``.

Release 1.1
-----------

The testbench of release 1.1 is the release 1.0 bench with ``eco/tb.patch`` applied, which make writes to ``build/eco/src/tb``. The patch adds the dropped-request count to the bench's model and to every comparison of status word 1, so all eleven runs of release 1.0 also check the count, and it adds one run. The twelve runs take about 7 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``drops``
     - One kernel with six tiles on one bank in a cycle (5 drops), three tiles clashing in a cycle, all six clashing while five of their stores lose (11), a load against two stores on one bank and a clash behind a false store (22 drops), then a second run without CLEAR (44). The count is compared with the model after every completion and STATUS_REQ. A kernel of 5 drops a cycle then saturates it at 255, where it stays through 300 more drops, through exactly one drop at 255 and through a sum of exactly 256 (245 + 11). CLEAR takes it to 0, and drops after it count from 0. Core reset in the middle of a dropping kernel clears both flags, their fields and the count, read by a STATUS_REQ in the first cycle after the reset ends. Two tile requests dropped in the same first cycle, after CLEAR and after core reset, record the lower tile and count both. A fabric reset keeps the count.

The bench cannot place a CLEAR on a given core cycle, so the cycle in which a drop is counted and the cycle in which CLEAR acts on the count are checked by ``tests/unit/memory_count`` alone (design review R20). In the first cycle after a core reset no slot is loaded, so the request in that cycle is a STATUS_REQ, and the first tile request follows in cycle 0 of the next kernel.

Release 1.2
-----------

Release 1.2 folds release 1.1's patches into ``rtl/`` and ``tb/``, so the testbench in ``tb/`` is release 1.1's, with its twelve runs, and ``signoff lock`` holds it to the locked copy. Release 1.2 must behave as release 1.1 at every port in every cycle, and its RTL changes only how the FIFO entries and the configuration parameters are clocked. Three checks hold it to that:

- ``make equiv-release`` proves each routed netlist equal to release 1.1's RTL (release 1.1's commit with its patch), with ``scan_en`` and ``test_mode`` held low. A copy of the tile's netlist with one NAND2 made a NOR2 failed it (``NOT-EQUIVALENT``, exit 1).
- The unit benches run on the new RTL, the FIFO benches through the gated entries.
- The four-state reset runs ``core_reset`` and ``fabric_reset`` run on the routed netlists of both levels with the clock gates' cell model (``make check-xprop-netlist``), so a gate whose enable is unknown after a reset shows as unknown registers.

The project's new scripts were each seen to fail on a bad input. ``scripts/spare_cells.py`` as released failed on a DEF without spare cells, on a group whose mix was changed and on too few groups. An earlier version, with one tie cell a group, also failed on an input moved off its tie net, on an output put on a net, on a cell no longer held in place, on a DEF cut in half and on a missing file; those tests were not repeated on the released version. ``scripts/power_classes.py`` failed on an instance table that did not add up to the report's total and on a missing activity file. The flat timing script now passes over outputs on no net, the open outputs of the spare cells, and still fails on any other driver without parasitics.

Release 1.3
-----------

Release 1.3's testbench is release 1.2's with ``eco/tb.patch`` applied, which make writes to ``build/eco/src/tb``; ``tb/`` stays release 1.2's, which ``signoff lock`` holds. The patch does three things:

- It adds the run ``irq``. START of a slot never loaded raises ``irq_done`` with no completion; STATUS_REQ then shows the not-loaded flag, IRQ_ACK leaves the interrupt high and CLEAR lowers it. Each of the other four errors (framing, bad-command, slot-busy, feeder-busy) then raises it in turn. An error while a completion is unacknowledged is cleared once before and once after the acknowledge, and ``irq_done`` stays high until both are gone. Core reset lowers it, and a conflict or a clash alone does not raise it. An error sent between a STATUS_REQ and a CLEAR is lost, as ``interface.rst`` says (review R31), and after a fabric reset with an error set ``irq_done`` comes back at the fourth ``fabric_clk`` edge after the release. The rise after each error is checked against a window that the ports allow (below).
- It checks ``irq_done`` against the state that every status answer reports, in every run, except while a kernel may still complete.
- It lets ``+test`` take a list of runs, run one after another in one simulation, each after its own power-on reset. Sign-off takes at most twelve runs, and the ECO's configuration lists ``+test=drops,irq`` as its twelfth. Three expectations of release 1.2's runs changed with the specification: in ``kernels`` ``irq_done`` is high after START of an empty slot and IRQ_ACK 2 leaves it high, and in ``fabric_reset`` it falls only after CLEAR.

Sign-off's design check refuses a bench that reaches inside the design, so the rise of ``irq_done`` is timed at the ports only. Its lower bound is the earliest cycle in which the command can act, and the rise was seen exactly there (50 ns, 40 ns for FEED_IN); its upper bound comes from the answer to a STATUS_REQ sent right behind the command and leaves about 50 ns. A third synchronizer stage or one more ``clk`` of level delay would therefore not be caught.

Release 1.2's own configuration had left the ``drops`` run of release 1.1 out of ``design.json``, so release 1.2's sign-off ran eleven runs, not the twelve that its README gave. The run is back in ``design.json`` and passes on release 1.2's RTL.

Mutants that leave each flag out of the interrupt are faults of the ECO's configuration (``tests/cases/faults/irq_without_*.patch``), and each fails a bench run: the framing flag in ``framing``, ``core_reset`` and ``irq``, the not-loaded flag in ``kernels``, ``fabric_reset`` and ``irq``, the others in ``irq``. RTL with release 1.2's interrupt fails five runs. The model's new tests failed on a model with release 1.2's rule, with a flag left out, with no delay of the level, with IRQ_ACK clearing the flags, and with a conflict or a clash raising the interrupt.

The routed ECO top is checked as release 1.2's: gate-level runs of every bench run on the ECO netlist (sign-off's gatesim), the four-state reset runs with the patched bench (``make check-xprop-eco``), the scan shift through all seven chains (``make check-scan-eco``) and the equivalence with the patched RTL (``make equiv-eco``). ``make equiv-release-eco`` proves the ECO netlist equal to release 1.2's RTL in mission mode with the level register's next state cut to a new input on both sides (``eco/proof/irq_level_cut.patch`` on a copy of the RTL, ``scripts/cut_register_input.py`` on a copy of the netlist), so nothing but that next state differs. The cut netlist with one NAND2 made a NOR2 failed it.

Release 1.4
-----------

Release 1.4 folds release 1.3's patches into ``rtl/`` and ``tb/``, so the testbench in ``tb/`` is release 1.3's, with its twelve runs (the twelfth being ``+test=drops,irq``), and ``signoff lock`` holds it to the locked copy. The RTL changes for speed alone, so three checks hold release 1.4 to release 1.3:

- ``make equiv-release`` proves each routed netlist equal to release 1.3's RTL (commit ``64ca679`` with its patch) with ``scan_en`` and ``test_mode`` held low. The multiplier's stage registers now hold the rounding half, so no relation between single registers holds from any power-up, and the tile's proof starts from two cycles of reset; without it the search ended without an answer after 422 s. A copy of the tile's netlist with one NAND2 made a NOR2 failed the proof from reset (``NOT-EQUIVALENT``, exit 1).
- The faults that leave a flag out of the interrupt move from the ECO's configuration to the top's, each still failing a bench run.
- The reviewer of the timing plan simulated the new multiplier against release 1.3's (400,000 vectors, both operations) and the new address generator (300,000 random cycles with restarts and wraps), with no mismatch; those simulations are not part of the repository.

Sign-off draws its mutants from the RTL, so the changed multiplier and address generator draw a new set. Four survive in the tile (13, 101 and 104: the running parameter set loaded in other cycles than the START beat's; 94: the stop countdown without a reset) and five at the top (27 and 29: a synchronizer stage without its reset; 96: the egress feeder's base register loaded while it is not armed; 99: the tile's start event without a reset; 21: bit 9 of a store pattern's third-level count in tile 3 stuck at 0). The first eight are of the kinds listed below. Mutant 21 is new: since it survives, no run reaches a compare of the third level in which bit 9 of the count decides, which a count of 512 or more would need; the bench's counts were not read to confirm this. The bench is release 1.3's frozen bench, so the test that would catch it is left for a release whose bench may change.

``scripts/path_classes.py`` fails on a line that it cannot read and on any path that no class takes; it stopped on 167 paths of the tile before the clock-gate, scan-port and other classes were added. The skew script's budget items (0.1 ns adjacent, 0.3 ns total) use the same comparison as its limit items but were not seen to fail on a layout, since no layout of release 1.4 exceeded them.

Release 1.5
-----------

The low-profile derivative has release 1.4's RTL and testbench, so its function is verified by the same bench on the RTL, and sign-off's configurations of ``kieserite_tile_h900`` and ``kieserite_h900`` run it again with their own layouts: the bench, coverage and mutants on the RTL (the same mutants survive as in release 1.4, since they are drawn from the same RTL), the gate-level runs on the synthesized and routed netlists of the derivative, and the equivalence of each derivative routed netlist with its synthesized netlist. The project's own checks run on the derivative as on release 1.4 (``make signoff-design VARIANT=h900``): the proof of each routed netlist against the RTL, scan shift through every chain, the four-state reset runs on the routed netlists, flat timing with six extracted tiles at both corners, skew, hold-buffer area, channel routes, current density, the stricter antenna deck, the floorplan check and the spare-cell check.

Four checks are new or wider, and each was run once on a bad input (``runs/release_1_5.rst``, Checks seen to fail): the floorplan check reads the outline goals of each level's limits and failed on the derivative top raised by 1 um; the pin check compares names, order and edges without offsets, with every east-west pair of the tile at one offset, and failed on a swapped pair; the spare-cell check holds every cell of the derivative to 250 um of a group and lists only ties that feed tile 5's own pins, and failed on run H7's top; ``make check-release-1-4`` compares release 1.4's routed DEF and netlist of both levels with their recorded hashes, and failed on a changed hash. The skew script's budget items, which no layout of release 1.4 exceeded, failed on the derivative's runs H2 and H7 (0.353 and 0.367 ns over all registers) and, for the adjacent tiles, on release 1.4's flat top with tile 3's clock delayed 0.224 ns in a copy of its SPEF.

Release 1.6
-----------

The 16 KB derivative's function was specified first (``interface.rst``, Two pages of local memory) and modelled in ``model/kieserite_model.py`` with a page count, whose seven new tests failed with the page offset broken and with the interlock left out. The testbench, written from the specification by someone other than the RTL's author, reads the page count from the bench define ``KIESERITE_PAGES``. Release 1.4's twelve runs keep every check and pass on release 1.4's design, on the low-profile derivative and on the 16 KB derivative with the page bits at 0. The derivative's own twelve runs (``designs/kieserite_16k.json``) add these tests to them:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - What it checks
   * - ``lsu,pages``
     - ``pages``
     - copies with load page 0 and store page 1 and the reverse, both pages read back after each; tile loads and stores that wrap across halfword 4,095 and 0 in page 1, and FEED_OUT patterns that wrap across word 2,047 and 0 in both pages
   * - ``conflict,page_conflict``
     - ``page_conflict``
     - a store of page 1 and a load of page 0 on one bank in one cycle (dropped and flagged with its bank and requester), and an ingress write of page 1 that waits behind a tile load of page 0 on the same bank
   * - ``kernels,pingpong``
     - ``pingpong``
     - four FIR blocks of 960 samples with slot and page alternating and every START queued ahead, FEED_IN and FEED_OUT on the other page while a kernel runs, every word read back checked against the model and all 941 outputs of each block against the direct FIR; prints ``pingpong_mul_per_cycle``
   * - ``framing,page_status``
     - ``page_status``
     - the pages of every completion's status for all four page pairs, 0 in answers to STATUS_REQ, and a refused FEED_IN or FEED_OUT that keeps the armed pattern and page
   * - ``core_reset,pingpong_core_reset``, ``fabric_reset,pingpong_fabric_reset``
     - ``pingpong_core_reset``, ``pingpong_fabric_reset``
     - a reset of one domain while a kernel runs on page 0, page 1 drains and a START for page 1 is queued: the cut packet, the status after the reset, both slots run again, and the data written before the reset
   * - ``drops,irq,interlock``
     - ``interlock``
     - a START with store page 1 queued behind a FEED_OUT of page 1 with ``m_axis`` stalled: ``irq_done`` stays low for 1,500 fabric cycles, every drained word equals the data before the kernel, and the kernel's stores follow; a START with store page 0 completes while ``m_axis`` is still stalled

The memory's assertions hold every SRAM enable to a granted request of its page and bank in every run. They compute the page from the same decode as the logic, so a wrong page choice is left to the page tests, which see it in the data; the fault ``tests/cases/faults/sram_enable_idle_page.patch``, which enables an idle page's SRAM and changes no output, fails the bench through them. The ``lsu`` run also stores along a three-level pattern whose outer count has bit 9, 10 or 11 set, which catches a stuck count bit in a tile's address generator (mutant 21 of both designs).

The project's own checks run on the derivative's routed top as on release 1.4's (``make signoff-design VARIANT=16k``): the proof of the routed netlist against the two-page RTL, scan shift through every chain, the four-state reset runs on the routed netlist and on the RTL with two pages, flat timing with six extracted tiles at both corners, skew, hold-buffer area, channel routes, current density, the stricter antenna deck, the floorplan check with the west region held to 62% and the spare-cell check. ``make check-release`` also compares the 8 KB top's synthesized netlist with its recorded hash, which failed on a netlist with one cell changed.

Release 1.7
-----------

Release 1.7 changes the top's RTL of all three designs in two places, and the tests for each were seen to fail on the unmended RTL first (``runs/release_1_7.rst``, Mends in the top):

- The test ``ctx_cut_header``, in the framing run of both designs, sends a one-word CTX_WRITE of a loaded slot with ``tuser`` and ``tlast``, a START of that slot and a STATUS_REQ. It expects the framing and not-loaded errors and no completion, and then a rewrite of the slot whose START loads it again. On the unmended RTL it failed 11 of 421 checks in both designs.
- ``scripts/reset_assertion.tcl`` (``make check-reset``, ``make check-reset-netlist``) times every path from ``rst_n`` through the flops' clear arcs in mission mode and fails on any register, SRAM, tile or port pin that the fall of ``rst_n`` reaches between clock edges, apart from the synchronizers' own stages. It failed on the unmended 8 KB top (5,727 pins, 772 of them SRAM pins) and 16 KB top (6,669 pins), and passes on the mended synthesized and routed netlists of the three tops. It does not time what the synchronizer's own tree does to the SRAM pins after the entry edge; release 1.8's check does.

The bench's core reset checks follow the new bounds: ``s_axis_tready`` low at every ``fabric_clk`` edge from the fifth after the fall of ``rst_n`` to the release, high again 8 to 16 cycles after the release at the pin, and ``irq_done`` falling on the second ``fabric_clk`` edge after the core domain enters reset. A core reset placed just after a ``clk`` edge and up to 1.8 ns before a ``fabric_clk`` edge reaches the fifth edge exactly, and the data words written before it are read back after it. With one more synchronizer stage in a copy of the RTL the ``drops,irq`` run failed; with two more, ``core_reset`` failed. The fabric reset is checked from the first ``fabric_clk`` edge after its fall.

In the 16 KB design, kernel reuse adds these tests to the derivative's twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - What it checks
   * - ``clash,resident``
     - ``resident``
     - a START of a slot whose contexts equal the tiles', one word apart, rewritten during the load, cut short, and after a CTX_WRITE of the resident slot, each START's results checked word by word against the model and its time against the cycle table
   * - ``lsu,pages,resident_empty``
     - ``resident_empty``
     - START of slots whose contexts were never written into the tiles, which must load
   * - ``framing,page_status,resident_params,ctx_cut_header``
     - ``resident_params``
     - PARAM_WRITE, FEED_IN and data words sent around a START, with the parameter beats ahead of the loader's
   * - ``kernels,pingpong,alternate``
     - ``alternate``
     - two kernels in turn in both slots, with the load time taken from the means of two resident and four loading STARTs
   * - ``core_reset,pingpong_core_reset,resident_reset``
     - ``resident_reset``
     - resident slots through a core reset and through a fabric reset in the middle of a CTX_WRITE: after a core reset no slot is resident

Sign-off's design check refuses a bench that reaches inside the design, so ``make check-probe`` runs every run of the derivative's bench again in four states with the bench define ``KIESERITE_PROBE``, which compares each tile's context store with the slot's words at every START that skipped its load. It failed on the fault ``tests/cases/faults/resident_kept_on_ctx_write.patch``, a [[fault]] of the derivative's configuration. The unit bench ``tests/unit/loader`` checks the pipelined loader cycle by cycle against a model of its own, and failed on six broken copies of it.

The proof of the 16 KB top's routed netlist against its RTL ends without an answer, because the pipelined loader reads its word flags with an index that could pass their end (x in the RTL, any value in the netlist). Sign-off's proof of the routed netlist against the synthesized one, the gate-level bench runs on both netlists and the four-state runs pass (``runs/release_1_7.rst``, Equivalence of the 16 KB top).

Sign-off's mutant runs keep ``kieserite_reset_sync`` as written: with a mutant's gate on the clear net of the fabric synchronizer, the flattened RTL that those runs simulate applied the clears behind it a clock edge late even with no mutant on, so the unmutated fabric reset checks failed.

Release 1.8
-----------

Release 1.8 holds the SRAMs idle through a core reset in all three designs (``runs/release_1_8.rst``). The check is a timing check, since a zero-delay simulation cannot show when a clear reaches an SRAM pin:

- ``scripts/sram_reset_timing.tcl`` (``make check-sram-reset``, in CI for the three designs and in ``make signoff-design``) loads the routed top flat with its six extracted tiles and the mission mode's constraints, one corner a session, enables the flops' clear arcs and times every path from each core reset synchronizer's last stage into each SRAM input. It judges hold at the entry edge, setup at the next edge with the SRAM run register held at its reset value by case analysis (and fails unless that holds ``A_MEN`` of every SRAM at 0), and setup at the edge after that with every enable live. On release 1.7's three routed tops, taken from that release run's build, setup at the next edge failed at the slow corner: 336 of 772 SRAM pins (worst -1.426 ns) in ``kieserite``, 276 of 772 (-1.322 ns) in ``kieserite_h900`` and 1,164 of 1,372 (-1.706 ns) in ``kieserite_16k``. It passes on release 1.8's three tops at both corners.

The bench is unchanged: in a zero-delay simulation the clears take effect at the entry edge itself, so the SRAMs saw no request after it in release 1.7 either.

``scripts/reset_assertion.tcl`` took the kit's delay gates (``sg13g2_dlygate*``) for latches, so a hold buffer that the flow put between two stages of a tile's reset synchronizer in the low-profile top made it fail a correct netlist. Delay gates now count as logic; the same netlist with one request register's clear moved onto the core synchronizer's first stage fails with 18 pins reached.

Release 1.9
-----------

Release 1.9 holds the output FIFO's push low through a core reset in all three designs (``runs/release_1_9.rst``):

- ``scripts/sram_reset_timing.tcl`` also times the reset's clears into the ``GATE`` pins of the 80 clock gates of ``u_fifo_out``'s entries, with the same three judgements as for the SRAM pins. It fails if it finds other than 80 such gates, or if no clear reaches them. At the edge after entry it reports how many gate enables the run register holds at 0, and times the others live. The paths are topological: a clear is timed into a register whether or not the register already holds its reset value. On release 1.8's three routed tops, rebuilt to their ``release/v1.8`` hashes, setup at the edge after entry failed at the slow corner with none of the 80 enables held: 57 of 80 gate enables (worst -0.733 ns) in ``kieserite``, 32 of 80 (-0.580 ns) in ``kieserite_h900`` and 49 of 80 (-0.740 ns) in ``kieserite_16k``; the fast corner passed. On release 1.9's three tops the register holds all 80 enables at 0 and the check passes at both corners.
- The FIFO's unit bench (``tests/unit/top/tb_async_fifo.sv``) drives the core side through ``kieserite_core_reset_sync`` with its run register, as the top does, and holds the egress side's ``wr_store_run`` low alone, out of reset, 20 times in mid-traffic; a word taken while it is low is an error. With the hold taken out of ``wr_ready`` the bench fails with 66 errors.

At the top, in mission mode, the run register is low exactly while the core reset tree is, so a zero-delay simulation of the whole design cannot tell the hold from its absence: a mutant that removes it from ``wr_ready`` is equivalent there, and only the unit bench and the timing check see it. The ingress FIFO's write side is in the fabric domain, whose reset is asserted asynchronously; its gate enables are not timed against the fabric reset, and no check covers them (``README.rst``, Open).

What the runs leave unchecked
-----------------------------

Sign-off's mutation check draws a few faults that no run catches, because no port shows them:

- a lost reset on the start event of a tile or on a first or second synchronizer stage, which takes the reset value from its input at the first clock edge of any reset (mutants 27 and 99 of release 1.7's and release 1.9's draws in the 8 KB designs, 27 and 101 in the 16 KB design; in release 1.9's 16 KB draw also mutant 29, the first stage of the output FIFO's read-pointer synchronizer, whose old value the link handshake flushes before any push),
- the egress feeder's base register loaded while it is not armed, which matters only when a finished pattern returns to its base, and a feeder stops there (mutant 96, 98 in the 16 KB design); no header can be taken in the cycle before the arm, so the base it holds is always the armed one,
- the tile's running parameter set loaded in other cycles than the START beat's: the parameters of a queued or running slot cannot be written, so the copy holds the same values from the cycle after the START beat on, before the kernel starts,
- the tile's stop countdown without a reset, which the first START or STOP beat loads before it is used.

Release 1.0's bench avoids two tile requests dropped in the same first cycle, and it does not check that core reset clears the clash flag; the ``drops`` run of release 1.1 checks both. Sign-off's mutants on the patched RTL leave three alive, of the kinds above: a second synchronizer stage without its reset, the egress feeder's base register loaded while it is not armed, and the tile's start event without its reset. Scan ports are held at zero in every run; the scan chains are checked by ``scripts/scan_shift`` on the routed netlists.

The four-state runs ``core_reset`` and ``fabric_reset`` on the routed netlists (``make check-xprop-eco``) do not show a flop without a reset as unknown when its input is known within a few cycles: with the reset taken off both stages of the interrupt synchronizer, ``core_reset`` still passed, since the bench reads ``irq_done`` only after 8 fabric cycles, and ``fabric_reset`` failed on its value rather than as an unknown.
