module tdc_fifo_drain #(
    parameter STAGES = 2,
    parameter DEPTH  = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] fifo_write_ptr,
    output wire [31:0] fifo_read_ptr,
    output wire        fifo_read_en,
    output wire [8:0]  fifo_read_addr,
    input  wire [31:0] fifo_read_data,
    output wire        word_valid,
    output wire [31:0] word,
    input  wire        credit
);

function integer bits_for;
    input integer value;
    integer remaining;
    begin
        bits_for = 1;
        for (remaining = value; remaining > 1; remaining = remaining / 2) begin
            bits_for = bits_for + 1;
        end
    end
endfunction

localparam CREDIT_BITS = bits_for(DEPTH);

reg  [1:0]             last_channel;
reg  [CREDIT_BITS-1:0] credits;
wire                   credit_return;
wire [3:0]             waiting;

// round robin after the last channel read
reg     [1:0] pick;
reg           found;
reg     [1:0] candidate;
integer       step;

always @* begin
    pick = last_channel;
    found = 1'b0;
    for (step = 1; step <= 4; step = step + 1) begin
        candidate = last_channel + step[1:0];
        if (!found && waiting[candidate]) begin
            pick = candidate;
            found = 1'b1;
        end
    end
end

// a credit that arrives in this cycle is spent at once, which saves a word
// of buffer in the merger
wire has_credit = (credits != {CREDIT_BITS{1'b0}}) | credit_return;

assign fifo_read_en = found & has_credit;
assign fifo_read_addr = {pick, fifo_read_ptr[8*pick +: 7]};

// read pointers
genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : channel
        reg [7:0] read_ptr;

        assign waiting[c] = fifo_write_ptr[8*c +: 8] != read_ptr;
        assign fifo_read_ptr[8*c +: 8] = read_ptr;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_ptr <= 8'd0;
            end else if (fifo_read_en && pick == c) begin
                read_ptr <= read_ptr + 8'd1;
            end
        end
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        last_channel <= 2'd3;
    end else if (fifo_read_en) begin
        last_channel <= pick;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        credits <= DEPTH[CREDIT_BITS-1:0];
    end else if (fifo_read_en != credit_return) begin
        credits <= fifo_read_en ? credits - 1'b1 : credits + 1'b1;
    end
end

// read data register at the macro
reg        read_done;
reg        held_valid;
reg [31:0] held_word;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_done <= 1'b0;
        held_valid <= 1'b0;
    end else begin
        read_done <= fifo_read_en;
        held_valid <= read_done;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        held_word <= 32'd0;
    end else if (read_done) begin
        held_word <= fifo_read_data;
    end
end

// pipeline to and from the merger
generate
    if (STAGES == 0) begin : direct
        assign word_valid = held_valid;
        assign word = held_word;
        assign credit_return = credit;
    end else begin : staged
        reg [STAGES-1:0] forward_valid;
        reg [31:0]       forward_word [0:STAGES-1];
        reg [STAGES-1:0] backward_credit;
        integer          stage;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                forward_valid <= {STAGES{1'b0}};
                backward_credit <= {STAGES{1'b0}};
                for (stage = 0; stage < STAGES; stage = stage + 1) begin
                    forward_word[stage] <= 32'd0;
                end
            end else begin
                forward_valid[0] <= held_valid;
                forward_word[0] <= held_word;
                backward_credit[0] <= credit;
                for (stage = 1; stage < STAGES; stage = stage + 1) begin
                    forward_valid[stage] <= forward_valid[stage - 1];
                    forward_word[stage] <= forward_word[stage - 1];
                    backward_credit[stage] <= backward_credit[stage - 1];
                end
            end
        end

        assign word_valid = forward_valid[STAGES-1];
        assign word = forward_word[STAGES-1];
        assign credit_return = backward_credit[STAGES-1];
    end
endgenerate

endmodule
