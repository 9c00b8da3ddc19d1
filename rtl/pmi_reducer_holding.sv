// One holding register per lane, drained oldest first, one entry a cycle
module pmi_reducer_holding #(
    parameter int LANES = 8,
    parameter int WIDTH = 8,
    parameter int MACRO_LSB = 0
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic [LANES-1:0]       in_valid,
    input  logic [WIDTH*LANES-1:0] in_data,
    input  logic                   blocked_valid,
    input  logic [1:0]             blocked_macro,
    output logic [LANES-1:0]       held_valid,
    output logic                   out_valid,
    output logic [WIDTH-1:0]       out_data
);

    logic [WIDTH*LANES-1:0]       held_data;
    logic [LANES-1:0]             eligible;
    logic [LANES-1:0]             request;
    logic [LANES*LANES-1:0]       older;
    logic [LANES-1:0]             grant;
    logic [WIDTH-1:0]             granted_data;

    // Oldest first
    // A lane sends its next word eight cycles after the last at the earliest,
    // and with round robin a word can wait longer than that at 9, 11 and 12
    // lanes. older[LANES i + j] (i < j) is set when entry i arrived before
    // entry j, and entries that arrive together count the lower lane as older.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            older <= '0;
        end else begin
            for (int i = 0; i < LANES; i++) begin
                for (int j = 0; j < LANES; j++) begin
                    if (j > i && in_valid[j]) begin
                        older[LANES*i + j] <= 1'b1;
                    end else if (j > i && in_valid[i]) begin
                        older[LANES*i + j] <= 1'b0;
                    end
                end
            end
        end
    end

    // An entry may not go to the SRAM that is written in the next cycle.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            eligible[lane] = !(blocked_valid && held_data[WIDTH*lane + MACRO_LSB +: 2] == blocked_macro);
        end
    end

    assign request = held_valid & eligible;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            grant[i] = request[i];
            for (int j = 0; j < LANES; j++) begin
                if (j < i && request[j] && older[LANES*j + i]) begin
                    grant[i] = 1'b0;
                end
                if (j > i && request[j] && !older[LANES*i + j]) begin
                    grant[i] = 1'b0;
                end
            end
        end
    end

    // Holding registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held_valid <= '0;
        end else begin
            held_valid <= in_valid | (held_valid & ~grant);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_hold
        always_ff @(posedge clk) begin
            if (in_valid[lane]) begin
                held_data[WIDTH*lane +: WIDTH] <= in_data[WIDTH*lane +: WIDTH];
            end
        end
    end

    // Granted entry
    always_comb begin
        granted_data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            granted_data = granted_data | (held_data[WIDTH*lane +: WIDTH] & {WIDTH{grant[lane]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= grant != '0;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= granted_data;
    end

    // A lane's next entry must find its register drained
    always @(posedge clk) begin
        if (reset_n) begin
            assert ((in_valid & held_valid & ~grant) == '0);
            assert ($onehot0(grant));
        end
    end

endmodule
