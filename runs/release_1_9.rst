Release 1.9: the output FIFO's push held through a core reset
==============================================================

Release 1.9 lays out the top of all three designs again: ``kieserite``, the low-profile ``kieserite_h900`` and the 16 KB ``kieserite_16k``. Their RTL carries one mend in the output FIFO, which all three share, and the top's ECO clock step gains one step. The tiles' RTL, netlists, routed layouts and views are release 1.4's and release 1.5's, unchanged; both rebuilt to their recorded hashes in this release's runs.

The clears of a core reset at the output FIFO's entries
-------------------------------------------------------

``kieserite_async_fifo`` writes each entry through one clock gate a byte, whose enable is the push decoded with the write pointer ``wr_bin``. The entries have no reset, so that the words that the fabric side still reads after a core reset keep their values. At the core reset's entry edge the tree clears ``wr_bin``, the link state (``wr_up``) and the synchronizers of the write side through their clear arcs, in no fixed order: for a moment the decode can select entry 0 while the push is still on, and the clears reach the gate enables close to the next edge. Release 1.8's run register held only the SRAMs' enables, and no check timed these paths.

The check
~~~~~~~~~

``scripts/sram_reset_timing.tcl`` (``make check-sram-reset``) now also takes the ``GATE`` pins of the 80 gates of ``u_fifo_out``'s entries (16 entries of five bytes) as endpoints, with the same three judgements as for the SRAM pins: hold at the entry edge, setup at the next edge with the run register at 0 by case analysis, setup at the edge after that with every enable live. It gives up if it finds other than 80 gates or if no clear reaches them, and reports how many of the 80 enables the run register holds at 0. The paths are topological, so a clear counts whether or not its register already holds the reset value.

On release 1.8's three routed tops, rebuilt in a clone of commit ``b67eda6`` to their ``release/v1.8`` hashes (``final.def`` and ``final.v``), with the check of commit ``9aad555``:

.. list-table::
   :header-rows: 1

   * - Top
     - Gate enables held at the next edge
     - Setup at the next edge, slow corner
     - Fast corner
   * - ``kieserite``
     - 0 of 80
     - FAIL: 57 of 80 miss, worst -0.733 ns (``g_entry[4].g_byte[0]``)
     - passes (+3.288 ns at the next edge)
   * - ``kieserite_h900``
     - 0 of 80
     - FAIL: 32 of 80 miss, worst -0.580 ns (``g_entry[3].g_byte[2]``)
     - passes (+3.319 ns)
   * - ``kieserite_16k``
     - 0 of 80
     - FAIL: 49 of 80 miss, worst -0.740 ns (``g_entry[8].g_byte[1]``)
     - passes (+3.286 ns)

The SRAM pins passed as in release 1.8. In the 16 KB top the worst path runs from ``u_rst_sync_core.stage3`` (clock at 2.448 ns, Q at 2.831 ns) down the reset tree to the clear of ``u_fifo_out.u_sync_wr_seen_down.stage2`` (4.866 ns) and through the push and the entry decode to the gate at 8.432 ns, against 7.692 ns required. The path to entry 0's byte 3 arrives at 8.182 ns against 7.534 ns (-0.648 ns).

The mend
~~~~~~~~

``kieserite_async_fifo`` has an input ``wr_store_run``, ANDed into ``wr_ready``, so the push and with it every entry's gate enable is low while it is low. The output FIFO takes the core synchronizer's run register (``g_sram_run.run_q``, the register that holds the SRAMs), which falls at the entry edge through an ordinary timed path; the ingress FIFO, whose write side is the fabric domain's, ties it high. At the top the register is low exactly while the core reset tree is, so in a zero-delay simulation the push was already low in release 1.8, and the top's bench does not change.

The FIFO unit bench now drives its core side through ``kieserite_core_reset_sync`` with the run register, and holds the egress ``wr_store_run`` low alone 20 times in mid-traffic (85 held write cycles with the valid high at seed 1): a word taken while it is low is an error. With the AND taken out of ``wr_ready`` the bench failed with 66 errors. The stream bench uses the same synchronizer and connection and passes.

