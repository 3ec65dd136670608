rtl/tdc_sync.v
rtl/tdc_reset_sync.v
rtl/tdc_sync_no_reset.v
rtl/tdc_clock_gate.v
rtl/tdc_sram_512x32.v
rtl/tdc_coarse_counter.v
rtl/tdc_edge_encoder.v
rtl/tdc_encoder_lane.v
rtl/tdc_hit_buffer.v
rtl/tdc_hist_increment.v
rtl/tdc_channel_state.v
rtl/tdc_cal_engine.v
rtl/tdc_group.v
rtl/tdc_fifo_drain.v
rtl/tdc_readout_merger.v
rtl/tdc_regfile.v
rtl/tdc_axi_slave.v
rtl/tdc_top.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
-DFUNCTIONAL
-DUNIT_DELAY=
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
model/tdc_model.sv
tb/tdc_tb.sv
