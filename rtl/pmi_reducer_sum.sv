// One 16-bit field of a subband sum: the old sum plus a 12-bit score,
// saturated at 16 bits. For the first word of a subband the old sum comes in
// as zero.
// The carries come from a Kogge-Stone prefix of generate and propagate bits,
// four levels deep, since synthesis made the plain addition a ripple of 16
// full-adder cells (about 650 ps at SS) in front of the sums SRAMs' write pins.
module pmi_reducer_sum (
    input  logic [15:0] old_sum,
    input  logic [11:0] score,
    output logic [15:0] new_sum
);

    logic [15:0] addend;
    logic [15:0] generate_0;
    logic [15:0] propagate_0;
    logic [15:0] generate_1;
    logic [15:0] propagate_1;
    logic [15:0] generate_2;
    logic [15:0] propagate_2;
    logic [15:0] generate_3;
    logic [15:0] propagate_3;
    logic [15:0] generate_4;
    logic [15:0] carry;
    logic        overflow;

    assign addend = {4'd0, score};
    assign generate_0 = old_sum & addend;
    assign propagate_0 = old_sum ^ addend;

    // Level k joins each bit with the group 2^k bits below it
    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (bit_index >= 1) begin
                generate_1[bit_index] = generate_0[bit_index] | (propagate_0[bit_index] & generate_0[bit_index - 1]);
                propagate_1[bit_index] = propagate_0[bit_index] & propagate_0[bit_index - 1];
            end else begin
                generate_1[bit_index] = generate_0[bit_index];
                propagate_1[bit_index] = propagate_0[bit_index];
            end
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (bit_index >= 2) begin
                generate_2[bit_index] = generate_1[bit_index] | (propagate_1[bit_index] & generate_1[bit_index - 2]);
                propagate_2[bit_index] = propagate_1[bit_index] & propagate_1[bit_index - 2];
            end else begin
                generate_2[bit_index] = generate_1[bit_index];
                propagate_2[bit_index] = propagate_1[bit_index];
            end
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (bit_index >= 4) begin
                generate_3[bit_index] = generate_2[bit_index] | (propagate_2[bit_index] & generate_2[bit_index - 4]);
                propagate_3[bit_index] = propagate_2[bit_index] & propagate_2[bit_index - 4];
            end else begin
                generate_3[bit_index] = generate_2[bit_index];
                propagate_3[bit_index] = propagate_2[bit_index];
            end
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (bit_index >= 8) begin
                generate_4[bit_index] = generate_3[bit_index] | (propagate_3[bit_index] & generate_3[bit_index - 8]);
            end else begin
                generate_4[bit_index] = generate_3[bit_index];
            end
        end
    end

    // generate_4[i] is the carry out of bits i to 0
    assign carry = {generate_4[14:0], 1'b0};
    assign overflow = generate_4[15];
    assign new_sum = (propagate_0 ^ carry) | {16{overflow}};

endmodule
