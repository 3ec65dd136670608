module tdc_channel_state (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [4:0]  cal_log2,
    input  wire        clear_done,
    input  wire        count_start,
    input  wire        increment,
    input  wire        skip,
    input  wire        cal_start,
    input  wire        calibrating,
    input  wire        swap,
    input  wire        no_edge,
    input  wire        buffer_lost,
    input  wire        lane_lost,
    input  wire        fifo_lost,
    input  wire        fifo_write,
    input  wire        clear_no_edge,
    input  wire        clear_lost,
    input  wire        clear_skip,
    output wire        counting,
    output reg         waiting,
    output reg         active_half,
    output reg         calibrated,
    output reg  [4:0]  cal_n,
    output reg  [24:0] hit_count,
    output reg  [15:0] cal_count,
    output reg  [15:0] no_edge_count,
    output reg  [15:0] lost_count,
    output reg  [15:0] skip_count,
    output reg         lost_pending,
    output reg  [7:0]  write_ptr
);

    wire [24:0] hit_count_next = hit_count + 25'd1;
    wire [31:0] hit_count_wide = {7'd0, hit_count_next};
    wire        reached = hit_count_wide[cal_n];
    wire        lost_any = buffer_lost | lane_lost | fifo_lost;
    wire [1:0]  lost_events = {1'b0, buffer_lost} + {1'b0, lane_lost} + {1'b0, fifo_lost};

    wire [16:0] no_edge_sum = {1'b0, no_edge_count} + {16'd0, no_edge};
    wire [16:0] lost_sum = {1'b0, lost_count} + {15'd0, lost_events};
    wire [16:0] skip_sum = {1'b0, skip_count} + {16'd0, skip};

    assign counting = clear_done & ~waiting & ~calibrating;

    // calibration state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_count <= 25'd0;
            cal_n <= 5'd8;
            waiting <= 1'b0;
            active_half <= 1'b0;
            calibrated <= 1'b0;
            cal_count <= 16'd0;
        end else begin
            if (count_start | swap) begin
                hit_count <= 25'd0;
                cal_n <= cal_log2;
            end else if (increment) begin
                hit_count <= hit_count_next;
            end

            if (increment & reached)
                waiting <= 1'b1;
            else if (cal_start)
                waiting <= 1'b0;

            if (swap) begin
                active_half <= ~active_half;
                calibrated <= 1'b1;
                cal_count <= cal_count + 16'd1;
            end
        end
    end

    // event counters
    // a clear and an event at one edge leave the count at the events of that
    // edge, so nothing that happens after the clear is lost
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            no_edge_count <= 16'd0;
            lost_count <= 16'd0;
            skip_count <= 16'd0;
        end else begin
            if (clear_no_edge)
                no_edge_count <= {15'd0, no_edge};
            else if (!no_edge_sum[16])
                no_edge_count <= no_edge_sum[15:0];

            if (clear_lost)
                lost_count <= {14'd0, lost_events};
            else if (lost_sum[16])
                lost_count <= 16'hFFFF;
            else
                lost_count <= lost_sum[15:0];

            if (clear_skip)
                skip_count <= {15'd0, skip};
            else if (!skip_sum[16])
                skip_count <= skip_sum[15:0];
        end
    end

    // lost flag and fifo pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_pending <= 1'b0;
            write_ptr <= 8'd0;
        end else begin
            if (lost_any)
                lost_pending <= 1'b1;
            else if (fifo_write)
                lost_pending <= 1'b0;

            if (fifo_write)
                write_ptr <= write_ptr + 8'd1;
        end
    end

endmodule
