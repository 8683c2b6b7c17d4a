Release 1.7: two mends in the top, and kernel reuse in the 16 KB derivative
===========================================================================

Release 1.7 lays out the top of all three designs again: release 1.4's ``kieserite``, the low-profile ``kieserite_h900`` and the 16 KB ``kieserite_16k``. Their RTL carries two mends, one in the configuration path and one in the core reset, and the 16 KB top also carries kernel reuse and the pipelined loader (``KIESERITE_REUSE``, Plan below). The tiles' RTL, netlists, routed layouts and views are release 1.4's and release 1.5's, unchanged, and rebuild to their recorded hashes.

Mends in the top
----------------

A CTX_WRITE cut at its header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTX_WRITE whose header came with ``tlast`` (a one-word packet) raised the framing error in the packet parser and was never passed on, so the configuration unit did not see the header that marks the slot not loaded (and, in the 16 KB design, not resident). A START of that slot then ran the slot's old kernel and completed, where the specification discards it with the not-loaded error. A cut after one or more payload words was already handled, because its header had been passed on.

The parser now passes such a header on together with ``cmd_abort``, and the configuration unit takes a header that comes with an abort as a rejected packet. Only CTX_WRITE's header acts on its own. A header for a busy slot still leaves the slot as it is, since the loaded and resident bits change only for a slot that is not busy. The FEED headers' base and page registers change, as they did for a FEED packet cut after its header, but a feeder copies them only when it is armed, which a rejected packet never does.

The bench test ``ctx_cut_header`` (in the framing run of both designs) sends the reported case: a whole kernel in slot 0 and its completion, then ``0x10003064`` with ``tuser`` and ``tlast``, START 0 and STATUS_REQ. On the unmended RTL it failed 11 of its 421 checks in both designs, first with::

    START of slot 0 after a CTX_WRITE cut at its header: status word 1 expected 00001100 (... framing 1 ... not-loaded 1 ...), seen 00000100 (... framing 1 ... not-loaded 0 ...)
    discarded START of slot 0: 1 status packets within 892 fabric cycles, the first a0020000 (reply 0, slot 0, completion 2)

With the mend it passes 423 checks in both, including a rewrite of slot 0 whose START loads the contexts again.

SRAM inputs through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset synchronizer cleared both its stages from ``rst_n``, and every register of the core domain and of the tiles was cleared at once from the second. The registers that drive the SRAMs' pins therefore changed whenever ``rst_n`` fell. The slow-corner view of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` needs ``A_MEN`` and ``A_WEN`` held about 0.38 ns after ``A_CLK`` rises, but ``A_ADDR`` about 0.85 ns and ``A_DIN`` 0.9 ns, so a fall just after a clock edge could keep a write and move its address. A fall just before an edge does the same one stage earlier: the request registers take a mix of old and cleared values from logic that the fall clears, and the SRAM writes that mix at the next edge. Clearing only the registers at the SRAM pins from a clocked copy of the reset would leave this second case open, so the whole core domain now enters reset on a clock edge.

``kieserite_core_reset_sync`` clears only its first stage from the pin. Two plain stages carry the level, so the core domain and the tiles enter reset at the second ``clk`` edge after the fall and leave it at the third after the rise, and every register's clear is timed for recovery and removal from the third stage. The fabric domain keeps its reset at once, since ``irq_done`` must fall with no clock edge. The specification gives the new port behaviour: ``s_axis_tready`` falls at the latest at the fifth ``fabric_clk`` edge after ``rst_n`` falls (before: the third), and both resets release it 8 to 16 cycles after the pin.

