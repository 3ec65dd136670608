module tdc_readout_merger #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_open,
    input  wire [3:0]   word_valid,
    input  wire [127:0] word,
    output reg  [3:0]   credit,
    output reg  [63:0]  ro_data,
    output reg  [1:0]   ro_keep,
    output reg          ro_valid,
    input  wire         ro_ready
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

localparam INDEX_BITS = bits_for(DEPTH - 1);
localparam LAST_SLOT  = DEPTH - 1;

wire [3:0]   holding;
wire [127:0] head;
wire [3:0]   take;

// group buffers
genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : group
        reg [31:0]           entry [0:DEPTH-1];
        reg [INDEX_BITS-1:0] write_index;
        reg [INDEX_BITS-1:0] read_index;
        reg                  write_wrap;
        reg                  read_wrap;
        integer              slot;

        assign holding[g] = (write_index != read_index) | (write_wrap != read_wrap);

        // head register
        // The word at the read index is kept in a register, so that the beat
        // is packed from flops and not through the buffer's read multiplexer.
        reg  [31:0]           head_word;
        wire [INDEX_BITS-1:0] next_read = !take[g] ? read_index
                                        : (read_index == LAST_SLOT[INDEX_BITS-1:0]) ? {INDEX_BITS{1'b0}}
                                        : read_index + 1'b1;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_word <= 32'd0;
            end else if (word_valid[g] && write_index == next_read) begin
                head_word <= word[32*g +: 32];
            end else begin
                head_word <= entry[next_read];
            end
        end

        assign head[32*g +: 32] = head_word;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                    entry[slot] <= 32'd0;
                end
            end else if (word_valid[g]) begin
                entry[write_index] <= word[32*g +: 32];
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_index <= {INDEX_BITS{1'b0}};
                write_wrap <= 1'b0;
            end else if (word_valid[g]) begin
                if (write_index == LAST_SLOT[INDEX_BITS-1:0]) begin
                    write_index <= {INDEX_BITS{1'b0}};
                    write_wrap <= ~write_wrap;
                end else begin
                    write_index <= write_index + 1'b1;
                end
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_index <= {INDEX_BITS{1'b0}};
                read_wrap <= 1'b0;
            end else if (take[g]) begin
                if (read_index == LAST_SLOT[INDEX_BITS-1:0]) begin
                    read_index <= {INDEX_BITS{1'b0}};
                    read_wrap <= ~read_wrap;
                end else begin
                    read_index <= read_index + 1'b1;
                end
            end
        end
    end
endgenerate

// two groups a beat, round robin
reg     [1:0]  next_group;
reg     [1:0]  last_group;
reg     [1:0]  candidate;
reg     [3:0]  first_select;
reg     [3:0]  second_select;
reg            first_found;
reg            second_found;
integer        step;

always @* begin
    first_select = 4'd0;
    second_select = 4'd0;
    first_found = 1'b0;
    second_found = 1'b0;
    last_group = next_group;
    for (step = 0; step < 4; step = step + 1) begin
        candidate = next_group + step[1:0];
        if (holding[candidate]) begin
            if (!first_found) begin
                first_select[candidate] = 1'b1;
                first_found = 1'b1;
                last_group = candidate;
            end else if (!second_found) begin
                second_select[candidate] = 1'b1;
                second_found = 1'b1;
                last_group = candidate;
            end
        end
    end
end

// a beat is packed whenever the skid register is empty, so that the buffers
// and credits never wait on ro_ready, which arrives late in the cycle
reg skid_valid;

assign take = {4{~skid_valid}} & (first_select | second_select);

// beat data
reg     [31:0] first_word;
reg     [31:0] second_word;
integer        source;

always @* begin
    first_word = 32'd0;
    second_word = 32'd0;
    for (source = 0; source < 4; source = source + 1) begin
        first_word = first_word | (head[32*source +: 32] & {32{first_select[source]}});
        second_word = second_word | (head[32*source +: 32] & {32{second_select[source]}});
    end
end

// skid and output registers
// The output registers have no asynchronous reset, because the core's reset
// asserts at a clk_axi edge. link_open, rst_core_n through a synchronizer on
// clk_core, falls before that reset and stops new beats, and a held beat
// stays. core_up samples the core's reset, and the outputs clear one
// clk_core edge later, so they change only at clk_core edges.
reg        core_up;
wire       load = link_open & (~ro_valid | ro_ready);

always @(posedge clk) begin
    core_up <= rst_n;
end
reg [63:0] skid_data;
reg [1:0]  skid_keep;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        credit <= 4'd0;
        next_group <= 2'd0;
    end else begin
        credit <= take;
        if (!skid_valid && first_found) begin
            next_group <= last_group + 2'd1;
        end
    end
end

always @(posedge clk) begin
    if (!core_up) begin
        ro_data <= 64'd0;
        ro_keep <= 2'b00;
        ro_valid <= 1'b0;
    end else if (load) begin
        if (skid_valid) begin
            ro_data <= skid_data;
            ro_keep <= skid_keep;
            ro_valid <= 1'b1;
        end else begin
            ro_data <= {second_word, first_word};
            ro_keep <= {second_found, first_found};
            ro_valid <= first_found;
        end
    end else if (ro_ready) begin
        ro_valid <= 1'b0;
        ro_keep <= 2'b00;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        skid_data <= 64'd0;
        skid_keep <= 2'b00;
        skid_valid <= 1'b0;
    end else if (load) begin
        skid_valid <= 1'b0;
    end else if (!skid_valid) begin
        skid_data <= {second_word, first_word};
        skid_keep <= {second_found, first_found};
        skid_valid <= first_found;
    end
end

endmodule
