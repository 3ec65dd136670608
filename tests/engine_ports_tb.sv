`timescale 1ns / 1ps

module engine_ports_tb;

    localparam AXI_PERIOD = 20.0;
    localparam INPUT_DELAY = 3.5;
    localparam AXI_DELAY = 2.0;

    localparam [15:0] CAL_CONTROL = 16'h0008;
    localparam [15:0] STATUS = 16'h000C;
    localparam [15:0] CH_STATUS = 16'h1000;
    localparam [15:0] HIT_COUNT = 16'h1004;
    localparam [15:0] CAL_COUNT = 16'h1008;
    localparam [15:0] LOST_COUNT = 16'h1010;
    localparam [15:0] SKIP_COUNT = 16'h1014;

    // CH_STATUS fields
    localparam [3:0] CALIBRATED_ONCE = 4'b0011;
    localparam [3:0] CALIBRATING = 4'b1000;

    localparam BUSY_CYCLES = 1400;
    localparam WINDOW = 600;
    localparam MIDDLE_READ = 700;
    localparam WINDOW_CODE = 20;
    localparam LATE_CODE = 90;

    real core_period;
    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_axi_n = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.0;
        forever #(core_period / 2) clk_core = ~clk_core;
    end

    always #(AXI_PERIOD / 2) clk_axi = ~clk_axi;

    reg [127:0] snapshot [16];
    reg [15:0]  fe_strobe = 16'd0;
    reg         ro_ready = 1'b1;

    reg  [15:0] s_axi_awaddr = 16'd0;
    reg         s_axi_awvalid = 1'b0;
    reg  [31:0] s_axi_wdata = 32'd0;
    reg  [3:0]  s_axi_wstrb = 4'd0;
    reg         s_axi_wvalid = 1'b0;
    reg         s_axi_bready = 1'b1;
    reg  [15:0] s_axi_araddr = 16'd0;
    reg         s_axi_arvalid = 1'b0;
    reg         s_axi_rready = 1'b1;

    wire [63:0] ro_data;
    wire [1:0]  ro_keep;
    wire        ro_valid;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire [15:0] scan_out;

    tdc_top dut (
        .clk_core       (clk_core),
        .clk_axi        (clk_axi),
        .rst_core_n     (rst_core_n),
        .rst_axi_n      (rst_axi_n),
        .fe_snapshot_0  (snapshot[0]),
        .fe_snapshot_1  (snapshot[1]),
        .fe_snapshot_2  (snapshot[2]),
        .fe_snapshot_3  (snapshot[3]),
        .fe_snapshot_4  (snapshot[4]),
        .fe_snapshot_5  (snapshot[5]),
        .fe_snapshot_6  (snapshot[6]),
        .fe_snapshot_7  (snapshot[7]),
        .fe_snapshot_8  (snapshot[8]),
        .fe_snapshot_9  (snapshot[9]),
        .fe_snapshot_10 (snapshot[10]),
        .fe_snapshot_11 (snapshot[11]),
        .fe_snapshot_12 (snapshot[12]),
        .fe_snapshot_13 (snapshot[13]),
        .fe_snapshot_14 (snapshot[14]),
        .fe_snapshot_15 (snapshot[15]),
        .fe_strobe      (fe_strobe),
        .ro_data        (ro_data),
        .ro_keep        (ro_keep),
        .ro_valid       (ro_valid),
        .ro_ready       (ro_ready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // Where channels 2p and 2p+1 share an encoder lane, strobes of both in
    // one cycle collide and one hit is lost, so the stimulus keeps them apart.
    // +pairs=1 or 0 overrides the choice taken from the design.
    reg pairs = 1'b0;
    // The shallow-FIFO derivative's 64-word FIFOs fill under stalls of 8
    // cycles in 32 while groups 0 and 2 run their busy patterns, and its
    // runs take 4, so that the check judges the engine and not the FIFO.
    integer stall_cycles = 8;
    integer pairs_setting;

`ifdef COMPARE
    // second copy, with every module renamed, on the same inputs
    wire [63:0] reference_ro_data;
    wire [1:0]  reference_ro_keep;
    wire        reference_ro_valid;
    wire        reference_s_axi_awready;
    wire        reference_s_axi_wready;
    wire [1:0]  reference_s_axi_bresp;
    wire        reference_s_axi_bvalid;
    wire        reference_s_axi_arready;
    wire [31:0] reference_s_axi_rdata;
    wire [1:0]  reference_s_axi_rresp;
    wire        reference_s_axi_rvalid;
    wire [15:0] reference_scan_out;

    tdc_top_reference reference (
        .clk_core       (clk_core),
        .clk_axi        (clk_axi),
        .rst_core_n     (rst_core_n),
        .rst_axi_n      (rst_axi_n),
        .fe_snapshot_0  (snapshot[0]),
        .fe_snapshot_1  (snapshot[1]),
        .fe_snapshot_2  (snapshot[2]),
        .fe_snapshot_3  (snapshot[3]),
        .fe_snapshot_4  (snapshot[4]),
        .fe_snapshot_5  (snapshot[5]),
        .fe_snapshot_6  (snapshot[6]),
        .fe_snapshot_7  (snapshot[7]),
        .fe_snapshot_8  (snapshot[8]),
        .fe_snapshot_9  (snapshot[9]),
        .fe_snapshot_10 (snapshot[10]),
        .fe_snapshot_11 (snapshot[11]),
        .fe_snapshot_12 (snapshot[12]),
        .fe_snapshot_13 (snapshot[13]),
        .fe_snapshot_14 (snapshot[14]),
        .fe_snapshot_15 (snapshot[15]),
        .fe_strobe      (fe_strobe),
        .ro_data        (reference_ro_data),
        .ro_keep        (reference_ro_keep),
        .ro_valid       (reference_ro_valid),
        .ro_ready       (ro_ready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (reference_s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (reference_s_axi_wready),
        .s_axi_bresp    (reference_s_axi_bresp),
        .s_axi_bvalid   (reference_s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (reference_s_axi_arready),
        .s_axi_rdata    (reference_s_axi_rdata),
        .s_axi_rresp    (reference_s_axi_rresp),
        .s_axi_rvalid   (reference_s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (reference_scan_out)
    );

    // Outputs change only at rising edges, so both copies are compared at
    // each falling edge of the port's clock.
    integer core_compared = 0;
    integer axi_compared = 0;
    integer differences = 0;
    integer port_differences [string];
    string  first_difference = "";

    task automatic note_difference(input string port, input string clock_name, input string seen,
                                   input string expected);
        differences = differences + 1;
        if (port_differences.exists(port))
            port_differences[port] = port_differences[port] + 1;
        else
            port_differences[port] = 1;
        if (first_difference == "" && clock_name == "clk_core")
            first_difference = $sformatf("%s at clk_core cycle %0d (%0.1f ns): %s, reference %s", port, cycle,
                                         $realtime, seen, expected);
        else if (first_difference == "")
            first_difference = $sformatf("%s at clk_axi cycle %0d (%0.1f ns, clk_core cycle %0d): %s, reference %s",
                                         port, axi_compared, $realtime, cycle, seen, expected);
    endtask

    always @(negedge clk_core) begin
        core_compared = core_compared + 1;
        if (ro_data !== reference_ro_data)
            note_difference("ro_data", "clk_core", $sformatf("%h", ro_data), $sformatf("%h", reference_ro_data));
        if (ro_keep !== reference_ro_keep)
            note_difference("ro_keep", "clk_core", $sformatf("%b", ro_keep), $sformatf("%b", reference_ro_keep));
        if (ro_valid !== reference_ro_valid)
            note_difference("ro_valid", "clk_core", $sformatf("%b", ro_valid), $sformatf("%b", reference_ro_valid));
        if (scan_out !== reference_scan_out)
            note_difference("scan_out", "clk_core", $sformatf("%h", scan_out), $sformatf("%h", reference_scan_out));
    end

    always @(negedge clk_axi) begin
        axi_compared = axi_compared + 1;
        if (s_axi_awready !== reference_s_axi_awready)
            note_difference("s_axi_awready", "clk_axi", $sformatf("%b", s_axi_awready),
                            $sformatf("%b", reference_s_axi_awready));
        if (s_axi_wready !== reference_s_axi_wready)
            note_difference("s_axi_wready", "clk_axi", $sformatf("%b", s_axi_wready),
                            $sformatf("%b", reference_s_axi_wready));
        if (s_axi_bresp !== reference_s_axi_bresp)
            note_difference("s_axi_bresp", "clk_axi", $sformatf("%b", s_axi_bresp),
                            $sformatf("%b", reference_s_axi_bresp));
        if (s_axi_bvalid !== reference_s_axi_bvalid)
            note_difference("s_axi_bvalid", "clk_axi", $sformatf("%b", s_axi_bvalid),
                            $sformatf("%b", reference_s_axi_bvalid));
        if (s_axi_arready !== reference_s_axi_arready)
            note_difference("s_axi_arready", "clk_axi", $sformatf("%b", s_axi_arready),
                            $sformatf("%b", reference_s_axi_arready));
        if (s_axi_rdata !== reference_s_axi_rdata)
            note_difference("s_axi_rdata", "clk_axi", $sformatf("%h", s_axi_rdata),
                            $sformatf("%h", reference_s_axi_rdata));
        if (s_axi_rresp !== reference_s_axi_rresp)
            note_difference("s_axi_rresp", "clk_axi", $sformatf("%b", s_axi_rresp),
                            $sformatf("%b", reference_s_axi_rresp));
        if (s_axi_rvalid !== reference_s_axi_rvalid)
            note_difference("s_axi_rvalid", "clk_axi", $sformatf("%b", s_axi_rvalid),
                            $sformatf("%b", reference_s_axi_rvalid));
    end
`endif

    // front end
    // Hits are queued for the current cycle at its rising edge and presented
    // the input delay after it, as the front end does.
    reg     [15:0] pending = 16'd0;
    integer        pending_code [16];
    integer        sent [16];
    reg     [31:0] code_state [16];

    function automatic [127:0] thermometer(input integer code);
        thermometer = (128'd1 << (code + 1)) - 128'd1;
    endfunction

    always @(posedge clk_core) begin
        #(INPUT_DELAY);
        for (int c = 0; c < 16; c++)
            if (pending[c])
                snapshot[c] = thermometer(pending_code[c]);
        if (pairs)
            for (int p = 0; p < 8; p++)
                if (pending[2 * p] && pending[2 * p + 1]) begin
                    $display("engine-ports-check: channels %0d and %0d strobed in one cycle at clk_core cycle %0d",
                             2 * p, 2 * p + 1, cycle);
                    errors = errors + 1;
                end
        fe_strobe = pending;
        pending = 16'd0;
    end

    function automatic bit lane_free(input integer channel);
        lane_free = !pairs || !pending[channel ^ 1];
    endfunction

    // fine field of each word expected on the link, -1 where it is not checked
    integer expected_fine [16][$];
    reg     [15:0] linear_expected = 16'd0;
    reg            link_checks = 1'b1;
    integer        fine_errors = 0;

    task automatic hit(input integer channel, input integer code);
        pending[channel] = 1'b1;
        pending_code[channel] = code;
        sent[channel] = sent[channel] + 1;
        if (link_checks)
            expected_fine[channel].push_back(linear_expected[channel] ? 4080 - 32 * code : -1);
    endtask

    // Before its first calibration a channel takes the linear default center
    // 512 k + 256, so its fine field is 4080 - 32 k whatever the coarse count.
    task automatic take_word(input [31:0] word);
        integer channel;
        integer fine;
        channel = word[31:28];
        if (expected_fine[channel].size() == 0) begin
            $display("engine-ports-check: word %h of channel %0d at clk_core cycle %0d was not sent", word, channel,
                     cycle);
            errors = errors + 1;
        end else begin
            fine = expected_fine[channel].pop_front();
            if (fine >= 0 && word[13:2] != fine) begin
                if (fine_errors < 3)
                    $display("engine-ports-check: word %h of channel %0d at clk_core cycle %0d has fine %0d, expected %0d from the linear default",
                             word, channel, cycle, word[13:2], fine);
                fine_errors = fine_errors + 1;
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (link_checks && ro_valid === 1'b1 && ro_ready) begin
            take_word(ro_data[31:0]);
            if (ro_keep[1])
                take_word(ro_data[63:32]);
        end
    end

    // a spread of codes for each channel, the same in every run
    function automatic integer next_code(input integer channel);
        code_state[channel] = code_state[channel] * 32'd1103515245 + 32'd12345;
        next_code = code_state[channel][22:16];
    endfunction

    // register bus, one access at a time
    task automatic axi_write(input [15:0] address, input [31:0] data);
        integer waited;
        @(posedge clk_axi);
        #(AXI_DELAY);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_axi);
            waited = waited + 1;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 200);
        #(AXI_DELAY);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        while (s_axi_bvalid !== 1'b1 && waited < 200) begin
            @(posedge clk_axi);
            waited = waited + 1;
        end
        if (waited >= 200 || s_axi_bresp !== 2'b00) begin
            $display("engine-ports-check: write of %h to %h ended with %b after %0d clk_axi cycles", data, address,
                     s_axi_bresp, waited);
            errors = errors + 1;
        end
        @(posedge clk_axi);
    endtask

    task automatic axi_read(input [15:0] address, output [31:0] data);
        integer waited;
        @(posedge clk_axi);
        #(AXI_DELAY);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_axi);
            waited = waited + 1;
        end while (s_axi_arready !== 1'b1 && waited < 200);
        #(AXI_DELAY);
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1 && waited < 200) begin
            @(posedge clk_axi);
            waited = waited + 1;
        end
        data = s_axi_rdata;
        if (waited >= 200 || s_axi_rresp !== 2'b00) begin
            $display("engine-ports-check: read of %h ended with %b after %0d clk_axi cycles", address, s_axi_rresp,
                     waited);
            errors = errors + 1;
        end
        @(posedge clk_axi);
    endtask

    function automatic [15:0] channel_register(input integer channel, input [15:0] offset);
        channel_register = offset + 16'h40 * channel;
    endfunction

    function automatic [15:0] window(input integer memory, input integer channel, input integer code);
        window = 16'h8000 | ((channel / 4) << 13) | (memory << 11) | ((channel % 4) << 9) | (code << 2);
    endfunction

    task automatic expect_register(input [15:0] address, input [31:0] mask, input [31:0] expected,
                                   input string name);
        reg [31:0] value;
        axi_read(address, value);
        if ((value & mask) !== expected) begin
            $display("engine-ports-check: %s reads %0d (%h), expected %0d", name, value & mask, value & mask,
                     expected);
            errors = errors + 1;
        end
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clk_core);
    endtask

    // Channel 4g + k of group g, k from 1 to 3, takes 256 hits in turn at one
    // every two cycles, so that its count at n = 8 reaches 2^n and the engine
    // calibrates it with the read slot mostly free.
    task automatic calibrate_sources(input integer group);
        for (int index = 0; index < 1536; index++) begin
            @(posedge clk_core);
            if (index % 2 == 0)
                hit(4 * group + 1 + (index / 2) % 3, next_code(4 * group + 1 + (index / 2) % 3));
        end
    endtask

    task automatic fill_target(input integer group, input integer hits);
        for (int index = 0; index < 2 * hits; index++) begin
            @(posedge clk_core);
            if (index % 2 == 0)
                hit(4 * group, next_code(4 * group));
        end
    endtask

    // Busy patterns while channel 4g waits and is calibrated. Its last hit
    // goes into a free cycle of the pattern, except in group 0, where the
    // slot is busy in every cycle and channel 0 takes the cycle of channel 1
    // where the two share a lane.
    //   group 0: channel 1 every cycle, code 20 for WINDOW cycles, then 90
    //   group 1: channel 5 in bursts of 6 and gaps of 1
    //   group 2: channel 9 in bursts of 5 and gaps of 2
    //   group 3: channels 13 to 15 in turn, bursts of 5 and gaps of 3
    // Channels 4 and 8 also hit in free cycles until MIDDLE_READ. They do not
    // count while they wait or are calibrated, so the slot stays free.
    integer window_hits;
    integer late_hits;

    task automatic busy_pattern(input integer group);
        integer turn;
        turn = 0;
        for (int step = 0; step < BUSY_CYCLES; step++) begin
            @(posedge clk_core);
            case (group)
                0: begin
                    if (step == 3)
                        hit(0, next_code(0));
                    if (lane_free(1) && step < WINDOW) begin
                        hit(1, WINDOW_CODE);
                        window_hits = window_hits + 1;
                    end else if (lane_free(1)) begin
                        hit(1, LATE_CODE);
                        late_hits = late_hits + 1;
                    end
                end
                1: begin
                    if (step % 7 < 6)
                        hit(5, next_code(5));
                    else if (step < MIDDLE_READ)
                        hit(4, next_code(4));
                end
                2: begin
                    if (step % 7 < 5)
                        hit(9, next_code(9));
                    else if (step == 5 || (step % 7 == 6 && step < MIDDLE_READ))
                        hit(8, next_code(8));
                end
                default: begin
                    if (step % 8 < 5) begin
                        hit(13 + turn, next_code(13 + turn));
                        turn = (turn + 1) % 3;
                    end else if (step == 5) begin
                        hit(12, next_code(12));
                    end
                end
            endcase
        end
    endtask

    // With the slot busy in every cycle the engine takes a bin only after
    // waiting seven cycles, and with a free cycle in every period of seven
    // it never waits that long, so in both cases the target channel is still
    // being calibrated MIDDLE_READ cycles after the pattern starts.
    task automatic target_round(input integer first, input integer second, input bit stall);
        integer start;
        fork
            fill_target(first, 255);
            fill_target(second, 255);
        join
        wait_cycles(20);
        start = cycle;
        $display("engine-ports: busy patterns in groups %0d and %0d from clk_core cycle %0d", first, second, start);
        fork
            busy_pattern(first);
            busy_pattern(second);
            begin
                while (cycle < start + MIDDLE_READ)
                    @(posedge clk_core);
                if (first != 3)
                    expect_register(channel_register(4 * first, CH_STATUS), 32'hF, CALIBRATING,
                                    $sformatf("CH_STATUS %0d in mid-calibration", 4 * first));
                if (second != 3)
                    expect_register(channel_register(4 * second, CH_STATUS), 32'hF, CALIBRATING,
                                    $sformatf("CH_STATUS %0d in mid-calibration", 4 * second));
            end
            begin
                // link stalls of stall_cycles (8 unless told) in every 32
                while (stall && cycle < start + BUSY_CYCLES) begin
                    @(posedge clk_core);
                    ro_ready <= (cycle % 32) >= stall_cycles;
                end
                @(posedge clk_core);
                ro_ready <= 1'b1;
            end
        join
        wait_cycles(300);
    endtask

    // mixed load with link stalls: channel 4g calibrates again at n = 8,
    // beside all four channels at a hit per clock in group 0 (each pair in
    // turn where pairs share a lane) and bursts with gaps of 1 to 3 in the
    // others
    task automatic mixed_load(input integer group);
        integer gap;
        integer burst;
        gap = 1;
        burst = 0;
        for (int step = 0; step < 3000; step++) begin
            @(posedge clk_core);
            case (group)
                0: begin
                    for (int c = 0; c < 4; c++)
                        if (step < 2000 && (!pairs || c % 2 == step % 2))
                            hit(c, next_code(c));
                end
                1: begin
                    if (step % 2 == 0 && sent[4] < 512 + 256)
                        hit(4, next_code(4));
                    if (burst < 4 && lane_free(5 + step % 3))
                        hit(5 + step % 3, next_code(5 + step % 3));
                end
                2: begin
                    if (step % 3 == 0 && sent[8] < 512 + 256)
                        hit(8, next_code(8));
                    if (burst < 6)
                        hit(10, next_code(10));
                end
                default: begin
                    if (sent[12] < 512 + 256)
                        hit(12, next_code(12));
                    if (step % 5 != 4)
                        hit(15, next_code(15));
                end
            endcase
            if (burst == 6 + gap) begin
                burst = 0;
                gap = gap % 3 + 1;
            end else begin
                burst = burst + 1;
            end
        end
    endtask

    integer counted_from [16];
    integer expected_skips [16];
    reg [31:0] value;
    reg [31:0] window_bin;
    reg [31:0] late_bin;
    integer window_skips;
    integer late_skips;
    reg [31:0] final_counts [6][16];
    string count_names [4] = '{"CAL_COUNT", "NO_EDGE_COUNT", "LOST_COUNT", "SKIP_COUNT"};

    initial begin
        for (int c = 0; c < 16; c++) begin
            snapshot[c] = 128'd0;
            sent[c] = 0;
            pending_code[c] = 0;
            code_state[c] = 32'd977 * (c + 1);
            counted_from[c] = 0;
            expected_skips[c] = 0;
        end
        window_hits = 0;
        late_hits = 0;
        void'($value$plusargs("stall_cycles=%d", stall_cycles));
        if ($value$plusargs("pairs=%d", pairs_setting))
            pairs = pairs_setting != 0;
        else
            pairs = dut.ENCODER_LANES < 16;
        if (pairs)
            $display("engine-ports: channels 2p and 2p+1 kept apart, %0d encoder lanes", dut.ENCODER_LANES);

        // both resets at their minimum lengths
        #1;
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        #100;
        rst_axi_n = 1'b1;
        #20;
        rst_core_n = 1'b1;

        // n = 8 for the counts that start at the end of the clear sweep, and
        // 16 for those that start at a later swap
        repeat (6) @(posedge clk_axi);
        axi_write(CAL_CONTROL, 32'h108);
        wait_cycles(700);
        expect_register(STATUS, 32'h1, 32'h1, "CLEAR_DONE");
        axi_write(CAL_CONTROL, 32'h110);

        // channels 1 to 3 of each group calibrated once
        fork
            calibrate_sources(0);
            calibrate_sources(1);
            calibrate_sources(2);
            calibrate_sources(3);
        join
        wait_cycles(1200);
        for (int c = 0; c < 16; c++) begin
            counted_from[c] = sent[c];
            if (c % 4 != 0) begin
                expect_register(channel_register(c, CH_STATUS), 32'hF, CALIBRATED_ONCE, $sformatf("CH_STATUS %0d", c));
                expect_register(channel_register(c, HIT_COUNT), 32'h1FF_FFFF, 0, $sformatf("HIT_COUNT %0d", c));
            end
        end
        $display("engine-ports: sources calibrated at clk_core cycle %0d", cycle);

        // targets at n = 8, whose swaps latch n = 8 again
        axi_write(CAL_CONTROL, 32'h108);
        linear_expected[4] = 1'b1;
        linear_expected[8] = 1'b1;
        target_round(0, 1, 1'b0);
        $display("engine-ports: groups 0 and 1 calibrated in traffic at clk_core cycle %0d", cycle);
        target_round(2, 3, 1'b1);
        $display("engine-ports: groups 2 and 3 calibrated in traffic at clk_core cycle %0d", cycle);

        // counts after the targets' calibrations
        expected_skips[1] = 128;
        for (int c = 0; c < 16; c++) begin
            if (c % 4 == 0) begin
                expect_register(channel_register(c, CH_STATUS), 32'hF, CALIBRATED_ONCE, $sformatf("CH_STATUS %0d", c));
                expect_register(channel_register(c, HIT_COUNT), 32'h1FF_FFFF, 0, $sformatf("HIT_COUNT %0d", c));
            end else begin
                expect_register(channel_register(c, HIT_COUNT), 32'h1FF_FFFF,
                                sent[c] - counted_from[c] - expected_skips[c], $sformatf("HIT_COUNT %0d", c));
            end
            expect_register(channel_register(c, CAL_COUNT), 32'hFFFF, 1, $sformatf("CAL_COUNT %0d", c));
            expect_register(channel_register(c, SKIP_COUNT), 32'hFFFF, expected_skips[c],
                            $sformatf("SKIP_COUNT %0d", c));
            expect_register(channel_register(c, LOST_COUNT), 32'hFFFF, 0, $sformatf("LOST_COUNT %0d", c));
        end

        // Channel 1 lost one increment every eight cycles while channel 0
        // was calibrated, so about WINDOW / 8 of them fall among its first
        // WINDOW hits, which all have one code.
        axi_read(window(0, 1, WINDOW_CODE), window_bin);
        axi_read(window(0, 1, LATE_CODE), late_bin);
        window_skips = window_hits - window_bin;
        late_skips = late_hits - late_bin;
        $display("engine-ports: channel 1 skipped %0d of %0d hits in the first %0d cycles and %0d of %0d after",
                 window_skips, window_hits, WINDOW, late_skips, late_hits);
        if (window_skips < WINDOW / 8 - 4 || window_skips > WINDOW / 8 + 4) begin
            $display("engine-ports-check: channel 1 skipped %0d increments in the first %0d cycles, expected %0d to %0d",
                     window_skips, WINDOW, WINDOW / 8 - 4, WINDOW / 8 + 4);
            errors = errors + 1;
        end
        if (window_skips + late_skips != 128) begin
            $display("engine-ports-check: channel 1 skipped %0d increments in its bins, expected 128",
                     window_skips + late_skips);
            errors = errors + 1;
        end

        if (fine_errors != 0)
            $display("engine-ports-check: %0d words off the linear default before their first calibration could end",
                     fine_errors);

        // every word sent so far has left, and from here hits can be lost
        for (int c = 0; c < 16; c++)
            if (expected_fine[c].size() != 0) begin
                $display("engine-ports-check: %0d words of channel %0d never left", expected_fine[c].size(), c);
                errors = errors + 1;
            end
        link_checks = 1'b0;

        // mixed load, then every register and the words of two channels per
        // group, for the comparison
        fork
            mixed_load(0);
            mixed_load(1);
            mixed_load(2);
            mixed_load(3);
            begin
                repeat (3000) begin
                    @(posedge clk_core);
                    ro_ready <= (cycle % 16) < 11;
                end
                ro_ready <= 1'b1;
            end
        join
        wait_cycles(1500);
        $display("engine-ports: mixed load ended at clk_core cycle %0d", cycle);
        axi_read(STATUS, value);
        for (int c = 0; c < 16; c++)
            for (int offset = 0; offset < 6; offset++) begin
                axi_read(channel_register(c, CH_STATUS + 4 * offset), value);
                final_counts[offset][c] = value;
            end
        for (int group = 0; group < 4; group++)
            for (int code = 0; code < 128; code++) begin
                axi_read(window(1, 4 * group, code), value);
                axi_read(window(0, 4 * group + 1, code), value);
            end

        $write("engine-ports: hits sent, channels 0 to 15:");
        for (int c = 0; c < 16; c++)
            $write(" %0d", sent[c]);
        $write("\n");
        foreach (count_names[offset]) begin
            $write("engine-ports: %s at the end:", count_names[offset]);
            for (int c = 0; c < 16; c++)
                $write(" %0d", final_counts[offset + 2][c]);
            $write("\n");
        end
        $display("engine-ports: %0d clk_core cycles", cycle);
`ifdef COMPARE
        foreach (port_differences[port])
            $display("engine-ports-compare: %s differs in %0d cycles", port, port_differences[port]);
        if (differences != 0)
            $display("engine-ports-compare: FAIL, first difference on %s", first_difference);
        else
            $display("engine-ports-compare: PASS, no port differs in %0d clk_core and %0d clk_axi cycles",
                     core_compared, axi_compared);
`endif
        if (errors != 0)
            $display("engine-ports-check: FAIL, %0d errors", errors);
        else
            $display("engine-ports-check: PASS");
        $finish;
    end

endmodule
