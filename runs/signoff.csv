name,figure,value
tdc_top,bench_cycles,7661
tdc_top,bench_group_words_per_cycle,1
tdc_top,bench_latency_cycles,16
tdc_top,bench_readout_words_per_cycle,2
tdc_top,cell_area_um2,637226
tdc_top,core_area_um2,5.11683e+06
tdc_top,die_area_um2,5.21901e+06
tdc_top,excepted_endpoints,19692
tdc_top,exceptions,20
tdc_top,hold_slack_ns,0.113933
tdc_top,max_delays_ns,10
tdc_top,period_ns,10
tdc_top,power_mw,192.584
tdc_top,setup_slack_ns,1.00002
tdc_top,synth_cells,40228
tdc_top,timed_endpoints,70390
tdc_top,wire_length_um,3.65009e+06
