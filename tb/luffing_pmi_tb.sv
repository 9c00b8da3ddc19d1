// Self-checking top-level testbench, run by the case scripts in tests/cases
module luffing_pmi_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Script operations, numbered as tests/generate_cases.py writes them
    localparam int OP_END            = 0;
    localparam int OP_WATCHDOG       = 1;
    localparam int OP_SEND           = 2;
    localparam int OP_WAIT_SENT      = 3;
    localparam int OP_WAIT_REPORTS   = 4;
    localparam int OP_WRITE          = 5;
    localparam int OP_READ           = 6;
    localparam int OP_READ_EITHER    = 7;
    localparam int OP_POLL           = 8;
    localparam int OP_IDLE           = 9;
    localparam int OP_GAP            = 10;
    localparam int OP_FILLER         = 11;
    localparam int OP_RPT_READY      = 12;
    localparam int OP_LANES          = 13;
    localparam int OP_CHECK_UNFRAMED = 14;
    localparam int OP_MEASURE_REF    = 15;
    localparam int OP_RESET_FILL     = 16;
    localparam int OP_READ_RESULT    = 17;
    localparam int OP_RESET_EOR      = 18;
    localparam int OP_CTRL_RESET     = 19;
    localparam int OP_WAIT_VALID     = 20;
    localparam int OP_CHECK_STALL    = 21;
    localparam int OP_FIGURES        = 22;
    localparam int OP_REPEAT         = 23;
    localparam int OP_CLEAR_TRAFFIC  = 24;
    localparam int OP_READ_ACROSS    = 25;
    localparam int OP_WRITE_ACROSS   = 26;
    localparam int OP_EXPECT_ACROSS  = 27;
    localparam int OP_WATCH_STATUS   = 28;
    localparam int OP_PERIOD         = 29;
    localparam int OP_SEARCH_TIME    = 30;
    localparam int OP_PASS_TIME      = 31;
    localparam int OP_SLOPES         = 32;

    // Registers
    localparam logic [11:0] ADDR_LANES    = 12'h001;
    localparam logic [11:0] ADDR_CONTROL  = 12'h002;
    localparam logic [11:0] ADDR_STATUS   = 12'h003;
    localparam logic [11:0] ADDR_UNFRAMED = 12'h008;

    // Limits
    localparam int MAX_SAMPLES    = 4096;
    localparam int MAX_BEATS      = 4096;
    localparam int MAX_OPERATIONS = 4096;
    localparam int MAX_REPORTS    = 256;
    localparam int MAX_ERRORS     = 4;
    localparam int MAX_POINTS     = 8;
    localparam int ACCESS_LIMIT   = 200;
    localparam int POLL_LIMIT     = 400;
    localparam int COUNT_SLACK    = 4;
    localparam int READY_LIMIT    = 16;
    localparam real CTRL_PERIOD_NS = 4.069;

    // Unframed filler beat, subband 3 without the first-sample bit
    localparam logic [407:0] FILLER = {8'h03, 16'h2222, {16{24'h3a5c96}}};

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ctrl_clk = 1'b0;
    logic         ctrl_rst_n = 1'b0;
    logic         ce_valid = 1'b0;
    logic [407:0] ce_data = '0;
    logic         ce_ready;
    logic         rpt_valid;
    logic [63:0]  rpt_data;
    logic         rpt_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    luffing_pmi dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .ctrl_clk   (ctrl_clk),
        .ctrl_rst_n (ctrl_rst_n),
        .ce_valid   (ce_valid),
        .ce_data    (ce_data),
        .ce_ready   (ce_ready),
        .rpt_valid  (rpt_valid),
        .rpt_data   (rpt_data),
        .rpt_ready  (rpt_ready),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Case data
    logic [407:0] samples [0:MAX_SAMPLES-1];
    logic [63:0]  expected [0:MAX_BEATS-1];
    logic [127:0] script [0:MAX_OPERATIONS-1];
    string        test_name = "";
    int           beat_count = 0;
    int           errors = 0;
    bit           verbose = 1'b0;

    task automatic note(input string message);
        if (verbose) begin
            $display("NOTE %0t %s", $realtime, message);
        end
    endtask

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %s", message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $finish;
        end
    endtask

    // Clocks
    real clk_period_ns = 0.9042;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 0.9042;
        end
        forever begin
            #(clk_period_ns / 2.0) clk = ~clk;
        end
    end

    initial begin
        #1.3;
        forever begin
            #(CTRL_PERIOD_NS / 2.0) ctrl_clk = ~ctrl_clk;
        end
    end

    // Clock edge times in ps, so that rst_n can be kept out of the time step of
    // an edge, where the order of events and so the outcome is arbitrary
    longint clk_toggle_ps = 0;
    longint clk_half_ps = 1;
    longint ctrl_toggle_ps = 0;
    longint ctrl_half_ps = 1;

    // Inside an expression this Verilator reads $realtime as a whole number,
    // so the time is taken into a variable first
    function automatic longint to_ps(input real time_ns);
        return longint'(time_ns * 1000.0);
    endfunction

    function automatic bit on_clock_edge(input real time_ns);
        longint now;
        now = to_ps(time_ns);
        return (now - clk_toggle_ps) % clk_half_ps == 0 || (now - ctrl_toggle_ps) % ctrl_half_ps == 0;
    endfunction

    always @(clk) begin
        real now_ns;
        now_ns = $realtime;
        clk_half_ps = to_ps(now_ns) - clk_toggle_ps;
        clk_toggle_ps = to_ps(now_ns);
    end

    always @(ctrl_clk) begin
        real now_ns;
        now_ns = $realtime;
        ctrl_half_ps = to_ps(now_ns) - ctrl_toggle_ps;
        ctrl_toggle_ps = to_ps(now_ns);
    end

    int cycle = 0;
    int watchdog_limit = 2000000;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle >= watchdog_limit) begin
            $display("BENCH FAIL watchdog at clk cycle %0d", cycle);
            $finish;
        end
    end

    // Channel-estimate link: sends the stream up to send_limit, each beat
    // repeat_left times when that is set, then filler beats while filler_on
    // is set, and never changes a beat that waits.
    localparam int FROM_STREAM = 0;
    localparam int FROM_FILLER = 1;

    int   send_limit = 0;
    int   accepted = 0;
    int   accept_cycle [0:MAX_SAMPLES-1];
    int   repeat_left = 0;
    int   gap = 0;
    int   gap_left = 0;
    bit   filler_on = 1'b0;
    int   fillers_taken = 0;
    int   offered_from = FROM_STREAM;
    int   beats_before_first = 0;
    bit   first_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            beats_before_first = 0;
            first_seen = 1'b0;
        end

        if (ce_valid && ce_ready) begin
            if (!first_seen && ce_data[407]) begin
                first_seen = 1'b1;
            end else if (!first_seen) begin
                beats_before_first++;
            end
            if (offered_from == FROM_FILLER) begin
                fillers_taken++;
            end else if (repeat_left > 1) begin
                repeat_left--;
            end else begin
                repeat_left = 0;
                accept_cycle[accepted] = cycle;
                accepted++;
            end
            gap_left = gap;
        end

        if (!(ce_valid && !ce_ready)) begin
            if (gap_left > 0) begin
                ce_valid <= 1'b0;
                gap_left--;
            end else if (accepted < send_limit) begin
                ce_valid <= 1'b1;
                ce_data <= samples[accepted];
                offered_from = FROM_STREAM;
            end else if (filler_on) begin
                ce_valid <= 1'b1;
                ce_data <= FILLER;
                offered_from = FROM_FILLER;
            end else begin
                ce_valid <= 1'b0;
            end
        end
    end

    // Own duty: a waiting beat stays as it is
    bit           ce_waiting = 1'b0;
    logic [407:0] ce_waiting_data = '0;

    always @(posedge clk) begin
        if (ce_waiting && !(ce_valid && ce_data == ce_waiting_data)) begin
            fail("bench changed a waiting ce_data beat");
        end
        ce_waiting = ce_valid && !ce_ready;
        ce_waiting_data = ce_data;
    end

    // Report link
    int          ready_mode = 1;
    logic [15:0] lfsr = 16'hACE1;

    // Mode 3 holds rpt_ready high until a header is taken, then low, so that
    // the report's next beat waits
    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (ready_mode == 3 && rpt_valid === 1'b1 && rpt_ready && rpt_data[63]) begin
            ready_mode = 0;
        end
        case (ready_mode)
            0: rpt_ready <= 1'b0;
            1: rpt_ready <= 1'b1;
            3: rpt_ready <= 1'b1;
            default: rpt_ready <= lfsr[0] | lfsr[5];
        endcase
    end

    // Report checker
    int          beat_index = 0;
    int          beats_left = 0;
    int          headers_seen = 0;
    int          reports_done = 0;
    int          header_cycle [0:MAX_REPORTS-1];
    real         header_ns [0:MAX_REPORTS-1];
    int          report_end_cycle [0:MAX_REPORTS-1];
    real         report_end_ns [0:MAX_REPORTS-1];
    int          report_samples = 0;
    logic [7:0]  sequence_number = '0;
    bit          rpt_waiting = 1'b0;
    logic [63:0] rpt_waiting_data = '0;

    task automatic take_beat;
        if (rpt_data[63]) begin
            if (rpt_data[15:8] !== sequence_number) begin
                fail($sformatf("header sequence %0d, expected %0d", rpt_data[15:8], sequence_number));
            end
            sequence_number = sequence_number + 8'd1;
        end

        if (beat_index >= beat_count) begin
            fail($sformatf("report beat %h when none is expected", rpt_data));
            return;
        end
        if (rpt_data !== expected[beat_index]) begin
            fail($sformatf("beat %0d of report %0d: expected %h got %h", beat_index, reports_done,
                           expected[beat_index], rpt_data));
        end

        if (expected[beat_index][63]) begin
            if (headers_seen < MAX_REPORTS) begin
                header_cycle[headers_seen] = cycle;
                header_ns[headers_seen] = $realtime;
            end
            headers_seen++;
            beats_left = int'(expected[beat_index][43:40]);
            report_samples = int'(expected[beat_index][24:16]);
        end else begin
            beats_left--;
        end
        beat_index++;

        if (beats_left == 0) begin
            if (reports_done < MAX_REPORTS) begin
                report_end_cycle[reports_done] = cycle;
                report_end_ns[reports_done] = $realtime;
            end
            reports_done++;
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            sequence_number = '0;
            rpt_waiting = 1'b0;
        end else begin
            if (rpt_waiting && !(rpt_valid && rpt_data == rpt_waiting_data)) begin
                fail("report beat changed or dropped before it was taken");
            end
            if (rpt_valid === 1'b1 && rpt_ready) begin
                take_beat();
            end
            rpt_waiting = rpt_valid && !rpt_ready;
            rpt_waiting_data = rpt_data;
        end
    end

    // Outputs in and after reset
    int core_released = 0;
    int ctrl_released = 0;
    int release_cycle = 0;
    bit watch_ready = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_released = 0;
            if (ce_ready !== 1'b0 || rpt_valid !== 1'b0) begin
                fail("ce_ready or rpt_valid not low during rst_n");
            end
        end else begin
            if (core_released < 4) begin
                core_released++;
            end
            if (core_released >= 4 && ($isunknown(ce_ready) || $isunknown(rpt_valid))) begin
                fail("ce_ready or rpt_valid unknown");
            end
            if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
                fail("rpt_data unknown while rpt_valid");
            end
        end

        if (watch_ready && ce_ready === 1'b1) begin
            watch_ready = 1'b0;
        end else if (watch_ready && cycle - release_cycle > READY_LIMIT) begin
            fail("ce_ready stays low after rst_n");
            watch_ready = 1'b0;
        end
    end

    // Register port protocol, on what the port saw at the previous edge
    bit          ack_before = 1'b0;
    bit          req_before = 1'b0;
    logic [31:0] rdata_before = '0;

    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_n) begin
            ctrl_released = 0;
            ack_before = 1'b0;
            req_before = 1'b0;
            if (reg_ack !== 1'b0) begin
                fail("reg_ack not low during ctrl_rst_n");
            end
        end else begin
            if (ctrl_released < 4) begin
                ctrl_released++;
            end
            if (ctrl_released >= 4 && $isunknown(reg_ack)) begin
                fail("reg_ack unknown");
            end
            if (reg_ack === 1'b1 && !ack_before && !req_before) begin
                fail("reg_ack without reg_req");
            end
            if (ack_before && reg_ack === 1'b0 && req_before) begin
                fail("reg_ack dropped while reg_req is high");
            end
            if (ack_before && reg_ack === 1'b1 && !reg_we && reg_rdata !== rdata_before) begin
                fail("reg_rdata changed while reg_ack is high");
            end
            if (reg_ack === 1'b1 && !reg_we && $isunknown(reg_rdata)) begin
                fail("reg_rdata unknown while reg_ack");
            end
            ack_before = reg_ack === 1'b1;
            req_before = reg_req;
            rdata_before = reg_rdata;
        end
    end

    real ack_rise_ns = 0.0;

    always @(posedge reg_ack) begin
        ack_rise_ns = $realtime;
        if (ctrl_released >= 4 && rst_n !== 1'b1) begin
            fail("reg_ack rose during rst_n");
        end
    end

`ifdef BENCH_PROBES
    // Read data held for a clk period before the ctrl_clk edge of done loads it
    // into reg_rdata. This probe reaches inside the design, so only a build
    // that defines BENCH_PROBES has it, never the sign-off builds of RTL and
    // netlists. The read data is a clk flop, so a change seen at a falling
    // edge of clk, or just after the ctrl_clk edge, was made at the last
    // rising edge.
    logic [31:0] read_data_seen = '0;
    real         clk_rise_ns = 0.0;
    real         read_data_changed_ns = 0.0;
    real         load_ns = 0.0;

    always @(posedge clk) begin
        clk_rise_ns = $realtime;
    end

    always @(negedge clk) begin
        if (dut.u_regs.read_data !== read_data_seen) begin
            read_data_seen = dut.u_regs.read_data;
            read_data_changed_ns = clk_rise_ns;
        end
    end

    always @(posedge ctrl_clk) begin
        if (dut.u_regs.done === 1'b1 && dut.u_regs.held_write === 1'b0) begin
            load_ns = $realtime;
            #0.001;
            if (dut.u_regs.read_data !== read_data_seen) begin
                read_data_seen = dut.u_regs.read_data;
                read_data_changed_ns = clk_rise_ns;
            end
            if (load_ns - read_data_changed_ns < clk_period_ns) begin
                fail($sformatf("read data changed %.3f ns before the ctrl_clk edge that loads it",
                               load_ns - read_data_changed_ns));
            end
        end
    end
`endif

    // Register accesses, driven and sampled on the falling edge of ctrl_clk
    task automatic start_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(negedge ctrl_clk);
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
    endtask

    // The request stays up for 0 to 2 more cycles after reg_ack, in turn
    int accesses = 0;

    task automatic complete_access(input int limit, output logic [31:0] value);
        int waited;
        waited = 0;
        do begin
            @(negedge ctrl_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < limit);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for %03h within %0d ctrl_clk cycles", reg_addr, limit));
        end
        value = reg_rdata;
        accesses++;
        repeat (accesses % 3) begin
            @(negedge ctrl_clk);
        end
        reg_req = 1'b0;

        waited = 0;
        do begin
            @(negedge ctrl_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < limit);
        if (reg_ack !== 1'b0) begin
            fail("reg_ack stays high after reg_req fell");
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        start_access(1'b1, address, data);
        complete_access(ACCESS_LIMIT, ignored);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        start_access(1'b0, address, '0);
        complete_access(ACCESS_LIMIT, value);
    endtask

    task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== value) begin
            fail($sformatf("read %03h: expected %h under mask %h, got %h", address, value, mask, data));
        end
    endtask

    task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] data;
        int tries;
        tries = 0;
        do begin
            reg_read(address, data);
            tries++;
        end while ((data & mask) !== value && tries < POLL_LIMIT);
        if ((data & mask) !== value) begin
            fail($sformatf("poll %03h: never %h under mask %h", address, value, mask));
        end
    endtask

    // Resets
    real reset_ns = 0.0;

    task automatic off_clock_edges;
        real now_ns;
        now_ns = $realtime;
        while (on_clock_edge(now_ns)) begin
            #0.001;
            now_ns = $realtime;
        end
    endtask

    // Held for the given clk cycles and released at a falling edge of clk, or
    // when timed, released that many clk periods later at whatever phase
    task automatic core_reset(input int cycles, input bit read_waiting, input bit timed);
        off_clock_edges();
        rst_n = 1'b0;
        reset_ns = $realtime;
        #0.01;
        if (ce_ready !== 1'b0 || rpt_valid !== 1'b0) begin
            fail("ce_ready or rpt_valid still high as rst_n asserts");
        end
        if (timed) begin
            #(cycles * clk_period_ns - 0.01);
            off_clock_edges();
        end else begin
            repeat (cycles) begin
                @(posedge clk);
                if (read_waiting && reg_ack !== 1'b0) begin
                    fail("reg_ack during rst_n for an access in flight");
                end
            end
            @(negedge clk);
        end
        rst_n = 1'b1;
        release_cycle = cycle;
        watch_ready = 1'b1;
    endtask

    // rst_n while a bank fills and a read waits for its acknowledge
    task automatic reset_in_fill(input int sent, input logic [11:0] address);
        while (accepted < sent) begin
            @(posedge clk);
        end
        start_access(1'b0, address, '0);
        @(negedge clk);
        core_reset(40, 1'b1, 1'b0);
    endtask

    // rst_n a little before the report's first beat is due, inside its end-of-report work
    int reference_cycles = 0;

    task automatic reset_in_report_work(input int sent, input int margin);
        int target;
        while (accepted < sent) begin
            @(posedge clk);
        end
        target = accept_cycle[sent - 1] + reference_cycles - margin;
        if (cycle >= target) begin
            fail("report work reset comes too late");
        end
        while (cycle < target) begin
            @(posedge clk);
        end
        @(negedge clk);
        note($sformatf("rst_n %0d cycles after the last beat", cycle - accept_cycle[sent - 1]));
        core_reset(8, 1'b0, 1'b0);
    endtask

    // ctrl_rst_n while a write is in flight; the requester resets with the port
    task automatic ctrl_reset_in_write(input logic [11:0] address, input logic [31:0] data, input int edges);
        start_access(1'b1, address, data);
        repeat (edges) begin
            @(ctrl_clk);
        end
        #(CTRL_PERIOD_NS / 8.0);
        ctrl_rst_n = 1'b0;
        reg_req = 1'b0;
        #0.01;
        if (reg_ack !== 1'b0) begin
            fail("reg_ack still high as ctrl_rst_n asserts");
        end
        repeat (6) begin
            @(posedge ctrl_clk);
        end
        #(CTRL_PERIOD_NS / 4.0);
        ctrl_rst_n = 1'b1;
    endtask

    // Counter clear while filler beats keep it counting: afterwards it holds
    // between the beats taken after the acknowledge and those taken after the request
    task automatic clear_under_traffic(input logic [11:0] address);
        logic [31:0] value;
        int before_request;
        int after_ack;
        before_request = fillers_taken;
        reg_write(address, 32'd0);
        after_ack = fillers_taken;
        filler_on = 1'b0;
        do begin
            @(negedge clk);
        end while (ce_valid);
        repeat (COUNT_SLACK) begin
            @(negedge clk);
        end
        reg_read(address, value);
        note($sformatf("clear under traffic: %0d to %0d, read %0d", fillers_taken - after_ack,
                       fillers_taken - before_request, value[15:0]));
        if (int'(value[15:0]) < fillers_taken - after_ack
            || int'(value[15:0]) > fillers_taken - before_request + COUNT_SLACK) begin
            fail($sformatf("counter %03h reads %0d after a clear under traffic", address, value[15:0]));
        end
    endtask

    // rst_n a given time after the given ctrl_clk edge of an access, held for
    // the given clk cycles. An access acknowledged before rst_n asserts has its
    // result from before the reset, and any other its result after the release.
    logic [11:0] across_address = '0;
    bit          across_write = 1'b0;
    bit          across_early = 1'b0;
    logic [31:0] across_value = '0;

    task automatic access_across_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                                       input int hold, input int edges, input real offset_ns);
        real   assert_ns;
        real   release_ns;

        string kind;
        string window;
        across_address = address;
        across_write = write;
        assert_ns = 0.0;
        release_ns = 0.0;
        start_access(write, address, data);
        fork
            begin
                repeat (edges) begin
                    @(posedge ctrl_clk);
                end
                #(offset_ns);
                core_reset(hold, 1'b0, 1'b1);
                assert_ns = reset_ns;
                release_ns = $realtime;
            end
            complete_access(ACCESS_LIMIT, across_value);
        join
        across_early = ack_rise_ns < assert_ns;
        kind = write ? "write" : "read";
        window = across_early ? "before rst_n" : ack_rise_ns < release_ns ? "during rst_n" : "after rst_n";
        note($sformatf("%s %03h, rst_n %.1f ns after edge %0d for %0d cycles: acknowledged %s", kind, address,
                       offset_ns, edges, hold, window));
    endtask

    // STATUS read every 8 ctrl_clk cycles (36 clk cycles) from a ctrl_clk edge,
    // while a report released shift clk cycles after that edge is searched and
    // reduced. Over the shifts of a run the reads fall on every cycle from the
    // closing beat to the header. Bit 3 must be set in each read that starts
    // after the closing beat and is acknowledged before the header.
    localparam int STATUS_CADENCE = 8;

    task automatic watch_status(input int closing, input int shift);
        int          report;
        int          start;
        int          edges;
        logic [31:0] value;
        report = headers_seen;
        @(posedge ctrl_clk);
        fork
            begin
                repeat (shift) begin
                    @(posedge clk);
                end
                @(negedge clk);
                send_limit = closing;
            end
        join_none

        while (headers_seen == report) begin
            @(negedge ctrl_clk);
            reg_req = 1'b1;
            reg_we = 1'b0;
            reg_addr = ADDR_STATUS;
            start = accepted >= closing ? cycle - accept_cycle[closing - 1] : -1;
            edges = 0;
            do begin
                @(negedge ctrl_clk);
                edges++;
            end while (reg_ack !== 1'b1 && edges < ACCESS_LIMIT);
            if (reg_ack !== 1'b1) begin
                fail("no reg_ack for STATUS");
            end
            value = reg_rdata;
            reg_req = 1'b0;
            if (start >= 0 && (headers_seen == report || ack_rise_ns < header_ns[report]) && !value[3]) begin
                fail($sformatf("STATUS reads %h in a read started %0d cycles after the closing beat", value, start));
            end
            do begin
                @(negedge ctrl_clk);
                edges++;
            end while (reg_ack !== 1'b0 && edges < ACCESS_LIMIT);
            while (edges < STATUS_CADENCE - 1) begin
                @(negedge ctrl_clk);
                edges++;
            end
        end
    endtask

    // Report timing against report length. The closing beat to the header
    // takes the search and the passes. The passes of a report held behind a
    // stalled report link, from the held report's last beat to the header,
    // take only the passes.
    int lanes = 0;
    int expected_period = 0;
    int points = 0;
    int point_length [0:MAX_POINTS-1];
    int point_search [0:MAX_POINTS-1];
    int point_passes [0:MAX_POINTS-1];

    // Group 1 has rank-1 CQI precoders and group 2 rank-2 ones. A rank-2
    // precoder takes a lane 24 cycles to rotate, so with fewer than four lane
    // pairs group 2's pass is bound by the pairs, at few_pairs_period.
    task automatic slopes(input int fetch_period, input int group, input int few_pairs_period);
        int  cqi_period;
        int  span;
        int  search;
        int  passes;
        real report_growth;
        real cqi_growth;
        cqi_period = group == 2 && lanes < 8 ? few_pairs_period : fetch_period;
        if (expected_period == 0 || points < 2) begin
            fail($sformatf("no sample period for %0d lanes, or %0d report lengths", lanes, points));
            return;
        end
        for (int k = 1; k < points; k++) begin
            span = point_length[k] - point_length[k - 1];
            search = point_search[k] - point_search[k - 1];
            passes = point_passes[k] - point_passes[k - 1];
            note($sformatf("group %0d, %0d to %0d samples: close to header %0d more cycles, passes %0d more", group,
                           point_length[k - 1], point_length[k], search, passes));
            if (passes != cqi_period * span) begin
                fail($sformatf("passes grow by %0d cycles over %0d samples, expected %0d a sample", passes, span,
                               cqi_period));
            end
            if (search - passes != expected_period * span) begin
                fail($sformatf("search grows by %0d cycles over %0d samples, expected %0d a sample at %0d lanes",
                               search - passes, span, expected_period, lanes));
            end
        end
        span = point_length[points - 1] - point_length[0];
        report_growth = real'(point_search[points - 1] - point_search[0]) / span;
        cqi_growth = real'(point_passes[points - 1] - point_passes[0]) / span;
        $display("FIGURE report_growth_%0d %.2f", group, report_growth);
        $display("FIGURE search_period_%0d %.2f", group, report_growth - cqi_growth);
        $display("FIGURE cqi_period_%0d %.2f", group, cqi_growth);
        points = 0;
    endtask

    // Script

    task automatic figures;
        int interval;
        int last;
        interval = 0;
        for (int k = 1; k < reports_done && k < MAX_REPORTS; k++) begin
            if (report_end_cycle[k] - report_end_cycle[k - 1] > interval) begin
                interval = report_end_cycle[k] - report_end_cycle[k - 1];
            end
        end
        if (reports_done < 3 || report_samples == 0) begin
            fail("workload has too few reports to measure");
            return;
        end
        last = reports_done < MAX_REPORTS ? reports_done - 1 : MAX_REPORTS - 1;
        $display("FIGURE report_cycles %0d", interval);
        $display("FIGURE cycles_per_sample %0d", (interval + report_samples - 1) / report_samples);
        $display("FIGURE mean_cycles_per_sample %.2f",
                 real'(report_end_cycle[last] - report_end_cycle[0]) / (last * report_samples));
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE steady_from_ns %0d", $rtoi(report_end_ns[0]));
        $display("FIGURE steady_to_ns %0d", $rtoi(report_end_ns[reports_done - 1]));
    endtask

    task automatic finish_run;
        repeat (200) begin
            @(posedge clk);
        end
        if (beat_index != beat_count) begin
            fail($sformatf("%0d of %0d report beats received", beat_index, beat_count));
        end
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;

        // The simulator may end the run only after this time step, so the script
        // must not go on reading past its last line.
        forever begin
            @(posedge clk);
        end
    endtask

    // Each script line is {opcode[7:0], a[23:0], b[31:0], c[31:0], d[31:0]}
    task automatic run_script;
        logic [7:0]  code;
        int          a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
        logic [31:0] value;
        string       when;
        int          step;
        step = 0;
        forever begin
            code = script[step][127:120];
            a = int'(script[step][119:96]);
            b = script[step][95:64];
            c = script[step][63:32];
            d = script[step][31:0];
            step++;
            case (int'(code))
                OP_END: begin
                    finish_run();
                end
                OP_WATCHDOG: begin
                    watchdog_limit = a;
                    beat_count = int'(b);
                end
                OP_SEND: begin
                    send_limit = a;
                end
                OP_WAIT_SENT: begin
                    while (accepted < a) begin
                        @(posedge clk);
                    end
                end
                OP_WAIT_REPORTS: begin
                    while (reports_done < a) begin
                        @(posedge clk);
                    end
                end
                OP_WRITE: begin
                    reg_write(a[11:0], b);
                end
                OP_READ: begin
                    check_read(a[11:0], b, c);
                end
                OP_READ_EITHER: begin
                    reg_read(a[11:0], value);
                    if (value !== b && value !== c) begin
                        fail($sformatf("read %03h: expected %h or %h, got %h", a[11:0], b, c, value));
                    end
                end
                OP_POLL: begin
                    poll(a[11:0], b, c);
                end
                OP_IDLE: begin
                    repeat (a) begin
                        @(posedge clk);
                    end
                end
                OP_GAP: begin
                    gap = a;
                end
                OP_FILLER: begin
                    filler_on = a != 0;
                end
                OP_RPT_READY: begin
                    ready_mode = a;
                end
                OP_LANES: begin
                    reg_read(ADDR_LANES, value);
                    lanes = int'(value[3:0]);
                    if (lanes < 6 || lanes > 12) begin
                        fail($sformatf("LANES reads %0d", lanes));
                    end
                    if (value[31:4] !== '0) begin
                        fail($sformatf("LANES reads %h: bits 31:4 not 0", value));
                    end
                end
                OP_CHECK_UNFRAMED: begin
                    check_read(ADDR_UNFRAMED, beats_before_first, 32'h0000_FFFF);
                end
                OP_MEASURE_REF: begin
                    reference_cycles = header_cycle[headers_seen - 1] - accept_cycle[a - 1];
                    note($sformatf("last beat to header: %0d cycles", reference_cycles));
                end
                OP_RESET_FILL: begin
                    reset_in_fill(a, b[11:0]);
                end
                OP_READ_RESULT: begin
                    complete_access(ACCESS_LIMIT, value);
                    if ((value & c) !== b) begin
                        fail($sformatf("read across rst_n: expected %h, got %h", b, value));
                    end
                end
                OP_RESET_EOR: begin
                    reset_in_report_work(a, int'(b));
                end
                OP_CTRL_RESET: begin
                    ctrl_reset_in_write(a[11:0], b, int'(c));
                end
                OP_WAIT_VALID: begin
                    do begin
                        @(negedge clk);
                    end while (rpt_valid !== 1'b1);
                end
                OP_CHECK_STALL: begin
                    @(negedge clk);
                    if (ce_ready !== 1'b0) begin
                        fail("ce_ready high while both banks are full");
                    end
                    note($sformatf("%0d beats taken during the stall", accepted));
                    if (accepted < a || accepted > int'(b)) begin
                        fail($sformatf("%0d beats taken during the stall", accepted));
                    end
                end
                OP_FIGURES: begin
                    figures();
                end
                OP_REPEAT: begin
                    repeat_left = a;
                end
                OP_CLEAR_TRAFFIC: begin
                    clear_under_traffic(a[11:0]);
                end
                OP_READ_ACROSS: begin
                    access_across_reset(1'b0, a[11:0], '0, int'(c), int'(d), real'(a[23:12]) / 10.0);
                end
                OP_WRITE_ACROSS: begin
                    access_across_reset(1'b1, a[11:0], b, int'(c), int'(d), real'(a[23:12]) / 10.0);
                end
                OP_WATCH_STATUS: begin
                    watch_status(a, int'(b));
                end
                OP_PERIOD: begin
                    if (a == lanes) begin
                        expected_period = int'(b);
                    end
                end
                OP_SEARCH_TIME: begin
                    while (headers_seen <= int'(b)) begin
                        @(posedge clk);
                    end
                    if (points < MAX_POINTS) begin
                        point_length[points] = int'(c);
                        point_search[points] = header_cycle[b] - accept_cycle[a - 1];
                    end
                end
                OP_PASS_TIME: begin
                    while (headers_seen <= a) begin
                        @(posedge clk);
                    end
                    if (points < MAX_POINTS) begin
                        point_passes[points] = header_cycle[a] - report_end_cycle[b];
                        note($sformatf("%0d samples: close to header %0d cycles, held passes %0d", point_length[points],
                                       point_search[points], point_passes[points]));
                        points++;
                    end
                end
                OP_SLOPES: begin
                    slopes(a, int'(b), int'(c));
                end
                OP_EXPECT_ACROSS: begin
                    when = across_early ? "before" : "after";
                    if (across_write) begin
                        reg_read(across_address, value);
                    end else begin
                        value = across_value;
                    end
                    note($sformatf("%03h across rst_n reads %h", across_address, value));
                    if ((value & d) !== ((across_early ? b : c) & d)) begin
                        fail($sformatf("%03h across rst_n, acknowledged %s rst_n asserted: got %h", across_address,
                                       when, value));
                    end
                end
                default: begin
                    fail($sformatf("unknown script operation %0d", code));
                    finish_run();
                end
            endcase
        end
    endtask

    initial begin
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME");
            $finish;
        end
        $readmemh({"tests/cases/", test_name, "/script.hex"}, script);
        $readmemh({"tests/cases/", test_name, "/samples.hex"}, samples);
        $readmemh({"tests/cases/", test_name, "/beats.hex"}, expected);

        repeat (6) begin
            @(posedge ctrl_clk);
        end
        #(CTRL_PERIOD_NS / 4.0);
        ctrl_rst_n = 1'b1;
        repeat (20) begin
            @(posedge clk);
        end
        #(clk_period_ns / 4.0);
        rst_n = 1'b1;
        release_cycle = cycle;
        watch_ready = 1'b1;
        run_script();
    end

endmodule
