`timescale 1ns / 1ps

module engine_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg slot_busy = 1'b1;
    reg [3:0] waiting = 4'd0;

    always #5 clk = ~clk;

    wire        take;
    wire [8:0]  take_addr;
    wire [3:0]  cal_start;
    wire [3:0]  calibrating;
    wire [3:0]  swap;
    wire        lookup_reuse;
    wire        table_write_en;
    wire [8:0]  table_write_addr;
    wire [31:0] table_write_data;
    wire [3:0]  table_write_mask;

    tdc_cal_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .cal_enable       (1'b1),
        .waiting          (waiting),
        .active_half      (4'd0),
        .cal_n            ({4{5'd8}}),
        .slot_busy        (slot_busy),
        .count_valid      (1'b0),
        .count            (25'd0),
        .count_bin        (7'd0),
        .lookup_valid     (1'b0),
        .lookup_addr      (9'd0),
        .take             (take),
        .take_addr        (take_addr),
        .cal_start        (cal_start),
        .calibrating      (calibrating),
        .swap             (swap),
        .lookup_reuse     (lookup_reuse),
        .table_write_en   (table_write_en),
        .table_write_addr (table_write_addr),
        .table_write_data (table_write_data),
        .table_write_mask (table_write_mask)
    );

    // bins issued and the cycles between them
    integer cycle = 0;
    integer takes = 0;
    integer last_take = 0;
    integer errors = 0;
    integer expected_gap = 8;
    reg     gap_checked = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && take !== 1'b0 && take !== 1'b1) begin
            $display("engine-check: take is unknown at cycle %0d", cycle);
            errors = errors + 1;
        end else if (rst_n && take) begin
            if (take_addr[6:0] != takes[6:0]) begin
                $display("engine-check: bin %0d issued as bin %0d", takes, take_addr[6:0]);
                errors = errors + 1;
            end
            if (takes > 0 && gap_checked && cycle - last_take != expected_gap) begin
                $display("engine-check: bin %0d issued %0d cycles after bin %0d, expected %0d",
                    takes, cycle - last_take, takes - 1, expected_gap);
                errors = errors + 1;
            end
            last_take = cycle;
            takes = takes + 1;
            gap_checked = 1'b1;
        end
    end

    // The engine takes a free read slot at once, at most one bin every two
    // cycles, and a busy one after waiting seven cycles.
    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        waiting = 4'b0100;
        @(negedge clk);
        waiting = 4'b0000;
        wait (takes == 64);
        @(negedge clk);
        slot_busy = 1'b0;
        gap_checked = 1'b0;
        expected_gap = 2;
        wait (takes == 128);
        repeat (20) @(negedge clk);
        if (takes != 128) begin
            $display("engine-check: %0d bins issued, expected 128", takes);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("engine-check: PASS, 64 bins at 8 cycles with the slot busy, 63 at 2 cycles with it free");
        else
            $display("engine-check: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("engine-check: FAIL, the engine issued %0d of 128 bins before the time-out", takes);
        $finish;
    end

endmodule
