module tdc_encoder_lane #(
    parameter CHANNELS = 1
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire [CHANNELS*128-1:0] snapshot,
    input  wire [CHANNELS-1:0]     strobe,
    input  wire [CHANNELS-1:0]     enable,
    input  wire [13:0]             count,
    output reg  [CHANNELS-1:0]     hit_valid,
    output wire [7*CHANNELS-1:0]   hit_code,
    output wire [14*CHANNELS-1:0]  hit_coarse,
    output wire [CHANNELS-1:0]     hit_two_edge,
    output reg  [CHANNELS-1:0]     no_edge,
    output wire [CHANNELS-1:0]     lane_lost
);

wire [CHANNELS-1:0] request = strobe & enable;
wire                capture = |request;
wire [127:0]        taps;
wire                capture_clk;
wire                correct_clk;

reg  [127:0]        captured_taps;
reg                 captured;
wire                captured_reversed;

reg  [127:0]        corrected_taps;
reg                 corrected;
wire [127:0]        ordered_taps;

wire [6:0]          code;
wire                found;
wire                several;
reg  [6:0]          edge_code;
reg                 edge_found;
reg                 edge_several;
reg                 edge_valid;
wire [CHANNELS-1:0] edge_channel;

reg  [6:0]          out_code;
reg  [13:0]         out_coarse;
reg                 out_two_edge;

// count copy
// The lane latency is fixed, so E4 takes the sampling edge's count from a
// local copy of the counter instead of carrying it down the pipeline. The
// copy holds K(E0) + 2 in the cycle before E4.
reg  [13:0]         count_copy;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        count_copy <= 14'd0;
    end else begin
        count_copy <= count;
    end
end

// channel select
genvar j;
generate
    if (CHANNELS == 2) begin : pair
        reg          second_first;
        reg          captured_second;
        reg          corrected_second;
        reg          edge_second;
        reg          captured_lost;
        reg          corrected_lost;
        reg          edge_lost;
        reg  [1:0]   lost;
        wire         take_second = request[1] & (second_first | ~request[0]);
        wire [127:0] pin_order;
        wire [127:0] tap_order;

        // channel 1 is captured in pin order, from tap 127 down, so that each
        // input mux joins two neighbouring pins
        for (j = 0; j < 128; j = j + 1) begin : reverse
            assign pin_order[j] = snapshot[255 - j];
            assign tap_order[j] = corrected_taps[127 - j];
        end

        assign taps = take_second ? pin_order : snapshot[127:0];
        assign captured_reversed = captured_second;
        assign ordered_taps = corrected_second ? tap_order : corrected_taps;
        assign edge_channel = {edge_second, ~edge_second};
        assign lane_lost = lost;

        // alternate on collisions
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second_first <= 1'b0;
            end else if (request[0] & request[1]) begin
                second_first <= ~second_first;
            end
        end

        always @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                captured_second <= 1'b0;
            end else begin
                captured_second <= take_second;
            end
        end

        always @(posedge correct_clk or negedge rst_n) begin
            if (!rst_n) begin
                corrected_second <= 1'b0;
            end else begin
                corrected_second <= captured_second;
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                edge_second <= 1'b0;
            end else begin
                edge_second <= corrected_second;
            end
        end

        // the hit that was not taken, on its channel at E4
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                captured_lost <= 1'b0;
                corrected_lost <= 1'b0;
                edge_lost <= 1'b0;
                lost <= 2'b00;
            end else begin
                captured_lost <= request[0] & request[1];
                corrected_lost <= captured_lost;
                edge_lost <= corrected_lost;
                lost <= {~edge_second, edge_second} & {2{edge_lost}};
            end
        end
    end else begin : single
        assign taps = snapshot[127:0];
        assign captured_reversed = 1'b0;
        assign ordered_taps = corrected_taps;
        assign edge_channel = 1'b1;
        assign lane_lost = 1'b0;
    end
endgenerate

// E1 capture
tdc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
);

always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
        captured_taps <= 128'd0;
    end else begin
        captured_taps <= taps;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        captured <= 1'b0;
    end else begin
        captured <= capture;
    end
end

// E2 bubble correction
// a reversed channel has its two end values swapped
wire [129:0] extended = {captured_reversed, captured_taps, ~captured_reversed};
wire [127:0] majority = (extended[127:0] & extended[128:1])
                      | (extended[127:0] & extended[129:2])
                      | (extended[128:1] & extended[129:2]);

tdc_clock_gate u_correct_gate (
    .clk       (clk),
    .enable    (captured),
    .scan_en   (scan_en),
    .gated_clk (correct_clk)
);

always @(posedge correct_clk or negedge rst_n) begin
    if (!rst_n) begin
        corrected_taps <= 128'd0;
    end else begin
        corrected_taps <= majority;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        corrected <= 1'b0;
    end else begin
        corrected <= captured;
    end
end

// E3 lowest edge
tdc_edge_encoder u_edge_encoder (
    .corrected (ordered_taps),
    .code      (code),
    .found     (found),
    .several   (several)
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        edge_code <= 7'd0;
        edge_found <= 1'b0;
        edge_several <= 1'b0;
        edge_valid <= 1'b0;
    end else begin
        edge_code <= code;
        edge_found <= found;
        edge_several <= several;
        edge_valid <= corrected;
    end
end

// E4 outputs
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        out_code <= 7'd0;
        out_coarse <= 14'd0;
        out_two_edge <= 1'b0;
        hit_valid <= {CHANNELS{1'b0}};
        no_edge <= {CHANNELS{1'b0}};
    end else begin
        out_code <= edge_code;
        out_coarse <= count_copy - 14'd2;
        out_two_edge <= edge_several;
        hit_valid <= edge_channel & {CHANNELS{edge_valid & edge_found}};
        no_edge <= edge_channel & {CHANNELS{edge_valid & ~edge_found}};
    end
end

assign hit_code = {CHANNELS{out_code}};
assign hit_coarse = {CHANNELS{out_coarse}};
assign hit_two_edge = {CHANNELS{out_two_edge}};

endmodule
