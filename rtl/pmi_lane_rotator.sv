// Rotation by the fine part of angle * 11.25 degrees with Q1.7 constants, in
// three stages. Three products give the exact sums re c - im s, as
// c (re + im) - im (c + s), and re s + im c, as c (re + im) + re (s - c).
// The quadrant goes out untouched, because the caller applies it after rounding.
module pmi_lane_rotator (
    input  logic               clk,
    input  logic signed [11:0] element_real,
    input  logic signed [11:0] element_imag,
    input  logic [4:0]         angle,
    output logic signed [12:0] rotated_real,
    output logic signed [12:0] rotated_imag,
    output logic [1:0]         rotated_quadrant
);

    // Constants c = round(128 cos(f pi / 16)) and s = round(128 sin(f pi / 16))
    function automatic logic signed [8:0] cosine(logic [2:0] fine);
        case (fine)
            3'd0: return 9'sd128;
            3'd1: return 9'sd126;
            3'd2: return 9'sd118;
            3'd3: return 9'sd106;
            3'd4: return 9'sd91;
            3'd5: return 9'sd71;
            3'd6: return 9'sd49;
            default: return 9'sd25;
        endcase
    endfunction

    function automatic logic signed [8:0] cosine_plus_sine(logic [2:0] fine);
        case (fine)
            3'd0: return 9'sd128;
            3'd1: return 9'sd151;
            3'd2: return 9'sd167;
            3'd3: return 9'sd177;
            3'd4: return 9'sd182;
            3'd5: return 9'sd177;
            3'd6: return 9'sd167;
            default: return 9'sd151;
        endcase
    endfunction

    function automatic logic signed [8:0] sine_minus_cosine(logic [2:0] fine);
        case (fine)
            3'd0: return -9'sd128;
            3'd1: return -9'sd101;
            3'd2: return -9'sd69;
            3'd3: return -9'sd35;
            3'd4: return 9'sd0;
            3'd5: return 9'sd35;
            3'd6: return 9'sd69;
            default: return 9'sd101;
        endcase
    endfunction

    // Operands
    logic signed [11:0] real_1;
    logic signed [11:0] imag_1;
    logic signed [12:0] sum_1;
    logic signed [8:0]  cosine_1;
    logic signed [8:0]  total_1;
    logic signed [8:0]  difference_1;
    logic [1:0]         quadrant_1;

    always_ff @(posedge clk) begin
        real_1 <= element_real;
        imag_1 <= element_imag;
        sum_1 <= 13'(element_real) + 13'(element_imag);
        cosine_1 <= cosine(angle[2:0]);
        total_1 <= cosine_plus_sine(angle[2:0]);
        difference_1 <= sine_minus_cosine(angle[2:0]);
        quadrant_1 <= angle[4:3];
    end

    // Products
    logic signed [21:0] common_2;
    logic signed [21:0] imag_total_2;
    logic signed [21:0] real_difference_2;
    logic [1:0]         quadrant_2;

    always_ff @(posedge clk) begin
        common_2 <= sum_1 * cosine_1;
        imag_total_2 <= imag_1 * total_1;
        real_difference_2 <= real_1 * difference_1;
        quadrant_2 <= quadrant_1;
    end

    // Rounded sums
    logic signed [21:0] sum_real;
    logic signed [21:0] sum_imag;

    assign sum_real = common_2 - imag_total_2 + 22'sd64;
    assign sum_imag = common_2 + real_difference_2 + 22'sd64;

    always_ff @(posedge clk) begin
        rotated_real <= sum_real[19:7];
        rotated_imag <= sum_imag[19:7];
        rotated_quadrant <= quadrant_2;
    end

endmodule
