// Reset synchronizer: asserts at once, releases after two clock edges.
// test_mode holds the released state so that scan shift is never reset.
module pmi_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign reset_out_n = stage_2 | test_mode;

endmodule
