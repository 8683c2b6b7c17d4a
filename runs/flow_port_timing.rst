Flow timing against sign-off on the port budgets
================================================

Run T8, tile, finish stage; the flow's timer, the open timer and sign-off on the same layout.

T8's final timing in the flow showed setup -0.072 ns (TNS -12.8 ns) on the request feedthroughs, where sign-off's slack check gave +0.011 ns. The same path, from ``lsu_req_e_in[21]`` to ``lsu_req_w_out[51]``, timed three ways:

.. list-table::
   :header-rows: 1

   * - Timer and wires
     - Reference register
     - Launch clock (ns)
     - Capture clock (ns)
     - Slack (ns)
   * - Layout flow, nominal extraction
     - ``u_params.word_param[0][0][12]``
     - 1.213 (late)
     - 1.097 (early)
     - -0.068
   * - OpenSTA, same DEF, SPEF and SDC
     - ``g_row_1.u_store.g_entry[14].value[37]``
     - 1.213
     - 1.213
     - +0.047
   * - Sign-off, its own extraction (capacitance +12 %)
     - ``g_row_1.u_store.g_entry[10].value[39]``
     - 1.291
     - 1.291
     - +0.025

Both ends of a feedthrough are timed against the reference register that the budget helper picks near the mean clock arrival. OpenSTA takes the same arrival at that pin for the input delay and the output delay. The flow's timer takes the late arrival for the input and the early one for the output, with no common-path credit between them, so a port path pays the 5 % late and early derates of the whole clock path to the reference register, 0.116 ns at the slow corner. Its common-path setting (``sta_crpr_mode same_transition``) changed nothing, and its timer has no setting that treats a reference pin as a shared clock path. The helper picks a different register in each timer, which moves both ends together and leaves the slack alone.

Two things now bring the flow's final timing into line with sign-off:

- The finish and ECO stages extract once with the flow's nominal rules and time each corner with its own copy of the wires, capacitance scaled by +12 % at the slow corner and -12 % at the fast one, which is what sign-off does (``read_corner_parasitics`` in ``flow/timing.tcl``).
- The tile's port budgets carry the flow's uncredited derate explicitly: the 0.8 ns crossing budget and the 1.5 ns mesh launch (``runs/tile_outline_66.rst``).

The flow's timer stays pessimistic by about 0.12 ns on every path to an output port, and by nothing elsewhere. In T11 its worst setup slack is +0.012 ns, on ``mesh_e_out[10]``, and sign-off's worst setup slack on the same layout is +0.076 ns. With the flow's timing met, the pending row ``flow_kieserite_tile_setup`` was removed.
