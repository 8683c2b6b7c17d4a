Release 1.3: interrupt on a command error, by a metal-only ECO
===============================================================

Release 1.3 raises ``irq_done`` while any of the five sticky command errors is set (``doc/interface.rst``, Interrupt). The change is made on release 1.2's routed top with its spare cells, and every base layer stays as it is. This record gives the estimate, its review, each run of the ECO and what failed.

Estimate
--------

The estimate below was written after the routing trials T1 to T9 (see Runs), which showed how the router treats a routed net that gains a pin, and after the stage's first trial runs by hand (E1 to E5), which showed how a held wire can be joined again; it was written before the stage's runs through make. Its figures come from release 1.2's routed top (``build/kieserite/final.def`` and ``final.v``) and from the patched RTL's synthesis.

Changed cone
~~~~~~~~~~~~

The patch ``eco/rtl.patch`` changes one expression, the next state of ``u_config.irq_level``. In release 1.2's netlist that input is driven by the net ``_13428_`` (a NAND4 at the end of the comparison of the completion and acknowledged numbers). The new next state is the OR of that net and the five flag registers' outputs, so the cone has six inputs and needs no new register.

Mapped onto the spare groups' types alone (NAND2, NOR2, INV, MUX2 and BUF), an OR of six inputs takes six cells: three NOR2 that pair the inputs, an INV and two NAND2 that join the pairs. A MUX2 can act as an OR2 (select and data input on the same signal), which would fit the cone into the two NOR2, two NAND2, two INV and one MUX2 of one group, but synthesis was left to choose and the estimate assumes its mapping.

.. list-table:: Cells of the cone
   :header-rows: 1

   * - Type
     - Cells
     - Groups needed
   * - sg13g2_nor2_1
     - 3
     - two (a group holds two)
   * - sg13g2_nand2_1
     - 2
     - one
   * - sg13g2_inv_1
     - 1
     - one

Spare groups
~~~~~~~~~~~~

The five flag registers and the level register stand in the configuration logic in the south-west of the west region, within a box of about 150 x 110 um. The nearest groups to the level register are 13 (centre 1086, 503 um; 71 to 79 um away), 11 (1086, 302 um; 145 um) and 12 (919, 503 um; 240 um). The plan takes the output NAND2, both NOR2, the INV and the second NAND2 from group 13, next to the level register, and the third NOR2 from group 12, which lies nearer the framing and feeder-busy flags than group 11 does (173 and 144 um from its centre, against 194 and 223 um). That NOR2 stands 247 um from the level register, 3 um inside the stage's reach of 250 um. The stage's own assignment decides in the end.

.. list-table:: Distance from the planned spare cells (Manhattan, um)
   :header-rows: 1

   * - Cell
     - Level register
     - Nearest flag
     - Farthest flag
   * - group 13 (five cells)
     - 71 to 79
     - 78 (bad-command)
     - 252 (feeder-busy)
   * - group 12 (one NOR2)
     - 240
     - 121 (bad-command)
     - 173 (framing)

Nets
~~~~

.. list-table:: Nets that the ECO touches
   :header-rows: 1

   * - Net
     - Count
     - How it changes
   * - new nets between the spare cells and to the level register
     - 6
     - routed new
   * - ``_13428_``, which now drives a NOR2 input in place of the level register
     - 1
     - routed anew
   * - tie nets of groups 12 and 13 that lose loads
     - 3
     - routed anew, or left with no load
   * - flag nets that gain a load
     - 5
     - keep their wire and gain a branch
   * - neighbours that the router moves to make way
     - up to 25
     - moved on Metal1 to Metal3

The goal ``nets_rerouted`` is set to 40, the 15 touched nets and room for 25 neighbours.

Layers
~~~~~~

Every new wire fits Metal1 to Metal3 with Via1 and Via2, since the spare cells and the flags lie within 250 um and Metal2 and Metal3 carry the rows' local routing. Three of the flag nets (framing, bad-command, slot-busy) are routed partly on Metal4 in release 1.2. Routed anew on Metal1 to Metal3, they would lose their Metal4 wire and Via3 cuts, which changes those masks, so the stage keeps each flag net's wire and routes only a branch to its new pin (trial T9).

Timing
~~~~~~

The new paths run from a flag register through two to four cells to the level register. The longest, from the framing flag through group 12's NOR2 and three cells of group 13, has about 410 um of Manhattan wire. At the slow corner four cells and that wire take about 1.5 to 2.5 ns, against a period of 6.666 ns, so setup keeps more than 4 ns. At the fast corner the shortest path (bad-command through a NOR2 and a NAND2 of group 13) takes about 0.15 ns after the clock-to-output. The flag registers and the level register hang on different clock leaves, and the capture clock arrives about 0.1 ns later, so the estimate is a hold slack of 0.1 to 0.2 ns. The old path through ``_13428_`` gains one NOR2 and one NAND2 and about 70 um of wire, some 0.3 ns at the slow corner, on a path with several nanoseconds of slack. No path outside the cone changes except through the added pin load on the flag nets (one NOR2 or INV input each) and the moved neighbours.

