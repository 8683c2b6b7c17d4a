Release 1.8: the SRAMs held idle through a core reset
=====================================================

Release 1.8 lays out the top of all three designs again: ``kieserite``, the low-profile ``kieserite_h900`` and the 16 KB ``kieserite_16k``. Their RTL carries one mend in the core reset, which all three share. The tiles' RTL, netlists, routed layouts and views are release 1.4's and release 1.5's, unchanged, and rebuild to their recorded hashes.

The clears of a core reset at the SRAM pins
-------------------------------------------

Release 1.7 takes the core reset in on ``clk`` edges: the third stage of ``kieserite_core_reset_sync`` falls at the entry edge and drives the domain's reset tree. The tree then clears the registers through their ``RESET_B`` to ``Q`` arcs, and the crossbar, the feeders and the loader carry the cleared values to the SRAM pins. Those paths start at a clock edge but end at the SRAMs after the next edge's setup window, and no timing check covered them: sign-off and the flow time the clear pins for recovery and removal only, and ``scripts/reset_assertion.tcl`` times paths from the ``rst_n`` pin, which reach only the first stages. So at the edge after entry an SRAM could still see a store's ``A_MEN`` and ``A_WEN`` while ``A_ADDR`` and ``A_DIN`` were partly the store's and partly cleared, and write a word at another row.

The check
~~~~~~~~~

