Releases
========

Release 1.2
-----------

Release 1.2 of Kieserite-CGRA is a drop-in replacement for release 1.1, built anew from synthesis to GDS at both levels. It has release 1.1's function at every port and in every cycle, release 1.1's outlines, pins and pin order, 47% less power on the FIR workload and spare-cell groups at both levels. Release 1.1's RTL and testbench patches are folded into ``rtl/`` and ``tb/``, and ``doc/interface.rst`` is unchanged. Release 1.2 is commit ``f258a75``, tagged ``v1.2``. One ``make signoff`` from a clean checkout of that commit, in 51 minutes at 8 threads, rebuilt both levels and their hand-off views and gave SIGNOFF PASS for ``kieserite_tile`` (30 checks) and ``kieserite`` (32 checks) under ``signoff run --release``, with the goals and the record included, and every check of the project's own passed (``runs/release_1_2.rst``, Release run). Commits after it change only ``README.rst``, ``doc/``, ``runs/``, ``tools/README.rst``, the check targets of the Makefile and the classes of ``scripts/power_classes.py``.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- Synthesis turns the enables of the tile's registers into clock gates of at most eight registers each (184 a tile), opened by ``scan_en`` in shift. The PEs' link and result registers and the context selects keep their multiplexers.
- In the RTL, each byte of an input and output FIFO entry and of a configuration parameter takes its clock from a gate behind the clock-gate wrapper, which opens only in the cycle that writes it (200 gates at the top); ``test_mode`` opens them. Both routed netlists are proved equal to release 1.1's RTL in mission mode (``make equiv-release``).
- Each level's resets run through a buffer tree built by location, at most eight sinks a buffer, in place of the repair chains: 569 buffers in six levels in a tile, 364 at the top.
- Both levels carry spare-cell groups placed before global placement and held in place: 30 a tile and 28 at the top, each of two NAND2, two NOR2, two inverters, a MUX2, a buffer, a scan flop with reset and three tie cells, about 1% of the cell area. The spare flops are on no scan chain.
- The top's clock stage puts a buffer beside each tile clock pin that is early against the top's registers, by the mean register arrival that the tile's view stage writes.
- The outlines are fixed at release 1.0's sizes. The tile's utilization falls from 65.6% to 64.7%, the top's west region from 62.4% to 60.3%.
- Power on the FIR workload at the typical corner falls from 129.2 mW to 69.1 mW: 15.929 to 7.142 mW a tile, and 33.6 to 26.2 mW for the top's own logic and SRAMs.

Views
~~~~~

The text views of both levels are committed in ``release/v1.2`` and are those that ``make handoff`` writes into ``build/handoff``: the LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order. Their pins and pin order equal release 1.1's (``make check-same-pins``). The views of releases 1.0 and 1.1 stay in ``release/v1.0`` and ``release/v1.1`` as the records of their hand-offs; this checkout no longer builds them.

What stays open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flat core-clock skew is 0.242 ns at the slow corner, above release 1.0's 0.211 ns, which release 1.2 was to hold; the specification's 0.5 ns is met. The top's own registers spread 0.13 to 0.20 ns from run to run, and eleven runs did not find the cause (``runs/release_1_2.rst``). It stands in ``signoff/pending``.
- The layout flow's own timer gives the tile -0.018 ns on a feedthrough, where sign-off gives +0.102 ns (``signoff/pending``).
- Synthesis inferred no clock gate at the top, where every register enable was refused; the top's gates are in the RTL instead.
- The top's spare groups stand in its west region only.
- The FIFO storage's reset pins stay tied high through 196 buffers, which a shared tie could save.
- The points that releases 1.0 and 1.1 leave open hold for release 1.2 as well, but for the ECO's.

Release 1.1
-----------

