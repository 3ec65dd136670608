module tdc_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output reg  q
);

    reg first_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= RESET_VALUE;
            q <= RESET_VALUE;
        end else begin
            first_stage <= d;
            q <= first_stage;
        end
    end

endmodule
