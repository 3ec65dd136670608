`timescale 1ns / 1ps

module reset_handshake_tb;

    localparam real AXI_PERIOD = 20.0;
    localparam real AXI_RESET_NS = 100.0;

    localparam [15:0] ID = 16'h0000;
    localparam [15:0] CHANNEL_ENABLE = 16'h0004;
    localparam [15:0] CAL_CONTROL = 16'h0008;

    localparam [15:0] ENABLE_RESET = 16'hFFFF;
    localparam [31:0] CONTROL_RESET = 32'h0000_0110;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // outcome of an access
    localparam int ENDED_OKAY = 0;
    localparam int ENDED_SLVERR = 1;
    localparam int ABANDONED = 2;
    localparam int TIMED_OUT = 3;

    real core_period;
    int unsigned seed;
    int test1_cases;
    int test1_failures;
    int test2_cases;
    int test2_failures;
    int test3_cases;
    int test3_failures;
    string test1_first;
    string test2_first;
    string test3_first;

    initial begin
        if (!$value$plusargs("core_period_ns=%f", core_period))
            core_period = 10.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    end

    function automatic string ns(realtime t);
        return $sformatf("%0.1f ns", t);
    endfunction

    function automatic string outcome_name(int outcome);
        case (outcome)
            ENDED_OKAY: return "OKAY";
            ENDED_SLVERR: return "SLVERR";
            ABANDONED: return "abandoned";
            default: return "no response";
        endcase
    endfunction

    // handshake harness: slave, register file and both reset synchronizers
    reg clk_axi = 1'b0;
    reg clk_core = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_axi_n = 1'b0;

    real core_phase;
    real core_next;
    real core_shift;

    initial begin
        #(AXI_PERIOD - 0.1);
        forever begin
            clk_axi = 1'b1;
            #(AXI_PERIOD / 2);
            clk_axi = 1'b0;
            #(AXI_PERIOD / 2);
        end
    end

    // clk_core rises at core_phase + k core_period
    // A new phase stretches one low half, which the synchronous logic takes
    // as a slow cycle.
    initial begin
        #0;
        core_phase = 0.5;
        core_next = core_phase;
        core_shift = 0.0;
        forever begin
            #(core_next - $realtime);
            clk_core = 1'b1;
            #(core_period / 2);
            clk_core = 1'b0;
            core_next = core_next + core_period + core_shift;
            core_shift = 0.0;
        end
    end

    task automatic set_core_phase(real phase);
        real shift;
        shift = phase - core_phase;
        if (shift < 0.0)
            shift = shift + core_period;
        core_shift = shift;
        core_phase = phase;
        repeat (3) @(posedge clk_core);
    endtask

    wire core_release;
    wire rst_n;
    wire axi_rst_n;

    tdc_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (core_release),
        .rst_pin_n (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (rst_n)
    );

    tdc_reset_sync u_axi_reset (
        .clk       (clk_axi),
        .rst_in_n  (rst_axi_n),
        .rst_pin_n (rst_axi_n),
        .test_mode (1'b0),
        .rst_out_n (axi_rst_n)
    );

    reg  [15:0] s_axi_awaddr = 16'd0;
    reg         s_axi_awvalid = 1'b0;
    reg  [31:0] s_axi_wdata = 32'd0;
    reg  [3:0]  s_axi_wstrb = 4'd0;
    reg         s_axi_wvalid = 1'b0;
    reg         s_axi_bready = 1'b1;
    reg  [15:0] s_axi_araddr = 16'd0;
    reg         s_axi_arvalid = 1'b0;
    reg         s_axi_rready = 1'b1;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;

    wire        request;
    wire        request_write;
    wire [15:0] request_addr;
    wire [31:0] request_wdata;
    wire [3:0]  request_wstrb;
    wire        ack;
    wire [31:0] ack_rdata;
    wire        ack_error;

    wire [15:0] channel_enable;
    wire [4:0]  cal_log2;
    wire        cal_enable;

    tdc_axi_slave u_axi (
        .clk           (clk_axi),
        .rst_n         (axi_rst_n),
        .rst_core_n    (rst_core_n),
        .test_mode     (1'b0),
        .core_release  (core_release),
        .core_rst_n    (rst_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .request       (request),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_wdata (request_wdata),
        .request_wstrb (request_wstrb),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .ack_error     (ack_error)
    );

    // wires from the slave to the register file, with transport delays
    real request_delay = 0.0;
    real write_delay = 0.0;
    real addr_delay = 0.0;
    real wdata_delay = 0.0;
    real wstrb_delay = 0.0;

    reg        request_late;
    reg        request_write_late;
    reg [15:0] request_addr_late;
    reg [31:0] request_wdata_late;
    reg [3:0]  request_wstrb_late;

    always @(request)
        request_late <= #(request_delay) request;

    always @(request_write)
        request_write_late <= #(write_delay) request_write;

    always @(request_addr)
        request_addr_late <= #(addr_delay) request_addr;

    always @(request_wdata)
        request_wdata_late <= #(wdata_delay) request_wdata;

    always @(request_wstrb)
        request_wstrb_late <= #(wstrb_delay) request_wstrb;

    // group ports tied off, so that only the local registers answer
    tdc_regfile u_regfile (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .rst_axi_n      (rst_axi_n),
        .request        (request_late),
        .request_write  (request_write_late),
        .request_addr   (request_addr_late),
        .request_wdata  (request_wdata_late),
        .request_wstrb  (request_wstrb_late),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error),
        .channel_enable (channel_enable),
        .cal_log2       (cal_log2),
        .cal_enable     (cal_enable),
        .clear_done     (4'hF),
        .calibrated     (16'd0),
        .reg_req        (),
        .reg_write      (),
        .reg_addr       (),
        .reg_wdata      (),
        .reg_ack        (4'd0),
        .reg_rdata      (128'd0),
        .reg_error      (4'd0)
    );

    // AXI4-Lite master
    // Inputs change 1 ns after a clk_axi edge, or at the time a case asks
    // for, which is never the time of an edge.
    int axi_resets;
    realtime ready_time;
    int ready_count;

    always @(posedge s_axi_awready or posedge s_axi_arready) begin
        ready_time = $realtime;
        ready_count++;
    end

    // address and data handshakes that completed
    int handshake_count;

    always @(posedge clk_axi)
        if (rst_axi_n && ((s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
            handshake_count++;

    always @(negedge rst_axi_n)
        axi_resets++;

    task automatic access(input bit write, input [15:0] address, input [31:0] data, input [3:0] strobes,
                          output int outcome, output [31:0] read_data, output realtime accepted);
        int resets_at_start;
        int edges;
        resets_at_start = axi_resets;
        outcome = TIMED_OUT;
        read_data = 32'd0;
        accepted = -1.0;
        if (write) begin
            s_axi_awaddr = address;
            s_axi_wdata = data;
            s_axi_wstrb = strobes;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
        end else begin
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
        end

        // address and data
        for (edges = 0; edges < 400; edges++) begin
            @(posedge clk_axi);
            if (axi_resets != resets_at_start) begin
                outcome = ABANDONED;
                break;
            end
            if (write ? (s_axi_awready && s_axi_wready) : s_axi_arready) begin
                accepted = $realtime;
                break;
            end
        end
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        if (accepted < 0.0)
            return;

        // response
        for (edges = 0; edges < 400; edges++) begin
            @(posedge clk_axi);
            if (axi_resets != resets_at_start) begin
                outcome = ABANDONED;
                return;
            end
            if (write && s_axi_bvalid) begin
                outcome = (s_axi_bresp == OKAY) ? ENDED_OKAY : ENDED_SLVERR;
                return;
            end
            if (!write && s_axi_rvalid) begin
                outcome = (s_axi_rresp == OKAY) ? ENDED_OKAY : ENDED_SLVERR;
                read_data = s_axi_rdata;
                return;
            end
        end
    endtask

    task automatic wait_until(realtime t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    task automatic read_register(input [15:0] address, output int outcome, output [31:0] data);
        realtime accepted;
        access(1'b0, address, 32'd0, 4'd0, outcome, data, accepted);
        #1;
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data, input [3:0] strobes, output int outcome);
        realtime accepted;
        bit [31:0] unused;
        access(1'b1, address, data, strobes, outcome, unused, accepted);
        #1;
    endtask

    // core reset as seen at the register file
    realtime core_reset_fell;
    realtime core_reset_rose;

    always @(negedge rst_n)
        core_reset_fell = $realtime;

    always @(posedge rst_n)
        core_reset_rose = $realtime;

    function automatic [31:0] control_value();
        return {23'd0, cal_enable, 3'd0, cal_log2};
    endfunction

    // value of CAL_CONTROL after a write, as the register file stores it
    function automatic [31:0] control_written(input [31:0] old, input [31:0] data, input [3:0] strobes);
        bit [31:0] value;
        value = old;
        if (strobes[0])
            value[4:0] = (data[4:0] < 5'd8) ? 5'd8 : (data[4:0] > 5'd24) ? 5'd24 : data[4:0];
        if (strobes[1])
            value[8] = data[8];
        return value;
    endfunction

    function automatic [31:0] enable_written(input [31:0] old, input [31:0] data, input [3:0] strobes);
        bit [31:0] value;
        value = old;
        if (strobes[0])
            value[7:0] = data[7:0];
        if (strobes[1])
            value[15:8] = data[15:8];
        return value;
    endfunction

    function automatic string register_name(input [15:0] address);
        case (address)
            ID: return "ID";
            CHANNEL_ENABLE: return "CHANNEL_ENABLE";
            CAL_CONTROL: return "CAL_CONTROL";
            default: return $sformatf("0x%04h", address);
        endcase
    endfunction

    // power-up
    task automatic power_up();
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        #200;
        rst_axi_n = 1'b1;
        rst_core_n = 1'b1;
        wait (rst_n === 1'b1);
        repeat (4) @(posedge clk_axi);
        #1;
    endtask

    // test 1: a request held across a core reset is not taken again
    task automatic replay_case(input realtime fall, input real length, input real delay, input real start,
                               input [15:0] address, output bit failed, output string description);
        int outcome;
        int enable_outcome;
        int control_outcome;
        bit [31:0] unused;
        bit [31:0] enable_read;
        bit [31:0] control_read;
        bit [31:0] enable_expected;
        bit [31:0] control_expected;
        realtime accepted;
        realtime rise;
        realtime reset_rose;
        realtime write_ready;
        bit taken_after;

        request_delay = delay;
        write_delay = delay;
        addr_delay = delay;
        wdata_delay = delay;
        wstrb_delay = delay;
        rise = fall + length;
        failed = 0;

        fork
            begin
                wait_until(fall);
                rst_core_n = 1'b0;
                #(length);
                rst_core_n = 1'b1;
            end
            begin
                wait_until(fall + start);
                access(1'b1, address, 32'h0000_0000, 4'hF, outcome, unused, accepted);
            end
        join
        write_ready = ready_time;
        if (rst_n !== 1'b1) begin
            @(posedge rst_n);
            reset_rose = $realtime;
        end else begin
            reset_rose = core_reset_rose;
        end

        // read back once the core runs again
        wait_until(rise + 1.0);
        read_register(CHANNEL_ENABLE, enable_outcome, enable_read);
        read_register(CAL_CONTROL, control_outcome, control_read);

        taken_after = accepted > reset_rose;
        enable_expected = {16'd0, ENABLE_RESET};
        control_expected = CONTROL_RESET;
        if (taken_after && outcome == ENDED_OKAY) begin
            if (address == CHANNEL_ENABLE)
                enable_expected = enable_written(enable_expected, 32'h0, 4'hF);
            else
                control_expected = control_written(control_expected, 32'h0, 4'hF);
        end

        description = $sformatf("write of 0 to %s at %s, ready at %s, accepted at %s, ended %s; rst_core_n low %s to %s, core reset %s to %s; wires %0.1f ns, clk_core phase %0.1f ns",
                                register_name(address), ns(fall + start), ns(write_ready), ns(accepted), outcome_name(outcome),
                                ns(fall), ns(rise), ns(core_reset_fell), ns(reset_rose), delay, core_phase);
        if (enable_outcome != ENDED_OKAY || control_outcome != ENDED_OKAY) begin
            failed = 1;
            description = {"read-back did not end OKAY after ", description};
        end else if (taken_after && outcome != ENDED_OKAY) begin
            failed = 1;
            description = {"a write after the core reset did not end OKAY: ", description};
        end else if (enable_read != enable_expected || control_read != control_expected) begin
            failed = 1;
            description = $sformatf("CHANNEL_ENABLE read 0x%08h (expected 0x%08h), CAL_CONTROL 0x%08h (expected 0x%08h) after %s",
                                    enable_read, enable_expected, control_read, control_expected, description);
        end
    endtask

    task automatic test_replay();
        real lengths [] = '{100.0, 120.0, 120.0, 120.0, 120.0, 140.0, 140.0, 140.0, 140.0};
        real delays [] = '{0.0, 0.0, 1.0, 5.0, core_period - 0.1, 0.0, 1.0, 5.0, core_period - 0.1};
        real phases [] = '{0.5, 3.2, 5.7, 7.3};
        real falls [] = '{0.1, 5.1, 10.1, 15.1};
        bit [15:0] addresses [] = '{CHANNEL_ENABLE, CAL_CONTROL};
        realtime base;
        bit failed;
        string description;

        // the known failing case first, at its own times
        wait_until(740.0);
        @(posedge clk_axi);
        replay_case(820.0, 120.0, 1.0, 25.0, CHANNEL_ENABLE, failed, description);
        test1_cases++;
        if (failed) begin
            test1_failures++;
            test1_first = description;
        end

        for (int combination = 0; combination < lengths.size(); combination++) begin
            for (int phase = 0; phase < phases.size(); phase++) begin
                set_core_phase(phases[phase] < core_period ? phases[phase] : phases[phase] - core_period / 2);
                foreach (addresses[register]) begin
                    foreach (falls[fall]) begin
                        for (int start = -30; start <= 180; start += (start < 70) ? 1 : 10) begin
                            @(posedge clk_axi);
                            base = $realtime;
                            replay_case(base + 3 * AXI_PERIOD + falls[fall], lengths[combination], delays[combination], start,
                                        addresses[register], failed, description);
                            test1_cases++;
                            if (failed) begin
                                if (test1_failures == 0)
                                    test1_first = description;
                                test1_failures++;
                            end
                        end
                    end
                end
            end
        end
        set_core_phase(0.5);
    endtask

    // test 2: rst_axi_n alone across an access
    bit [31:0] enable_allowed [$];
    bit [31:0] control_allowed [$];
    bit values_checked;
    bit core_reset_seen;
    string value_error;

    always @(channel_enable or cal_log2 or cal_enable) begin
        if (values_checked && value_error == "") begin
            if (!({16'd0, channel_enable} inside {enable_allowed}))
                value_error = $sformatf("CHANNEL_ENABLE took 0x%08h at %s", {16'd0, channel_enable}, ns($realtime));
            else if (!(control_value() inside {control_allowed}))
                value_error = $sformatf("CAL_CONTROL took 0x%08h at %s", control_value(), ns($realtime));
        end
    end

    always @(negedge rst_n)
        if (values_checked)
            core_reset_seen = 1;

    typedef struct {
        bit write;
        bit [15:0] address;
        bit [31:0] data;
        bit [3:0] strobes;
    } kind_t;

    task automatic axi_reset_case(input kind_t kind, input realtime start, input realtime fall, input real delay, input real skew,
                                  inout bit [31:0] enable_now, inout bit [31:0] control_now, input bit [31:0] next_enable,
                                  output bit failed, output string description);
        int outcome;
        int after_outcome;
        int enable_outcome;
        int control_outcome;
        int readies;
        int handshakes;
        bit [31:0] unused;
        bit [31:0] enable_read;
        bit [31:0] control_read;
        realtime accepted;
        realtime access_ready;
        bit ready_raised;

        request_delay = delay;
        wdata_delay = 0.5;
        write_delay = skew;
        addr_delay = skew;
        wstrb_delay = skew;

        enable_allowed = '{enable_now};
        control_allowed = '{control_now};
        value_error = "";
        core_reset_seen = 0;
        values_checked = 1;
        failed = 0;
        readies = ready_count;
        handshakes = handshake_count;

        fork
            begin
                wait_until(fall);
                rst_axi_n = 1'b0;
                #(AXI_RESET_NS);
                rst_axi_n = 1'b1;
            end
            begin
                // a write may take effect once its handshake completed
                fork
                    begin
                        wait (handshake_count != handshakes);
                        if (kind.write && kind.address == CHANNEL_ENABLE)
                            enable_allowed.push_back(enable_written(enable_now, kind.data, kind.strobes));
                        if (kind.write && kind.address == CAL_CONTROL)
                            control_allowed.push_back(control_written(control_now, kind.data, kind.strobes));
                    end
                join_none
                wait_until(start);
                access(kind.write, kind.address, kind.data, kind.strobes, outcome, unused, accepted);
                disable fork;
            end
        join
        ready_raised = ready_count != readies;
        access_ready = ready_time;

        // a new write in the first cycle after the reset ends
        enable_allowed.push_back(next_enable);
        write_register(CHANNEL_ENABLE, next_enable, 4'hF, after_outcome);
        read_register(CHANNEL_ENABLE, enable_outcome, enable_read);
        read_register(CAL_CONTROL, control_outcome, control_read);
        values_checked = 0;

        description = $sformatf("%s %s%s at %s (ready %s, %s); rst_axi_n low %s to %s; request wire %0.1f ns, data 0.5 ns, write bit, address and strobes %0.1f ns, clk_core phase %0.1f ns",
                                kind.write ? "write" : "read", register_name(kind.address),
                                kind.write ? $sformatf(" of 0x%08h strobes 0x%h", kind.data, kind.strobes) : "",
                                ns(start), ready_raised ? $sformatf("raised at %s", ns(access_ready)) : "not raised", outcome_name(outcome),
                                ns(fall), ns(fall + AXI_RESET_NS), delay, skew, core_phase);
        if (value_error != "") begin
            failed = 1;
            description = {value_error, " after ", description};
        end else if (core_reset_seen) begin
            failed = 1;
            description = {"the core was reset by ", description};
        end else if (after_outcome != ENDED_OKAY || enable_outcome != ENDED_OKAY || control_outcome != ENDED_OKAY) begin
            failed = 1;
            description = $sformatf("the accesses after the reset ended %s, %s, %s after %s", outcome_name(after_outcome),
                                    outcome_name(enable_outcome), outcome_name(control_outcome), description);
        end else if (enable_read != next_enable) begin
            failed = 1;
            description = $sformatf("CHANNEL_ENABLE read 0x%08h after a write of 0x%08h that ended OKAY, after %s",
                                    enable_read, next_enable, description);
        end else if (!(control_read inside {control_allowed})) begin
            failed = 1;
            description = $sformatf("CAL_CONTROL read 0x%08h after %s", control_read, description);
        end
        enable_now = enable_read;
        control_now = control_read;
    endtask

    task automatic test_axi_reset();
        kind_t kinds [] = '{
            '{1'b1, CHANNEL_ENABLE, 32'h0000_FFFF, 4'hF},
            '{1'b1, CHANNEL_ENABLE, 32'h0000_A55A, 4'h1},
            '{1'b1, CAL_CONTROL, 32'h0000_0000, 4'hF},
            '{1'b0, ID, 32'h0, 4'h0},
            '{1'b0, CHANNEL_ENABLE, 32'h0, 4'h0}
        };
        real delays [] = '{0.0, 1.0, 5.0, core_period - 0.1};
        real skews [] = '{2.5, 0.5, core_period - 2.7};
        real phases [] = '{0.5, 5.7};
        bit [31:0] enable_now;
        bit [31:0] control_now;
        bit [31:0] next_enable;
        int outcome;
        realtime base;
        bit failed;
        string description;

        read_register(CHANNEL_ENABLE, outcome, enable_now);
        read_register(CAL_CONTROL, outcome, control_now);
        foreach (phases[phase]) begin
            set_core_phase(phases[phase]);
            foreach (kinds[kind]) begin
                foreach (delays[delay]) begin
                    foreach (skews[skew]) begin
                        if (skew > 0 && delay != 3)
                            continue;
                        for (int step = 0; step < 250; step++) begin
                            next_enable = (test2_cases % 2) ? 32'h0000_3C3C : 32'h0000_C3C3;
                            @(posedge clk_axi);
                            base = $realtime;
                            axi_reset_case(kinds[kind], base + 1.0, base + 0.1 + step, delays[delay], skews[skew],
                                           enable_now, control_now, next_enable, failed, description);
                            test2_cases++;
                            if (failed) begin
                                if (test2_failures == 0)
                                    test2_first = description;
                                test2_failures++;
                            end
                        end
                    end
                end
            end
        end
    endtask

    // test 3: the readout link of the whole block across core resets
    reg block_clk_core = 1'b0;
    reg block_clk_axi = 1'b0;
    reg block_rst_core_n = 1'b0;
    reg block_rst_axi_n = 1'b0;
    reg [127:0] snapshot [16];
    reg [15:0] fe_strobe = 16'd0;
    reg ro_ready = 1'b0;
    wire [63:0] ro_data;
    wire [1:0] ro_keep;
    wire ro_valid;
    wire block_awready;
    wire block_wready;
    wire [1:0] block_bresp;
    wire block_bvalid;
    wire block_arready;
    wire [31:0] block_rdata;
    wire [1:0] block_rresp;
    wire block_rvalid;
    wire [15:0] scan_out;

    initial begin
        #(AXI_PERIOD - 0.1);
        forever begin
            block_clk_axi = 1'b1;
            #(AXI_PERIOD / 2);
            block_clk_axi = 1'b0;
            #(AXI_PERIOD / 2);
        end
    end

    initial begin
        #0.5;
        forever begin
            block_clk_core = 1'b1;
            #(core_period / 2);
            block_clk_core = 1'b0;
            #(core_period / 2);
        end
    end

    tdc_top dut (
        .clk_core       (block_clk_core),
        .clk_axi        (block_clk_axi),
        .rst_core_n     (block_rst_core_n),
        .rst_axi_n      (block_rst_axi_n),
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
        .s_axi_awaddr   (16'd0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (block_awready),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (block_wready),
        .s_axi_bresp    (block_bresp),
        .s_axi_bvalid   (block_bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_araddr   (16'd0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (block_arready),
        .s_axi_rdata    (block_rdata),
        .s_axi_rresp    (block_rresp),
        .s_axi_rvalid   (block_rvalid),
        .s_axi_rready   (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // hits on every channel and a random ro_ready, driven after each edge
    bit traffic_on;

    initial begin
        foreach (snapshot[c])
            snapshot[c] = 128'd0;
        forever begin
            @(posedge block_clk_core);
            #(core_period * 0.2);
            for (int c = 0; c < 16; c++) begin
                fe_strobe[c] = traffic_on && ($urandom_range(3) == 0);
                snapshot[c] = fe_strobe[c] ? (128'd1 << ($urandom_range(125) + 1)) - 128'd1 : $urandom;
            end
            ro_ready = $urandom_range(2) == 0;
        end
    end

    // link checks
    realtime last_edge;
    bit link_checks;
    bit link_closing;
    bit sampled_valid;
    bit sampled_ready;
    bit [63:0] sampled_data;
    bit [1:0] sampled_keep;
    int held_beats;
    int paired_beats;
    int case_failed;
    string case_error = "";

    always @(posedge block_clk_core)
        last_edge = $realtime;

    always @(ro_valid or ro_keep or ro_data) begin
        if (link_checks && $realtime != last_edge && case_error == "")
            case_error = $sformatf("ro_valid %b, ro_keep %b, ro_data 0x%016h changed at %s, the last clk_core edge at %s",
                                   ro_valid, ro_keep, ro_data, ns($realtime), ns(last_edge));
    end

    always @(posedge block_clk_core) begin
        if (link_checks && sampled_valid && !sampled_ready && case_error == "") begin
            if (ro_valid !== 1'b1 && !link_closing)
                case_error = $sformatf("ro_valid fell at %s with a beat held", ns($realtime));
            else if (ro_valid === 1'b1 && (ro_data !== sampled_data || ro_keep !== sampled_keep))
                case_error = $sformatf("a held beat changed at %s from 0x%016h keep %b to 0x%016h keep %b",
                                       ns($realtime), sampled_data, sampled_keep, ro_data, ro_keep);
            else if (ro_valid === 1'b1) begin
                held_beats++;
                if (ro_keep == 2'b11)
                    paired_beats++;
            end
        end
        sampled_valid = ro_valid === 1'b1;
        sampled_ready = ro_ready;
        sampled_data = ro_data;
        sampled_keep = ro_keep;
    end

    task automatic test_link();
        int cases;
        realtime fall;
        real length;
        int held_at_fall;

        block_rst_core_n = 1'b0;
        block_rst_axi_n = 1'b0;
        #200;
        block_rst_axi_n = 1'b1;
        block_rst_core_n = 1'b1;
        traffic_on = 1;
        repeat (60) @(posedge block_clk_core);
        link_checks = 1;
        if (!$value$plusargs("link_cases=%d", cases))
            cases = 60;

        for (int index = 0; index < cases; index++) begin
            repeat ($urandom_range(90, 30)) @(posedge block_clk_core);
            fall = $realtime + $urandom_range(core_period * 3 - 1) + 0.05 + 0.1 * $urandom_range(8);
            length = 120.0 + $urandom_range(79) + 0.1 * $urandom_range(9);
            wait_until(fall);
            if (ro_valid === 1'b1 && ro_keep == 2'b11 && !ro_ready)
                held_at_fall++;
            link_closing = 1;
            block_rst_core_n = 1'b0;
            #(length);
            block_rst_core_n = 1'b1;
            repeat (4) @(posedge block_clk_core);
            link_closing = 0;
            repeat (40) @(posedge block_clk_core);
            test3_cases++;
            if (case_error != "") begin
                if (test3_failures == 0)
                    test3_first = $sformatf("%s; rst_core_n low %s to %s", case_error, ns(fall), ns(fall + length));
                test3_failures++;
            end
            case_error = "";
        end
        link_checks = 0;
        $display("reset-bench: test 3: %0d held beats checked, %0d of two words; %0d resets fell on a held two-word beat",
                 held_beats, paired_beats, held_at_fall);
        if (held_beats == 0 || paired_beats == 0) begin
            test3_failures++;
            if (test3_first == "")
                test3_first = "the link never held a beat";
        end
    endtask

    // results
    function automatic bit report(int number, int cases, int failures, string first);
        if (cases == 0) begin
            $display("reset-bench: test %0d: FAIL, no cases ran", number);
            return 0;
        end
        if (failures == 0) begin
            $display("reset-bench: test %0d: PASS, %0d cases", number, cases);
            return 1;
        end
        $display("reset-bench: test %0d: FAIL, %0d of %0d cases", number, failures, cases);
        $display("reset-bench: test %0d: first failure: %s", number, first);
        return 0;
    endfunction

    initial begin
        bit passed;
        #0;
        void'($urandom(seed));
        fork
            begin
                power_up();
                test_replay();
                test_axi_reset();
            end
            test_link();
        join
        passed = report(1, test1_cases, test1_failures, test1_first);
        passed = report(2, test2_cases, test2_failures, test2_first) && passed;
        passed = report(3, test3_cases, test3_failures, test3_first) && passed;
        if (passed) begin
            $display("reset-bench: PASS");
            $finish;
        end
        $display("reset-bench: FAIL");
        $fatal(1, "reset-bench failed");
    end

endmodule
