`timescale 1ns / 1ps

module xprop_tb;

    localparam CORE_PERIOD = 10.0;
    localparam AXI_PERIOD = 20.0;
    localparam CORE_RESET_LENGTH = 120.0;
    localparam AXI_RESET_LENGTH = 100.0;
    localparam CYCLES = 400;

    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_axi_n = 1'b1;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #3;
        forever #(AXI_PERIOD / 2) clk_axi = ~clk_axi;
    end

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

    // front end and AXI idle, functional mode
    tdc_top dut (
        .clk_core       (clk_core),
        .clk_axi        (clk_axi),
        .rst_core_n     (rst_core_n),
        .rst_axi_n      (rst_axi_n),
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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    reg core_checking = 1'b0;
    reg axi_checking = 1'b0;
    integer core_edges = 0;
    integer axi_edges = 0;
    integer unknowns = 0;

    task report(input string name, input string value, input string clock, input integer clock_edges);
        begin
            if (unknowns < 5)
                $display("xprop-check: %s is %s at %0.1f ns, %s edge %0d after its reset", name, value,
                         $realtime, clock, clock_edges);
            unknowns = unknowns + 1;
        end
    endtask

    // core outputs
    always @(posedge clk_core) begin
        if (core_checking) begin
            core_edges = core_edges + 1;
            if ($isunknown(ro_valid))
                report("ro_valid", $sformatf("%b", ro_valid), "clk_core", core_edges);
            if ($isunknown(ro_keep))
                report("ro_keep", $sformatf("%b", ro_keep), "clk_core", core_edges);
        end
    end

    // AXI outputs, and the responses while they are valid
    always @(posedge clk_axi) begin
        if (axi_checking) begin
            axi_edges = axi_edges + 1;
            if ($isunknown(s_axi_awready))
                report("s_axi_awready", $sformatf("%b", s_axi_awready), "clk_axi", axi_edges);
            if ($isunknown(s_axi_wready))
                report("s_axi_wready", $sformatf("%b", s_axi_wready), "clk_axi", axi_edges);
            if ($isunknown(s_axi_arready))
                report("s_axi_arready", $sformatf("%b", s_axi_arready), "clk_axi", axi_edges);
            if ($isunknown(s_axi_bvalid))
                report("s_axi_bvalid", $sformatf("%b", s_axi_bvalid), "clk_axi", axi_edges);
            if ($isunknown(s_axi_rvalid))
                report("s_axi_rvalid", $sformatf("%b", s_axi_rvalid), "clk_axi", axi_edges);
            if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
                report("s_axi_bresp", $sformatf("%b", s_axi_bresp), "clk_axi", axi_edges);
            if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
                report("s_axi_rresp", $sformatf("%b", s_axi_rresp), "clk_axi", axi_edges);
        end
    end

    // macro clock gates
    // Each macro port's clock gate latches its select, so an unknown select
    // after reset would give the macro an unknown clock. The 24 enables are
    // checked in each low phase of clk_core, when the gates' latches are
    // open, and the gated clocks just after each rising edge.
    wire [23:0] macro_enable;
    wire [23:0] macro_clock;

`ifdef NETLIST
    // flattened names
    assign macro_enable[0] = dut.\groups[0].u_group.u_hist_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[0] = dut.\groups[0].u_group.u_hist_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[1] = dut.\groups[0].u_group.u_hist_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[1] = dut.\groups[0].u_group.u_hist_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[2] = dut.\groups[0].u_group.u_table_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[2] = dut.\groups[0].u_group.u_table_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[3] = dut.\groups[0].u_group.u_table_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[3] = dut.\groups[0].u_group.u_table_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[4] = dut.\groups[0].u_group.u_fifo_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[4] = dut.\groups[0].u_group.u_fifo_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[5] = dut.\groups[0].u_group.u_fifo_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[5] = dut.\groups[0].u_group.u_fifo_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[6] = dut.\groups[1].u_group.u_hist_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[6] = dut.\groups[1].u_group.u_hist_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[7] = dut.\groups[1].u_group.u_hist_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[7] = dut.\groups[1].u_group.u_hist_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[8] = dut.\groups[1].u_group.u_table_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[8] = dut.\groups[1].u_group.u_table_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[9] = dut.\groups[1].u_group.u_table_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[9] = dut.\groups[1].u_group.u_table_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[10] = dut.\groups[1].u_group.u_fifo_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[10] = dut.\groups[1].u_group.u_fifo_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[11] = dut.\groups[1].u_group.u_fifo_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[11] = dut.\groups[1].u_group.u_fifo_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[12] = dut.\groups[2].u_group.u_hist_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[12] = dut.\groups[2].u_group.u_hist_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[13] = dut.\groups[2].u_group.u_hist_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[13] = dut.\groups[2].u_group.u_hist_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[14] = dut.\groups[2].u_group.u_table_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[14] = dut.\groups[2].u_group.u_table_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[15] = dut.\groups[2].u_group.u_table_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[15] = dut.\groups[2].u_group.u_table_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[16] = dut.\groups[2].u_group.u_fifo_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[16] = dut.\groups[2].u_group.u_fifo_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[17] = dut.\groups[2].u_group.u_fifo_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[17] = dut.\groups[2].u_group.u_fifo_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[18] = dut.\groups[3].u_group.u_hist_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[18] = dut.\groups[3].u_group.u_hist_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[19] = dut.\groups[3].u_group.u_hist_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[19] = dut.\groups[3].u_group.u_hist_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[20] = dut.\groups[3].u_group.u_table_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[20] = dut.\groups[3].u_group.u_table_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[21] = dut.\groups[3].u_group.u_table_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[21] = dut.\groups[3].u_group.u_table_ram.u_read_gate.u_cell .GCLK;
    assign macro_enable[22] = dut.\groups[3].u_group.u_fifo_ram.u_write_gate.u_cell .GATE;
    assign macro_clock[22] = dut.\groups[3].u_group.u_fifo_ram.u_write_gate.u_cell .GCLK;
    assign macro_enable[23] = dut.\groups[3].u_group.u_fifo_ram.u_read_gate.u_cell .GATE;
    assign macro_clock[23] = dut.\groups[3].u_group.u_fifo_ram.u_read_gate.u_cell .GCLK;
