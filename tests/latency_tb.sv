`timescale 1ns / 1ps

module latency_tb;

    localparam CORE_PERIOD = 10.0;
    localparam AXI_PERIOD = 20.0;
    localparam INPUT_DELAY = 3.5;
    localparam SPACING = 40;

    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_axi_n = 1'b1;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(AXI_PERIOD / 2) clk_axi = ~clk_axi;

    reg [127:0] snapshot [16];
    reg [15:0]  strobe = 16'd0;

    wire [63:0] ro_data;
    wire [1:0]  ro_keep;
    wire        ro_valid;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire [15:0] scan_out;

    tdc_top dut (
        .clk_core       (clk_core),
        .clk_axi        (clk_axi),
        .rst_core_n     (rst_core_n),
        .rst_axi_n      (rst_axi_n),
        .fe_snapshot_0  (snapshot[0]),
        .fe_snapshot_1  (snapshot[1]),
        .fe_snapshot_2  (snapshot[2]),
        .fe_snapshot_3  (snapshot[3]),
        .fe_snapshot_4  (snapshot[4]),
        .fe_snapshot_5  (snapshot[5]),
        .fe_snapshot_6  (snapshot[6]),
        .fe_snapshot_7  (snapshot[7]),
        .fe_snapshot_8  (snapshot[8]),
        .fe_snapshot_9  (snapshot[9]),
        .fe_snapshot_10 (snapshot[10]),
        .fe_snapshot_11 (snapshot[11]),
        .fe_snapshot_12 (snapshot[12]),
        .fe_snapshot_13 (snapshot[13]),
        .fe_snapshot_14 (snapshot[14]),
        .fe_snapshot_15 (snapshot[15]),
        .fe_strobe      (strobe),
        .ro_data        (ro_data),
        .ro_keep        (ro_keep),
        .ro_valid       (ro_valid),
        .ro_ready       (1'b1),
        .s_axi_awaddr   (16'd0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_araddr   (16'd0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // edge count
    integer edge_count = 0;

    always @(posedge clk_core)
        edge_count <= edge_count + 1;

    // FIFO macro write ports
    // The shallow-FIFO derivative's macro has 8 address bits.
`ifndef FIFO_ADDR_BITS
`define FIFO_ADDR_BITS 9
`endif
    wire [3:0]  fifo_write;
    wire [`FIFO_ADDR_BITS-1:0] fifo_addr [4];
    wire [31:0] fifo_data [4];

`ifdef NETLIST
    // flattened names
    assign fifo_write[0] = !dut.\groups[0].u_group.u_fifo_ram.u_macro .csb0 && !dut.\groups[0].u_group.u_fifo_ram.u_macro .web0;
    assign fifo_write[1] = !dut.\groups[1].u_group.u_fifo_ram.u_macro .csb0 && !dut.\groups[1].u_group.u_fifo_ram.u_macro .web0;
    assign fifo_write[2] = !dut.\groups[2].u_group.u_fifo_ram.u_macro .csb0 && !dut.\groups[2].u_group.u_fifo_ram.u_macro .web0;
    assign fifo_write[3] = !dut.\groups[3].u_group.u_fifo_ram.u_macro .csb0 && !dut.\groups[3].u_group.u_fifo_ram.u_macro .web0;
    assign fifo_addr[0] = dut.\groups[0].u_group.u_fifo_ram.u_macro .addr0;
    assign fifo_addr[1] = dut.\groups[1].u_group.u_fifo_ram.u_macro .addr0;
    assign fifo_addr[2] = dut.\groups[2].u_group.u_fifo_ram.u_macro .addr0;
    assign fifo_addr[3] = dut.\groups[3].u_group.u_fifo_ram.u_macro .addr0;
    assign fifo_data[0] = dut.\groups[0].u_group.u_fifo_ram.u_macro .din0;
    assign fifo_data[1] = dut.\groups[1].u_group.u_fifo_ram.u_macro .din0;
    assign fifo_data[2] = dut.\groups[2].u_group.u_fifo_ram.u_macro .din0;
    assign fifo_data[3] = dut.\groups[3].u_group.u_fifo_ram.u_macro .din0;
`else
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : ports
            assign fifo_write[group] = !dut.groups[group].u_group.u_fifo_ram.u_macro.csb0
                                    && !dut.groups[group].u_group.u_fifo_ram.u_macro.web0;
            assign fifo_addr[group] = dut.groups[group].u_group.u_fifo_ram.u_macro.addr0;
            assign fifo_data[group] = dut.groups[group].u_group.u_fifo_ram.u_macro.din0;
        end
    endgenerate
`endif

    // The core reset reaches the core through the AXI slave at edge S + 2, at the
    // latest the fifth clk_axi edge after rst_core_n falls, and the FIFO write
    // enables are known from then on.
    reg core_known = 1'b0;
    integer axi_edges_in_reset = 0;

    always @(posedge clk_axi) begin
        if (!rst_core_n && !core_known) begin
            axi_edges_in_reset = axi_edges_in_reset + 1;
            if (axi_edges_in_reset == 5)
                core_known <= 1'b1;
        end
    end

    integer pending_channel = -1;
    integer sample_edge = 0;
    integer latency [16];
    integer errors = 0;
    integer index;

    always @(posedge clk_core) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (fifo_write[index] === 1'b1) begin
                if (pending_channel < 0 || index != pending_channel / 4) begin
                    $display("latency-check: unexpected FIFO write in group %0d at edge %0d, word %h",
                             index, edge_count, fifo_data[index]);
                    errors = errors + 1;
                end else if (fifo_data[index][31:28] != pending_channel || fifo_addr[index][`FIFO_ADDR_BITS-1 -: 2] != pending_channel % 4) begin
                    $display("latency-check: channel %0d written as word %h at address %0d", pending_channel,
                             fifo_data[index], fifo_addr[index]);
                    errors = errors + 1;
                    pending_channel = -1;
                end else begin
                    latency[pending_channel] = edge_count - sample_edge;
                    pending_channel = -1;
                end
            end else if (fifo_write[index] !== 1'b0 && core_known) begin
                $display("latency-check: FIFO write enable of group %0d is %b at edge %0d", index, fifo_write[index],
                         edge_count);
                errors = errors + 1;
            end
        end
    end

    integer bound;
    integer channel;
    integer code;
    integer worst;
    integer wait_cycles;

    initial begin
        if (!$value$plusargs("bound=%d", bound))
            bound = 12;
        for (channel = 0; channel < 16; channel = channel + 1) begin
            snapshot[channel] = 128'd0;
            latency[channel] = -1;
        end

        // both resets for their minimum lengths, then the clear sweep
        #1;
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        #100;
        rst_axi_n = 1'b1;
        #20;
        rst_core_n = 1'b1;
        repeat (600) @(posedge clk_core);

        // One clean hit per channel, presented the input delay after its
        // sampling edge E0 and alone in the block until it is written.
        for (channel = 0; channel < 16; channel = channel + 1) begin
            code = (channel * 37 + 5) % 128;
            @(posedge clk_core);
            sample_edge = edge_count;
            pending_channel = channel;
            #(INPUT_DELAY);
            snapshot[channel] = (128'd1 << (code + 1)) - 128'd1;
            strobe[channel] = 1'b1;
            @(posedge clk_core);
            #(INPUT_DELAY);
            snapshot[channel] = 128'd0;
            strobe[channel] = 1'b0;
            wait_cycles = 0;
            while (pending_channel >= 0 && wait_cycles < SPACING) begin
                @(posedge clk_core);
                wait_cycles = wait_cycles + 1;
            end
            if (pending_channel >= 0) begin
                $display("latency-check: no FIFO write of channel %0d within %0d cycles", channel, SPACING);
                errors = errors + 1;
                pending_channel = -1;
            end
            repeat (SPACING / 2) @(posedge clk_core);
        end

        // results
        worst = 0;
        $write("cycles from E0 to the FIFO write, channels 0 to 15:");
        for (channel = 0; channel < 16; channel = channel + 1)
            $write(" %0d", latency[channel]);
        $write("\n");
        for (channel = 0; channel < 16; channel = channel + 1) begin
            if (latency[channel] < 0) begin
                $display("latency-check: channel %0d not written", channel);
            end else begin
                if (latency[channel] > bound) begin
                    $display("latency-check: channel %0d written at E%0d, over the bound", channel, latency[channel]);
                    errors = errors + 1;
                end
                if (latency[channel] > worst)
                    worst = latency[channel];
            end
        end
        if (errors != 0)
            $display("latency-check: FAIL, %0d errors, worst %0d cycles against a bound of %0d", errors, worst, bound);
        else
            $display("latency-check: PASS, worst %0d cycles against a bound of %0d", worst, bound);
        $finish;
    end

endmodule
