name,figure,value
tdc_top,bench_cycles,7637
tdc_top,bench_group_words_per_cycle,1
tdc_top,bench_latency_cycles,16
tdc_top,bench_readout_words_per_cycle,2
tdc_top,cell_area_um2,639303
tdc_top,core_area_um2,4.47098e+06
tdc_top,die_area_um2,4.56673e+06
tdc_top,excepted_endpoints,19682
tdc_top,exceptions,16
tdc_top,hold_slack_ns,-0.03577
tdc_top,max_delays_ns,10
tdc_top,period_ns,10
tdc_top,power_mw,188.058
tdc_top,setup_slack_ns,-0.445192
tdc_top,synth_cells,40145
tdc_top,timed_endpoints,70371
tdc_top,wire_length_um,3.81031e+06
