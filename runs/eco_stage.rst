ECO stage on the routed databases
=================================

Runs T9, T12 and P10; ``flow/tile/eco.tcl`` and ``flow/top/eco.tcl`` (``make eco-tile``, ``make eco-top``) between routing and the finish.

The stage reads the routed database, extracts it once and times each corner with its own copy of the wires, as sign-off does. It counts setup and hold endpoints below zero and slew, capacitance and fanout misses. With none it writes the routed database unchanged and says so in ``reports/eco.rpt``. Otherwise it repairs on the extracted wires, legalizes only the added and resized cells with every other cell locked, takes the wires off the nets of those cells, routes them again (incremental global route, then detailed route) and extracts and reports again. The netlist that the finish writes from its database is the one that the equivalence check proves.

On the tile of the release layout (T12) the extracted layout missed setup on six link outputs by up to 11 ps, in the flow's timing, which carries 0.12 ns of uncredited reference derate on every output port (``runs/flow_port_timing.rst``)::

    before: setup WNS -0.011 ns (slow), hold WNS 0.021 ns (fast) 0.134 ns (slow); setup 6 hold 0 slew 0 capacitance 0 fanout 0
    eco: 38 cells added or resized, 0 removed, wires of 67 nets taken off
    route round 0: 0 router violations, 0 antenna violations
    after: setup WNS 0.004 ns (slow), hold WNS 0.021 ns (fast) 0.134 ns (slow); setup 0 hold 0 slew 0 capacitance 0 fanout 0

Setup repair resized 34 cells (32 up, 2 down) and hold repair added two buffers, in 19 s with the reroute. The top's routed database (P10) needed nothing::

    before: setup WNS 0.404 ns (slow), hold WNS 0.032 ns (fast) 0.186 ns (slow); setup 0 hold 0 slew 0 capacitance 0 fanout 0
    nothing to fix: the routed layout is written unchanged

.. list-table::
   :header-rows: 1

   * - Run
     - Before: setup / hold (ns), misses
     - Change
     - After: setup / hold (ns)
   * - T9 (tile, wrong corner rules)
     - -3.398 / +0.052, 1,366 setup and 607 slew
     - 3,893 cells, 3,886 nets rerouted
     - -1.437 / +0.062, 627 setup and 6 slew
   * - T12 (tile, release layout)
     - -0.011 / +0.021, 6 setup
     - 38 cells, 67 nets rerouted
     - +0.004 / +0.021, none
   * - P10 (top, release layout)
     - +0.404 / +0.032, none
     - none
     - unchanged

T9 extracted with the kit's Magic rules for maximum RC, which sign-off does not use (``runs/tile_outline_66.rst``); it showed that the stage repairs, legalizes and reroutes a large change without a router violation, but its figures say nothing of the layout. Sign-off's slack check on T12's finished tile gave +0.100 ns setup and +0.069 ns hold.
