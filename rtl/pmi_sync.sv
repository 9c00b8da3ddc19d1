// Two-flop synchronizer for one level signal
module pmi_sync (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk) begin
        stage_1 <= data_in;
        stage_2 <= stage_1;
    end

    assign data_out = stage_2;

endmodule
