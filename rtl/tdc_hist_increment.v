module tdc_hist_increment (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        op_valid,
    input  wire        op_engine,
    input  wire [8:0]  op_addr,
    input  wire        window_valid,
    input  wire [8:0]  window_addr,
    output wire        window_issue,
    output wire        read_en,
    output wire [8:0]  read_addr,
    input  wire [31:0] read_data,
    output wire        write_en,
    output wire [8:0]  write_addr,
    output wire [31:0] write_data,
    output reg  [31:0] count,
    output wire        engine_valid,
    output wire [6:0]  engine_bin,
    output reg         clear_done,
    output wire        clear_end
);

    reg  [8:0]  sweep_addr;

    reg         read_valid;
    reg         read_engine;
    reg         read_window;
    reg         forward_new;
    reg         forward_old;
    reg  [8:0]  read_op_addr;

    reg         count_valid;
    reg         count_engine;
    reg  [8:0]  count_addr;

    reg  [31:0] written;

    assign clear_end = ~clear_done & (sweep_addr == 9'd511);
    assign engine_valid = count_valid & count_engine;
    assign engine_bin = count_addr[6:0];

    // clear sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_addr <= 9'd0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            sweep_addr <= sweep_addr + 9'd1;
            if (sweep_addr == 9'd511)
                clear_done <= 1'b1;
        end
    end

    // port 0: count + 1, engine clear or sweep
    assign write_en = ~clear_done | count_valid;
    assign write_addr = clear_done ? count_addr : sweep_addr;
    assign write_data = (count_valid & ~count_engine) ? count + 32'd1 : 32'd0;

    // port 1
    // an op never reads the word written at its own edge and takes that word
    // from the write register instead, one cycle later
    wire same_edge = count_valid & (op_addr == count_addr);
    wire window_clash = write_en & (window_addr == write_addr);

    assign window_issue = window_valid & ~op_valid & ~window_clash;
    assign read_en = (op_valid & ~same_edge) | window_issue;
    assign read_addr = op_valid ? op_addr : window_addr;

    // read stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_window <= 1'b0;
        end else begin
            read_valid <= op_valid;
            read_window <= window_issue;
        end
    end

    wire read_clk;

    tdc_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (op_valid),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_engine <= op_engine;
        read_op_addr <= op_addr;
        forward_new <= read_valid & (op_addr == read_op_addr);
        forward_old <= same_edge;
    end

    // count register beside the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_valid <= 1'b0;
        else
            count_valid <= read_valid;
    end

    wire count_clk;

    tdc_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (read_valid | read_window),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always @(posedge count_clk) begin
        count_engine <= read_engine;
        count_addr <= read_op_addr;
        if (read_valid & forward_new)
            count <= write_data;
        else if (read_valid & forward_old)
            count <= written;
        else
            count <= read_data;
    end

    // write register
    wire written_clk;

    tdc_clock_gate u_written_gate (
        .clk       (clk),
        .enable    (count_valid),
        .scan_en   (scan_en),
        .gated_clk (written_clk)
    );

    always @(posedge written_clk)
        written <= write_data;

endmodule
