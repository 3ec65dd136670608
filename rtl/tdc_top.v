module tdc_top #(
    parameter ENCODER_LANES = 16
) (
    input  wire         clk_core,
    input  wire         clk_axi,
    // each reset also crosses to the other domain through a synchronizer
    // verilator lint_off SYNCASYNCNET
    input  wire         rst_core_n,
    input  wire         rst_axi_n,
    // verilator lint_on SYNCASYNCNET

    input  wire [127:0] fe_snapshot_0,
    input  wire [127:0] fe_snapshot_1,
    input  wire [127:0] fe_snapshot_2,
    input  wire [127:0] fe_snapshot_3,
    input  wire [127:0] fe_snapshot_4,
    input  wire [127:0] fe_snapshot_5,
    input  wire [127:0] fe_snapshot_6,
    input  wire [127:0] fe_snapshot_7,
    input  wire [127:0] fe_snapshot_8,
    input  wire [127:0] fe_snapshot_9,
    input  wire [127:0] fe_snapshot_10,
    input  wire [127:0] fe_snapshot_11,
    input  wire [127:0] fe_snapshot_12,
    input  wire [127:0] fe_snapshot_13,
    input  wire [127:0] fe_snapshot_14,
    input  wire [127:0] fe_snapshot_15,
    input  wire [15:0]  fe_strobe,

    output wire [63:0]  ro_data,
    output wire [1:0]   ro_keep,
    output wire         ro_valid,
    input  wire         ro_ready,

    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    // the chains are stitched after placement
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0]  scan_out
);

    localparam CHANNELS_PER_LANE = 16 / ENCODER_LANES;

    // A merger buffer must cover the credit round trip of the longest drain
    // pipeline, which is STAGES each way plus four cycles of read, read
    // register, buffer write and credit.
    localparam MAX_STAGES = 2;
    localparam DEPTH = 2 * MAX_STAGES + 4;

    assign scan_out = 16'd0;

    // resets
    // the core's reset also reaches the AXI slave through a synchronizer
    // verilator lint_off SYNCASYNCNET
    wire rst_n;
    // verilator lint_on SYNCASYNCNET
    wire axi_rst_n;
    wire core_release;

    tdc_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (core_release),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    tdc_reset_sync u_axi_reset (
        .clk       (clk_axi),
        .rst_in_n  (rst_axi_n),
        .rst_pin_n (rst_axi_n),
        .test_mode (test_mode),
        .rst_out_n (axi_rst_n)
    );

    // coarse count
    wire [13:0] count;

    tdc_coarse_counter u_counter (
        .clk   (clk_core),
        .rst_n (rst_n),
        .count (count)
    );

    // encoder lanes
    wire [2047:0] snapshot = {
        fe_snapshot_15, fe_snapshot_14, fe_snapshot_13, fe_snapshot_12,
        fe_snapshot_11, fe_snapshot_10, fe_snapshot_9,  fe_snapshot_8,
        fe_snapshot_7,  fe_snapshot_6,  fe_snapshot_5,  fe_snapshot_4,
        fe_snapshot_3,  fe_snapshot_2,  fe_snapshot_1,  fe_snapshot_0
    };

    wire [15:0]  channel_enable;
    wire [15:0]  hit_valid;
    wire [111:0] hit_code;
    wire [223:0] hit_coarse;
    wire [15:0]  hit_two_edge;
    wire [15:0]  no_edge;
    wire [15:0]  lane_lost;

    genvar lane;
    generate
        for (lane = 0; lane < ENCODER_LANES; lane = lane + 1) begin : lanes
            localparam FIRST = lane * CHANNELS_PER_LANE;

            tdc_encoder_lane #(
                .CHANNELS (CHANNELS_PER_LANE)
            ) u_lane (
                .clk          (clk_core),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .snapshot     (snapshot[128*FIRST +: 128*CHANNELS_PER_LANE]),
                .strobe       (fe_strobe[FIRST +: CHANNELS_PER_LANE]),
                .enable       (channel_enable[FIRST +: CHANNELS_PER_LANE]),
                .count        (count),
                .hit_valid    (hit_valid[FIRST +: CHANNELS_PER_LANE]),
                .hit_code     (hit_code[7*FIRST +: 7*CHANNELS_PER_LANE]),
                .hit_coarse   (hit_coarse[14*FIRST +: 14*CHANNELS_PER_LANE]),
                .hit_two_edge (hit_two_edge[FIRST +: CHANNELS_PER_LANE]),
                .no_edge      (no_edge[FIRST +: CHANNELS_PER_LANE]),
                .lane_lost    (lane_lost[FIRST +: CHANNELS_PER_LANE])
            );
        end
    endgenerate

    // groups and drains
    wire [4:0]   cal_log2;
    wire         cal_enable;
    wire [3:0]   reg_req;
    wire         reg_write;
    wire [15:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire [3:0]   reg_ack;
    wire [127:0] reg_rdata;
    wire [3:0]   reg_error;
    wire [3:0]   clear_done;
    wire [15:0]  calibrated;
    wire [3:0]   word_valid;
    wire [127:0] word;
    wire [3:0]   credit;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : groups
            // a register at least every 1 mm on the way to the merger
            localparam STAGES = (group < 2) ? 2 : (group == 2) ? 1 : 0;

            wire [31:0] fifo_write_ptr;
            wire [31:0] fifo_read_ptr;
            wire        fifo_read_en;
            wire [8:0]  fifo_read_addr;
            wire [31:0] fifo_read_data;

            tdc_group #(
                .GROUP (group)
            ) u_group (
                .clk            (clk_core),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .hit_valid      (hit_valid[4*group +: 4]),
                .hit_code       (hit_code[28*group +: 28]),
                .hit_coarse     (hit_coarse[56*group +: 56]),
                .hit_two_edge   (hit_two_edge[4*group +: 4]),
                .no_edge        (no_edge[4*group +: 4]),
                .lane_lost      (lane_lost[4*group +: 4]),
                .cal_log2       (cal_log2),
                .cal_enable     (cal_enable),
                .reg_req        (reg_req[group]),
                .reg_write      (reg_write),
                .reg_addr       (reg_addr),
                .reg_wdata      (reg_wdata),
                .reg_ack        (reg_ack[group]),
                .reg_rdata      (reg_rdata[32*group +: 32]),
                .reg_error      (reg_error[group]),
                .clear_done     (clear_done[group]),
                .calibrated     (calibrated[4*group +: 4]),
                .fifo_write_ptr (fifo_write_ptr),
                .fifo_read_ptr  (fifo_read_ptr),
                .fifo_read_en   (fifo_read_en),
                .fifo_read_addr (fifo_read_addr),
                .fifo_read_data (fifo_read_data)
            );

            tdc_fifo_drain #(
                .STAGES (STAGES),
                .DEPTH  (DEPTH)
            ) u_drain (
                .clk            (clk_core),
                .rst_n          (rst_n),
                .fifo_write_ptr (fifo_write_ptr),
                .fifo_read_ptr  (fifo_read_ptr),
                .fifo_read_en   (fifo_read_en),
                .fifo_read_addr (fifo_read_addr),
                .fifo_read_data (fifo_read_data),
                .word_valid     (word_valid[group]),
                .word           (word[32*group +: 32]),
                .credit         (credit[group])
            );
        end
    endgenerate

    // readout
    // The link closes at the second or third clk_core edge after rst_core_n
    // falls, before the core enters reset, and opens again as the pin rises.
    wire link_open;

    tdc_sync_no_reset u_link_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (link_open)
    );

    tdc_readout_merger #(
        .DEPTH (DEPTH)
    ) u_merger (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .link_open  (link_open),
        .word_valid (word_valid),
        .word       (word),
        .credit     (credit),
        .ro_data    (ro_data),
        .ro_keep    (ro_keep),
        .ro_valid   (ro_valid),
        .ro_ready   (ro_ready)
    );

    // register access
    wire        request;
    wire        request_write;
    wire [15:0] request_addr;
    wire [31:0] request_wdata;
    wire [3:0]  request_wstrb;
    wire        ack;
    wire [31:0] ack_rdata;
    wire        ack_error;

    tdc_regfile u_regfile (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .rst_axi_n      (rst_axi_n),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .request_wstrb  (request_wstrb),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error),
        .channel_enable (channel_enable),
        .cal_log2       (cal_log2),
        .cal_enable     (cal_enable),
        .clear_done     (clear_done),
        .calibrated     (calibrated),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error)
    );

    tdc_axi_slave u_axi (
        .clk           (clk_axi),
        .rst_n         (axi_rst_n),
        .rst_core_n    (rst_core_n),
        .test_mode     (test_mode),
        .core_release  (core_release),
        .core_rst_n    (rst_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .request       (request),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_wdata (request_wdata),
        .request_wstrb (request_wstrb),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .ack_error     (ack_error)
    );

endmodule
