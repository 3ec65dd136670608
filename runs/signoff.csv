name,figure,value
tdc_top,bench_cycles,7661
tdc_top,bench_group_words_per_cycle,1
tdc_top,bench_latency_cycles,16
tdc_top,bench_readout_words_per_cycle,2
tdc_top,cell_area_um2,648900
tdc_top,core_area_um2,5.11683e+06
tdc_top,die_area_um2,5.21901e+06
tdc_top,excepted_endpoints,19502
tdc_top,exceptions,20
tdc_top,hold_slack_ns,0.115955
tdc_top,max_delays_ns,10
tdc_top,period_ns,10
tdc_top,power_mw,129.255
tdc_top,setup_slack_ns,0.883093
tdc_top,synth_cells,40425
tdc_top,timed_endpoints,70257
tdc_top,wire_length_um,3.57497e+06
tdc_top_deadtime,bench_afterpulse_bias_T,-0.0479
tdc_top_deadtime,bench_cycles,7661
tdc_top_deadtime,bench_group_words_per_cycle,1
tdc_top_deadtime,bench_latency_cycles,16
tdc_top_deadtime,bench_readout_words_per_cycle,2
tdc_top_deadtime,cell_area_um2,674985
tdc_top_deadtime,core_area_um2,5.11683e+06
tdc_top_deadtime,die_area_um2,5.21901e+06
tdc_top_deadtime,excepted_endpoints,20350
tdc_top_deadtime,exceptions,20
tdc_top_deadtime,hold_slack_ns,0.115571
tdc_top_deadtime,max_delays_ns,10
tdc_top_deadtime,period_ns,10
tdc_top_deadtime,power_mw,133.674
tdc_top_deadtime,setup_slack_ns,0.319009
tdc_top_deadtime,synth_cells,42362
tdc_top_deadtime,timed_endpoints,72801
tdc_top_deadtime,wire_length_um,3.81672e+06
tdc_top_dh,bench_cycles,7891
tdc_top_dh,bench_group_words_per_cycle,1
tdc_top_dh,bench_latency_cycles,16
tdc_top_dh,bench_readout_words_per_cycle,2
tdc_top_dh,bench_second_word_latency_cycles,17
tdc_top_dh,cell_area_um2,712259
tdc_top_dh,core_area_um2,5.11683e+06
tdc_top_dh,die_area_um2,5.21901e+06
tdc_top_dh,excepted_endpoints,20052
tdc_top_dh,exceptions,20
tdc_top_dh,hold_slack_ns,0.032578
tdc_top_dh,max_delays_ns,10
tdc_top_dh,period_ns,10
tdc_top_dh,power_mw,135.77
tdc_top_dh,setup_slack_ns,0.547858
tdc_top_dh,synth_cells,45437
tdc_top_dh,timed_endpoints,73684
tdc_top_dh,wire_length_um,4.16844e+06
tdc_top_eco,bench_cycles,7661
tdc_top_eco,bench_group_words_per_cycle,1
tdc_top_eco,bench_latency_cycles,16
tdc_top_eco,bench_readout_words_per_cycle,2
tdc_top_eco,cell_area_um2,648900
tdc_top_eco,core_area_um2,5.11683e+06
tdc_top_eco,die_area_um2,5.21901e+06
tdc_top_eco,excepted_endpoints,19502
tdc_top_eco,exceptions,20
tdc_top_eco,hold_slack_ns,0.116172
tdc_top_eco,max_delays_ns,10
tdc_top_eco,period_ns,10
tdc_top_eco,power_mw,129.28
tdc_top_eco,setup_slack_ns,0.891354
tdc_top_eco,synth_cells,40304
tdc_top_eco,timed_endpoints,70257
tdc_top_eco,wire_length_um,3.5882e+06
tdc_top_fast,bench_cycles,7615
tdc_top_fast,bench_group_words_per_cycle,1
tdc_top_fast,bench_latency_cycles,16
tdc_top_fast,bench_readout_words_per_cycle,2
tdc_top_fast,cell_area_um2,652678
tdc_top_fast,core_area_um2,5.11683e+06
tdc_top_fast,die_area_um2,5.21901e+06
tdc_top_fast,excepted_endpoints,19502
tdc_top_fast,exceptions,20
tdc_top_fast,hold_slack_ns,0.12591
tdc_top_fast,max_delays_ns,18
tdc_top_fast,period_ns,8
tdc_top_fast,power_mw,147.995
tdc_top_fast,setup_slack_ns,0.386944
tdc_top_fast,synth_cells,40885
tdc_top_fast,timed_endpoints,70257
tdc_top_fast,wire_length_um,3.57532e+06
tdc_top_fifo64,bench_cycles,7010
tdc_top_fifo64,bench_group_words_per_cycle,1
tdc_top_fifo64,bench_latency_cycles,16
tdc_top_fifo64,bench_readout_words_per_cycle,2
tdc_top_fifo64,cell_area_um2,647740
tdc_top_fifo64,core_area_um2,4.44545e+06
tdc_top_fifo64,die_area_um2,4.54162e+06
tdc_top_fifo64,excepted_endpoints,19436
tdc_top_fifo64,exceptions,20
tdc_top_fifo64,hold_slack_ns,0.094659
tdc_top_fifo64,max_delays_ns,10
tdc_top_fifo64,period_ns,10
tdc_top_fifo64,power_mw,131.897
tdc_top_fifo64,setup_slack_ns,0.576996
tdc_top_fifo64,synth_cells,40090
tdc_top_fifo64,timed_endpoints,70048
tdc_top_fifo64,wire_length_um,3.68859e+06
tdc_top_pair,bench_cycles,7367
tdc_top_pair,bench_group_words_per_cycle,1
tdc_top_pair,bench_latency_cycles,16
tdc_top_pair,bench_readout_words_per_cycle,2
tdc_top_pair,cell_area_um2,550956
tdc_top_pair,core_area_um2,4.94025e+06
tdc_top_pair,die_area_um2,5.04095e+06
tdc_top_pair,excepted_endpoints,14784
tdc_top_pair,exceptions,20
tdc_top_pair,hold_slack_ns,0.136311
tdc_top_pair,max_delays_ns,10
tdc_top_pair,period_ns,10
tdc_top_pair,power_mw,125.855
tdc_top_pair,setup_slack_ns,1.05809
tdc_top_pair,synth_cells,35405
tdc_top_pair,timed_endpoints,56066
tdc_top_pair,wire_length_um,3.27744e+06