`else
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : gates
            assign macro_enable[6*group+0] = dut.groups[group].u_group.u_hist_ram.u_write_gate.u_cell.GATE;
            assign macro_clock[6*group+0] = dut.groups[group].u_group.u_hist_ram.u_write_gate.u_cell.GCLK;
            assign macro_enable[6*group+1] = dut.groups[group].u_group.u_hist_ram.u_read_gate.u_cell.GATE;
            assign macro_clock[6*group+1] = dut.groups[group].u_group.u_hist_ram.u_read_gate.u_cell.GCLK;
            assign macro_enable[6*group+2] = dut.groups[group].u_group.u_table_ram.u_write_gate.u_cell.GATE;
            assign macro_clock[6*group+2] = dut.groups[group].u_group.u_table_ram.u_write_gate.u_cell.GCLK;
            assign macro_enable[6*group+3] = dut.groups[group].u_group.u_table_ram.u_read_gate.u_cell.GATE;
            assign macro_clock[6*group+3] = dut.groups[group].u_group.u_table_ram.u_read_gate.u_cell.GCLK;
            assign macro_enable[6*group+4] = dut.groups[group].u_group.u_fifo_ram.u_write_gate.u_cell.GATE;
            assign macro_clock[6*group+4] = dut.groups[group].u_group.u_fifo_ram.u_write_gate.u_cell.GCLK;
            assign macro_enable[6*group+5] = dut.groups[group].u_group.u_fifo_ram.u_read_gate.u_cell.GATE;
            assign macro_clock[6*group+5] = dut.groups[group].u_group.u_fifo_ram.u_read_gate.u_cell.GCLK;
        end
    endgenerate
`endif

    integer enable_checks = 0;

    always @(negedge clk_core) begin
        if (core_checking) begin
            enable_checks = enable_checks + 1;
            for (int gate = 0; gate < 24; gate = gate + 1)
                if ($isunknown(macro_enable[gate]))
                    report($sformatf("macro clock gate %0d enable", gate), $sformatf("%b", macro_enable[gate]),
                           "clk_core", core_edges);
        end
    end

    always @(posedge clk_core) begin
        if (core_checking) begin
            #1;
            for (int gate = 0; gate < 24; gate = gate + 1)
                if ($isunknown(macro_clock[gate]))
                    report($sformatf("macro clock %0d", gate), $sformatf("%b", macro_clock[gate]), "clk_core",
                           core_edges);
        end
    end

    // Both resets fall before the first clock edge, so every register holds
    // its unknown start until a reset reaches it. The bus reset clears the
    // slave at once. The core reset reaches the core at edge S + 2 through
    // the slave, which is the fifth clk_axi edge after the fall at the latest,
    // and the core outputs are checked from the next clk_core edge.
    initial begin
        #1;
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        axi_checking = 1'b1;
        fork
            begin
                #(AXI_RESET_LENGTH);
                rst_axi_n = 1'b1;
                #(CORE_RESET_LENGTH - AXI_RESET_LENGTH);
                rst_core_n = 1'b1;
            end
            begin
                repeat (5) @(posedge clk_axi);
                core_checking = 1'b1;
            end
        join

        repeat (CYCLES) @(posedge clk_core);
        #1;
        if (unknowns != 0) begin
            $display("xprop-check: FAIL, %0d unknown control outputs, macro clock enables or gated clocks at %0d clk_core and %0d clk_axi edges",
                     unknowns, core_edges, axi_edges);
            $error("unknown control outputs or macro clocks after reset");
        end else begin
            $display("xprop-check: PASS, control outputs known at %0d clk_core and %0d clk_axi edges, the 24 macro clock enables and gated clocks at %0d",
                     core_edges, axi_edges, enable_checks);
        end
        $finish;
    end

endmodule