These figures were corrected after the review (R33, R34). The stage reports the changed input's slack at both corners, and run E6 gave setup 4.046 ns at the slow corner and hold 0.333 ns at the fast corner.

Review
------

The estimate and the change's documents were read by a reviewer with no part in them, who looked for faults that a concrete case shows. The findings are rows R31 onwards of ``doc/design_review.rst``.

Runs
----

Trials of the routing method
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These trials moved one spare input (``spare_13_nor0/A``) from its tie net to ``u_config.framing_flag`` on release 1.2's database and routed in the same session. They were run by hand, outside make, to learn how the router treats a routed net that gains a pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Result
   * - T1
     - incremental global route, detailed route up to Metal3
     - 4,638 nets with wire above Metal3 were routed anew, 57,000 violations; stopped
   * - T2
     - incremental global route, detailed route up to Metal5
     - 2 nets changed; the flag net kept its wire and gained a branch on Metal4 and Metal5 (Via3, Via4)
   * - T3
     - T2 with the flag net's routing layers set to Metal1 to Metal3
     - the flag net was routed anew on Metal1 to Metal3, and its Metal4 wire and Via3 cuts went
   * - T4
     - detailed route alone, no global route
     - as T2
   * - T5
     - global routing layers Metal2 to Metal3 set first, the net routed first, without timing
     - as T2
   * - T6
     - the flag net's wire made special wire of its own net, routing layers Metal1 to Metal3
     - the router did not join the special wire, routed the net anew and moved 23 neighbours
   * - T7
     - every Metal1 to Metal3 piece of the flag net's wire as one pin, the net's cell pins set aside
     - the router joined the pieces to one another anew on Metal1 to Metal3 (47 shapes)
   * - T8
     - route guides written for the flag net on Metal1 to Metal3
     - the guides were not followed; as T2
   * - T9
     - one piece of the flag net's Metal3 wire as a pin, the rest of its wire as obstructions, the net's cell pins set aside, routing layers Metal1 to Metal3
     - a branch of 15 shapes on Metal2 and Metal3 from that piece to the spare pin; one neighbour moved on Metal2

Runs of the stage
~~~~~~~~~~~~~~~~~

