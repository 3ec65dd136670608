module tdc_coarse_counter (
    input  wire        clk,
    input  wire        rst_n,
    output reg  [13:0] count
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        count <= 14'd0;
    end else begin
        count <= count + 14'd1;
    end
end

endmodule
