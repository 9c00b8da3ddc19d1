// Top level whose ready flop has no reset, so ce_ready stays X until the first beat
module luffing_pmi #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ctrl_clk,
    input  logic         ctrl_rst_n,
    input  logic         ce_valid,
    input  logic [407:0] ce_data,
    output logic         ce_ready,
    output logic         rpt_valid,
    output logic [63:0]  rpt_data,
    input  logic         rpt_ready,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    always_ff @(posedge clk)
        if (ce_valid) ce_ready <= 1'b1;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
        if (!ctrl_rst_n) reg_ack <= 1'b0;
        else reg_ack <= reg_req;

    assign rpt_valid = 1'b0;
    assign rpt_data = '0;
    assign reg_rdata = '0;
    assign scan_out = '0;

endmodule
