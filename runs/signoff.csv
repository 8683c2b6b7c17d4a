name,figure,value
kieserite,bench_cycles,9751
kieserite,bench_fir_alu_per_cycle,12
kieserite,bench_fir_mul_per_cycle,12
kieserite,cell_area_um2,408111
kieserite,core_area_um2,5.90234e+06
kieserite,die_area_um2,5.95164e+06
kieserite,excepted_endpoints,3339
kieserite,exceptions,11
kieserite,hold_slack_ns,0.054715
kieserite,max_delays_ns,6.666
kieserite,period_ns,6.666
kieserite,power_mw,130.362
kieserite,setup_slack_ns,0.256843
kieserite,synth_cells,17287
kieserite,timed_endpoints,20134
kieserite,wire_length_um,1.8438e+06
kieserite_tile,bench_cycles,9751
kieserite_tile,bench_fir_alu_per_cycle,12
kieserite_tile,bench_fir_mul_per_cycle,12
kieserite_tile,cell_area_um2,439787
kieserite_tile,core_area_um2,685125
kieserite_tile,die_area_um2,700779
kieserite_tile,excepted_endpoints,8
kieserite_tile,exceptions,6
kieserite_tile,hold_slack_ns,0.070483
kieserite_tile,max_delays_ns,0.6
kieserite_tile,period_ns,6.666
kieserite_tile,power_mw,16.1047
kieserite_tile,setup_slack_ns,0.010893
kieserite_tile,synth_cells,17512
kieserite_tile,timed_endpoints,20766
kieserite_tile,wire_length_um,1.43561e+06
