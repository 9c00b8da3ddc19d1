// Result buffer and report link. The framing of the bank is copied when the
// passes start, the choices and levels are kept where the passes leave them,
// and the beats are formed from these fields one at a time as the link takes
// them. The control starts no new passes while a report is still being sent.
module pmi_reducer_report (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         capture,
    input  logic [3:0]   capture_subbands,
    input  logic [14:0]  capture_mask,
    input  logic [134:0] capture_counts,
    input  logic [8:0]   capture_total,
    input  logic         send,
    input  logic         eight_port,
    input  logic         no_hypothesis,
    input  logic         rank_two,
    input  logic [7:0]   hypothesis,
    input  logic [59:0]  choices,
    input  logic [127:0] levels,
    input  logic         rpt_ready,
    output logic         rpt_valid_flop,
    output logic [63:0]  rpt_data,
    output logic [3:0]   subbands,
    output logic [14:0]  mask,
    output logic [134:0] counts,
    output logic [8:0]   total
);

    logic [7:0] sequence_number;
    logic [3:0] beat_index;
    logic       take;

    logic [3:0]  wideband_i1;
    logic [3:0]  header_i1;
    logic [3:0]  header_i2;
    logic [3:0]  header_cqi_0;
    logic [3:0]  header_cqi_1;
    logic [63:0] header;

    logic [3:0]  subband;
    logic        subband_written;
    logic        subband_reported;
    logic [3:0]  subband_choice;
    logic [3:0]  subband_cqi_0;
    logic [3:0]  subband_cqi_1;
    logic [8:0]  subband_count;
    logic [63:0] subband_beat;

    // Framing copy
    always_ff @(posedge clk) begin
        if (capture) begin
            subbands <= capture_subbands;
            mask <= capture_mask;
            counts <= capture_counts;
            total <= capture_total;
        end
    end

    // Header beat
    // The header is formed at send, while the live set of the passes is still held.
    // Rank-2 8-port hypotheses start at 272 = 17 * 16, so their i1 is bits 7:4 minus one.
    assign wideband_i1 = rank_two ? hypothesis[7:4] - 4'd1 : hypothesis[7:4];
    assign header_i1 = (eight_port && !no_hypothesis) ? wideband_i1 : '0;
    assign header_i2 = no_hypothesis ? '0 : hypothesis[3:0];
    assign header_cqi_0 = no_hypothesis ? '0 : levels[3:0];
    assign header_cqi_1 = (no_hypothesis || !rank_two) ? '0 : levels[7:4];

    assign header = {1'b1, no_hypothesis, eight_port, rank_two,
                     header_i1, header_i2, header_cqi_0, header_cqi_1,
                     subbands, mask, total, sequence_number, 8'd0};

    // Subband beat of the next beat index
    assign subband = beat_index;
    assign subband_written = mask[subband];
    assign subband_reported = subband_written && !no_hypothesis;
    assign subband_choice = subband_reported ? choices[4*subband +: 4] : '0;
    assign subband_cqi_0 = subband_reported ? levels[8*(subband + 4'd1) +: 4] : '0;
    assign subband_cqi_1 = (subband_reported && rank_two) ? levels[8*(subband + 4'd1) + 4 +: 4] : '0;
    assign subband_count = counts[9*subband +: 9];

    assign subband_beat = {1'b0, subband, subband_written, subband_choice, subband_cqi_0,
                           subband_cqi_1, subband_count, 37'd0};

    // Link
    assign take = rpt_valid_flop && rpt_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rpt_valid_flop <= 1'b0;
            beat_index <= '0;
            sequence_number <= '0;
        end else if (send) begin
            rpt_valid_flop <= 1'b1;
            beat_index <= '0;
        end else if (take) begin
            if (beat_index == subbands) begin
                rpt_valid_flop <= 1'b0;
                sequence_number <= sequence_number + 8'd1;
            end else begin
                beat_index <= beat_index + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            rpt_data <= header;
        end else if (take && beat_index != subbands) begin
            rpt_data <= subband_beat;
        end
    end

    // Checks
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(send && rpt_valid_flop));
            assert (!(capture && rpt_valid_flop));
        end
    end

endmodule
