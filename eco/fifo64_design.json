{
  "top": "tdc_top",
  "files": [
    "build/fifo64/rtl/tdc_sync.v",
    "build/fifo64/rtl/tdc_sync_no_reset.v",
    "build/fifo64/rtl/tdc_reset_sync.v",
    "build/fifo64/rtl/tdc_clock_gate.v",
    "build/fifo64/rtl/tdc_sram_512x32.v",
    "build/fifo64/rtl/tdc_sram_256x32.v",
    "build/fifo64/rtl/tdc_coarse_counter.v",
    "build/fifo64/rtl/tdc_edge_encoder.v",
    "build/fifo64/rtl/tdc_encoder_lane.v",
    "build/fifo64/rtl/tdc_hit_buffer.v",
    "build/fifo64/rtl/tdc_hist_increment.v",
    "build/fifo64/rtl/tdc_channel_state.v",
    "build/fifo64/rtl/tdc_cal_engine.v",
    "build/fifo64/rtl/tdc_group.v",
    "build/fifo64/rtl/tdc_fifo_drain.v",
    "build/fifo64/rtl/tdc_readout_merger.v",
    "build/fifo64/rtl/tdc_regfile.v",
    "build/fifo64/rtl/tdc_axi_slave.v",
    "build/fifo64/rtl/tdc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_axi",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdc_tb",
    "files": [
      "build/fifo64/model/tdc_model.sv",
      "build/fifo64/tb/tdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +seed=1 +reset_bounds",
      "+test=axi +seed=2 +reset_bounds",
      "+test=calibrate +seed=3 +reset_bounds",
      "+test=swap +seed=4 +reset_bounds",
      "+test=overflow +seed=5 +reset_bounds",
      "+test=saturate +seed=6 +reset_bounds",
      "+test=workload +seed=7 +reset_bounds",
      "+test=random +seed=8 +reset_bounds",
      "+test=reset +seed=9 +reset_bounds",
      "+test=fifo_depth +seed=41 +reset_bounds",
      "+test=fifo_slots +seed=42 +reset_bounds",
      "+test=fifo_reset +seed=43 +reset_bounds"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fifo64/model/tdc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
