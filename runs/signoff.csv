name,figure,value
kieserite,bench_cycles,9751
kieserite,bench_fir_alu_per_cycle,12
kieserite,bench_fir_mul_per_cycle,12
kieserite,cell_area_um2,396093
kieserite,core_area_um2,5.77696e+06
kieserite,die_area_um2,5.82546e+06
kieserite,excepted_endpoints,3499
kieserite,exceptions,11
kieserite,hold_slack_ns,0.097574
kieserite,max_delays_ns,6.666
kieserite,period_ns,6.666
kieserite,power_mw,69.0691
kieserite,setup_slack_ns,0.32861
kieserite,synth_cells,13842
kieserite,timed_endpoints,20687
kieserite,wire_length_um,1.77343e+06
kieserite-eco,bench_cycles,9751
kieserite-eco,bench_fir_alu_per_cycle,12
kieserite-eco,bench_fir_mul_per_cycle,12
kieserite-eco,cell_area_um2,396093
kieserite-eco,core_area_um2,5.77696e+06
kieserite-eco,die_area_um2,5.82546e+06
kieserite-eco,excepted_endpoints,3499
kieserite-eco,exceptions,11
kieserite-eco,hold_slack_ns,0.097574
kieserite-eco,max_delays_ns,6.666
kieserite-eco,period_ns,6.666
kieserite-eco,power_mw,69.0702
kieserite-eco,setup_slack_ns,0.328607
kieserite-eco,synth_cells,13689
kieserite-eco,timed_endpoints,20687
kieserite-eco,wire_length_um,1.77444e+06
kieserite_tile,bench_cycles,9751
kieserite_tile,bench_fir_alu_per_cycle,12
kieserite_tile,bench_fir_mul_per_cycle,12
kieserite_tile,cell_area_um2,434326
kieserite_tile,core_area_um2,671800
kieserite_tile,die_area_um2,680661
kieserite_tile,excepted_endpoints,8
kieserite_tile,exceptions,6
kieserite_tile,hold_slack_ns,0.074578
kieserite_tile,max_delays_ns,0.6
kieserite_tile,period_ns,6.666
kieserite_tile,power_mw,7.14224
kieserite_tile,setup_slack_ns,0.101541
kieserite_tile,synth_cells,16272
kieserite_tile,timed_endpoints,21151
kieserite_tile,wire_length_um,1.39129e+06
