`timescale 1ns / 1ps

module tdc_gate_monitor (
    input wire clk,
    input wire csb0,
    input wire csb1,
    input wire clk0,
    input wire clk1
);

    longint cycles = 0;
    longint selected0 = 0;
    longint selected1 = 0;
    longint edges0 = 0;
    longint edges1 = 0;

    // selects as the macro samples them
    // The wrapper drives each gate's enable and its port's csb from one
    // signal (csb = ~enable), and the gate passes a rising edge of clk only
    // when the enable was high just before it. A port therefore takes an
    // edge exactly when the macro samples its csb low.
    always @(posedge clk) begin
        cycles = cycles + 1;
        if ($sampled(csb0) === 1'b0)
            selected0 = selected0 + 1;
        if ($sampled(csb1) === 1'b0)
            selected1 = selected1 + 1;
    end

    // edges at the macro clock pins
    // Only a rise that ends at 1 is counted. Before the core reset arrives
    // the gates pass unknown levels, which the four-state check judges.
    always @(posedge clk0)
        if (clk0 === 1'b1)
            edges0 = edges0 + 1;

    always @(posedge clk1)
        if (clk1 === 1'b1)
            edges1 = edges1 + 1;

    final begin
        $display("gate-pin %m clk0 %0d %0d %0d", edges0, selected0, cycles);
        $display("gate-pin %m clk1 %0d %0d %0d", edges1, selected1, cycles);
    end

endmodule

bind tdc_sram_512x32 tdc_gate_monitor u_gate_monitor (
    .clk  (clk),
    .csb0 (u_macro.csb0),
    .csb1 (u_macro.csb1),
    .clk0 (u_macro.clk0),
    .clk1 (u_macro.clk1)
);
