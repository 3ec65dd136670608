module tdc_axi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_core_n,
    input  wire        test_mode,
    output reg         core_release,
    input  wire        core_rst_n,

    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         request,
    output reg         request_write,
    output reg  [15:0] request_addr,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_wstrb,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_BUSY = 2'd1;
    localparam [1:0] STATE_RESPOND = 2'd2;
    localparam [1:0] STATE_ACCEPT = 2'd3;

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    reg [1:0] state;
    reg       last_write;
    reg       release_delay;

    wire core_allowed;
    wire core_running;
    wire ack_synced;

    // The core reset path has no reset of its own, so that an AXI reset alone
    // never resets the core and a core reset still goes through while the
    // slave is held in reset.
    tdc_sync_no_reset u_core_pin_sync (
        .clk (clk),
        .d   (rst_core_n),
        .q   (core_allowed)
    );

    // rst_core_n rising releases the core at once, so that edge 0 of the
    // coarse count follows the pin. In test mode the pin resets the core
    // directly and these are plain scan flops.
    wire release_now = rst_core_n & ~test_mode;

    always @(posedge clk or posedge release_now) begin
        if (release_now) begin
            release_delay <= 1'b1;
            core_release <= 1'b1;
        end else begin
            release_delay <= core_allowed;
            core_release <= release_delay;
        end
    end

    // crossings from the core
    tdc_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_state_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    tdc_sync #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_synced)
    );

    // arbitration
    wire write_waiting = s_axi_awvalid && s_axi_wvalid;
    wire read_waiting = s_axi_arvalid;
    wire can_accept = (state == STATE_IDLE) && core_allowed && core_running && !ack_synced;
    wire take_write = can_accept && write_waiting && (!read_waiting || !last_write);
    wire take_read = can_accept && read_waiting && (!write_waiting || last_write);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            last_write <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'd0;
            request <= 1'b0;
        end else begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    // the payload is stable while valid waits for ready
                    if (take_write) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                        last_write <= 1'b1;
                        state <= STATE_ACCEPT;
                    end else if (take_read) begin
                        s_axi_arready <= 1'b1;
                        last_write <= 1'b0;
                        state <= STATE_ACCEPT;
                    end
                end

                // The request leaves at the edge that completes the
                // handshake, so that an rst_axi_n that cuts the handshake off
                // leaves the core untouched.
                STATE_ACCEPT: begin
                    request <= 1'b1;
                    state <= STATE_BUSY;
                end

                STATE_BUSY: begin
                    // an answer that crossed before the core went down wins over the reset
                    if (ack_synced || !core_running) begin
                        request <= 1'b0;
                        state <= STATE_RESPOND;
                        if (request_write) begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= (ack_synced && !ack_error) ? RESP_OKAY : RESP_SLVERR;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= (ack_synced && !ack_error) ? RESP_OKAY : RESP_SLVERR;
                            s_axi_rdata <= ack_synced ? ack_rdata : 32'd0;
                        end
                    end
                end

                STATE_RESPOND: begin
                    if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // The request fields have no reset, so that rst_axi_n, which clears the
    // request at once, leaves them as they were while the register file may
    // still sample them. They load only when the slave takes a new access,
    // after the last request was acknowledged or abandoned.
    always @(posedge clk) begin
        if (take_write) begin
            request_write <= 1'b1;
            request_addr <= s_axi_awaddr;
            request_wdata <= s_axi_wdata;
            request_wstrb <= s_axi_wstrb;
        end else if (take_read) begin
            request_write <= 1'b0;
            request_addr <= s_axi_araddr;
        end
    end

endmodule
