// The column former makes one effective channel column, two complex 11-bit values, a cycle.
// An 8-port column adds the two polarization beams of its window slot with the
// co-phase j^q. A 4-port column adds the four ports of each antenna, turned by
// multiples of 45 degrees, where the odd multiples take the precomputed rot45 values.
// It takes two stages: the first picks and turns the terms and adds them in two
// halves, the second adds the halves and rounds. Every input is read in the first.
module pmi_lane_column (
    input  logic               clk,
    input  logic               four_port,
    input  logic [1:0]         cophase,
    input  logic [8:0]         phases,
    input  logic [25:0]        beam_a_0,
    input  logic [25:0]        beam_b_0,
    input  logic [25:0]        beam_a_1,
    input  logic [25:0]        beam_b_1,
    input  logic [95:0]        channel_0,
    input  logic [95:0]        channel_1,
    input  logic [77:0]        turned_0,
    input  logic [77:0]        turned_1,
    output logic signed [10:0] column_real_0,
    output logic signed [10:0] column_imag_0,
    output logic signed [10:0] column_real_1,
    output logic signed [10:0] column_imag_1
);

    // Multiplication by j^q picks a part and a sign. The adders take the sign as
    // an inverted operand plus a carry, so no term gets its own negation.
    function automatic logic signed [13:0] turn_real(logic signed [12:0] value_real, logic signed [12:0] value_imag, logic [1:0] q);
        logic signed [13:0] picked;
        picked = q[0] ? 14'(value_imag) : 14'(value_real);
        return (q[1] ^ q[0]) ? ~picked : picked;
    endfunction

    function automatic logic signed [13:0] turn_imag(logic signed [12:0] value_real, logic signed [12:0] value_imag, logic [1:0] q);
        logic signed [13:0] picked;
        picked = q[0] ? 14'(value_real) : 14'(value_imag);
        return q[1] ? ~picked : picked;
    endfunction

    // 8-port columns (A + j^q B + 4) >> 3
    logic signed [13:0] beam_sum_real_0;
    logic signed [13:0] beam_sum_imag_0;
    logic signed [13:0] beam_sum_real_1;
    logic signed [13:0] beam_sum_imag_1;
    logic signed [13:0] beam_carry_real;
    logic signed [13:0] beam_carry_imag;

    assign beam_carry_real = 14'sd4 + 14'(cophase[1] ^ cophase[0]);
    assign beam_carry_imag = 14'sd4 + 14'(cophase[1]);
    assign beam_sum_real_0 = 14'($signed(beam_a_0[12:0])) + turn_real(beam_b_0[12:0], beam_b_0[25:13], cophase) + beam_carry_real;
    assign beam_sum_imag_0 = 14'($signed(beam_a_0[25:13])) + turn_imag(beam_b_0[12:0], beam_b_0[25:13], cophase) + beam_carry_imag;
    assign beam_sum_real_1 = 14'($signed(beam_a_1[12:0])) + turn_real(beam_b_1[12:0], beam_b_1[25:13], cophase) + beam_carry_real;
    assign beam_sum_imag_1 = 14'($signed(beam_a_1[25:13])) + turn_imag(beam_b_1[12:0], beam_b_1[25:13], cophase) + beam_carry_imag;

    // 4-port terms of each antenna
    logic signed [13:0] term_real [2][3];
    logic signed [13:0] term_imag [2][3];
    logic [95:0]        channel [2];
    logic [77:0]        turned [2];
    logic signed [14:0] port_carry_real;
    logic signed [14:0] port_carry_imag;

    assign channel[0] = channel_0;
    assign channel[1] = channel_1;
    assign turned[0] = turned_0;
    assign turned[1] = turned_1;

    always_comb begin
        port_carry_real = 15'sd8;
        port_carry_imag = 15'sd8;
        for (int p = 1; p < 4; p++) begin
            port_carry_real = port_carry_real + 15'(phases[3 * p - 1] ^ phases[3 * p - 2]);
            port_carry_imag = port_carry_imag + 15'(phases[3 * p - 1]);
        end
    end

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int p = 1; p < 4; p++) begin
                logic [2:0]         phase;
                logic signed [12:0] source_real;
                logic signed [12:0] source_imag;
                phase = phases[3 * p - 3 +: 3];
                if (phase[0]) begin
                    source_real = turned[r][26 * p - 26 +: 13];
                    source_imag = turned[r][26 * p - 13 +: 13];
                end else begin
                    source_real = 13'($signed(channel[r][24 * p +: 12]));
                    source_imag = 13'($signed(channel[r][24 * p + 12 +: 12]));
                end
                term_real[r][p - 1] = turn_real(source_real, source_imag, phase[2:1]);
                term_imag[r][p - 1] = turn_imag(source_real, source_imag, phase[2:1]);
            end
        end
    end

    // Halves of each sum. An 8-port sum goes in doubled with a zero partner,
    // so the second stage rounds both kinds at bit 4.
    logic signed [14:0] half_real [2][2];
    logic signed [14:0] half_imag [2][2];

    always_ff @(posedge clk) begin
        if (four_port) begin
            for (int r = 0; r < 2; r++) begin
                half_real[r][0] <= 15'($signed(channel[r][11:0])) + 15'(term_real[r][0]);
                half_imag[r][0] <= 15'($signed(channel[r][23:12])) + 15'(term_imag[r][0]);
                half_real[r][1] <= 15'(term_real[r][1]) + 15'(term_real[r][2]) + port_carry_real;
                half_imag[r][1] <= 15'(term_imag[r][1]) + 15'(term_imag[r][2]) + port_carry_imag;
            end
        end else begin
            half_real[0][0] <= {beam_sum_real_0, 1'b0};
            half_imag[0][0] <= {beam_sum_imag_0, 1'b0};
            half_real[1][0] <= {beam_sum_real_1, 1'b0};
            half_imag[1][0] <= {beam_sum_imag_1, 1'b0};
            for (int r = 0; r < 2; r++) begin
                half_real[r][1] <= 15'sd0;
                half_imag[r][1] <= 15'sd0;
            end
        end
    end

    // Sums (sum + 8) >> 4
    logic signed [14:0] sum_real [2];
    logic signed [14:0] sum_imag [2];

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            sum_real[r] = half_real[r][0] + half_real[r][1];
            sum_imag[r] = half_imag[r][0] + half_imag[r][1];
        end
    end

    always_ff @(posedge clk) begin
        column_real_0 <= sum_real[0][14:4];
        column_imag_0 <= sum_imag[0][14:4];
        column_real_1 <= sum_real[1][14:4];
        column_imag_1 <= sum_imag[1][14:4];
    end

endmodule
