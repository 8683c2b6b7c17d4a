Top: whole sign-off
===================

``signoff run signoff/kieserite.toml --record`` on the routed top of commit ``96939f0`` (layout P8), with the tile's views from layout T8.

28 checks passed, among them DRC, LVS, IR drop, slack, mutants and gatesim. Two failed::

    FAIL  crossings    5 of 7 items passed, 155 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config.irq_level (clk) to u_sync_irq.stage1 (fabric_clk)
            fail synchroniser/u_fifo_in.wr_up: irq_level: matches no crossing that an earlier entry has not taken
    FAIL  levels       0 of 1 items passed, 0 s
            fail kieserite_tile: build/signoff/kieserite_tile/report.json says FAIL

The crossing entry of the interrupt level named the register without its instance. With ``u_config.irq_level`` the check passes (``--only crossings``: 7 of 7). The levels check waits for the tile's own sign-off, which fails on mutants.

Figures of the passing checks::

    PASS  ir           drop/VDD 0.13867 % (at most 1.5), 1.66 mV;  drop/VSS 0.19325 %, 2.32 mV
    PASS  mutants      all 29 of 30 caught (96.7 %), control 18 of 20 (90 %)
    PASS  power        130.4 mW on the run test=workload, corner typ_1p20V_25C
    figures: synth_cells=17287 die_area_um2=5.9516e+06 setup_slack_ns=0.25684 hold_slack_ns=0.054715

The top's timing here uses the tile's Liberty views; ``scripts/flat_timing.tcl`` times it flat with the six extracted tiles (setup +0.198 ns at the slow corner, hold +0.073 ns at the fast corner).

Second run, on the same layout, after the crossing entry was mended and the tile's own sign-off passed (``signoff_tile_first.rst``)::

    PASS  crossings    7 of 7 items passed
    PASS  mutants      2 of 2 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1499 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kieserite: 30 passed; not applicable: frozen, rebuilt, faults, record
