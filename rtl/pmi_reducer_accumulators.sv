// Thirty-two 20-bit accumulators shared by the wideband, subband and CQI passes
module pmi_reducer_accumulators (
    input  logic         clk,
    input  logic         clear,
    input  logic         restart,
    input  logic [511:0] pass_data,
    input  logic [15:0]  cqi_select,
    input  logic [21:0]  cqi_scores,
    output logic [639:0] totals
);

    logic [639:0] total;
    logic [639:0] base;
    logic [511:0] addend;

    // Pass data is zero outside a read of a written subband, and a CQI result
    // adds its two layer scores to the pair of accumulators of its slot. An
    // accumulator with nothing to add adds 0, which saves the load enables.
    always_comb begin
        for (int index = 0; index < 32; index++) begin
            base[20*index +: 20] = (clear || restart) ? 20'd0 : total[20*index +: 20];
            addend[16*index +: 16] = pass_data[16*index +: 16];
            if (cqi_select[index / 2]) begin
                addend[16*index +: 16] = pass_data[16*index +: 16] | {5'd0, cqi_scores[11*(index % 2) +: 11]};
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 32; index++) begin
            total[20*index +: 20] <= base[20*index +: 20] + {4'd0, addend[16*index +: 16]};
        end
    end

    assign totals = total;

endmodule
