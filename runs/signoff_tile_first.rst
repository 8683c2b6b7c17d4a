Tile: first whole sign-off
==========================

Three whole runs of ``signoff run signoff/kieserite_tile.toml`` on the routed tile of commit ``96939f0`` (layout T8). The first failed three checks, the second one, and the third passed.

First run::

    FAIL  structure    5 of 6 items passed, 28 s
            fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3
    FAIL  mutants      1 of 2 items passed, 960 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kieserite_tile: run once with --record, and commit it

The lockup latches that end each scan chain are now listed as allowed latches, and the second run wrote ``runs/signoff.csv``. Mutants stayed at 24 of 30, because the tile's draw falls on the link selects and the store operand select, which the bench did not yet drive with every link and register; the item stands in ``signoff/pending``.

Second run, the checks that judge the layout::

    PASS  lvs          9 of 9 items passed, 750 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  ir           2 of 2 items passed, 1118 s
            drop/VDD 0.11617 % (at most 1.5), 1.39 mV;  drop/VSS 0.08725 %, 1.05 mV
    PASS  drc          3 of 3 items passed, 1468 s
    figures: power_mw=16.105 setup_slack_ns=0.010893 hold_slack_ns=0.070483 synth_cells=17512 die_area_um2=7.0078e+05

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
     - Third run
   * - structure
     - fail (4 lockup latches)
     - pass
     - pass
   * - mutants
     - 24 of 30
     - 24 of 30
     - 29 of 30
   * - record
     - error
     - written
     - written
   * - all others (26)
     - pass
     - pass
     - pass
   * - verdict
     - FAIL
     - FAIL
     - PASS

The third run followed the bench changes of ``bench_mutants.rst`` (mutants 29 of 30) on the same layout::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS kieserite_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Power is 16.1 mW per tile at the typical corner on the FIR workload.
