module tdc_hit_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        hit_valid,
    input  wire [21:0] hit_data,
    input  wire        grant,
    output wire        request,
    output wire [21:0] head_data,
    output wire        lost
);

    reg  [2:0]  count;
    reg  [1:0]  read_ptr;
    reg  [1:0]  write_ptr;
    wire [87:0] entries;

    wire empty = (count == 3'd0);
    wire full = (count == 3'd4);
    wire pop = grant & ~empty;
    wire bypass = grant & empty;
    wire store = hit_valid & ~bypass;
    wire push = store & (~full | pop);

    assign request = ~empty | hit_valid;
    assign head_data = empty ? hit_data : entries[22*read_ptr +: 22];
    assign lost = store & full & ~pop;

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            read_ptr <= 2'd0;
            write_ptr <= 2'd0;
        end else begin
            if (push & ~pop)
                count <= count + 3'd1;
            else if (pop & ~push)
                count <= count - 3'd1;
            if (push)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
        end
    end

    // entries
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : slots
            wire       entry_clk;
            reg [21:0] entry;

            tdc_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (write_ptr == i)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= hit_data;

            assign entries[22*i +: 22] = entry;
        end
    endgenerate

endmodule
