name,figure,value
annaba_fls,bench_lanes,3
annaba_fls,bench_marg_cycles,14554
annaba_fls,bench_solve_cycles,32604
annaba_fls,cell_area_um2,11950.6
annaba_fls,core_area_um2,38601.6
annaba_fls,die_area_um2,39498.4
annaba_fls,excepted_endpoints,0
annaba_fls,exceptions,1
annaba_fls,hold_slack_ns,0.005214
annaba_fls,marg_cycles_at_4_lanes,10915.5
annaba_fls,period_ns,1.176
annaba_fls,power_mw,72.4572
annaba_fls,setup_slack_ns,0.008854
annaba_fls,solve_cycles_at_4_lanes,24453
annaba_fls,synth_cells,66892
annaba_fls,timed_endpoints,79109
annaba_fls,wire_length_um,735902
annaba_fls4,bench_lanes,4
annaba_fls4,bench_marg_cycles,11000
annaba_fls4,bench_solve_cycles,24927
annaba_fls4,cell_area_um2,12438.6
annaba_fls4,core_area_um2,39612.4
annaba_fls4,die_area_um2,40496.3
annaba_fls4,excepted_endpoints,0
annaba_fls4,exceptions,1
annaba_fls4,hold_slack_ns,0.00255
annaba_fls4,marg_cycles_at_4_lanes,11000
annaba_fls4,period_ns,1.176
annaba_fls4,power_mw,73.5327
annaba_fls4,setup_slack_ns,0.005595
annaba_fls4,solve_cycles_at_4_lanes,24927
annaba_fls4,synth_cells,71646
annaba_fls4,timed_endpoints,79992
annaba_fls4,wire_length_um,728883
