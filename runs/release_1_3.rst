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