Release 1.1 of Kieserite-CGRA is commit ``7e63c67``, tagged ``v1.1``. It adds the dropped-request count to status word 1 bits 31:24 (``interface.rst``, Changes in release 1.1) and is otherwise release 1.0. The change is an ECO on a frozen design: release 1.0's RTL and testbench stay as they are, so that ``make`` still rebuilds release 1.0 and ``make signoff`` still signs it off, and the RTL and testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies under ``build/eco/src``. The layout is a functional ECO on release 1.0's routed top (``runs/eco_release_1_1.rst``). One ``make signoff`` from a clean checkout of that commit rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS for ``kieserite_tile``, ``kieserite`` and ``kieserite-eco`` under ``signoff run --release``, and passed every check of the project's own on both tops, in 92 minutes (``runs/signoff_release_1_1.rst``). Commits after it change only ``README.rst``, ``doc/`` and ``runs/``.

What changed
~~~~~~~~~~~~

- Status word 1 bits 31:24 count the tile requests dropped since core reset or CLEAR, by crossbar conflicts and by clashes together, up to 11 in a cycle and saturating at 255. They read 0 in release 1.0, and every other field is unchanged.
- The memory gains 21 registers: the count, the drops and clashes of the cycle before and a delayed CLEAR. A drop is counted one clock edge after its flag.
- The testbench gains the run ``drops`` and checks the count in every status packet of every run. The unit bench ``tests/unit/memory_count`` checks the count in every cycle. The reference model counts drops and has a core reset.
- The ECO top adds 323 cells, removes 220 and moves none of release 1.0's cells; 1,072 nets are routed again. Its pins, pin order, outline and clock tree are release 1.0's, with 21 flops more on the tree.

Views
~~~~~

The text views of the ECO top are committed in ``release/v1.1/kieserite`` and are those that ``make handoff`` writes into ``build/handoff-1.1``: the LEF, Liberty at the slow, typical and fast corners, SDC of each mode and the pin order. Their pins and pin order are exactly release 1.0's (``scripts/check_same_pins.py``). The tile's views are release 1.0's, in ``release/kieserite_tile``. The GDS, the netlists and the SPEF files of the ECO top are build products in ``build/handoff-1.1/kieserite``.

Targets
~~~~~~~

Every figure below comes from the release run of release 1.1, on the ECO top with release 1.0's tiles. The tile's own figures are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.0
   * - Setup at the slow corner, hold at both (sign-off, top)
     - +0.240 ns; +0.032 ns fast, +0.189 ns slow
     - +0.412 ns; +0.032 ns fast, +0.189 ns slow
   * - Flat timing with six extracted tiles
     - setup +0.100 ns; hold +0.032 ns fast, +0.189 ns slow
     - the same
   * - Core-clock skew, flat
     - 0.289 ns slow, 0.126 ns fast
     - 0.211 ns slow, 0.090 ns fast
   * - Hold buffers (top)
     - 0.796%
     - 0.800%
   * - Utilization of the top's free rows; its west region
     - 55.8%; 62.4%
     - 55.5%; 62.1%
   * - Static IR drop of the top, VDD and VSS
     - 0.158%, 0.152%
     - 0.158%, 0.149%
   * - Current density, worst segment of the top
     - 0.176 of its limit
     - 0.176 of its limit
   * - Placed cells of the top; synthesized
     - 24,176; 17,107 in the resynthesized patched netlist
     - 24,073; 17,102
   * - Power on the FIR workload, all levels
     - 129.2 mW
     - 128.9 mW
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

What stays open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The estimate of the ECO's figures was written after its first two trial runs, not before them (``runs/eco_release_1_1.rst``).
- The testbench cannot place a CLEAR on a given core cycle, so the cycle in which the count takes a drop and the one in which CLEAR acts on it are checked only by the unit bench.
- The core-clock skew grew from 0.211 to 0.289 ns at the slow corner, because the new flops hang on clock leaves with room below the fanout limit rather than on a balanced branch.
- The points that release 1.0 leaves open below hold for release 1.1 as well.

Release 1.0
-----------

