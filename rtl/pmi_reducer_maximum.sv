// Largest allowed value of eight, ties to the lowest index, one compare level a stage
module pmi_reducer_maximum #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 in_valid,
    input  logic [159:0]         in_values,
    input  logic [7:0]           in_allowed,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic                 out_found,
    output logic [19:0]          out_value,
    output logic [2:0]           out_index,
    output logic [TAG_WIDTH-1:0] out_tag
);

    logic [3:0]           take_1;
    logic [1:0]           take_2;
    logic                 take_3;

    logic                 level_1_valid;
    logic [3:0]           level_1_found;
    logic [79:0]          level_1_value;
    logic [3:0]           level_1_index;
    logic [TAG_WIDTH-1:0] level_1_tag;

    logic                 level_2_valid;
    logic [1:0]           level_2_found;
    logic [39:0]          level_2_value;
    logic [3:0]           level_2_index;
    logic [TAG_WIDTH-1:0] level_2_tag;

    // The right entry of a pair wins only when strictly larger, so a tie stays
    // with the lower index.
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            take_1[pair] = in_allowed[2*pair + 1]
                && (!in_allowed[2*pair] || in_values[40*pair + 20 +: 20] > in_values[40*pair +: 20]);
        end
        for (int pair = 0; pair < 2; pair++) begin
            take_2[pair] = level_1_found[2*pair + 1]
                && (!level_1_found[2*pair] || level_1_value[40*pair + 20 +: 20] > level_1_value[40*pair +: 20]);
        end
        take_3 = level_2_found[1] && (!level_2_found[0] || level_2_value[39:20] > level_2_value[19:0]);
    end

    // Level 1
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            level_1_found[pair] <= in_allowed[2*pair] || in_allowed[2*pair + 1];
            level_1_value[20*pair +: 20] <= take_1[pair] ? in_values[40*pair + 20 +: 20] : in_values[40*pair +: 20];
            level_1_index[pair] <= take_1[pair];
        end
        level_1_tag <= in_tag;
    end

    // Level 2
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 2; pair++) begin
            level_2_found[pair] <= level_1_found[2*pair] || level_1_found[2*pair + 1];
            level_2_value[20*pair +: 20] <= take_2[pair] ? level_1_value[40*pair + 20 +: 20] : level_1_value[40*pair +: 20];
            level_2_index[2*pair +: 2] <= take_2[pair] ? {1'b1, level_1_index[2*pair + 1]} : {1'b0, level_1_index[2*pair]};
        end
        level_2_tag <= level_1_tag;
    end

    // Level 3
    always_ff @(posedge clk) begin
        out_found <= level_2_found[0] || level_2_found[1];
        out_value <= take_3 ? level_2_value[39:20] : level_2_value[19:0];
        out_index <= take_3 ? {1'b1, level_2_index[3:2]} : {1'b0, level_2_index[1:0]};
        out_tag <= level_2_tag;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            level_1_valid <= 1'b0;
            level_2_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            level_1_valid <= in_valid;
            level_2_valid <= level_1_valid;
            out_valid <= level_2_valid;
        end
    end

endmodule