The stage ``flow/eco/metal.tcl`` was first run by hand on the patch of ``scripts/spare_eco.py`` (E1 to E5), then through make (E6 to E8). Each run starts from release 1.2's routed top.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E1
     - each held net's wire detached while the branch is routed, then attached again with the branch appended
     - 0 router violations in the route, but the held nets came back without wire: 5 opens, and the run failed
   * - E2
     - the held wire moved onto a temporary special net
     - the router saw that wire under the obstructions as another net's: 197 violations, and 79 nets moved, some on Metal4 and Metal5
   * - E3
     - the held wire kept on a temporary net and copied back
     - a wire that had been detached could not be copied: 5 opens again
   * - E4
     - each held wire read into its operations before the route and written again after it, with the branch appended
     - 0 router violations, 0 wiring faults, 0 antenna violations; 17 nets rerouted, the held wires unchanged; one neighbour (``_12881_``) was moved onto Metal4 and Via3
   * - E5
     - E4, and each neighbour within 50 um whose wire lies on Metal1 to Metal3 held to those layers
     - 17 nets rerouted, every change on Metal1 to Metal3 and Via1 to Via2; setup and hold as the start's
   * - E6
     - E5 through ``make eco``, with the slack of the changed input reported
     - as E5; the changed input has 4.046 ns of setup at the slow corner and 0.333 ns of hold at the fast corner
   * - E7
     - E6, with a tie net that kept its driver alone removed
     - as E6; the flat timing with six extracted tiles passes (+0.111 ns setup, +0.098 ns hold at the fast corner, skew 0.242 ns as release 1.2's); sign-off's goals fail in the release run of ``8251f7a``: cells_removed = 1
   * - E8
     - E6's tie net kept, without wire; the flat timing check passes over a driver whose net has no load
     - as E6; every goal met (0 cells added, removed, resized or moved; 17 nets rerouted); flat timing as in E7

In E6 the stage ran in 29 s and the finish stage in 13 s. Run E7 removed the first tie net of group 13, which the ECO left with its driver alone: the flat timing check had failed on that driver, which has no parasitics. Sign-off counts a tie cell whose output is on no net as a removed cell, so the release run of ``8251f7a`` failed the goal cells_removed (1 against at most 0), with every other check of the three configurations passing. Run E8 keeps the net, with no wire, as E6 did, and the flat timing check now passes over a driver whose net has no load, as it passes over an output on no net; it counts them apart (``parasitics: 1866 outputs on no net and 1 drivers of nets with no load passed over``). The wires and the masks of E7 and E8 are those of E6. The lines of E8's report (``build/eco/kieserite/reports/metal_eco.rpt``), in the release run of ``7e861a0``::

    start: setup 0.258 ns (slow) 2.525 ns (fast), hold 0.316 ns (slow) 0.099 ns (fast)
    patch: 6 spare cells used, 18 pins moved
    route: 1350 neighbours with wire on Metal1-Metal3 alone are held to those layers
    route: 10 nets routed anew, 5 branches, 0 router violations
    check: 0 router violations, 0 wiring faults, 0 antenna violations
    change: 0 cells added, 0 removed, 0 resized, 0 moved
    routed: setup 0.258 ns (slow) 2.525 ns (fast), hold 0.316 ns (slow) 0.099 ns (fast)
    changed input u_config.irq_level$_DFF_PP0_/D at the slow corner: setup 4.046 ns, hold 0.955 ns
    changed input u_config.irq_level$_DFF_PP0_/D at the fast corner: setup 5.606 ns, hold 0.333 ns

The stage's own timer reads 0.258 ns of setup at the slow corner before and after the ECO, where sign-off reads release 1.2's top at +0.329 ns; the flow's extraction is the same before and after, so the comparison holds.

The change step found one changed input, ``u_config.irq_level``'s D, and wrote it exactly, over all 2^21 states of the 21 registers that the old and new cones read, as the OR of the old net ``_13428_`` and the five flags (63 of 64 minterms high). Synthesis mapped it onto three NOR2, two NAND2 and an inverter, as estimated. The assignment took five cells of group 13 and one NOR2 of group 12, as planned.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Estimate
     - E6
   * - spare cells used
     - 6 (3 NOR2, 2 NAND2, 1 INV), groups 12 and 13
     - 6, as estimated; no spare flop
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - nets rerouted
     - 15 and up to 25 neighbours (goal 40)
     - 17: 6 new, 3 tie nets, ``_13428_``, 5 flag nets with a branch, 2 neighbours
   * - masks changed
     - Metal1, Via1, Metal2, Via2, Metal3
     - Metal1, Via1, Metal2, Via2, Metal3 (``scripts/mask_diff.py``: XOR areas 0.56, 0.75, 106.7, 2.53 and 128.7 um2)
   * - setup of the changed input, slow corner
     - more than 4 ns
     - 4.046 ns
   * - hold of the changed input, fast corner
     - 0.1 to 0.2 ns
     - 0.333 ns
   * - worst setup and hold of the top, the flow's timer
     - unchanged
     - unchanged: 0.258 ns (slow), 0.099 ns (fast)

Release runs
~~~~~~~~~~~~

Each release run is ``make signoff`` in a fresh clone of the commit, with an empty build folder, on 8 threads; it rebuilds release 1.2, checks its routed top against ``release/v1.2/kieserite/routed.sha256``, applies the ECO, writes the hand-off views and runs sign-off with ``--release`` on the three configurations and the project's own checks on both tops.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Sign-off
     - Own checks
   * - ``8251f7a`` (E7)
     - about 75 minutes
     - SIGNOFF PASS for the tile (30 checks) and release 1.2's top (32); ``kieserite-eco`` failed its goals: cells_removed = 1
     - passed
   * - ``7e861a0`` (E8)
     - 49 minutes (09:52 to 10:41)
     - SIGNOFF PASS for the tile (30 checks), release 1.2's top (32) and the ECO top (34, goals 8 of 8)
     - all passed but the flow check of the ECO top, which looked for ``route_drc.rpt``, a report that the metal-only stage does not write; ``check_flow.py`` takes ``--drc-report`` since ``20274aa``, and on that run's reports the ECO top passes 6 of 6 items
   * - ``20274aa`` (E8)
     - 51 minutes (14:17 to 15:09)
     - SIGNOFF PASS for the tile (30 checks), release 1.2's top (32) and the ECO top (34, goals 8 of 8)
     - all passed (make exit 0), the flow check of the ECO top 6 of 6

The figures of the README's release 1.3 table come from the release run of ``20274aa``: sign-off's figures for ``kieserite-eco`` (setup +0.32861 ns, hold +0.097574 ns, power 69.07 mW, 13,689 synthesized cells, 396,093 um2 of cells), the stage's report above, ``scripts/spare_cells.py --start`` (6 used, 330 left in 28 groups), ``scripts/mask_diff.py`` (Metal1, Via1, Metal2, Via2, Metal3), the flat timing (+0.111 ns slow, +0.098 ns fast hold; skew 0.242 ns slow, 0.148 ns fast), hold-buffer area 1.382%, and the current density (worst 0.170 of the limit on VDD Metal1, 0.172 on VSS Metal1).

Failure cases
~~~~~~~~~~~~~

Each new check of the ECO was seen to fail once on a bad input:

- ``scripts/spare_eco.py`` on a change larger than the spares (``irq_level`` taking the parity of the completion number, through ``make eco-patch`` with that patch in a scratch folder): the cone mapped onto 28 cells, and the step stopped with ``the change needs more spare cells than the groups within reach hold: 7 sg13g2_inv_1 needed, 6 unused within 250 um (...); 13 sg13g2_nand2_1 needed, 4 unused within 250 um (...); 8 sg13g2_nor2_1 needed, 6 unused within 250 um (...)``.
- ``scripts/spare_eco.py routes`` on trial T2's layout (the framing flag's branch on Metal4 and Metal5): ``1 nets change outside the ECO's layers: u_config.framing_flag (Metal4, Metal5, Via3, Via4)``.
- ``scripts/mask_diff.py`` on a copy of release 1.2's GDS with GatPoly added in a cell and a Metal4 box at the top: ``FAIL: masks outside the allowed list differ: GatPoly (GDS layer 5), Metal4 (GDS layer 50)``, exit 1. Release 1.2's GDS against itself gave no differing mask, and a copy with a Metal2 box passed and listed Metal2. A truncated GDS, an empty or wrong top cell, a missing file and a misspelt allowed layer each ended with an error.
- The proof against release 1.2's RTL (``make equiv-release-eco``) on a copy of the cut ECO netlist with one NAND2 made a NOR2: not proved (exit 2), where only exit 0 passes.
- The five faults of the ECO's configuration, each leaving one flag out of the interrupt, each fail a bench run (sign-off's faults check).

