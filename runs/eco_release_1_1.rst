Release 1.1: the dropped-request count as an ECO on the routed top
==================================================================

Runs E1 to E6; ``make eco`` (``scripts/eco_patch.py``, ``flow/eco/top.tcl``, then the top's own ``flow/top/finish.tcl``) on release 1.0's routed top, ``build/kieserite/final.odb`` with its extraction at both corners.

Release 1.1 adds the dropped-request count to status word 1. The RTL change is ``eco/rtl.patch``: in the memory, 21 registers (the count, the drops and clashes of the cycle before and a delayed CLEAR) and the count's adder, and in the status builder one field. The tiles, their views, every pin and the outline stay as in release 1.0.

The stage synthesizes the patched RTL and computes the patch from it. Every net of both netlists gets a signature from 8,192 random patterns on the registers, ports and block outputs, which keep their names from one synthesis to the next. A register or block input changes where its signature differs from the layout's or its cone reaches a new register. Each changed input takes the new netlist's cone, copied gate by gate down to nets whose function the layout already has. Where the layout's gate in front of a changed input has the new gate's function and drives that input alone, it stays, and only its own inputs are driven anew. Gates that drive nothing afterwards are swept. The new flops join scan chain 5 after the nearest flop of that chain and take clock leaves with room below the fanout limit of 8.

The stage then applies the patch to the routed database, places the new cells with every other cell locked, takes the wires off the touched nets, routes them (incremental global route, detailed route), extracts, and repairs only what fails, with setup held to 0.3 ns, which release 1.0's own paths keep. The fillers under new cells are left out, the others keep their names and places, and new fillers close the gaps.

Estimate
--------

The estimate was written after the first trial runs of the stage (E1 and E2 below), not before them. It rests on the change, not on their figures.

- Cells added: 21 registers; the count of 12 drop bits, the 8-bit add, the saturation and the clear, about 60 gates; at most two gates (the data gate and its inverter) at each of the 128 output FIFO inputs of word 1 bits 31:24 (16 entries of 8 bits) where synthesis builds them anew, 256 in all; about 20 for design-rule repair. In all 360, and the goal is 400.
- Cells removed: the gates that the 128 inputs leave behind, at most 256; the goal is 300.
- Cells moved: none; the goal is 0.
- Nets rerouted: three for each added cell and the nets of the gates that go, about 1,100; the goal is 1,300.

Runs
----

E1 counted the drops in the cycle of the crossbar, as the first patch did. The count then sat behind the grant of every bank, and the patch took copies of signals wherever their function matched::

    routed: setup WNS -2.068 ns TNS -91.913 ns (slow), 88 setup endpoints
    u_fifo_out.storage[9][30]$_DFFE_PP_/D   required 8.40   arrival 10.47
    u_memory.drop_count_q[0]$_DFF_PP0_/D    slack -1.73

The count's path ran from the request register through the grant, the drop, the count of 12 bits and the add. The FIFO input took the layout's copy of "word 1 selected", which the layout makes at 7.83 ns at the end of a long path from the ingress FIFO, where the new netlist makes it from registers in five levels. A repair on the extracted wires reached -0.511 ns and padded 37 hold endpoints of unchanged logic. The RTL fix registers the drops, clashes and CLEAR and adds them a cycle later (design review R19).

E2 had the registered count. Its worst path was still the late copy of the select: -1.475 ns routed, -0.647 ns after repair. From E3 on, the patch takes a copy only where the layout makes it at most three logic levels later than the new netlist, and builds it anew otherwise.

E3 met setup (+0.209 ns routed) with 22 slew and 4 fanout misses, which a repair of 20 cells mended. Its netlist was proved equal to the patched RTL, and a first sign-off run of it passed every check but the record. E4 repaired setup up to 0.3 ns and showed a fault of the patch: where every copy of a signal was at its fanout limit, a buffer was hung on an input of the copy's driver, which carries the signal only when the driver is a buffer. From E5 on, the patch copies the new netlist's gate there, or puts one load more on the nearest copy of a register's output for the repair to buffer. The 22 slew misses of E4 were the reset pins of the 21 new flops and the copied buffer that drove them all, a copy that the level rule had asked for because it counted the layout's reset buffers as logic levels. From E5 on, buffers and inverters count as no level, and the flops take the layout's reset nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch: cells added / removed
     - Routed: setup / hold (ns), misses
     - Repair
     - Result: setup / hold (ns)
   * - E1
     - 326 / 232
     - -2.068 / +0.033, 88 setup
     - 142 resized, 37 hold buffers
     - -0.511 / +0.093, 62 setup; fill step failed
   * - E2
     - 320 / 220
     - -1.475 / +0.032, 64 setup
     - the same repair (its counts were not kept)
     - -0.647 / +0.093, 62 setup
   * - E3
     - 340 / 221
     - +0.209 / +0.032, 22 slew, 4 fanout
     - 20 cells
     - +0.209 / +0.032
   * - E4
     - 340 / 221
     - +0.144 / +0.032, 22 slew, 4 fanout
     - 24 cells
     - +0.300 / +0.032
   * - E5
     - 322 / 220
     - +0.139 / +0.032, 1 fanout
     - 12 cells
     - +0.323 / +0.032; 3 start cells moved
   * - E6
     - 322 / 220
     - +0.139 / +0.032, 1 fanout
     - 1 buffer
     - +0.139 / +0.032

E5 repaired setup up to 0.3 ns and resized three cells of the start, which legalization then moved by a site. Sign-off's frozen check failed on them::

    fail placement: 3 changes: _27636_ (was 1090.08 457.38 R0, is 1090.56 457.38 R0), rebuffer448 (...), rebuffer450 (...)

In E6 the start's cells are locked and untouchable through the repair, and setup is repaired only below 0.1 ns. With the cells held, a repair to 0.3 ns had taken 99 buffers, which the goal of 400 added cells does not allow. E6 is the ECO of release 1.1. Its sign-off figures::

    frozen: cells_added=323 cells_removed=220 cells_resized=0 cells_moved=0 nets_rerouted=1072
    slack: setup_slack_func_slow_1p08V_125C_ns=0.23995 hold_slack_func_fast_1p32V_m40C_ns=0.031981
    SIGNOFF PASS kieserite-eco: 32 passed; not applicable: faults, record

The incremental global route of E6 left 21 gcell edges over the adjusted capacity, each with free tracks, and the detailed route had no violation.

Flow figures, setup at the slow corner and hold at the fast one, with the stage's own extraction. Release 1.0's top had +0.410 / +0.032 ns in the same timer.

What failed or went unchecked
-----------------------------

E1 stopped when fillers were put back over cells that the repair had added, and E1 and E2 missed setup. E4's netlist was not proved equal to the RTL before E5 replaced it, so whether its buffers changed the function is not known. The estimate came after the first runs, as said above. The new flops hang on clock leaves with room below the fanout limit, and the latest register of the top now sees the clock at 2.400 ns instead of 2.322 ns at the slow corner, so the skew of the whole design grows from 0.211 to 0.289 ns, within the limit of 0.5 ns.
