bind tdc_sram_256x32 tdc_gate_monitor u_gate_monitor (
    .clk  (clk),
    .csb0 (u_macro.csb0),
    .csb1 (u_macro.csb1),
    .clk0 (u_macro.clk0),
    .clk1 (u_macro.clk1)
);