Clock of the tops
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``kieserite``
     - ``kieserite_h900``
     - ``kieserite_16k``
   * - N1
     - the mended RTL, release 1.8's flow
     - flat skew 0.324 ns slow: over the plan's 0.3 ns; the output FIFO's words first (2.388 ns), the read registers of data bank 2 and context bank 0 and tile 4's registers last (2.708 to 2.712 ns)
     - 0.274 ns slow, 0.136 ns fast: met
     - 0.270 ns slow, 0.129 ns fast: met
   * - N2
     - the ECO clock step also delays the registers behind a clock gate: where they end more than 0.24 ns before the top's latest register and the gate drives one buffer, a copy of that buffer goes in front of it, taken back if the registers would then end last
     - 0.261 ns slow, 0.165 ns fast: 162 gates' registers delayed, 1 left
     - 0.246 ns, 0.134 ns: 66 delayed, 16 left
     - 0.252 ns, 0.122 ns: 96 delayed, 1 left

The tree stage balances the gates themselves, so the registers one buffer behind a gate end where the gate's buffer puts them; in N1's 8 KB top the FIFO's words and the parameter registers were the earliest sinks. The step runs before the SRAM leaves' step and the tiles' trim, in all three tops.

.. list-table:: The final runs (N2; flow figures after the ECO stage, flat figures and skew from ``make check-levels``)
   :header-rows: 1

   * - Top
     - Flow setup (slow), hold (fast)
     - Flat setup (slow), hold (fast)
     - Skew slow, fast
     - Adjacent tiles
   * - ``kieserite``
     - +0.054 ns, +0.091 ns
     - +0.056 ns, +0.088 ns
     - 0.261 ns, 0.165 ns
     - 0.041 ns
   * - ``kieserite_h900``
     - +0.038 ns, +0.074 ns
     - +0.041 ns, +0.071 ns
     - 0.246 ns, 0.134 ns
     - 0.027 ns
   * - ``kieserite_16k``
     - +0.048 ns, +0.076 ns
     - +0.041 ns, +0.075 ns
     - 0.252 ns, 0.122 ns
     - 0.047 ns

``make check-sram-reset`` on the three final tops, as the check reports them (the release run below gave the same figures):

.. list-table::
   :header-rows: 1

   * - Top
     - Hold at entry (slow, fast): SRAM pins; gate enables
     - Setup at the next edge
     - Setup at the edge after (slow, fast): SRAM pins; gate enables
   * - ``kieserite``
     - +2.257, +0.904 ns; +3.166, +1.236 ns
     - no live check reached; 12 of 12 SRAMs and 80 of 80 gate enables held at 0
     - +4.327, +8.809 ns; +5.211, +9.232 ns
   * - ``kieserite_h900``
     - +2.234, +0.864 ns; +2.884, +1.119 ns
     - no live check reached; 12 of 12 and 80 of 80 held
     - +3.992, +8.779 ns; +5.217, +9.239 ns
   * - ``kieserite_16k``
     - +2.189, +0.841 ns; +2.900, +1.148 ns
     - no live check reached; 20 of 20 and 80 of 80 held
     - +4.098, +8.772 ns; +5.540, +9.325 ns

Sign-off
--------

