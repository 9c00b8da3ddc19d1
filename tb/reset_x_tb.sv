// Four-state reset check of the control outputs, run by scripts/check_reset_x.py
module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int LANES = 6;
    parameter int CYCLES = 600;

    localparam real CLK_HALF_NS = 0.4521;
    localparam real CTRL_HALF_NS = 2.0345;
    localparam int RESET_CTRL_CYCLES = 8;
    localparam int ACCESS_LIMIT = 200;
    localparam int MAX_REPORTED = 20;

    // Ports
    logic         clk = 1'b0;
    logic         ctrl_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ctrl_rst_n = 1'b0;
    logic         ce_valid = 1'b0;
    logic [407:0] ce_data = '0;
    logic         rpt_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [8:0]   scan_in = '0;
    wire          ce_ready;
    wire          rpt_valid;
    wire  [63:0]  rpt_data;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire  [8:0]   scan_out;

    always #(CLK_HALF_NS) clk = ~clk;
    always #(CTRL_HALF_NS) ctrl_clk = ~ctrl_clk;

    luffing_pmi #(.LANES(LANES)) dut (.*);

    // Checks on the falling edges
    int errors = 0;
    int checks = 0;
    int clk_cycles = 0;
    int ready_cycles = 0;
    int reads_done = 0;
    bit checking = 1'b0;

    // A narrower value is zero-extended on the way in, which neither adds nor hides an X
    task automatic expect_known(input string name, input logic [63:0] value, input bit low);
        checks++;
        if ($isunknown(value) || (low && value != '0)) begin
            errors++;
            if (errors <= MAX_REPORTED)
                $display("MISS %s = %0h at %0t ps (rst_n %b, ctrl_rst_n %b)%s", name, value,
                         $realtime, rst_n, ctrl_rst_n, low ? ", must be low in reset" : "");
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            clk_cycles++;
            if (ce_ready === 1'b1) ready_cycles++;
            expect_known("ce_ready", ce_ready, !rst_n);
            expect_known("rpt_valid", rpt_valid, !rst_n);
            for (int chain = 0; chain < 9; chain++)
                expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain], 1'b0);
            if (rpt_valid === 1'b1)
                expect_known("rpt_data while rpt_valid", rpt_data, 1'b0);
        end
    end

    always @(negedge ctrl_clk) begin
        if (checking) begin
            expect_known("reg_ack", reg_ack, !ctrl_rst_n);
            if (reg_ack === 1'b1)
                expect_known("reg_rdata while reg_ack", reg_rdata, 1'b0);
        end
    end

    // Register read
    task automatic read_register(input logic [11:0] address);
        int waited;
        @(negedge ctrl_clk);
        reg_addr = address;
        reg_we = 1'b0;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
            @(negedge ctrl_clk);
            waited++;
        end
        if (reg_ack === 1'b1)
            reads_done++;
        else begin
            errors++;
            $display("MISS no reg_ack for address %h after %0d ctrl_clk cycles", address, ACCESS_LIMIT);
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
            @(negedge ctrl_clk);
            waited++;
        end
    endtask

    // Both resets asserted with the clocks running, released one after the other
    task automatic reset_round(input bit core_first);
        @(negedge ctrl_clk);
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (RESET_CTRL_CYCLES) @(negedge ctrl_clk);
        if (core_first) begin
            @(negedge clk) rst_n = 1'b1;
            repeat (3) @(negedge ctrl_clk);
            ctrl_rst_n = 1'b1;
        end else begin
            ctrl_rst_n = 1'b1;
            repeat (5) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    initial begin
        // Checks start on the first falling edge, after the resets have asserted at time 0
        checking = 1'b1;
        reset_round(1'b0);
        repeat (CYCLES / 2) @(negedge clk);
        read_register(12'h000);
        read_register(12'h003);
        repeat (CYCLES / 2) @(negedge clk);

        reset_round(1'b1);
        read_register(12'h001);
        repeat (CYCLES) @(negedge clk);

        if (errors == 0)
            $display("RESET X PASS %0d checks over %0d clk cycles, ce_ready high in %0d, %0d reads acknowledged",
                     checks, clk_cycles, ready_cycles, reads_done);
        else
            $display("RESET X FAIL %0d of %0d checks over %0d clk cycles, ce_ready high in %0d, %0d reads acknowledged",
                     errors, checks, clk_cycles, ready_cycles, reads_done);
        $finish;
    end

endmodule

// Clock gate: the kit ships Verilog for its RVT cells only, so we model the LVT gate that the RTL instantiates
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic open_gate;

    always_latch
        if (!CLK) open_gate = ENA | SE;

    assign GCLK = CLK & open_gate;

endmodule
