module tdc_group #(
    parameter GROUP = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  hit_valid,
    input  wire [27:0] hit_code,
    input  wire [55:0] hit_coarse,
    input  wire [3:0]  hit_two_edge,
    input  wire [3:0]  no_edge,
    input  wire [3:0]  lane_lost,
    input  wire [4:0]  cal_log2,
    input  wire        cal_enable,
    input  wire        reg_req,
    input  wire        reg_write,
    // the group and byte bits are decoded upstream, and no write here takes data
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_error,
    output wire        clear_done,
    output wire [3:0]  calibrated,
    output wire [31:0] fifo_write_ptr,
    input  wire [31:0] fifo_read_ptr,
    input  wire        fifo_read_en,
    input  wire [8:0]  fifo_read_addr,
    output wire [31:0] fifo_read_data
);

    localparam [3:0] FIRST_CHANNEL = 4 * GROUP;

    genvar c;

    // per-channel state
    wire [3:0]   counting;
    wire [3:0]   waiting;
    wire [3:0]   active_half;
    wire [3:0]   calibrating;
    wire [19:0]  cal_n;
    wire [99:0]  hit_count;
    wire [63:0]  cal_count;
    wire [63:0]  no_edge_count;
    wire [63:0]  lost_count;
    wire [63:0]  skip_count;
    wire [3:0]   lost_pending;
    wire [3:0]   increment_channel;
    wire [3:0]   skip_channel;
    wire [3:0]   cal_start;
    wire [3:0]   swap;
    wire [3:0]   buffer_lost;
    wire [3:0]   fifo_write_channel;
    wire [3:0]   fifo_lost_channel;
    wire [3:0]   clear_no_edge;
    wire [3:0]   clear_lost;
    wire [3:0]   clear_skip;
    wire         clear_end;

    generate
        for (c = 0; c < 4; c = c + 1) begin : channels
            tdc_channel_state u_state (
                .clk           (clk),
                .rst_n         (rst_n),
                .cal_log2      (cal_log2),
                .clear_done    (clear_done),
                .count_start   (clear_end),
                .increment     (increment_channel[c]),
                .skip          (skip_channel[c]),
                .cal_start     (cal_start[c]),
                .calibrating   (calibrating[c]),
                .swap          (swap[c]),
                .no_edge       (no_edge[c]),
                .buffer_lost   (buffer_lost[c]),
                .lane_lost     (lane_lost[c]),
                .fifo_lost     (fifo_lost_channel[c]),
                .fifo_write    (fifo_write_channel[c]),
                .clear_no_edge (clear_no_edge[c]),
                .clear_lost    (clear_lost[c]),
                .clear_skip    (clear_skip[c]),
                .counting      (counting[c]),
                .waiting       (waiting[c]),
                .active_half   (active_half[c]),
                .calibrated    (calibrated[c]),
                .cal_n         (cal_n[5*c +: 5]),
                .hit_count     (hit_count[25*c +: 25]),
                .cal_count     (cal_count[16*c +: 16]),
                .no_edge_count (no_edge_count[16*c +: 16]),
                .lost_count    (lost_count[16*c +: 16]),
                .skip_count    (skip_count[16*c +: 16]),
                .lost_pending  (lost_pending[c]),
                .write_ptr     (fifo_write_ptr[8*c +: 8])
            );
        end
    endgenerate

    // input buffers
    wire [3:0]  request;
    wire [87:0] head;
    reg  [1:0]  grant_channel;
    wire        grant_valid = |request;

    generate
        for (c = 0; c < 4; c = c + 1) begin : buffers
            tdc_hit_buffer u_buffer (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .hit_valid (hit_valid[c]),
                .hit_data  ({hit_two_edge[c], hit_coarse[14*c +: 14], hit_code[7*c +: 7]}),
                .grant     (grant_valid & (grant_channel == c)),
                .request   (request[c]),
                .head_data (head[22*c +: 22]),
                .lost      (buffer_lost[c])
            );
        end
    endgenerate

    // round robin after the channel served last
    reg  [1:0] last_served;
    wire [1:0] next1 = last_served + 2'd1;
    wire [1:0] next2 = last_served + 2'd2;
    wire [1:0] next3 = last_served + 2'd3;

    always @(*) begin
        if (request[next1])
            grant_channel = next1;
        else if (request[next2])
            grant_channel = next2;
        else if (request[next3])
            grant_channel = next3;
        else
            grant_channel = last_served;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_served <= 2'd3;
        else if (grant_valid)
            last_served <= grant_channel;
    end

    wire [21:0] grant_data = head[22*grant_channel +: 22];

    // histogram slot
    wire       engine_take;
    wire [8:0] engine_addr;
    wire       increment_wanted = grant_valid & counting[grant_channel];
    wire       increment = increment_wanted & ~engine_take;
    wire       skip = increment_wanted & engine_take;

    assign increment_channel = increment ? (4'd1 << grant_channel) : 4'd0;
    assign skip_channel = skip ? (4'd1 << grant_channel) : 4'd0;

    // arbiter register (E5)
    reg        hit5_valid;
    reg        op5_valid;
    reg        op5_engine;
    reg  [1:0] hit5_channel;
    reg  [6:0] hit5_code;
    reg [13:0] hit5_coarse;
    reg        hit5_two_edge;
    reg        hit5_half;
    reg        hit5_calibrated;
    reg  [8:0] op5_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit5_valid <= 1'b0;
            op5_valid <= 1'b0;
            op5_engine <= 1'b0;
        end else begin
            hit5_valid <= grant_valid;
            op5_valid <= increment | engine_take;
            op5_engine <= engine_take;
        end
    end

    wire hit5_clk;

    tdc_clock_gate u_hit5_gate (
        .clk       (clk),
        .enable    (grant_valid | engine_take),
        .scan_en   (scan_en),
        .gated_clk (hit5_clk)
    );

    always @(posedge hit5_clk) begin
        hit5_channel <= grant_channel;
        hit5_code <= grant_data[6:0];
        hit5_coarse <= grant_data[20:7];
        hit5_two_edge <= grant_data[21];
        hit5_half <= active_half[grant_channel];
        hit5_calibrated <= calibrated[grant_channel];
        op5_addr <= engine_take ? engine_addr : {grant_channel, grant_data[6:0]};
    end

    // request register at the group
    // The register file sits in the middle of the south edge, so the request
    // is registered here before it is decoded.
    reg        request_valid;
    reg        request_write;
    reg        request_window;
    reg [10:0] request_offset;
    wire [15:0] request_addr = {request_window, 2'b00, request_offset, 2'b00};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= reg_req;
    end

    wire request_clk;

    tdc_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (reg_req),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write <= 1'b0;
            request_window <= 1'b0;
            request_offset <= 11'd0;
        end else begin
            request_write <= reg_write;
            request_window <= reg_addr[15];
            request_offset <= reg_addr[12:2];
        end
    end

    // register access decode
    wire       window = request_addr[15];
    wire [1:0] memory = request_addr[12:11];
    wire [3:0] index = request_addr[5:2];
    wire [1:0] reg_channel = request_addr[7:6];
    wire       window_read = request_valid & window & ~request_write & ~memory[1];
    wire       counter_clear = request_valid & ~window & request_write & (index >= 4'd3) & (index <= 4'd5);

    assign clear_no_edge = (counter_clear & (index == 4'd3)) ? (4'd1 << reg_channel) : 4'd0;
    assign clear_lost = (counter_clear & (index == 4'd4)) ? (4'd1 << reg_channel) : 4'd0;
    assign clear_skip = (counter_clear & (index == 4'd5)) ? (4'd1 << reg_channel) : 4'd0;

    // window read waiting for a free read port
    reg        window_pending;
    reg        window_table;
    reg  [8:0] window_addr;
    reg  [3:0] window_wait;
    reg        window_read_stage;
    reg        window_data_stage;
    wire       hist_window_issue;
    wire       table_window_issue;
    wire       window_issue = window_table ? table_window_issue : hist_window_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            window_wait <= 4'd0;
            window_read_stage <= 1'b0;
            window_data_stage <= 1'b0;
        end else begin
            if (window_read)
                window_pending <= 1'b1;
            else if (window_issue | (window_wait == 4'd15))
                window_pending <= 1'b0;

            if (window_read)
                window_wait <= 4'd0;
            else if (window_pending)
                window_wait <= window_wait + 4'd1;

            window_read_stage <= window_issue;
            window_data_stage <= window_read_stage;
        end
    end

    wire window_clk;

    tdc_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_read),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always @(posedge window_clk) begin
        window_table <= memory[0];
        window_addr <= request_addr[10:2];
    end

    // histogram
    wire        hist_read_en;
    wire [8:0]  hist_read_addr;
    wire [31:0] hist_read_data;
    wire        hist_write_en;
    wire [8:0]  hist_write_addr;
    wire [31:0] hist_write_data;
    wire [31:0] hist_count;
    wire        engine_count_valid;
    wire [6:0]  engine_count_bin;

    tdc_hist_increment u_increment (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .op_valid     (op5_valid),
        .op_engine    (op5_engine),
        .op_addr      (op5_addr),
        .window_valid (window_pending & ~window_table),
        .window_addr  (window_addr),
        .window_issue (hist_window_issue),
        .read_en      (hist_read_en),
        .read_addr    (hist_read_addr),
        .read_data    (hist_read_data),
        .write_en     (hist_write_en),
        .write_addr   (hist_write_addr),
        .write_data   (hist_write_data),
        .count        (hist_count),
        .engine_valid (engine_count_valid),
        .engine_bin   (engine_count_bin),
        .clear_done   (clear_done),
        .clear_end    (clear_end)
    );

    tdc_sram_512x32 u_hist_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (hist_write_en),
        .write_addr (hist_write_addr),
        .write_data (hist_write_data),
        .write_mask (4'b1111),
        .read_en    (hist_read_en),
        .read_addr  (hist_read_addr),
        .read_data  (hist_read_data)
    );

    // calibration engine
    wire        lookup_valid = hit5_valid & hit5_calibrated;
    wire [8:0]  lookup_addr = {hit5_channel, hit5_code};
    wire        lookup_reuse;
    wire        table_write_en;
    wire [8:0]  table_write_addr;
    wire [31:0] table_write_data;
    wire [3:0]  table_write_mask;

    tdc_cal_engine u_engine (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cal_enable       (cal_enable),
        .waiting          (waiting),
        .active_half      (active_half),
        .cal_n            (cal_n),
        .slot_busy        (increment_wanted),
        .count_valid      (engine_count_valid),
        .count            (hist_count[24:0]),
        .count_bin        (engine_count_bin),
        .lookup_valid     (lookup_valid),
        .lookup_addr      (lookup_addr),
        .take             (engine_take),
        .take_addr        (engine_addr),
        .cal_start        (cal_start),
        .calibrating      (calibrating),
        .swap             (swap),
        .lookup_reuse     (lookup_reuse),
        .table_write_en   (table_write_en),
        .table_write_addr (table_write_addr),
        .table_write_data (table_write_data),
        .table_write_mask (table_write_mask)
    );

    // table lookup
    wire        table_read_en;
    wire [8:0]  table_read_addr;
    wire [31:0] table_read_data;
    wire        table_window_clash = table_write_en & (table_write_addr == window_addr);

    assign table_window_issue = window_pending & window_table & ~lookup_valid & ~table_window_clash;
    assign table_read_en = (lookup_valid & ~lookup_reuse) | table_window_issue;
    assign table_read_addr = lookup_valid ? lookup_addr : window_addr;

    tdc_sram_512x32 u_table_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (table_write_en),
        .write_addr (table_write_addr),
        .write_data (table_write_data),
        .write_mask (table_write_mask),
        .read_en    (table_read_en),
        .read_addr  (table_read_addr),
        .read_data  (table_read_data)
    );

    // table read (E6)
    reg        hit6_valid;
    reg        table6_read;
    reg  [1:0] hit6_channel;
    reg  [6:0] hit6_code;
    reg [13:0] hit6_coarse;
    reg        hit6_two_edge;
    reg        hit6_half;
    reg        hit6_calibrated;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit6_valid <= 1'b0;
            table6_read <= 1'b0;
        end else begin
            hit6_valid <= hit5_valid;
            table6_read <= table_read_en;
        end
    end

    wire hit6_clk;

    tdc_clock_gate u_hit6_gate (
        .clk       (clk),
        .enable    (hit5_valid),
        .scan_en   (scan_en),
        .gated_clk (hit6_clk)
    );

    always @(posedge hit6_clk) begin
        hit6_channel <= hit5_channel;
        hit6_code <= hit5_code;
        hit6_coarse <= hit5_coarse;
        hit6_two_edge <= hit5_two_edge;
        hit6_half <= hit5_half;
        hit6_calibrated <= hit5_calibrated;
    end

    // table data register beside the macro (E7)
    // a lookup that reuses the previous word issues no read, so the register
    // keeps that word
    reg        hit7_valid;
    reg  [1:0] hit7_channel;
    reg  [6:0] hit7_code;
    reg [13:0] hit7_coarse;
    reg        hit7_two_edge;
    reg        hit7_half;
    reg        hit7_calibrated;
    reg [31:0] table_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hit7_valid <= 1'b0;
        else
            hit7_valid <= hit6_valid;
    end

    wire hit7_clk;

    tdc_clock_gate u_hit7_gate (
        .clk       (clk),
        .enable    (hit6_valid),
        .scan_en   (scan_en),
        .gated_clk (hit7_clk)
    );

    always @(posedge hit7_clk) begin
        hit7_channel <= hit6_channel;
        hit7_code <= hit6_code;
        hit7_coarse <= hit6_coarse;
        hit7_two_edge <= hit6_two_edge;
        hit7_half <= hit6_half;
        hit7_calibrated <= hit6_calibrated;
    end

    wire table_clk;

    tdc_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table6_read),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk)
        table_word <= table_read_data;

    // hit word (E8)
    wire [15:0] table_center = hit7_half ? table_word[31:16] : table_word[15:0];
    wire [15:0] center = hit7_calibrated ? table_center : {hit7_code, 9'h100};
    // verilator lint_off UNUSEDSIGNAL
    wire [29:0] hit_time = {hit7_coarse, 16'd0} - {14'd0, center};
    // verilator lint_on UNUSEDSIGNAL

    reg        word_valid;
    reg  [1:0] word_channel;
    reg [25:0] word_time;
    reg        word_two_edge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= hit7_valid;
    end

    wire word_clk;

    tdc_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (hit7_valid),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk) begin
        word_channel <= hit7_channel;
        word_time <= hit_time[29:4];
        word_two_edge <= hit7_two_edge;
    end

    // fifo write (E9)
    wire [7:0] write_ptr = fifo_write_ptr[8*word_channel +: 8];
    wire [7:0] read_ptr = fifo_read_ptr[8*word_channel +: 8];
    wire       fifo_full = (write_ptr == {~read_ptr[7], read_ptr[6:0]});
    wire       fifo_write = word_valid & ~fifo_full;
    wire       fifo_lost = word_valid & fifo_full;

    assign fifo_write_channel = fifo_write ? (4'd1 << word_channel) : 4'd0;
    assign fifo_lost_channel = fifo_lost ? (4'd1 << word_channel) : 4'd0;

    tdc_sram_512x32 u_fifo_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (fifo_write),
        .write_addr ({word_channel, write_ptr[6:0]}),
        .write_data ({FIRST_CHANNEL[3:2], word_channel, word_time, word_two_edge, lost_pending[word_channel]}),
        .write_mask (4'b1111),
        .read_en    (fifo_read_en),
        .read_addr  (fifo_read_addr),
        .read_data  (fifo_read_data)
    );

    // channel registers
    // A read takes two steps: each channel picks its register beside its
    // counters, then the answer picks the channel. The counters are spread
    // over the column, so one step did not fit in a cycle.
    reg  [127:0] channel_words;
    reg  [1:0]   read_channel;
    reg          read_error;
    reg          read_stage;
    wire         channel_valid = index <= 4'd5;
    wire         direct_answer = request_valid & ~window_read;
    wire         direct_error = window | ~channel_valid | (request_write & (index < 4'd3));
    wire         read_clk;

    tdc_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (direct_answer),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : words
            always @(posedge read_clk or negedge rst_n) begin
                if (!rst_n)
                    channel_words[32*word +: 32] <= 32'd0;
                else if (direct_error | request_write)
                    channel_words[32*word +: 32] <= 32'd0;
                else begin
                    case (index)
                        4'd0: channel_words[32*word +: 32] <= {28'd0, calibrating[word], waiting[word], calibrated[word], active_half[word]};
                        4'd1: channel_words[32*word +: 32] <= {7'd0, hit_count[25*word +: 25]};
                        4'd2: channel_words[32*word +: 32] <= {16'd0, cal_count[16*word +: 16]};
                        4'd3: channel_words[32*word +: 32] <= {16'd0, no_edge_count[16*word +: 16]};
                        4'd4: channel_words[32*word +: 32] <= {16'd0, lost_count[16*word +: 16]};
                        default: channel_words[32*word +: 32] <= {16'd0, skip_count[16*word +: 16]};
                    endcase
                end
            end
        end
    endgenerate

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_channel <= 2'd0;
            read_error <= 1'b0;
        end else begin
            read_channel <= reg_channel;
            read_error <= direct_error;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_stage <= 1'b0;
        else
            read_stage <= direct_answer;
    end

    // answer
    wire window_timeout = window_pending & ~window_issue & (window_wait == 4'd15);
    wire answer = read_stage | window_data_stage | window_timeout;
    wire [31:0] window_word = window_table ? table_word : hist_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
        end else begin
            reg_ack <= answer;
            if (answer)
                reg_error <= ~window_data_stage & (window_timeout | (read_stage & read_error));
        end
    end

    wire answer_clk;

    tdc_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (answer),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n)
            reg_rdata <= 32'd0;
        else if (window_data_stage)
            reg_rdata <= window_word;
        else if (window_timeout)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= channel_words[32*read_channel +: 32];
    end

endmodule