``scripts/reset_assertion.tcl`` is the check. It times every path from ``rst_n`` through the flops' clear and preset arcs in mission mode (``test_mode`` and ``scan_en`` held at 0) and fails on any pin that the fall reaches between clock edges, except a synchronizer's first stage and the data or scan-data pin it drives:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Pins reached between edges
   * - 8 KB top, unmended, synthesized
     - 5,727 (4,687 register pins, 772 SRAM pins, 148 tile pins, 120 clock gate pins): FAIL
   * - 16 KB top, unmended, synthesized
     - 6,669: FAIL
   * - 8 KB and 16 KB tops, mended, synthesized
     - none: PASS
   * - the three routed tops of run M5
     - none: PASS

The bench holds the new bounds: ``s_axis_tready`` low from the fifth edge, 8 to 16 cycles after the release, ``irq_done`` on its edge after a core reset, and a core reset at the latest phase followed by a read-back of data words kept through it. With a fourth synchronizer stage in a copy of the RTL, the ``drops,irq`` run failed on ``irq_done``; with a fifth, ``core_reset`` failed on ``s_axis_tready``. A zero-delay simulation cannot show the SRAM hold itself, so the structural check stands for it.

Sign-off's mutant runs read the RTL flattened. There the first run, with no mutant on, failed the fabric reset checks: a mutant's gate on the clear net of the fabric synchronizer's second stage made the simulator apply the clears behind that stage a clock edge late. With the gate taken out of the flattened netlist, rebuilt and run, the ``irq`` run passed. ``kieserite_reset_sync`` is therefore kept out of the mutants (``[[mutants.keep]]`` in the three tops' configurations).

Listed flow misses
~~~~~~~~~~~~~~~~~~

``scripts/check_flow.py`` matched a pending row by its key alone, so a listed tile setup miss passed any setup failure: a copy of the tile's reports with ``setup WNS -0.900 ns`` printed OPEN and exited 0. A listed item now holds only where the flow's figure is no worse than the row's first figure and, for a timing item, the worst path runs from and to the names that the row gives. On copies of ``build/kieserite_tile/reports``:

.. list-table::
   :header-rows: 1

   * - Reports
     - Result
   * - as built (-0.034 ns, ``lsu_rsp_w_in[30]`` to ``lsu_rsp_e_out[14]``)
     - OPEN, exit 0
   * - first line changed to WNS -0.900 ns, TNS -250.000 ns
     - FAIL: -0.900 ns is worse than the listed -0.034 ns, exit 1
   * - worst path's startpoint changed to a register
     - FAIL: the worst path is not the listed one, exit 1

The low-profile tile's row (-0.005 ns, ``u_pe_0.route_reg[1]`` to ``mesh_w_out[35]``) holds on its rebuilt tile.

Clock of the tops
-----------------

