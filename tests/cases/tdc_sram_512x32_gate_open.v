// Bad input for the gating check: the write gate's enable is tied high, so
// every write port is clocked at every edge, selected or not.
module tdc_sram_512x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_en,
    input  wire [8:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_mask,
    input  wire        read_en,
    input  wire [8:0]  read_addr,
    output wire [31:0] read_data
);

    // Each port is clocked only in the cycles that select it. The macro
    // draws its clock energy at every edge of a port's clock, selected or
    // not, so a free clock costs about 2.8 mW per port at 100 MHz. Shift
    // mode opens both gates.
    wire write_clk;
    wire read_clk;

    tdc_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (1'b1),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    tdc_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_en),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // port 0 only writes, so its read data is left open
    // verilator lint_off PINCONNECTEMPTY
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clk),
        .csb0   (~write_en),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (~read_en),
        .addr1  (read_addr),
        .dout1  (read_data)
    );
    // verilator lint_on PINCONNECTEMPTY

endmodule
