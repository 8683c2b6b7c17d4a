name,figure,value
kieserite,bench_cycles,10398
kieserite,bench_fir_alu_per_cycle,12
kieserite,bench_fir_mul_per_cycle,12
kieserite,cell_area_um2,406883
kieserite,core_area_um2,5.77696e+06
kieserite,die_area_um2,5.82546e+06
kieserite,excepted_endpoints,3487
kieserite,exceptions,11
kieserite,hold_slack_ns,0.087795
kieserite,max_delays_ns,6
kieserite,period_ns,6
kieserite,power_mw,75.9316
kieserite,setup_slack_ns,0.056229
kieserite,synth_cells,13867
kieserite,timed_endpoints,20713
kieserite,wire_length_um,1.85346e+06
kieserite_16k,bench_cycles,8483
kieserite_16k,bench_fir_alu_per_cycle,12
kieserite_16k,bench_fir_mul_per_cycle,12
kieserite_16k,bench_load_cycles,580
kieserite_16k,bench_pingpong_mul_per_cycle,9.942
kieserite_16k,cell_area_um2,471047
kieserite_16k,core_area_um2,6.51949e+06
kieserite_16k,die_area_um2,6.57268e+06
kieserite_16k,excepted_endpoints,3515
kieserite_16k,exceptions,11
kieserite_16k,hold_slack_ns,0.075195
kieserite_16k,max_delays_ns,6
kieserite_16k,period_ns,6
kieserite_16k,power_mw,81.1431
kieserite_16k,setup_slack_ns,0.040508
kieserite_16k,synth_cells,16200
kieserite_16k,timed_endpoints,23408
kieserite_16k,wire_length_um,2.44455e+06
kieserite_h900,bench_cycles,10398
kieserite_h900,bench_fir_alu_per_cycle,12
kieserite_h900,bench_fir_mul_per_cycle,12
kieserite_h900,cell_area_um2,403007
kieserite_h900,core_area_um2,5.78667e+06
kieserite_h900,die_area_um2,5.84471e+06
kieserite_h900,excepted_endpoints,3487
kieserite_h900,exceptions,11
kieserite_h900,hold_slack_ns,0.071058
kieserite_h900,max_delays_ns,6
kieserite_h900,period_ns,6
kieserite_h900,power_mw,78.1345
kieserite_h900,setup_slack_ns,0.041491
kieserite_h900,synth_cells,13867
kieserite_h900,timed_endpoints,20713
kieserite_h900,wire_length_um,1.96235e+06
kieserite_tile,bench_cycles,10398
kieserite_tile,bench_fir_alu_per_cycle,12
kieserite_tile,bench_fir_mul_per_cycle,12
kieserite_tile,cell_area_um2,438372
kieserite_tile,core_area_um2,671800
kieserite_tile,die_area_um2,680661
kieserite_tile,excepted_endpoints,8
kieserite_tile,exceptions,6
kieserite_tile,hold_slack_ns,0.074342
kieserite_tile,max_delays_ns,0.6
kieserite_tile,period_ns,6
kieserite_tile,power_mw,7.4626
kieserite_tile,setup_slack_ns,0.060979
kieserite_tile,synth_cells,16308
kieserite_tile,timed_endpoints,21159
kieserite_tile,wire_length_um,1.37175e+06
kieserite_tile_h900,bench_cycles,10398
kieserite_tile_h900,bench_fir_alu_per_cycle,12
kieserite_tile_h900,bench_fir_mul_per_cycle,12
kieserite_tile_h900,cell_area_um2,441532
kieserite_tile_h900,core_area_um2,673596
kieserite_tile_h900,die_area_um2,682878
kieserite_tile_h900,excepted_endpoints,8
kieserite_tile_h900,exceptions,6
kieserite_tile_h900,hold_slack_ns,0.085505
kieserite_tile_h900,max_delays_ns,0.6
kieserite_tile_h900,period_ns,6
kieserite_tile_h900,power_mw,7.81037
kieserite_tile_h900,setup_slack_ns,0.072334
kieserite_tile_h900,synth_cells,16308
kieserite_tile_h900,timed_endpoints,21159
kieserite_tile_h900,wire_length_um,1.4474e+06
