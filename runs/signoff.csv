name,figure,value
tdc_top,bench_cycles,7661
tdc_top,bench_group_words_per_cycle,1
tdc_top,bench_latency_cycles,16
tdc_top,bench_readout_words_per_cycle,2
tdc_top,cell_area_um2,633949
tdc_top,core_area_um2,5.11683e+06
tdc_top,die_area_um2,5.21901e+06
tdc_top,excepted_endpoints,19692
tdc_top,exceptions,20
tdc_top,hold_slack_ns,0.091543
tdc_top,max_delays_ns,10
tdc_top,period_ns,10
tdc_top,power_mw,190.218
tdc_top,setup_slack_ns,0.744297
tdc_top,synth_cells,40228
tdc_top,timed_endpoints,70390
tdc_top,wire_length_um,3.5933e+06
tdc_top_dh,bench_cycles,7891
tdc_top_dh,bench_group_words_per_cycle,1
tdc_top_dh,bench_latency_cycles,16
tdc_top_dh,bench_readout_words_per_cycle,2
tdc_top_dh,bench_second_word_latency_cycles,17
tdc_top_dh,cell_area_um2,697713
tdc_top_dh,core_area_um2,5.11683e+06
tdc_top_dh,die_area_um2,5.21901e+06
tdc_top_dh,excepted_endpoints,20236
tdc_top_dh,exceptions,20
tdc_top_dh,hold_slack_ns,0.102308
tdc_top_dh,max_delays_ns,10
tdc_top_dh,period_ns,10
tdc_top_dh,power_mw,197.791
tdc_top_dh,setup_slack_ns,0.710696
tdc_top_dh,synth_cells,45489
tdc_top_dh,timed_endpoints,73814
tdc_top_dh,wire_length_um,4.07957e+06
