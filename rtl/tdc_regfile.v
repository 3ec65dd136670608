module tdc_regfile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_axi_n,

    input  wire         request,
    input  wire         request_write,
    input  wire [31:0]  request_wdata,
    // the byte offset and the strobes of bytes 2 and 3 select nothing
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  request_addr,
    input  wire [3:0]   request_wstrb,
    // verilator lint_on UNUSEDSIGNAL
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_error,

    output reg  [15:0]  channel_enable,
    output reg  [4:0]   cal_log2,
    output reg          cal_enable,
    input  wire [3:0]   clear_done,
    input  wire [15:0]  calibrated,

    output reg  [3:0]   reg_req,
    output reg          reg_write,
    output reg  [15:0]  reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [3:0]   reg_ack,
    input  wire [127:0] reg_rdata,
    input  wire [3:0]   reg_error
);

    localparam [31:0] ID_VALUE = 32'h5444_4301;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_DECODE = 3'd1;
    localparam [2:0] STATE_GROUP = 3'd2;
    localparam [2:0] STATE_ANSWER = 3'd3;
    localparam [2:0] STATE_ACK = 3'd4;

    reg [2:0]  state;
    reg [1:0]  write_strobe;
    reg [1:0]  group;
    reg        withdrawn;
    reg        request_seen_low;

    wire request_synced;
    wire axi_up;

    // crossings from the axi side
    // The request synchronizer leaves reset reading high, and a request is
    // taken only after the register file has seen it low since its reset:
    // a request that the slave still holds from before a core reset is
    // never taken.
    tdc_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_synced)
    );

    tdc_sync #(
        .RESET_VALUE (1'b0)
    ) u_axi_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rst_axi_n),
        .q     (axi_up)
    );

    // address decode
    wire is_local = (reg_addr[15:4] == 12'h000);
    wire is_channel = (reg_addr[15:10] == 6'b000100);
    wire is_window = reg_addr[15];
    wire [1:0] target_group = is_window ? reg_addr[14:13] : reg_addr[9:8];

    // CAL_LOG2 takes 8 to 24
    wire [4:0] cal_log2_written = (reg_wdata[4:0] < 5'd8) ? 5'd8 :
                                  (reg_wdata[4:0] > 5'd24) ? 5'd24 :
                                  reg_wdata[4:0];

    reg [31:0] local_rdata;
    reg        local_error;

    always @(*) begin
        local_rdata = 32'd0;
        local_error = 1'b0;
        case (reg_addr[3:2])
            2'd0: begin
                local_rdata = ID_VALUE;
                local_error = reg_write;
            end
            2'd1: begin
                local_rdata = {16'd0, channel_enable};
            end
            2'd2: begin
                local_rdata = {23'd0, cal_enable, 3'd0, cal_log2};
            end
            default: begin
                local_rdata = {calibrated, 15'd0, &clear_done};
                local_error = reg_write;
            end
        endcase
    end

    // handshake and access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
            reg_req <= 4'd0;
            reg_write <= 1'b0;
            reg_addr <= 16'd0;
            reg_wdata <= 32'd0;
            write_strobe <= 2'd0;
            group <= 2'd0;
            withdrawn <= 1'b0;
            request_seen_low <= 1'b0;
            channel_enable <= 16'hFFFF;
            cal_log2 <= 5'd16;
            cal_enable <= 1'b1;
        end else begin
            reg_req <= 4'd0;

            if (!request_synced)
                request_seen_low <= 1'b1;

            // an axi reset in mid-access drops the answer
            if (state != STATE_IDLE && state != STATE_ACK && (!axi_up || !request_synced))
                withdrawn <= 1'b1;

            case (state)
                STATE_IDLE: begin
                    // the request fields are stable while request is high
                    if (request_synced && axi_up && request_seen_low) begin
                        reg_write <= request_write;
                        reg_addr <= {request_addr[15:2], 2'b00};
                        reg_wdata <= request_wdata;
                        write_strobe <= request_wstrb[1:0];
                        withdrawn <= 1'b0;
                        state <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    state <= STATE_ANSWER;
                    if (is_local) begin
                        if (reg_write && reg_addr[3:2] == 2'd1) begin
                            if (write_strobe[0])
                                channel_enable[7:0] <= reg_wdata[7:0];
                            if (write_strobe[1])
                                channel_enable[15:8] <= reg_wdata[15:8];
                        end
                        if (reg_write && reg_addr[3:2] == 2'd2) begin
                            if (write_strobe[0])
                                cal_log2 <= cal_log2_written;
                            if (write_strobe[1])
                                cal_enable <= reg_wdata[8];
                        end
                    end else if (is_channel || is_window) begin
                        group <= target_group;
                        reg_req[target_group] <= 1'b1;
                        state <= STATE_GROUP;
                    end
                end

                STATE_GROUP: begin
                    if (reg_ack[group])
                        state <= STATE_ANSWER;
                end

                STATE_ANSWER: begin
                    if (withdrawn || !axi_up || !request_synced) begin
                        state <= STATE_IDLE;
                    end else begin
                        ack <= 1'b1;
                        state <= STATE_ACK;
                    end
                end

                STATE_ACK: begin
                    if (!request_synced || !axi_up) begin
                        ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // The answer has no reset: a core reset clears ack at once, but the slave
    // can still see the old ack for two cycles and must then read its data.
    always @(posedge clk) begin
        if (state == STATE_DECODE) begin
            ack_rdata <= 32'd0;
            ack_error <= 1'b1;
            if (is_local) begin
                ack_rdata <= reg_write ? 32'd0 : local_rdata;
                ack_error <= local_error;
            end
        end else if (state == STATE_GROUP && reg_ack[group]) begin
            ack_rdata <= reg_rdata[32*group +: 32];
            ack_error <= reg_error[group];
        end
    end

endmodule