``scripts/sram_reset_timing.tcl`` (``make check-sram-reset``) loads the routed top flat with its six extracted tiles, one corner a session, with the mission mode's constraints and the flops' clear and preset arcs enabled (OpenSTA's ``sta_preset_clear_arcs_enabled``). It times every path from each core reset synchronizer's last stage (the core domain's and the six tiles') into every SRAM input other than ``A_CLK``, and judges:

- hold at the entry edge, with every enable live;
- setup at the next edge, with the SRAM run register (below) held at its reset value by case analysis; the check fails unless that holds ``A_MEN`` of every SRAM at a constant 0, and judges every path into an SRAM pin whose check is then still live. Without a run register the enables stay live;
- setup at the edge after that, with every enable live, since a reset of one cycle releases the run register again at the next edge.

On release 1.7's routed tops, taken from that release run's build (``final.def`` and ``final.v`` equal to ``release/v1.7``), at the slow corner:

.. list-table::
   :header-rows: 1

   * - Top
     - SRAM pins reached
     - Hold at entry
     - Setup at the next edge
     - Setup at the edge after
   * - ``kieserite``
     - 772
     - +2.076 ns
     - FAIL: 336 pins miss, worst -1.426 ns (bank 6 ``A_DIN[0]``)
     - +4.574 ns
   * - ``kieserite_h900``
     - 772
     - +1.867 ns
     - FAIL: 276 pins miss, worst -1.322 ns
     - +4.678 ns
   * - ``kieserite_16k``
     - 1,372
     - +2.096 ns
     - FAIL: 1,164 pins miss, worst -1.706 ns
     - +4.294 ns

The misses run through every data bank and context banks 0 and 1, on ``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN`` and ``A_BM``.

The mend
~~~~~~~~

The core domain's synchronizer has a register beside its third stage, ``g_sram_run.run_q``, with no clear, that takes the second stage's level at the same edge as the third stage. Its output, through the same test-mode bypass as the reset, is ANDed into every SRAM's ``A_MEN`` in ``kieserite_sram``. From the edge after entry until the release, every SRAM is therefore idle through an ordinary path that sign-off and the flow time, and the SRAM's view checks ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` and ``A_BM`` only while ``A_MEN`` is high, so the clears that still reach those pins are never sampled. The access that the SRAM makes at the entry edge itself was registered before it and completes whole, since the clears reach no SRAM pin within that edge's hold window (hold above). The tiles' synchronizers keep their three stages and nothing else, and the six tiles hold no SRAM.

Timing the clears into the SRAM pins and repairing them was the other way. The reset tree adds about 2 ns to paths that had about 0.6 ns to spare, and the repair would have to hold at every later change of the crossbar, so the enable was taken.

In a zero-delay simulation the clears take effect at the entry edge itself, so the SRAMs saw no request after it in release 1.7 either, and the bench does not change. The unit benches that instantiate the memory or the context banks tie the new input high.

The second stage now feeds both the third stage and the run register; sign-off's crossing check passed on the three routed tops with the reset scheme's entry unchanged but for its reason.

Clock of the tops
-----------------

The run register and its gates moved the tops' trees. With release 1.7's clock steps the 8 KB and low-profile tops met the skew budget at once, and the 16 KB top missed it:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``kieserite``
     - ``kieserite_h900``
     - ``kieserite_16k``
   * - M9
     - the SRAM run register, release 1.7's flow
     - skew 0.238 ns slow, 0.130 ns fast: met
     - 0.279 ns, 0.106 ns: met
     - 0.316 ns: the SRAMs' own clocks first (2.170 ns), the read registers of banks 0 and 1, one buffer behind their SRAMs, last (2.486 ns)
   * - M10
     - the ECO clock step delays each SRAM leaf that ends more than 0.24 ns before the latest register, with the read registers behind it, unless they would then end last
     - unchanged: no such leaf, the same DEF and netlist as M9
     - 0.258 ns, 0.104 ns: context banks 0 and 1 delayed by 0.099 ns
     - stopped: the insertion refused the tree stage's own leaf buffers, which are dont_touch
   * - M11
     - those buffers freed for the insertion
     - not run
     - not run
     - stopped: taking a copy back refused the same buffers
   * - M12
     - freed until the copy is kept or taken back
     - unchanged (M9's DEF and netlist)
     - unchanged (M10's DEF and netlist)
     - 0.262 ns slow, 0.147 ns fast: 11 SRAM leaves delayed by 0.10 ns, 4 taken back

.. list-table:: The final runs (M12; flow figures after the ECO stage, flat figures and skew from ``make check-levels``)
   :header-rows: 1

   * - Top
     - Flow setup (slow), hold (fast)
     - Flat setup (slow), hold (fast)
     - Skew slow, fast
     - Adjacent tiles
   * - ``kieserite``
     - +0.046 ns, +0.092 ns
     - +0.051 ns, +0.090 ns
     - 0.238 ns, 0.130 ns
     - 0.045 ns
   * - ``kieserite_h900``
     - +0.021 ns, +0.083 ns
     - +0.027 ns, +0.082 ns
     - 0.258 ns, 0.104 ns
     - 0.040 ns
   * - ``kieserite_16k``
     - +0.048 ns, +0.056 ns
     - +0.050 ns, +0.052 ns
     - 0.262 ns, 0.147 ns
     - 0.066 ns

``make check-sram-reset`` on the three final tops:

.. list-table::
   :header-rows: 1

   * - Top
     - SRAM pins reached
     - Hold at entry (slow, fast)
     - Setup at the next edge
     - Setup at the edge after (slow, fast)
   * - ``kieserite``
     - 772
     - +2.281 ns, +0.875 ns
     - no live check reached; ``A_MEN`` of 12 of 12 SRAMs held at 0
     - +4.713 ns, +9.007 ns
   * - ``kieserite_h900``
     - 772
     - +2.207 ns, +0.853 ns
     - no live check reached; 12 of 12 held
     - +3.890 ns, +8.731 ns
   * - ``kieserite_16k``
     - 1,372
     - +1.997 ns, +0.767 ns
     - no live check reached; 20 of 20 held
     - +4.284 ns, +8.891 ns

In a copy of the check with case analysis put on every SRAM's ``A_MEN`` pin itself, release 1.7's 8 KB top also passed setup at the next edge, which shows that the timer drops the view's conditional checks once ``A_MEN`` is a constant 0; the check as committed sets the case on the run register alone and requires the constant to reach every ``A_MEN`` through the logic.

With the case put on the synchronizer's second stage instead of the run register (``SRAM_RESET_ENABLE``), the check failed on release 1.8's 8 KB top at the slow corner: no SRAM held off, and 380 of 772 SRAM pins missing setup at the next edge (worst -1.287 ns). The clears still reach the SRAM pins late in release 1.8; the run register is what keeps the SRAMs from sampling them.

Release run
-----------

The release run is ``make signoff`` in a fresh clone beside the locked files, with an empty build folder, at 8 threads: synthesis of the 8 KB design, the 8 KB tile through its layout and hand-off views, then the three designs side by side, each through ``signoff run --release`` on its levels and the project's own checks, and at the end ``make check-release`` for each design.

The first, of commit ``5f22707`` (06:14 to 07:00), gave SIGNOFF PASS at all five levels, but ``make check-reset-netlist`` failed on the routed low-profile top: hold repair had put a delay gate (``sg13g2_dlygate4sd3_1``) between the first and second stages of tile 1's reset synchronizer, and ``scripts/reset_assertion.tcl`` took the ``sg13g2_dl*`` name for a latch. Commit ``27aee50`` counts delay gates as logic (``doc/verification.rst``, Release 1.8).

The second, of commit ``27aee50``, took 49 minutes (07:08 to 07:57) beside the CI run, and exited with an error from the one failing check below:

- SIGNOFF PASS for ``kieserite_tile`` (30 checks), ``kieserite`` (33), ``kieserite_tile_h900`` (30), ``kieserite_h900`` (33) and ``kieserite_16k`` (33), the lock, rebuilt, levels, goals and faults checks included.
- Each design's levels rebuilt to their hashes: both tiles to ``release/v1.4`` and ``release/v1.5``, the three tops and the 8 KB top's synthesized netlist to ``release/v1.8``.
- The project's own checks passed on all three designs, the one below aside: floorplan, flow, spare cells, scan shift through all seven chains, the core reset's reach in the synthesized and routed tops, the SRAM reset check at both corners, flat timing and skew at both corners, hold-buffer area, channel routes, current density, the stricter antenna deck (no violation at any level), the four-state reset runs on the RTL and the routed netlists, the context-store probe of the 16 KB design, and the proofs of the routed tiles against release 1.3's RTL and of the 8 KB and low-profile tops against their RTL.
- The proof of the 16 KB top's routed netlist against its RTL ended without an answer, as in release 1.7 ("no relation between the registers was found", exit 2).

CI (``.ci/run`` with an empty HOME) passed on commit ``27aee50`` in 36 minutes (07:08 to 07:44), beside the release run. It now takes the 16 KB top through routing, compares its routed hash and runs the SRAM reset check on all three tops.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Power (typical)
     - IR drop VDD, VSS
     - Sign-off's clock skew
   * - ``kieserite``
     - +0.051 ns
     - +0.090 ns
     - 73.33 mW
     - 0.226%, 0.183%
     - 0.253 ns
   * - ``kieserite_h900``
     - +0.027 ns
     - +0.082 ns
     - 76.01 mW
     - 0.340%, 0.163%
     - 0.214 ns
   * - ``kieserite_16k``
     - +0.050 ns
     - +0.052 ns
     - 79.89 mW
     - 0.132%, 0.121%
     - 0.274 ns

The tiles' figures are release 1.4's and 1.5's: ``kieserite_tile`` +0.061 ns and +0.074 ns, 7.463 mW; ``kieserite_tile_h900`` +0.072 ns and +0.086 ns, 7.810 mW. Sign-off's mutant runs leave the survivors of release 1.7 (27, 96 and 99 in the 8 KB designs, 27, 98 and 101 in the 16 KB design; ``doc/verification.rst``).

Open
----

- The proof of the 16 KB top's routed netlist against its RTL (``runs/release_1_7.rst``, Equivalence of the 16 KB top). Release 1.8's ECO clock step, which delays early SRAM leaves with their read registers, is the step that the mended netlist's layouts lacked there; it was not tried on that netlist, since release 1.8 changes the core reset alone.
- The items that ``README.rst`` lists as open for all three designs.
