// The SINR unit of a lane scores each hypothesis as log2(1 + SINR) per layer,
// from the power a of each column and, for rank 2, the cross determinant d of
// the two columns, with det = 1 + a11 + a22 + |d|^2 and layer scores
// log2(det) - log2(1 + a). The two columns of a pair arrive on consecutive
// cycles, so four multipliers form d over two cycles and one squarer takes both
// of its mantissas. The pipeline is 15 stages deep and never stalls.
module pmi_sinr (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              column_valid,
    input  logic signed [10:0] column_real_0,
    input  logic signed [10:0] column_imag_0,
    input  logic signed [10:0] column_real_1,
    input  logic signed [10:0] column_imag_1,
    input  logic              column_rank2,
    input  logic              column_second,
    input  logic              column_four_port,
    input  logic [2:0]        column_exponent,
    output logic              busy,
    output logic              result_valid,
    output logic [11:0]       result_score,
    output logic [10:0]       result_layer_1,
    output logic [10:0]       result_layer_2
);

    localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;

    // The amount is -10 to 44 here. A left shift saturates at 32 bits when the
    // value's length plus the amount passes 32, which a narrow shift can test.
    function automatic logic [31:0] saturating_shift(logic [23:0] value, logic signed [6:0] amount);
        logic [4:0]  length;
        logic [31:0] rest;
        logic [4:0]  position;
        rest = {8'd0, value};
        position = 5'd0;
        if (rest[31:16] != 16'd0) begin
            position[4] = 1'b1;
        end else begin
            rest = rest << 16;
        end
        if (rest[31:24] != 8'd0) begin
            position[3] = 1'b1;
        end else begin
            rest = rest << 8;
        end
        if (rest[31:28] != 4'd0) begin
            position[2] = 1'b1;
        end else begin
            rest = rest << 4;
        end
        if (rest[31:30] != 2'd0) begin
            position[1] = 1'b1;
        end else begin
            rest = rest << 2;
        end
        if (rest[31]) begin
            position[0] = 1'b1;
        end else begin
            rest = rest << 1;
        end
        length = value == 24'd0 ? 5'd0 : position + 5'd1;
        if (amount < 0) begin
            return 32'(value >> 7'(-amount));
        end
        if ($signed({3'd0, length}) + 8'(amount) > 8'sd32) begin
            return SATURATED;
        end
        return 32'(value) << amount[4:0];
    endfunction

    // Shift amounts e0 + 8 - 2s and 2 e0 + 8 - 4s
    function automatic logic signed [6:0] power_amount(logic four_port, logic rank2, logic [2:0] exponent);
        logic signed [6:0] base;
        base = four_port ? (rank2 ? 7'sd5 : 7'sd6) : (rank2 ? 7'sd6 : 7'sd7);
        return base + 7'sd8 - 7'sd2 * $signed(7'(exponent));
    endfunction

    function automatic logic signed [6:0] determinant_amount(logic four_port, logic [2:0] exponent);
        return (four_port ? 7'sd18 : 7'sd20) - 7'sd4 * $signed(7'(exponent));
    endfunction

    // Tags
    logic [15:1]      valid_pipe;
    logic [15:1]      complete_pipe;
    logic [14:1]      rank2_pipe;
    logic [10:1]      four_port_pipe;
    logic [10:1][2:0] exponent_pipe;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[14:1], column_valid};
        end
    end

    always_ff @(posedge clk) begin
        complete_pipe <= {complete_pipe[14:1], !column_rank2 || column_second};
        rank2_pipe <= {rank2_pipe[13:1], column_rank2};
        four_port_pipe <= {four_port_pipe[9:1], column_four_port};
        exponent_pipe <= {exponent_pipe[9:1], column_exponent};
    end

    assign busy = |valid_pipe;

    // Stage 1 squares and operands of d. The operands are h1[0] and h2[1] while
    // the second column of a pair is in, and -h1[1] and h2[0] one cycle later.
    logic               second_half;
    logic signed [10:0] previous_real_0;
    logic signed [10:0] previous_imag_0;
    logic signed [10:0] previous_real_1;
    logic signed [10:0] previous_imag_1;
    logic signed [11:0] negated_real_1;
    logic signed [11:0] negated_imag_1;
    logic [20:0]        square [4];
    logic [20:0]        square_1 [4];
    logic signed [11:0] left_real_1;
    logic signed [11:0] left_imag_1;
    logic signed [10:0] right_real_1;
    logic signed [10:0] right_imag_1;

    pmi_sinr_square #(.WIDTH(11)) u_square_real_0 (.value(column_real_0), .square(square[0]));
    pmi_sinr_square #(.WIDTH(11)) u_square_imag_0 (.value(column_imag_0), .square(square[1]));
    pmi_sinr_square #(.WIDTH(11)) u_square_real_1 (.value(column_real_1), .square(square[2]));
    pmi_sinr_square #(.WIDTH(11)) u_square_imag_1 (.value(column_imag_1), .square(square[3]));

    always_ff @(posedge clk) begin
        second_half <= column_rank2 && column_second;
        previous_real_0 <= column_real_0;
        previous_imag_0 <= column_imag_0;
        previous_real_1 <= column_real_1;
        previous_imag_1 <= column_imag_1;
        negated_real_1 <= -12'(previous_real_1);
        negated_imag_1 <= -12'(previous_imag_1);
        for (int k = 0; k < 4; k++) begin
            square_1[k] <= square[k];
        end
        left_real_1 <= second_half ? negated_real_1 : 12'(previous_real_0);
        left_imag_1 <= second_half ? negated_imag_1 : 12'(previous_imag_0);
        right_real_1 <= second_half ? previous_real_0 : column_real_1;
        right_imag_1 <= second_half ? previous_imag_0 : column_imag_1;
    end

    // Stage 2 antenna powers and products. Each product of d is taken in two
    // halves of its right operand (signed upper six bits, unsigned lower five),
    // which keeps the adder trees short.
    logic [21:0]        antenna_power_2 [2];
    logic signed [17:0] upper_2 [4];
    logic signed [17:0] lower_2 [4];

    always_ff @(posedge clk) begin
        antenna_power_2[0] <= 22'(square_1[0]) + 22'(square_1[1]);
        antenna_power_2[1] <= 22'(square_1[2]) + 22'(square_1[3]);
        upper_2[0] <= left_real_1 * $signed(right_real_1[10:5]);
        upper_2[1] <= left_imag_1 * $signed(right_imag_1[10:5]);
        upper_2[2] <= left_real_1 * $signed(right_imag_1[10:5]);
        upper_2[3] <= left_imag_1 * $signed(right_real_1[10:5]);
        lower_2[0] <= left_real_1 * $signed({1'b0, right_real_1[4:0]});
        lower_2[1] <= left_imag_1 * $signed({1'b0, right_imag_1[4:0]});
        lower_2[2] <= left_real_1 * $signed({1'b0, right_imag_1[4:0]});
        lower_2[3] <= left_imag_1 * $signed({1'b0, right_real_1[4:0]});
    end

    // Stage 3 column power and part of d
    logic [22:0]        power_3;
    logic signed [23:0] part_real_3;
    logic signed [23:0] part_imag_3;

    always_ff @(posedge clk) begin
        power_3 <= 23'(antenna_power_2[0]) + 23'(antenna_power_2[1]);
        part_real_3 <= (24'(upper_2[0]) <<< 5) + 24'(lower_2[0]) - (24'(upper_2[1]) <<< 5) - 24'(lower_2[1]);
        part_imag_3 <= (24'(upper_2[2]) <<< 5) + 24'(lower_2[2]) + (24'(upper_2[3]) <<< 5) + 24'(lower_2[3]);
    end

    // Stages 4 and 5 sum d over two cycles
    logic               accumulate;
    logic signed [23:0] determinant_real;
    logic signed [23:0] determinant_imag;

    assign accumulate = rank2_pipe[4] && complete_pipe[4];

    always_ff @(posedge clk) begin
        determinant_real <= (accumulate ? determinant_real : 24'sd0) + part_real_3;
        determinant_imag <= (accumulate ? determinant_imag : 24'sd0) + part_imag_3;
    end

    // Stage 6 magnitude bits of d
    logic signed [23:0] magnitude_real;
    logic signed [23:0] magnitude_imag;
    logic [22:0]        magnitude_bits_6;
    logic signed [23:0] determinant_real_6;
    logic signed [23:0] determinant_imag_6;

    assign magnitude_real = determinant_real[23] ? -determinant_real : determinant_real;
    assign magnitude_imag = determinant_imag[23] ? -determinant_imag : determinant_imag;

    always_ff @(posedge clk) begin
        magnitude_bits_6 <= magnitude_real[22:0] | magnitude_imag[22:0];
        determinant_real_6 <= determinant_real;
        determinant_imag_6 <= determinant_imag;
    end

    // Stage 7 mantissas of d. The imaginary one waits a cycle for the squarer.
    logic [3:0]         cut;
    logic signed [23:0] shifted_real;
    logic signed [23:0] shifted_imag;
    logic signed [11:0] mantissa_7;
    logic signed [11:0] mantissa_waiting;
    logic signed [6:0]  shift_7;

    always_comb begin
        cut = 4'd0;
        for (int b = 11; b < 23; b++) begin
            if (magnitude_bits_6[b]) begin
                cut = 4'(b - 10);
            end
        end
    end

    assign shifted_real = determinant_real_6 >>> cut;
    assign shifted_imag = determinant_imag_6 >>> cut;

    always_ff @(posedge clk) begin
        mantissa_7 <= rank2_pipe[7] && complete_pipe[7] ? mantissa_waiting : shifted_real[11:0];
        mantissa_waiting <= shifted_imag[11:0];
        shift_7 <= 7'sd2 * $signed({3'd0, cut}) + determinant_amount(four_port_pipe[6], exponent_pipe[6]);
    end

    // Stages 8 to 10 mantissa squares and their sum
    logic [22:0]       mantissa_square;
    logic [22:0]       mantissa_square_8;
    logic [22:0]       mantissa_square_previous;
    logic signed [6:0] shift_8;
    logic signed [6:0] shift_9;
    logic [23:0]       mantissa_power_10;
    logic signed [6:0] shift_10;

    pmi_sinr_square #(.WIDTH(12)) u_square_mantissa (.value(mantissa_7), .square(mantissa_square));

    always_ff @(posedge clk) begin
        mantissa_square_8 <= mantissa_square;
        mantissa_square_previous <= mantissa_square_8;
        mantissa_power_10 <= 24'(mantissa_square_8) + 24'(mantissa_square_previous);
        shift_8 <= shift_7;
        shift_9 <= shift_8;
        shift_10 <= shift_9;
    end

    // Power waits for d
    logic [10:4][22:0] power_pipe;

    always_ff @(posedge clk) begin
        power_pipe <= {power_pipe[9:4], power_3};
    end

    // Stage 11 scaling to SNR units
    logic [31:0] power_11;
    logic [31:0] determinant_11;

    always_ff @(posedge clk) begin
        power_11 <= saturating_shift(24'(power_pipe[10]), power_amount(four_port_pipe[10], rank2_pipe[10], exponent_pipe[10]));
        determinant_11 <= saturating_shift(mantissa_power_10, shift_10);
    end

    // Stage 12 forms 1 + a and det in units of 1/256. The first column's 1 + a
    // is still in its register, so det = (1 + a11) + a22 + |d|^2 adds three terms.
    // All terms are non-negative, so both sums saturate at 32 bits only where
    // the logarithms take them.
    logic [32:0] power_12;
    logic [33:0] determinant_12;
    logic [31:0] power_saturated;
    logic [31:0] determinant_saturated;

    always_ff @(posedge clk) begin
        power_12 <= 33'(power_11) + 33'd256;
        determinant_12 <= 34'(power_12) + 34'(power_11) + 34'(determinant_11);
    end

    assign power_saturated = power_12[32] ? SATURATED : power_12[31:0];
    assign determinant_saturated = determinant_12[33:32] != 2'd0 ? SATURATED : determinant_12[31:0];

    // Stages 13 and 14 logarithms
    logic [11:0] log_determinant_14;
    logic [11:0] log_power_14;
    logic [11:0] log_power_previous;

    pmi_sinr_log2 u_log_determinant (
        .clk       (clk),
        .value     (determinant_saturated),
        .log_value (log_determinant_14)
    );

    pmi_sinr_log2 u_log_power (
        .clk       (clk),
        .value     (power_saturated),
        .log_value (log_power_14)
    );

    always_ff @(posedge clk) begin
        log_power_previous <= log_power_14;
    end

    // Stage 15 layer scores
    logic [11:0] layer_1;
    logic [11:0] layer_2;

    always_comb begin
        if (rank2_pipe[14]) begin
            layer_1 = log_determinant_14 - log_power_14;
            layer_2 = log_determinant_14 - log_power_previous;
        end else begin
            layer_1 = log_power_14 - 12'd512;
            layer_2 = 12'd0;
        end
    end

    always_ff @(posedge clk) begin
        result_score <= layer_1 + layer_2;
        result_layer_1 <= layer_1[10:0];
        result_layer_2 <= layer_2[10:0];
    end

    assign result_valid = valid_pipe[15] && complete_pipe[15];

endmodule