``scripts/spare_cells.py`` was extended to judge a layout after the ECO (``--start``), and every failure case was run again on its current version, on copies of release 1.2's DEFs changed by hand:

.. list-table::
   :header-rows: 1

   * - Case
     - Message
   * - a group's mix changed (NAND2 made NOR2)
     - ``spare_13: mix differs, extra {'sg13g2_nor2_1': 1}, missing {'sg13g2_nand2_1': 1}``
   * - a tie cell missing
     - ``mix differs ... missing {'sg13g2_tielo': 1}`` and five flop pins on no tie net of the group
   * - a tie net with ten loads
     - ``spare_13_low0: 10 loads, over the fanout limit of 8``
   * - a tie net that reaches logic
     - ``spare_13_low1: reaches _19908_/B1 outside the group``
   * - a spare output or input on logic, without ``--start``
     - ``spare_13_nor0/Y: output connected to u_feeder_out.count0_q[5]``; ``spare_13_nor0/A: on u_feeder_out.count0_q[5], not on a tie net of spare_13``
   * - a spare cell PLACED or UNPLACED
     - ``spare_13_mux0: PLACED, not FIRM or FIXED``
   * - a tie output on no net, or a tie net with no load, without ``--start``
     - ``spare_13_tie0/L_LO: tie output on no net``; ``spare_13_low2: tie net with no load``
   * - a cell not named by the scheme
     - ``spare_13_buffer: name is not spare_<group>_<kind><n>``
   * - too few groups
     - ``28 groups with spare cells left, fewer than the 29 asked for``
   * - a logic cell too far from a group (``--max-distance 100`` on the tile)
     - ``_19908_: 110.8 um from the nearest group spare_26, over 100 um``
   * - after the ECO: two used outputs on one net, or on a top input's net
     - ``eco_gates_y: 2 drivers, spare_13_nor0/Y spare_13_nand0/Y``; ``fabric_rst_n: 2 drivers, PIN/fabric_rst_n spare_13_nor0/Y``
   * - after the ECO: a used output open or without a load, a used input on no net
     - ``spare_13_nor0/Y: used cell with its output on no net``, and the like
   * - after the ECO: a NAND2 input still tied low beside logic
     - ``spare_13_nand0: B still tied low beside logic (...), so sg13g2_nand2_1 ignores its logic inputs``
   * - after the ECO: a used cell moved
     - ``spare_13_nor0: location (1084800, 502740) in the start DEF, (1084800, 506520) after the ECO, not a metal-only change``
   * - after the ECO: a tie net emptied while a former load is still spare
     - ``spare_13_low2: no load left, but former loads spare_13_buf0/A are not used cells``

A DEF without spare cells, a missing file and a start DEF of the other level also fail. The check does not compare the kind in a cell's name with its cell type, so a NAND2 and a NOR2 that swap names keep the mix and pass.