Release 1.0 of Kieserite-CGRA is commit ``1482943``, tagged ``v1.0``. It holds the RTL and testbench, the constraints, the layout flow of both levels with its ECO stage, the sign-off configuration and the hand-off text views in ``release/``. One ``make signoff`` from a clean checkout of that commit, which took 43 minutes, rebuilt both levels to GDS and their hand-off views, gave SIGNOFF PASS for ``kieserite_tile`` (30 checks) and ``kieserite`` (32 checks) under ``signoff run --release``, with every recorded figure equal to ``runs/signoff.csv``, and passed every check of the project's own (``runs/signoff_release.rst``).

Contents
~~~~~~~~

The text views that you read are committed in ``release/kieserite`` and ``release/kieserite_tile``, each marked as generated by ``make handoff``. Sign-off's rebuilt check proved them equal to the ones that the release run built.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``kieserite``)
     - Tile (``kieserite_tile``)
   * - Abstract
     - ``kieserite.lef``
     - ``kieserite_tile.lef``
   * - Timing, slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - ``kieserite_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``kieserite_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Constraints of each mode
     - ``kieserite_func.sdc``, ``kieserite_shift.sdc``
     - ``kieserite_tile_func.sdc``, ``kieserite_tile_shift.sdc``
   * - Pin order
     - ``kieserite_pins.csv``
     - ``kieserite_tile_pins.csv``

The GDS, the netlists and the SPEF files are build products of ``make handoff`` in ``build/handoff``. The release run wrote them with these sizes and SHA-256 checksums. The GDS and SPEF files carry the date of the run, so a rebuild gives the same sizes and other checksums for them; the netlists are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``kieserite/kieserite.gds``
     - 64,648,152
     - ``9949d12a81c8b0e474484fe82f19815bb2028e2a78a4bcde95d45f763ed8f56f``
   * - ``kieserite/kieserite.v``
     - 3,135,816
     - ``9883b896ef8602ffd7e5f921ea43f0754f8b50c6a33e71b277b1c3c587d8719c``
   * - ``kieserite/kieserite_lvs.v``
     - 5,859,096
     - ``bb1fd44fa3e359b85d3a6b86c592881bb11b6430c80d8598dbfb7bbf93c59060``
   * - ``kieserite/kieserite_slow.spef``
     - 28,625,091
     - ``ebf26963e181b7bce6014c9bfba26d341ea5b83be72e1cbdb8abfad3b5e8bc77``
   * - ``kieserite/kieserite_typ.spef``
     - 28,634,723
     - ``bbdb6236d1fe933b9da6aa343d089da84e7f12eaf02d7dedf5ad406e5bb8db61``
   * - ``kieserite/kieserite_fast.spef``
     - 28,648,993
     - ``aa19d8938d3e7e3ffcad8b5d67fc6a1f1fea19a6f31df567d59ca69eaa059aa1``
   * - ``kieserite_tile/kieserite_tile.gds``
     - 30,444,476
     - ``4c2c327bb83791f867dfc53712b26c2749792a8cfe4148bf854b76a5fefe0007``
   * - ``kieserite_tile/kieserite_tile.v``
     - 3,076,819
     - ``e7f191f3b17d1545c5d3546c2c2835fe470adb9d16d4bb584341927373c23425``
   * - ``kieserite_tile/kieserite_tile_lvs.v``
     - 5,366,335
     - ``df5a6b74b0e1d3ea078b4619c407b62f78b663f99edeed7cb51bb0221b3ea7bc``
   * - ``kieserite_tile/kieserite_tile_slow.spef``
     - 26,087,779
     - ``3f737db656b708e24658f499f1770ce02313aff51f3c85c41b6feaf7fb1e9b04``
   * - ``kieserite_tile/kieserite_tile_typ.spef``
     - 26,091,884
     - ``1587d8d61af1c16025946d87569cd7aa38c21235f97f8aa7df2058bd1e73ef0d``
   * - ``kieserite_tile/kieserite_tile_fast.spef``
     - 26,105,060
     - ``5bfa56097eea95924861e0aed85ccf0a3a341b5e3f16cb345d93920aa61bf42b``

Targets
~~~~~~~

