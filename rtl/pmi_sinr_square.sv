// Square of a signed value, summed from the partial products of its magnitude
// with each cross product taken once, which halves a general multiplier
module pmi_sinr_square #(
    parameter int WIDTH = 10
) (
    input  logic signed [WIDTH-1:0] value,
    output logic [2*WIDTH-2:0]      square
);

    localparam int SQUARE_WIDTH = 2 * WIDTH - 1;

    logic [WIDTH-1:0] magnitude;

    assign magnitude = value[WIDTH-1] ? WIDTH'(-value) : WIDTH'(value);

    always_comb begin
        square = '0;
        for (int i = 0; i < WIDTH; i++) begin
            square = square + (SQUARE_WIDTH'(magnitude[i]) << (2 * i));
            for (int j = 0; j < WIDTH; j++) begin
                if (j > i) begin
                    square = square + (SQUARE_WIDTH'(magnitude[i] & magnitude[j]) << (i + j + 1));
                end
            end
        end
    end

endmodule