``signoff run --record`` on both tiles and the three tops of N2 (commit ``19097d1``'s views) gave SIGNOFF PASS on both tiles, ``kieserite_h900`` (32 checks) and ``kieserite_16k`` (32). The 8 KB top's run, started beside the tiles', failed its lvs and levels checks for want of the tile's report and took no tile power. The records of these runs were not kept in the working tree. Later recorded runs of the three tops gave SIGNOFF PASS (32 checks each) and wrote their figures into ``runs/signoff.csv``: power 75.9316, 78.1345 and 81.1431 mW, setup +0.056229, +0.041491 and +0.040508 ns, hold +0.087795, +0.071058 and +0.075195 ns for ``kieserite``, ``kieserite_h900`` and ``kieserite_16k``, each equal to the release run's.

The first release run, ``make signoff`` in a clean clone of commit ``5b35a49`` at 8 threads, gave SIGNOFF PASS under ``--release`` for ``kieserite_tile`` (30 checks), ``kieserite_tile_h900`` (30) and ``kieserite_16k`` (33), and SIGNOFF FAIL for ``kieserite`` and ``kieserite_h900`` with 32 of 33 checks passed: the record check compared their figures with ``runs/signoff.csv``, which then held release 1.8's (``kieserite``'s power 75.932 mW against 73.325 mW and wire length 1.8535e+06 um against 1.7855e+06 um, ``kieserite_h900``'s power 78.134 mW against 76.012 mW). An earlier attempt of that run with ``--record`` added was refused by sign-off at every level (a release run compares with the record and cannot write it).

The release run, ``make signoff`` in a clean clone of commit ``bfee45d`` (the recorded figures of the 8 KB and low-profile tops in ``runs/signoff.csv``) at 4 threads, from 16:49 to 17:55 (66 minutes), gave:

- SIGNOFF PASS under ``--release`` at all five levels: ``kieserite_tile`` (30 checks), ``kieserite`` (33), ``kieserite_tile_h900`` (30), ``kieserite_h900`` (33) and ``kieserite_16k`` (33), each level rebuilt to its recorded hashes (``make check-release`` passed for the three designs).
- The project's checks: flat timing, skew, hold-buffer area, channel routes, floorplan, spare cells, current density, scan shift, four-state runs, the reset's reach and the timing of its clears (the figures of the table above) passed on all three designs. The stricter antenna deck found 0 violations on each tile and top (997 to 1,077 s a top). The routed netlists of both tiles, the 8 KB top and the low-profile top proved equal to their RTL, and release 1.4's routed tile to release 1.3's RTL. The proof of the 16 KB top's routed netlist against its RTL ended without an answer after 172 s (exit 2), so the run exits with an error.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Power (typical)
     - IR drop VDD, VSS
     - Sign-off's clock skew
   * - ``kieserite``
     - +0.056 ns
     - +0.088 ns
     - 75.93 mW
     - 0.197%, 0.174%
     - 0.326 ns
   * - ``kieserite_h900``
     - +0.041 ns
     - +0.071 ns
     - 78.13 mW
     - 0.225%, 0.258%
     - 0.238 ns
   * - ``kieserite_16k``
     - +0.041 ns
     - +0.075 ns
     - 81.14 mW
     - 0.146%, 0.123%
     - 0.291 ns

The tiles' figures are release 1.4's and 1.5's: ``kieserite_tile`` +0.061 ns and +0.074 ns, 7.463 mW; ``kieserite_tile_h900`` +0.072 ns and +0.086 ns, 7.810 mW.

.. list-table:: Project checks of the release run that the N2 runs did not give
   :header-rows: 1

   * - Design
     - Spare cells: groups, worst distance (tile; top)
     - Current density, worst share of the limit (tile; top)
     - Stricter antenna deck
   * - 8 KB
     - 30, 110.8 um; 36, 1,203.0 um (a buffer in the rows east of tile 5)
     - 0.145; 0.212
     - 0 violations in the tile and the top
   * - low-profile
     - 30, 106.7 um; 37, 204.0 um
     - 0.183; 0.309
     - 0 and 0
   * - 16 KB
     - release 1.4's tile; 50, 226.6 um
     - release 1.4's tile; 0.176
     - 0 in the top

Sign-off's clock skew figure is the spread of the clock's arrival over the top's own clock pins at the slow corner. In the 8 KB top the earliest is the scan lock-up latch ``scan_lockup_5`` (``GATE_N`` at 2.381 ns) and the latest ``u_memory.read_q[2][31]`` (2.707 ns): 0.326 ns. Without the lock-up latches the other 2,867 clock pins of ``clk`` span 0.229 ns (``timing/func/slow_1p08V_125C/sta.tsv`` of the release run's sign-off folder). In the 16 KB top the lock-up latches ``scan_lockup_4`` and ``scan_lockup_5`` are also the earliest (2.177 ns), and the other pins of ``clk`` span 0.232 ns.

Sign-off's mutant runs leave survivors 27, 96 and 99 in the 8 KB designs (as in release 1.8) and 27, 29, 98 and 101 in the 16 KB design, where mutant 29 is new to the draw: the first stage of the output FIFO's read-pointer synchronizer without a reset (``doc/verification.rst``). The tiles keep survivors 13, 94, 101 and 104.

Open
----

- The ingress FIFO's write side is in the fabric domain, whose reset is asserted at once, with no edge to time its clears against. If ``fabric_rst_n`` falls so that its clears reach an entry's gate enable inside the setup window of a ``fabric_clk`` edge while a push is on, the gate can write ``s_axis``'s word into entry 0 (or the entry that the pointer held), which the core side can still read in the two ``clk`` cycles before it sees the reset. This was found by reasoning from release 1.9's mend; no run or check covers it.
- Sign-off's own skew figure for the 8 KB top, 0.326 ns, is over the plan's 0.3 ns over all registers if the scan lock-up latch that sets it counts (Sign-off, above); no change was made to move that latch's clock.
- The proof of the 16 KB top's routed netlist against its RTL, as in release 1.8.
- The items that ``README.rst`` lists as open for all three designs.