Every figure below comes from the release run.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Measured
     - Check
   * - FIR at one iteration a cycle: 12 multiplies and 12 ALU operations per core cycle
     - 12.000 and 12.000
     - sign-off's bench, run ``workload``
   * - 150 MHz at the slow corner with 5% OCV and 3% setup uncertainty
     - setup +0.100 ns (tile), +0.412 ns (top), +0.100 ns flat
     - sign-off's slack check; ``scripts/flat_timing.tcl``
   * - Hold at the slow and fast corners, 50 ps uncertainty
     - +0.069 ns (tile), +0.032 ns (top); flat +0.032 ns fast, +0.189 ns slow
     - the same
   * - Stream input delay 4.0 ns, stream and interrupt output delay 5.0 ns
     - met in both modes
     - sign-off's slack and sdc checks on the top
   * - Core-clock skew 0.5 ns across tiles and top
     - 0.211 ns (slow), 0.090 ns (fast)
     - ``scripts/clock_skew.tcl``
   * - Hold buffers under 2% of cell area
     - 0.020% (tile), 0.800% (top)
     - ``scripts/hold_buffer_area.py``
   * - Utilization 66% in tiles, 62% at the top
     - 65.6% (tile), 55.5% (top's free rows, 407,977 um2 over 735,231 um2; 62.1% in its west region)
     - ``scripts/check_floorplan.py``
   * - Channels between tiles at most 20 um; each inter-tile route at most 1.5 channel widths
     - 19.68 um; longest of 2,125 routes 1.03 channel widths
     - ``scripts/check_floorplan.py``, ``scripts/tile_channel_routes.py``
   * - Outline under 7 mm2, near 4:1; die-area goals of 683,000 um2 (tile) and 5,845,000 um2 (top)
     - 680,661 um2 (tile); 5,825,461 um2 (top), 4.0:1
     - sign-off's goals check
   * - Static IR drop 3% per rail, 1.5% per level
     - tile 0.140% VDD, 0.094% VSS; top 0.158% VDD, 0.149% VSS
     - sign-off's ir check
   * - DC current density within the limits
     - worst 0.131 (tile) and 0.176 (top) of the limit
     - ``scripts/current_density.py``
   * - DRC, LVS, antennas
     - clean at both levels, the stricter antenna deck included
     - sign-off's drc, lvs and antenna checks; ``scripts/check_antenna.py``
   * - Layers: Metal1 to Metal4 for the tile's signals, Metal5 straps; Metal1 to Metal5 at the top, grid on Metal5, TopMetal1 and TopMetal2
     - held
     - sign-off's routing check; ``scripts/check_floorplan.py``

What stays open
~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These points are known and written down:

- The layout flow's timer pays the late and early derates of the reference register's clock path on every path to an output port, 0.12 ns at the slow corner, where sign-off pays none. The tile's port budgets carry that allowance (``runs/flow_port_timing.rst``).
- The top's west region fills 62.1% of its free rows (``scripts/check_floorplan.py`` on the release 1.0 database), above the 62% at which it was sized. A west region at 62% needs about 20 um more width, and the locked die-area goal leaves 19,500 um2.
- The top's own ports have no antenna diode, so a long wire of yours to one of its pins needs a diode on your side.
- Sign-off's mutation check leaves four mutants alive at each level, which no port shows (``doc/verification.rst``).
- The top's fast timing model takes the SRAM's fast library, which the kit gives at -55 C.

Known limits of the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A schedule must keep two tile requests off one bank in one cycle. The hardware serves the lower tile, drops the other request (a dropped load returns zero) and sets the conflict flag with the bank and requester of the first drop.
- A schedule must not place a load in the cycle after a store of the same load-store PE. The store is written, the load returns zero and the clash flag records the first tile.
- A feeder that loses a bank to a tile waits; its wait cycles are counted, not flagged.
- A store and a load of the same address from two tiles need two cycles between them for the load to see the store. The order of egress feeder reads and a running kernel's stores is free, so read results only after the kernel's completion.
- Load-to-use is five cycles from every tile.
