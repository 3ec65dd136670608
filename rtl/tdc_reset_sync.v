module tdc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg first_stage;
    reg second_stage;

    // In test mode the clear also comes from the pin, because rst_in_n can be
    // a scan flop that would clear this pair while the chains shift.
    wire clear_n = test_mode ? rst_pin_n : rst_in_n;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // scan needs the reset straight from its pin
    assign rst_out_n = test_mode ? rst_pin_n : second_stage;

endmodule
