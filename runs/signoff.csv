name,figure,value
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
