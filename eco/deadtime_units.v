// units of the dead-time change on the metal revision's layout
// Each unit holds the new registers of one place with the gates that join
// them to the existing cones. A unit's old_* inputs are the nets that a
// cone drives today, and its new_* outputs take over their loads.

// lane: one channel's dead window
// The function is tdc_dead_window's. The taken strobe is one placed gate, so
// that the strobe's way into the capture clock gate gains exactly one gate.
module tdc_dead_lane_unit (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       request,
    input  wire [3:0] dead_cycles,
    output wire       taken,
    output reg        ignored
);

    reg [3:0] remaining;
    reg       dead;
    wire      take = request & ~dead;

    sky130_fd_sc_hd__and2b_2 u_taken (
        .A_N (dead),
        .B   (request),
        .X   (taken)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 4'd0;
            dead <= 1'b0;
            ignored <= 1'b0;
        end else begin
            ignored <= request & dead;
            if (take) begin
                remaining <= dead_cycles;
                dead <= |dead_cycles;
            end else if (dead) begin
                remaining <= remaining - 4'd1;
                dead <= remaining != 4'd1;
            end
        end
    end

endmodule

// register file: DEAD_TIME, its read and the new ID
module tdc_dead_regfile_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  state,
    input  wire        reg_write,
    input  wire [15:2] reg_addr,
    input  wire        write_strobe,
    input  wire [3:0]  reg_wdata,
    input  wire [3:0]  old_rdata,
    input  wire        old_error,
    output reg  [3:0]  dead_cycles,
    output wire [3:0]  new_rdata,
    output wire        new_error
);

    wire decode = state == 3'd1;
    wire is_dead_time = reg_addr[15:2] == 14'h0004;
    wire is_id = reg_addr[15:2] == 14'h0000;
    wire read_dead_time = decode & is_dead_time & ~reg_write;
    wire read_id = decode & is_id & ~reg_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dead_cycles <= 4'd0;
        end else if (decode & is_dead_time & reg_write & write_strobe) begin
            dead_cycles <= reg_wdata;
        end
    end

    // ID 0x5444_4311 becomes 0x5444_4314
    assign new_rdata = {old_rdata[3], old_rdata[2] | read_id, old_rdata[1], old_rdata[0] & ~read_id}
                     | ({4{read_dead_time}} & dead_cycles);
    assign new_error = old_error & ~(decode & is_dead_time);

endmodule

// group: the four DEAD_COUNT counters, their clear and their read
// The addressed count joins the answer register's low half, and the read
// error of index 6 is cleared ahead of its flop.
module tdc_dead_group_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  ignored,
    input  wire        request_valid,
    input  wire        request_write,
    input  wire        request_window,
    input  wire [5:0]  request_offset,
    input  wire [15:0] old_rdata,
    input  wire        old_read_error,
    output wire [15:0] new_rdata,
    output wire        new_read_error
);

    wire [3:0]  index = request_offset[3:0];
    wire [1:0]  channel = request_offset[5:4];
    wire        dead_index = (index == 4'd6) & ~request_window;
    wire        clear_any = request_valid & request_write & dead_index;
    wire [3:0]  clear = clear_any ? (4'd1 << channel) : 4'd0;
    wire [63:0] dead_count;
    reg  [15:0] dead_word;
    reg         dead_read;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : channels
            tdc_dead_counter u_dead (
                .clk     (clk),
                .rst_n   (rst_n),
                .ignored (ignored[c]),
                .clear   (clear[c]),
                .count   (dead_count[16*c +: 16])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dead_word <= 16'd0;
            dead_read <= 1'b0;
        end else begin
            dead_word <= dead_count[16*channel +: 16];
            dead_read <= request_valid & ~request_write & dead_index;
        end
    end

    assign new_rdata = old_rdata | ({16{dead_read}} & dead_word);
    assign new_read_error = old_read_error & ~dead_index;

endmodule
