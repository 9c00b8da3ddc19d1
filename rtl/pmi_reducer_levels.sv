// CQI levels. For every slot (the wideband one, then each subband) and layer
// the level is the highest k with total >= threshold k * count, or 0 when none
// holds or the count is 0. One threshold of one slot is tried a cycle for both
// layers, through a select, a multiply and a compare stage.
module pmi_reducer_levels (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         start,
    input  logic [3:0]   subbands,
    input  logic [8:0]   total_count,
    input  logic [134:0] subband_counts,
    input  logic [179:0] thresholds,
    input  logic [159:0] group_totals,
    output logic [1:0]   group,
    output logic         done,
    output logic [127:0] levels
);

    logic       active;
    logic [3:0] slot;
    logic [3:0] step;
    logic       last_try;

    logic [8:0]  selected_count;
    logic [11:0] selected_threshold;

    logic        select_valid;
    logic        select_last;
    logic [3:0]  select_slot;
    logic [3:0]  select_step;
    logic [8:0]  select_count;
    logic [11:0] select_threshold;
    logic [39:0] select_totals;

    logic        product_valid;
    logic        product_last;
    logic [3:0]  product_slot;
    logic [3:0]  product_step;
    logic        product_zero;
    logic [20:0] product;
    logic [39:0] product_totals;

    logic [1:0] reached;

    // Sequencer
    assign last_try = slot == subbands && step == 4'd15;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            slot <= '0;
            step <= 4'd1;
        end else if (start) begin
            active <= 1'b1;
            slot <= '0;
            step <= 4'd1;
        end else if (active) begin
            if (last_try) begin
                active <= 1'b0;
            end
            if (step == 4'd15) begin
                step <= 4'd1;
                slot <= slot + 4'd1;
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    // Select
    // The control's group select brings the slot's eight accumulators.
    assign group = slot[3:2];

    always_comb begin
        selected_count = total_count;
        if (slot != '0) begin
            selected_count = subband_counts[9*(slot - 4'd1) +: 9];
        end
        selected_threshold = thresholds[12*(step - 4'd1) +: 12];
    end

    always_ff @(posedge clk) begin
        select_slot <= slot;
        select_step <= step;
        select_count <= selected_count;
        select_threshold <= selected_threshold;
        select_totals <= group_totals[40*slot[1:0] +: 40];
    end

    // Multiply
    always_ff @(posedge clk) begin
        product_slot <= select_slot;
        product_step <= select_step;
        product_zero <= select_count == '0;
        product <= select_threshold * select_count;
        product_totals <= select_totals;
    end

    // Compare
    always_comb begin
        for (int layer = 0; layer < 2; layer++) begin
            reached[layer] = !product_zero && 21'(product_totals[20*layer +: 20]) >= product;
        end
    end

    // Each slot compares its own index, so that no part-select has a variable base
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            for (int layer = 0; layer < 2; layer++) begin
                if (product_valid && product_slot == 4'(slot)) begin
                    if (reached[layer]) begin
                        levels[8*slot + 4*layer +: 4] <= product_step;
                    end else if (product_step == 4'd1) begin
                        levels[8*slot + 4*layer +: 4] <= 4'd0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
            select_last <= 1'b0;
            product_valid <= 1'b0;
            product_last <= 1'b0;
            done <= 1'b0;
        end else begin
            select_valid <= active;
            select_last <= active && last_try;
            product_valid <= select_valid;
            product_last <= select_last;
            done <= product_last;
        end
    end

endmodule
