`timescale 1ns / 1ps

module scan_tb;

    localparam CHAINS = 16;
    localparam PERIOD = 40;
    localparam PATTERN_BITS = 256;
    localparam MAX_CYCLES = 4096;

    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;

    always #(PERIOD / 2) clk_core = ~clk_core;
    always #(PERIOD / 2) clk_axi = ~clk_axi;

    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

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

    // shift mode, resets inactive, functional inputs idle
    tdc_top dut (
        .clk_core       (clk_core),
        .clk_axi        (clk_axi),
        .rst_core_n     (1'b1),
        .rst_axi_n      (1'b1),
        .fe_snapshot_0  (128'd0),
        .fe_snapshot_1  (128'd0),
        .fe_snapshot_2  (128'd0),
        .fe_snapshot_3  (128'd0),
        .fe_snapshot_4  (128'd0),
        .fe_snapshot_5  (128'd0),
        .fe_snapshot_6  (128'd0),
        .fe_snapshot_7  (128'd0),
        .fe_snapshot_8  (128'd0),
        .fe_snapshot_9  (128'd0),
        .fe_snapshot_10 (128'd0),
        .fe_snapshot_11 (128'd0),
        .fe_snapshot_12 (128'd0),
        .fe_snapshot_13 (128'd0),
        .fe_snapshot_14 (128'd0),
        .fe_snapshot_15 (128'd0),
        .fe_strobe      (16'd0),
        .ro_data        (ro_data),
        .ro_keep        (ro_keep),
        .ro_valid       (ro_valid),
        .ro_ready       (1'b0),
        .s_axi_awaddr   (16'd0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b0),
        .s_axi_araddr   (16'd0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    integer length [CHAINS];
    integer inverted [CHAINS];
    integer errors [CHAINS];
    reg [MAX_CYCLES-1:0] pattern [CHAINS];
    reg [31:0] lfsr [CHAINS];

    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer failed;
    integer four_state;
    integer bit_index;
    integer value;
    reg expected;

    // macro clocks
    // Shift mode opens every macro clock gate, so each of the 24 macro clock
    // pins sees every rising edge of clk_core.
    wire [23:0] macro_clock;
    assign macro_clock[0] = dut.\groups[0].u_group.u_hist_ram.u_macro .clk0;
    assign macro_clock[1] = dut.\groups[0].u_group.u_hist_ram.u_macro .clk1;
    assign macro_clock[2] = dut.\groups[0].u_group.u_table_ram.u_macro .clk0;
    assign macro_clock[3] = dut.\groups[0].u_group.u_table_ram.u_macro .clk1;
    assign macro_clock[4] = dut.\groups[0].u_group.u_fifo_ram.u_macro .clk0;
    assign macro_clock[5] = dut.\groups[0].u_group.u_fifo_ram.u_macro .clk1;
    assign macro_clock[6] = dut.\groups[1].u_group.u_hist_ram.u_macro .clk0;
    assign macro_clock[7] = dut.\groups[1].u_group.u_hist_ram.u_macro .clk1;
    assign macro_clock[8] = dut.\groups[1].u_group.u_table_ram.u_macro .clk0;
    assign macro_clock[9] = dut.\groups[1].u_group.u_table_ram.u_macro .clk1;
    assign macro_clock[10] = dut.\groups[1].u_group.u_fifo_ram.u_macro .clk0;
    assign macro_clock[11] = dut.\groups[1].u_group.u_fifo_ram.u_macro .clk1;
    assign macro_clock[12] = dut.\groups[2].u_group.u_hist_ram.u_macro .clk0;
    assign macro_clock[13] = dut.\groups[2].u_group.u_hist_ram.u_macro .clk1;
    assign macro_clock[14] = dut.\groups[2].u_group.u_table_ram.u_macro .clk0;
    assign macro_clock[15] = dut.\groups[2].u_group.u_table_ram.u_macro .clk1;
    assign macro_clock[16] = dut.\groups[2].u_group.u_fifo_ram.u_macro .clk0;
    assign macro_clock[17] = dut.\groups[2].u_group.u_fifo_ram.u_macro .clk1;
    assign macro_clock[18] = dut.\groups[3].u_group.u_hist_ram.u_macro .clk0;
    assign macro_clock[19] = dut.\groups[3].u_group.u_hist_ram.u_macro .clk1;
    assign macro_clock[20] = dut.\groups[3].u_group.u_table_ram.u_macro .clk0;
    assign macro_clock[21] = dut.\groups[3].u_group.u_table_ram.u_macro .clk1;
    assign macro_clock[22] = dut.\groups[3].u_group.u_fifo_ram.u_macro .clk0;
    assign macro_clock[23] = dut.\groups[3].u_group.u_fifo_ram.u_macro .clk1;
    integer core_edges = 0;
    integer macro_edges [24];
    initial
        for (int port = 0; port < 24; port = port + 1)
            macro_edges[port] = 0;
    always @(posedge clk_core)
        core_edges = core_edges + 1;
    genvar port;
    generate
        for (port = 0; port < 24; port = port + 1) begin : macro_ports
            always @(posedge macro_clock[port])
                macro_edges[port] = macro_edges[port] + 1;
        end
    endgenerate

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            value = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
            length[chain] = value;
            value = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
            inverted[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
            errors[chain] = 0;
        end
        four_state = $test$plusargs("four_state");
        cycles = longest + PATTERN_BITS;
        if (cycles > MAX_CYCLES) begin
            $display("scan-check: FAIL, chains of %0d flops exceed the bench", longest);
            $finish;
        end

        // chain-specific pseudo-random bits
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            for (bit_index = 0; bit_index < cycles; bit_index = bit_index + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                pattern[chain][bit_index] = lfsr[chain][0];
            end
        end

        // Bit k is presented before rising edge k+1, so after edge m the
        // output of a chain of L flops carries bit m-L.
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = pattern[chain][0];
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge clk_core);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] == 0) begin
                    // untraced chain, nothing to compare
                end else if (cycle == length[chain] - 1) begin
                    if (four_state && scan_out[chain] !== 1'bx) begin
                        $display("scan-check: chain %0d gives a known value %b after %0d edges, before it can be filled",
                                 chain, scan_out[chain], cycle);
                        errors[chain] = errors[chain] + 1;
                    end
                end else if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan-check: chain %0d after %0d edges: scan_out %b, expected bit %0d = %b",
                                     chain, cycle, scan_out[chain], cycle - length[chain], expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0) begin
                $display("chain %2d: not traced", chain);
                failed = failed + 1;
            end else if (errors[chain] != 0) begin
                $display("chain %2d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                         cycles - length[chain] + 1);
                failed = failed + 1;
            end else begin
                $display("chain %2d: %0d flops, %0d bits shifted through", chain, length[chain],
                         cycles - length[chain] + 1);
            end
        end
        for (int port = 0; port < 24; port = port + 1)
            if (macro_edges[port] != core_edges) begin
                $display("scan-check: macro clock pin %0d took %0d of %0d clk_core edges in shift", port,
                         macro_edges[port], core_edges);
                failed = failed + 1;
            end
        if (failed != 0)
            $display("scan-check: FAIL, %0d of %0d chains or macro clock pins", failed, CHAINS);
        else
            $display("scan-check: PASS, %0d chains over %0d shift cycles, 24 macro clock pins clocked at all %0d edges", CHAINS, cycles, core_edges);
        $finish;
    end

endmodule