The mended netlist moved the clock trees of all three tops. The 8 KB top met the plan's skew with release 1.4's clock steps at the first run, and the derivatives took four more runs; sign-off's electrical check then found clock leaves over the fanout limit in the two 8 KB tops, which run M6 mended:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Low-profile top
     - 16 KB top
   * - M1
     - the mended RTL with release 1.6's clock steps
     - skew 0.336 ns over all registers, tiles 1 and 2 0.104 ns apart
     - skew 0.345 ns: the eight registers of one parameter byte came 0.05 ns after every other register, behind two buffer levels that the tree builder put behind their clock gate, because the gate also clocked a scan lockup latch at the chain's far end
   * - M2
     - lockup latches clocked ahead of their gates; the early-leaf step for the low-profile top too, with SRAM leaves; tiles balanced after it, on the middle of the top's registers, with delay buffers from buf_1 to buf_16
     - 0.318 ns: the tiles' registers 0.07 to 0.16 ns after the top's mean
     - 0.366 ns: a delayed SRAM leaf put bank 4's read registers last, and the tiles came 0.08 to 0.15 ns late
   * - M3
     - SRAM leaves left out; tiles on the top's mean with buf_4, buf_8 and buf_16
     - 0.318 ns, tiles 1 and 2 0.119 ns apart: the tile synchronizers' leaves came 0.14 ns before the mean
     - 0.323 ns: the top's own registers 0.256 ns, but tile 3 0.108 ns after the top's mean
   * - M4
     - the clock trimmed in the ECO stage on the extracted wires (early flip-flop leaves delayed, tile pins added to, resized or taken out)
     - 0.272 ns slow, 0.146 ns fast, tiles at most 0.055 ns apart: met
     - 0.375 ns: leaves of clock gates were delayed too, and the output FIFO's words came 0.13 ns late
   * - M5
     - leaves of clock gates left alone
     - 0.272 ns slow, 0.146 ns fast, tiles at most 0.055 ns apart
     - 0.256 ns slow, 0.140 ns fast, tiles at most 0.061 ns apart
   * - M6
     - the leaf buffer of its own for an SRAM that shares its leaf (the 16 KB top's step) and the ECO stage's trim on every top: sign-off's electrical check had failed M1's 8 KB top and M5's low-profile top on leaves that drove both SRAMs of a facing pair and their eight group buffers, ten loads against the limit of 8
     - 0.252 ns slow, 0.148 ns fast, tiles at most 0.067 ns apart
     - unchanged: the 16 KB top rebuilt to M5's DEF and netlist

The placement estimate that the tree stage balances on missed the routed arrivals by up to 0.1 ns at single leaves and at the tiles' pins, in both directions, so runs M2 and M3 moved the figures without converging. On the extracted wires of the ECO stage the same figures came within 0.026 ns of flat timing (16 KB top, M4: the top's mean 2.453 against 2.441 ns, its earliest register 2.295 against 2.281 ns, the tiles' means within 0.012 to 0.026 ns), so the trim moved there.

.. list-table:: The final runs (M6, and M5 for the 16 KB top; flow figures after the ECO stage, skew from ``make check-levels``)
   :header-rows: 1

   * - Top
     - Setup (slow)
     - Hold (fast)
     - Skew slow, fast
     - Adjacent tiles
   * - ``kieserite``
     - +0.053 ns
     - +0.087 ns
     - 0.272 ns, 0.134 ns
     - 0.065 ns
   * - ``kieserite_h900``
     - +0.035 ns
     - +0.089 ns
     - 0.252 ns, 0.148 ns
     - 0.067 ns
   * - ``kieserite_16k``
     - +0.049 ns
     - +0.095 ns
     - 0.256 ns, 0.140 ns
     - 0.061 ns

Flat timing with six extracted tiles met at both corners on all three, and both tiles rebuilt to their recorded hashes. On these layouts ``signoff run`` passed at all five levels (without ``--release``), and its figures are recorded in ``runs/signoff.csv``.

Kernel reuse in the 16 KB derivative
------------------------------------

The 16 KB derivative spends less of each kernel on loading contexts. Release 1.6 measured 5.062 multiplies per core cycle on the bench's ping-pong FIR against 12 within a kernel, because every START copied the slot's 96 context pairs into the tiles at 13 cycles a pair, although in ping-pong the tiles already held the kernel. The kernel controller now keeps a resident bit per slot and skips the load of a resident slot, the loader compares the other slot with the one it copies so that the two-slot recipe of the specification benefits, and a load sends one chain beat per core cycle. The function is given in ``doc/interface.rst`` (Resident kernels). The tile, its views and hashes, the pages, the ports and pin order, the outline, the clocks, the modes and the packet formats are release 1.6's.

The change is a design-time choice of the top's RTL, ``KIESERITE_REUSE``, which ``designs/kieserite_16k.json`` and ``flow/settings.mk`` set to 1 for the derivative. It selects the pipelined loader (``PIPELINED``), the comparison read of the context banks (``COMPARE``), the resident bits of the kernel controller (``REUSE``) and the order of the configuration chain's arbiter (``PARAM_FIRST``). With the choice off, the 8 KB top synthesizes to the hash recorded in ``release/v1.7/kieserite/synth.sha256``, which ``make check-release`` compares in CI and in ``make signoff``. The serial loader's registers therefore stay at module scope, since their names are part of that netlist, and drive nothing in the derivative.

Plan
~~~~

The figures of the plan come from two trial placements, G0 and G1 (see Runs below), which stopped at placement as the review requires.

Cells
^^^^^

The first form of the loader (G0) held two pair registers of 160 bits and filled one while the other was sent. It added 1,030 synthesized cells and 174 flip-flops to the top and brought the west region to 61.8% at placement, and it decided the next pair's reads from the chain's ready in the same cycle, so that a path from the parameter arbiter ran through the loader into the context SRAMs' enables (+0.851 ns at placement against +2.803 ns in release 1.6). The cell library has no flip-flop with an enable, so every held bit costs a multiplexer as well.

The loader now keeps one pair register and refills it word by word: a word of the next pair is read once the last beat that uses its place has left, which a register records. The reads therefore depend on registers only, and a load still sends one beat a cycle (579 cycles). On G1 the change adds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7 (G1)
     - Plan
   * - Synthesized cells of the top
     - 15,817
     - 16,050 (+233)
     - +400 to +600
   * - Flip-flops of the top
     - 3,807
     - 3,825 (+18)
     -
   * - Synthesized cell area
     - 1,294,497 um2
     - 1,297,440 um2 (+0.23%)
     -

The plan's estimate of 400 to 600 cells (review finding K5 in ``doc/design_review.rst``) counted a second pair register, which the word-by-word refill does not need, so the count stays under that range. The resident bits, the comparison's two registers and match bit, the word flags and the counters make up the added flip-flops, less the serial loader's state and counters.

Placement
^^^^^^^^^

The context banks stand where release 1.6 put them: banks 0 and 1 (slot 0) as the west column's last pair, bank 2 as the west column's single and bank 3 as the middle column's single, with their read registers beside them. The loader has no placement constraint. On G1 its word registers stand south of the middle column, 645 to 1,038 um from the die's west edge, between the context banks' read registers (14 to 894 um) and the chain's entry registers at the strip's south end (1,046 to 1,756 um, with tile 0 at 1,814 um). The kernel controller stands at the north end of the strip (910 to 1,060 um).

Timing
^^^^^^

The comparison sits after the read registers: the two read selects feed a 32-bit comparison into a register, and that register into the match bit, so the new logic adds nothing to the context bank read, the derivative's worst path. Each class on G1 with ideal clocks, against release 1.6's placement:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6 placement
     - G0 placement
     - G1 placement
     - Expected after routing
   * - context bank SRAM read into its read register
     - -0.047 ns
     - -0.051 ns
     - -0.042 ns
     - +0.05 ns, as release 1.6 (+0.056 ns), met by the SRAM's leaf
   * - loader registers, the comparison and the match bit
     - +1.045 ns
     - +0.444 ns (match, through the parameter arbiter)
     - +0.879 ns
     - +0.6 ns or more
   * - chain entry (``cfg_beat``), through the beat selection
     - +0.280 ns
     - +0.309 ns
     - +0.430 ns
     - +0.3 ns
   * - kernel controller and resident bits
     - +0.918 ns
     - +0.547 ns
     - +0.700 ns
     - +0.5 ns
   * - context SRAM enable and address from the loader
     - +2.803 ns
     - +0.851 ns
     - +2.410 ns
     - +2 ns

Power
^^^^^

Sign-off's power check runs the bench's workload run (``+test=workload``) on the routed netlist over the whole run, at the SDC's period of 6.0 ns. That run programs kernel A into slot 0 and kernel B into slot 1, whose context words are equal, so release 1.6 loaded twice (2,496 cycles) and release 1.7 loads once (579 cycles) and runs B resident. The window shrinks from 10,490 to 8,573 core cycles (the simulation's own count of ``clk`` cycles in each run), by 18%. Release 1.6's 79.04 mW were 44.78 mW for the six tiles, which sign-off takes at the tile's own figure whatever the window, 4.17 mW for the SRAMs and 30.10 mW for the top's own cells. The top's energy outside the removed load cycles now falls into a shorter window, so its share rises. Where the removed cycles drew only the top's clock tree (12.3 mW), the top comes to about 34 mW and the total to about 83 mW, against the goal of 84.0 mW. The figure is measured on the first routed trial and is listed as a risk.

