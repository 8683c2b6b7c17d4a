Runs
====

One row per layout run that decided something. Setup figures are at the slow corner and hold figures at the fast corner. "Flow" figures are the router's own timing after extraction (from T10 on, each corner with its own extraction); "sign-off" figures are ``signoff run --only slack,electrical`` on the same layout. Area is the standard-cell area with the level's utilization over its free rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
     - Area
     - Record
   * - T1
     - tile
     - clock tree
     - -0.276
     - -57.9
     - +0.055
     - -
     - -
     - 409,000 um2, 62%
     - ``tile_clock_tree.rst``
   * - T2
     - tile
     - clock tree
     - -0.186
     - -51
     - +0.02
     - -
     - -
     - -
     - ``tile_clock_tree.rst``
   * - T4
     - tile
     - final, extracted
     - -0.163 (sign-off -0.133)
     - -25.8
     - +0.009
     - 0
     - 0
     - 433,593 um2, 63%
     - ``tile_neighbor_budget.rst``
   * - T7
     - tile
     - final, extracted
     - -0.082 (sign-off -0.056)
     - -16.0
     - +0.024
     - 0
     - 0
     - 434,000 um2, 64%
     - ``tile_neighbor_budget.rst``
   * - T8
     - tile
     - final, extracted
     - -0.072 (sign-off +0.011)
     - -12.8
     - +0.021 (sign-off +0.070)
     - 0
     - 0
     - 439,787 um2, 64.2%
     - ``tile_neighbor_budget.rst``
   * - T9
     - tile
     - ECO, failed
     - -3.398 (Magic maximum-RC rules)
     - -984.6
     - +0.052
     - 0
     - 0
     - 462,520 um2, 69% after the ECO
     - ``tile_outline_66.rst``
   * - T10
     - tile
     - final, extracted per corner
     - +0.060
     - 0
     - +0.025
     - 0
     - 0
     - 445,582 um2, 66.3% (fail)
     - ``tile_outline_66.rst``
   * - T11
     - tile
     - final, extracted per corner
     - +0.012 (sign-off +0.076)
     - 0
     - +0.027 (sign-off +0.076)
     - 0
     - 0
     - 442,382 um2, 65.9%
     - ``tile_outline_66.rst``, ``flow_port_timing.rst``
   * - T12
     - tile
     - final after the ECO stage, extracted per corner, vias at the LEF's resistance
     - +0.004 (sign-off +0.100)
     - 0
     - +0.021 (sign-off +0.069)
     - 0
     - 0
     - 440,594 um2, 65.6%
     - ``eco_stage.rst``, ``signoff_release.rst``
   * - P1
     - top
     - global route, failed
     - -0.942 (tree)
     - -78
     - +0.081
     - 401 nets across the strip
     - -
     - -
     - ``top_trunk_strip.rst``
   * - P2
     - top
     - global route, failed
     - -2.204 (tree)
     - -1,044
     - -1.41
     - failed
     - -
     - -
     - ``top_trunk_strip.rst``
   * - P3
     - top
     - clock tree
     - +0.454
     - 0
     - +0.100
     - -
     - -
     - -
     - ``top_trunk_strip.rst``
   * - P4
     - top
     - final, extracted
     - -0.593
     - -7.8
     - +0.083
     - 0
     - 0
     - -
     - ``top_sram_columns.rst``
   * - P5
     - top
     - final, extracted
     - +0.338
     - 0
     - +0.036
     - 0
     - 0
     - -
     - ``top_sram_columns.rst``
   * - P8
     - top
     - final, extracted
     - +0.283 (sign-off +0.257)
     - 0
     - +0.073 (sign-off +0.055)
     - 0
     - 0
     - 408,111 um2, 55.3% (62.3% of the west region)
     - ``top_sram_columns.rst``
   * - P9
     - top
     - final, extracted per corner
     - +0.325
     - 0
     - +0.035
     - 0
     - 0
     - 413,021 um2, 56.2% of the free rows
     - ``tile_outline_66.rst``
   * - P10
     - top
     - final, extracted per corner, vias at the LEF's resistance
     - +0.404 (sign-off +0.412)
     - 0
     - +0.032 (sign-off +0.032)
     - 0
     - 0
     - 407,977 um2, 55.5% of the free rows (62.1% of the west region, ``scripts/check_floorplan.py``)
     - ``eco_stage.rst``, ``signoff_release.rst``
   * - E1
     - ECO top
     - functional ECO, count in the crossbar cycle, routed and repaired
     - -2.068 routed, -0.511 repaired
     - -91.9 routed
     - +0.033
     - -
     - 0
     - fill step failed
     - ``eco_release_1_1.rst``
   * - E2
     - ECO top
     - count registered a cycle later, routed and repaired
     - -1.475 routed, -0.647 repaired
     - -48.9 routed
     - +0.032
     - -
     - 0
     - -
     - ``eco_release_1_1.rst``
   * - E3
     - ECO top
     - copies at most 3 levels later, final
     - +0.209 (sign-off +0.292)
     - 0
     - +0.032 (sign-off +0.032)
     - -
     - 0
     - 410,639 um2
     - ``eco_release_1_1.rst``
   * - E4
     - ECO top
     - setup repaired to 0.3 ns, final
     - +0.300
     - 0
     - +0.032
     - -
     - 0
     - -
     - ``eco_release_1_1.rst``
   * - E5
     - ECO top
     - full copies replaced by gate copies, final
     - +0.323
     - 0
     - +0.032
     - -
     - 0
     - 3 start cells moved
     - ``eco_release_1_1.rst``
   * - E6
     - ECO top
     - start cells held through the repair, final
     - +0.139 (sign-off +0.240)
     - 0
     - +0.032 (sign-off +0.032)
     - 21 gcell edges over the adjusted capacity, each with free tracks
     - 0
     - 410,288 um2, 55.8% of the free rows
     - ``eco_release_1_1.rst``
   * - N1
     - tile
     - release 1.2, clock gates from synthesis, reset tree, spare cells, final
     - -0.018 (sign-off +0.1015)
     - -0.018
     - +0.016 (sign-off +0.0746)
     - 0
     - 0
     - 434,326 um2, 64.7%
     - ``release_1_2.rst``
   * - N1
     - top
     - release 1.2 without gates at the top, final
     - +0.406 (sign-off +0.409)
     - 0
     - +0.093 (sign-off +0.090)
     - 0
     - 0
     - 24,701 cells; flat skew 0.186 ns
     - ``release_1_2.rst``
   * - N2
     - top
     - FIFO entries and parameters gated in the RTL, shared SRAM ties, final
     - +0.402
     - 0
     - +0.068
     - 0
     - 0
     - 381,496 um2, west region 58.1%
     - ``release_1_2.rst``
   * - N3
     - top
     - spare groups in the strip below the tiles, final
     - +0.460
     - 0
     - +0.092
     - 0
     - 0
     - flat skew 0.243 ns
     - ``release_1_2.rst``
   * - N12
     - top
     - tile pins balanced after the tree, ties left to repair, final
     - +0.224
     - 0
     - +0.061
     - 0
     - 0
     - flat skew 0.222 ns
     - ``release_1_2.rst``
   * - N14
     - top
     - release 1.2 as released, final
     - +0.258 (sign-off +0.329)
     - 0
     - +0.099 (sign-off +0.098)
     - 0
     - 0
     - 396,093 um2, 53.9%, west region 60.3%; flat skew 0.242 ns
     - ``release_1_2.rst``
   * - E6
     - top
     - release 1.3, metal-only ECO on N14, final
     - +0.258 (sign-off +0.329)
     - 0
     - +0.099 (sign-off +0.098)
     - 0
     - 0
     - 396,093 um2, 53.9%; 6 spare cells used, 17 nets rerouted, Metal1 to Metal3 alone
     - ``release_1_3.rst``
   * - E8
     - top
     - E6 with the emptied tie net kept without wire, final; release run of ``20274aa``
     - +0.258 (sign-off +0.329)
     - 0
     - +0.099 (sign-off +0.098)
     - 0
     - 0
     - as E6; sign-off goals met, cells_removed 0
     - ``release_1_3.rst``
   * - F1
     - tile
     - release 1.4 at 6.0 ns, first layout, final
     - -0.034 (sign-off +0.061)
     - -0.089
     - +0.020 (sign-off +0.074)
     - 0
     - 0
     - 438,372 um2, 65.3%
     - ``release_1_4.rst``
   * - F1
     - top
     - release 1.4 at 6.0 ns, bank read registers on their SRAMs' leaves, final
     - +0.037 (sign-off +0.023)
     - 0
     - +0.098 (sign-off +0.096)
     - 0
     - 0
     - -
     - ``release_1_4.rst``
   * - F3
     - top
     - F1 with spare groups along the strip after the tree, final
     - +0.033 (sign-off +0.036)
     - 0
     - +0.044 (sign-off +0.042)
     - 0
     - 0
     - 400,796 um2, 54.5%, west region 60.8%; flat skew 0.265 ns
     - ``release_1_4.rst``
   * - H1
     - kieserite_tile_h900
     - release 1.4's tile in 225 rows x 1,646 sites, load-store band split, final
     - -0.110 (sign-off -0.017)
     - -8.510
     - +0.040
     - 0
     - 0
     - 440,779 um2, 65.6%
     - ``release_1_5.rst``
   * - H1
     - kieserite_h900
     - three SRAM columns, tile row at 3,343 sites, final
     - +0.024
     - 0
     - +0.081
     - 0
     - 0
     - west region 59.1% at placement; sign-off slew 1.013 ns on a tie chain
     - ``release_1_5.rst``
   * - H2
     - kieserite_tile_h900
     - channel allowance 0.05 ns, final
     - -0.128 (extracted, own timer -0.022)
     - -12.857
     - +0.045
     - 0
     - 0
     - 439,306 um2, 65.4%
     - ``release_1_5.rst``
   * - H2
     - kieserite_h900
     - each synchronizer tied in its window, final
     - +0.027
     - 0
     - +0.079
     - 0
     - 0
     - west region 59.0%; flat -0.022 ns, skew 0.353 ns
     - ``release_1_5.rst``
   * - H3
     - kieserite_tile_h900
     - repair at global route from -0.15 ns, final
     - -0.123 (extracted +0.002)
     - -3.338
     - +0.037
     - 0
     - 0
     - 442,258 um2, 65.8%
     - ``release_1_5.rst``
   * - H4
     - kieserite_tile_h900
     - release 1.4's pin order, response crossings 0.8 ns, final
     - -0.052 (extracted +0.073)
     - -0.732
     - +0.039
     - 0
     - 0
     - 443,866 um2, 66.06% (over)
     - ``release_1_5.rst``
   * - H5a
     - kieserite_tile_h900
     - H4 with repair from -0.2 ns, final
     - -0.090 (extracted +0.033)
     - -1.515
     - +0.038
     - 0
     - 0
     - 443,666 um2, 66.03% (over)
     - ``release_1_5.rst``
   * - H5b, H6
     - kieserite_tile_h900
     - H4 at 1,650 sites, final (H6 the same DEF)
     - -0.005 (sign-off +0.072)
     - -0.005
     - +0.034 (sign-off +0.086)
     - 0
     - 0
     - 441,532 um2, 65.55%
     - ``release_1_5.rst``
   * - H7
     - kieserite_h900
     - tile row at 3,319 sites, twelve strip groups, tile 5's east inputs tied apart, final
     - -0.057 (sign-off -0.052)
     - -0.145
     - +0.088
     - 0
     - 0
     - flat -0.052 ns, skew 0.367 ns
     - ``release_1_5.rst``
   * - H8
     - kieserite_h900
     - read registers held in placement regions
     - placement -9.591
     - -
     - -
     - global route stopped (GRT-0116)
     - -
     - top registers spilled east of tile 5
     - ``release_1_5.rst``
   * - H9
     - kieserite_h900
     - read registers moved beside their SRAMs, ties of at most eight loads, final
     - +0.049 (sign-off +0.049)
     - 0
     - +0.080 (sign-off +0.079)
     - 0
     - 0
     - west region 59.9% at placement; flat +0.049 ns, skew 0.289 ns
     - ``release_1_5.rst``
   * - F0
     - kieserite_16k
     - release 1.4's netlist with eight SRAMs added by hand, placement
     - ideal clocks, t+1 +0.832
     - -
     - -
     - -
     - -
     - west region 56.7% at placement
     - ``release_1_6.rst``
   * - F1
     - kieserite_16k
     - the two-page netlist, tile row at 3,650 sites, placement
     - ideal clocks, t+1 +0.743
     - -
     - -
     - -
     - -
     - west region 64.3% at placement, over the limit
     - ``release_1_6.rst``
   * - F2
     - kieserite_16k
     - tile row at 3,780 sites, final
     - +0.053
     - 0
     - +0.092
     - 0
     - 0
     - west region 51.0%; nine clock leaves over the fanout limit
     - ``release_1_6.rst``
   * - F4
     - kieserite_16k
     - a leaf buffer of its own for each SRAM that shares a leaf, final
     - +0.050
     - 0
     - +0.083
     - 0
     - 0
     - west region 51.2%; flat skew 0.368 ns
     - ``release_1_6.rst``
   * - F8
     - kieserite_16k
     - early register leaves delayed by a copy of their buffer, final
     - +0.053 (sign-off +0.056)
     - 0
     - +0.060 (sign-off +0.060)
     - 0
     - 0
     - west region 51.2%; flat skew 0.287 ns
     - ``release_1_6.rst``
   * - M1
     - kieserite
     - the mended RTL, release 1.4's steps, final
     - +0.055
     - 0
     - +0.078
     - -
     - 0
     - flat skew 0.289 ns, adjacent tiles 0.092 ns
     - ``release_1_7.rst``
   * - M1
     - kieserite_h900
     - the mended RTL, release 1.5's steps, final
     - +0.049
     - 0
     - +0.080
     - -
     - 0
     - flat skew 0.336 ns, tiles 1 and 2 0.104 ns apart
     - ``release_1_7.rst``
   * - M1
     - kieserite_16k
     - the mended RTL with kernel reuse, release 1.6's steps, final
     - +0.057
     - 0
     - +0.048
     - -
     - 0
     - flat skew 0.345 ns
     - ``release_1_7.rst``
   * - M2
     - kieserite_h900
     - lockup latches ahead of their gates, early leaves, tiles balanced after them with buf_1 to buf_16, final
     - +0.034
     - 0
     - +0.091
     - -
     - 0
     - flat skew 0.318 ns
     - ``release_1_7.rst``
   * - M2
     - kieserite_16k
     - the same, SRAM leaves delayed too, final
     - +0.018
     - 0
     - +0.093
     - -
     - 0
     - flat skew 0.366 ns
     - ``release_1_7.rst``
   * - M3
     - kieserite_h900
     - SRAM leaves left out, tiles on the top's mean with buf_4 to buf_16, final
     - +0.021
     - 0
     - +0.076
     - -
     - 0
     - flat skew 0.318 ns, tiles 1 and 2 0.119 ns apart
     - ``release_1_7.rst``
   * - M3
     - kieserite_16k
     - the same, final
     - +0.049
     - 0
     - +0.055
     - -
     - 0
     - flat skew 0.323 ns
     - ``release_1_7.rst``
   * - M4
     - kieserite_h900
     - clock trimmed in the ECO stage on the extracted wires, final
     - +0.037
     - 0
     - +0.076
     - -
     - 0
     - flat skew 0.272 ns
     - ``release_1_7.rst``
   * - M4
     - kieserite_16k
     - the same, final
     - +0.049
     - 0
     - +0.077
     - -
     - 0
     - flat skew 0.375 ns
     - ``release_1_7.rst``
   * - M5
     - kieserite_h900
     - leaves of clock gates left out of the trim, final
     - +0.051
     - 0
     - +0.076
     - -
     - 0
     - flat skew 0.272 ns, adjacent tiles 0.055 ns
     - ``release_1_7.rst``
   * - M5
     - kieserite_16k
     - the same, final
     - +0.049
     - 0
     - +0.095
     - -
     - 0
     - flat skew 0.256 ns, adjacent tiles 0.061 ns
     - ``release_1_7.rst``
   * - M6
     - kieserite
     - shared SRAM leaves given a buffer of their own, clock trimmed in the ECO stage, final
     - +0.053 (sign-off +0.056)
     - 0
     - +0.087 (sign-off +0.082)
     - -
     - 0
     - flat skew 0.272 ns, adjacent tiles 0.065 ns
     - ``release_1_7.rst``
   * - M6
     - kieserite_h900
     - the same, final
     - +0.035 (sign-off +0.042)
     - 0
     - +0.089 (sign-off +0.088)
     - -
     - 0
     - flat skew 0.252 ns, adjacent tiles 0.067 ns
     - ``release_1_7.rst``
   * - M7
     - kieserite_16k
     - the loader's flag read by compare (not released), final
     - +0.051
     - 0
     - +0.100
     - -
     - 0
     - flat skew 0.434 ns
     - ``release_1_7.rst``
   * - M8
     - kieserite_16k
     - a full parent's leaf copy hung behind a copy of the parent buffer (not released), final
     - +0.027
     - 0
     - +0.096
     - -
     - 0
     - flat skew 0.309 ns
     - ``release_1_7.rst``
   * - M9
     - kieserite
     - the SRAM run register, release 1.7's flow, final (M12 rebuilt the same DEF and netlist)
     - +0.046 (sign-off +0.051)
     - 0
     - +0.092 (sign-off +0.090)
     - -
     - 0
     - flat skew 0.238 ns, adjacent tiles 0.045 ns
     - ``release_1_8.rst``
   * - M9
     - kieserite_h900
     - the same
     - +0.027 (flat)
     - 0
     - +0.082 (flat)
     - -
     - 0
     - flat skew 0.279 ns
     - ``release_1_8.rst``
   * - M9
     - kieserite_16k
     - the same
     - +0.050 (flat)
     - 0
     - +0.078 (flat)
     - -
     - 0
     - flat skew 0.316 ns, over the plan's 0.3 ns
     - ``release_1_8.rst``
   * - M10
     - kieserite_h900
     - early SRAM leaves delayed in the ECO clock step, final (M12 rebuilt the same DEF and netlist)
     - +0.021 (sign-off +0.027)
     - 0
     - +0.083 (sign-off +0.082)
     - -
     - 0
     - flat skew 0.258 ns, adjacent tiles 0.040 ns
     - ``release_1_8.rst``
   * - M12
     - kieserite_16k
     - the same, with the tree stage's dont_touch leaf buffers freed for the step; M10 and M11 stopped in it, final
     - +0.048 (sign-off +0.050)
     - 0
     - +0.056 (sign-off +0.052)
     - -
     - 0
     - flat skew 0.262 ns, adjacent tiles 0.066 ns
     - ``release_1_8.rst``
   * - N1
     - kieserite
     - the output FIFO's push held by the run register, release 1.8's flow
     - +0.054
     - 0
     - +0.091
     - -
     - 0
     - flat skew 0.324 ns, over the plan's 0.3 ns
     - ``release_1_9.rst``
   * - N1
     - kieserite_h900
     - the same
     - +0.018
     - 0
     - +0.085
     - -
     - 0
     - flat skew 0.274 ns, adjacent tiles 0.021 ns
     - ``release_1_9.rst``
   * - N1
     - kieserite_16k
     - the same
     - +0.048
     - 0
     - +0.081
     - -
     - 0
     - flat skew 0.270 ns, adjacent tiles 0.047 ns
     - ``release_1_9.rst``
   * - N2
     - kieserite
     - the registers behind early clock gates delayed in the ECO clock step, final
     - +0.054 (flat +0.056)
     - 0
     - +0.091 (flat +0.088)
     - -
     - 0
     - flat skew 0.261 ns, adjacent tiles 0.041 ns
     - ``release_1_9.rst``
   * - N2
     - kieserite_h900
     - the same, final
     - +0.038 (flat +0.041)
     - 0
     - +0.074 (flat +0.071)
     - -
     - 0
     - flat skew 0.246 ns, adjacent tiles 0.027 ns
     - ``release_1_9.rst``
   * - N2
     - kieserite_16k
     - the same, final
     - +0.048 (flat +0.041)
     - 0
     - +0.076 (flat +0.075)
     - -
     - 0
     - flat skew 0.252 ns, adjacent tiles 0.047 ns
     - ``release_1_9.rst``
