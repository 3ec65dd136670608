module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] memory [0:255];

    reg        port0_write;
    reg        port0_read;
    reg [3:0]  port0_mask;
    reg [7:0]  port0_addr;
    reg [31:0] port0_data;
    time       port0_edge;

    reg        port1_read;
    reg [7:0]  port1_addr;
    time       port1_edge;

    integer byte_index;

    // The core reaches reset a few clk_axi edges after rst_core_n falls, so
    // from power-up the selects are unknown until then. An unknown select is
    // reported only after the port has once been selected or deselected.
    reg port0_known;
    reg port1_known;

    initial begin
        port0_write = 1'b0;
        port0_read = 1'b0;
        port1_read = 1'b0;
        port0_known = 1'b0;
        port1_known = 1'b0;
        port0_edge = 0;
        port1_edge = 0;
    end

    // port 0
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            if ($isunknown(csb0)) begin
                if (port0_known)
                    $error("%m: csb0 is unknown at a rising edge of clk0");
            end else if (!csb0 && $isunknown({web0, addr0}))
                $error("%m: web0 or addr0 is unknown while port 0 is selected");
            else if (!csb0 && !web0 && $isunknown(wmask0))
                $error("%m: wmask0 is unknown at a write of port 0");

            if (!$isunknown(csb0))
                port0_known <= 1'b1;
            port0_write <= !csb0 && !web0;
            port0_read <= !csb0 && web0;
            port0_mask <= wmask0;
            port0_addr <= addr0;
            port0_data <= din0;
            port0_edge <= $time;

            // read data is not valid before the falling edge
            if (!csb0 && web0)
                dout0 <= ~memory[addr0];
            else
                dout0 <= ~dout0;
        end else begin
            if (port0_write) begin
                for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                    if (port0_mask[byte_index])
                        memory[port0_addr][byte_index*8 +: 8] <= port0_data[byte_index*8 +: 8];
                end
            end

            if (port0_read)
                dout0 <= memory[port0_addr];
        end
    end

    // port 1
    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            if ($isunknown(csb1)) begin
                if (port1_known)
                    $error("%m: csb1 is unknown at a rising edge of clk1");
            end else if (!csb1 && $isunknown(addr1))
                $error("%m: addr1 is unknown while port 1 is selected");

            if (!$isunknown(csb1))
                port1_known <= 1'b1;
            port1_read <= !csb1;
            port1_addr <= addr1;
            port1_edge <= $time;

            if (!csb1)
                dout1 <= ~memory[addr1];
            else
                dout1 <= ~dout1;
        end else begin
            if (port1_read && port0_write && port1_edge == port0_edge && port1_addr == port0_addr)
                $error("%m: word %0d is read on port 1 and written on port 0 at the same edge, so the read data is undefined",
                       port1_addr);

            if (port1_read)
                dout1 <= memory[port1_addr];
        end
    end

endmodule