Outline, pins and utilization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outline (5,450.80 x 1,205.82 um), the SRAM columns, the pins and their order, the grid and the clock structure are release 1.6's, and no floorplan setting changes. G1 placed the west region at 59.2% (release 1.6's placement: 59.6%, its routed top 51.2%), and the rows and the west region are each held to 62% by the floorplan check.

Risks
^^^^^

.. list-table::
   :header-rows: 1

   * - Risk
     - What is tried next if it misses
   * - Skew over all registers passes 0.3 ns: release 1.6's early-leaf step was tuned on its own netlist (0.287 ns)
     - the step's threshold measured again on this netlist; the loader's leaves are the new register leaves
   * - The chain entry falls under +0.1 ns after the clock tree (its registers stand near the clock pin, early in the tree)
     - the beat selected one cycle earlier into a register of the loader, which costs a cycle of the load
   * - Power on the workload passes 84.0 mW, since its window loses 1,917 load cycles
     - the top's registers that hold through a load or a kernel gated; the window is the workload's and stays as it is
   * - The bench's checks that expect no feeder wait, now that kernels follow each other 19 cycles apart
     - none needed: release 1.6's runs passed on the new RTL, and the ping-pong took 4,543 cycles against 4,495 expected (+1.1%)
   * - Hold on the new registers at the fast corner
     - the flow's hold repair with sign-off's fast corner, as for every register
   * - The west region passes 62% after a later RTL change (G0: 61.8% at placement)
     - the loader's area first; the outline stays release 1.6's
   * - The 8 KB top's netlist moves with the RTL change
     - ``make check-release`` in CI and ``make signoff``

