module tdc_sync_no_reset (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg first_stage;

    always @(posedge clk) begin
        first_stage <= d;
        q <= first_stage;
    end

endmodule