Trial runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - G0
     - the first RTL: two pair registers of 160 bits, the next pair's reads opened in the cycle that the chain takes the last beat
     - 16,847 synthesized cells (+1,030), 3,981 flip-flops (+174); west region 61.8% at placement; match bit +0.444 ns and context SRAM enable +0.851 ns through the parameter arbiter and the loader's read decision
   * - G1
     - one pair register refilled word by word, reads opened from registers only; the comparison registered before the match bit
     - 16,050 cells (+233), 3,825 flip-flops (+18); west region 59.2% at placement; loader +0.879 ns, chain entry +0.430 ns, context SRAM enable +2.410 ns
   * - G2
     - the whole flow on G1's netlist with release 1.6's clock steps
     - flow setup +0.054 ns, hold +0.062 ns; flat timing met at both corners; skew 0.310 ns over all registers at the slow corner, over the plan's 0.3 ns: the leaves of the chain entry, the parameter table and the egress feeder, 0.03 to 0.05 ns before the median at the clock stage, came 0.12 ns before the flat top's mean
   * - G3
     - early-leaf threshold 0.03 ns before the median (was 0.05 ns); a repeated step against a rising median was tried first and stopped, since it spread the top's registers to 0.509 ns
     - top's own spread 0.237 ns, over all registers 0.304 ns: tiles 4 and 5 now set the late end, 0.05 ns late after a delay buffer of about 0.1 ns that the step took for 0.08 ns
   * - G4
     - a tile's clock delay buffer taken out again where it leaves the tile farther from the top's registers
     - skew 0.283 ns slow and 0.132 ns fast, adjacent tiles at most 0.049 ns; flat timing met at both corners; flow setup +0.042 ns, hold +0.087 ns; sign-off's slack, clocks and power checks pass: setup +0.045 ns, hold +0.082 ns, power 79.735 mW on the FIR workload

Release 1.6's 16 KB top, rebuilt from commit ``0ff66b7`` in a clone with release 1.4's tile, gave the routed hashes of ``release/v1.6/kieserite_16k/routed.sha256``.

Release run
-----------

The release run is ``make signoff`` in a fresh clone of commit ``c5bd687`` beside the locked files, with an empty build folder, at 8 threads: synthesis of the 8 KB design, the 8 KB tile through its layout and hand-off views, then the three designs side by side, each through ``signoff run --release`` on its levels and the project's own checks, and at the end ``make check-release`` for each design. It took 41 minutes (02:24 to 03:05) and exited with an error, from the one failing check below. A first clone at a path outside the project's parent folder left sign-off's lock check not applicable and was stopped.

- SIGNOFF PASS for ``kieserite_tile`` (30 checks), ``kieserite`` (33), ``kieserite_tile_h900`` (30), ``kieserite_h900`` (33) and ``kieserite_16k`` (33), the lock, record, rebuilt, levels, goals and faults checks included.
- Each design's levels rebuilt to their hashes: both tiles to ``release/v1.4`` and ``release/v1.5``, the three tops and the 8 KB top's synthesized netlist to ``release/v1.7``.
- The project's own checks passed on all three designs, the one below aside: floorplan, flow, spare cells, scan shift through all seven chains, the core reset's reach in the synthesized and routed tops, flat timing and skew at both corners, hold-buffer area, channel routes, current density, the stricter antenna deck (no violation at any level), the four-state reset runs on the RTL and the routed netlists, the context-store probe of the 16 KB design, and the proofs of the routed tiles against release 1.3's RTL and of the 8 KB and low-profile tops against their RTL.
- The proof of the 16 KB top's routed netlist against its RTL ended without an answer after 127 s (exit 2, "no relation between the registers was found").

CI (``.ci/run`` with an empty HOME) passed on commit ``c5bd687`` in 17 minutes (03:20 to 03:37), beside the runs below.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Power (typical)
     - IR drop VDD, VSS
   * - ``kieserite``
     - +0.056 ns
     - +0.082 ns
     - 73.56 mW
     - 0.165%, 0.170%
   * - ``kieserite_h900``
     - +0.042 ns
     - +0.088 ns
     - 76.34 mW
     - 0.187%, 0.203%
   * - ``kieserite_16k``
     - +0.052 ns
     - +0.092 ns
     - 80.17 mW
     - 0.149%, 0.117%

Equivalence of the 16 KB top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis warned that the pipelined loader's read of its five word flags, ``word_free[fetch_word]`` with a three-bit index, can pass the end of the flags: the index never exceeds 4, but the RTL gives x there and the netlist any value. The proof then found no relation between the registers, and a run with the resets named stopped at its 600 s budget. In a copy of the RTL with the flag read by compare, the synthesized 16 KB top proved equal in 5 s, and the 8 KB top kept its recorded netlist. That netlist's layout did not meet the skew budget:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - M7
     - the loader's flag read by compare, otherwise as M5
     - skew 0.434 ns: context bank 0's SRAM leaf copy hung one buffer deeper, since its parent net was full, and its read registers came 0.1 ns after all others
   * - M8
     - such a copy hung behind a copy of its parent's buffer on the net above
     - skew 0.309 ns, setup +0.027 ns: context bank 1's read registers last, the context and data SRAMs' own clocks first

Release 1.7 therefore keeps the netlist of the release run, whose bench, gate-level runs and sign-off pass, and the mend with a layout that meets the skew budget is open. The next step is the ECO stage's trim for SRAM leaves, which delays an SRAM together with its read registers.


Open
----

- The proof of the 16 KB top's routed netlist against its RTL (above).
- The items that ``README.rst`` lists as open for all three designs.
