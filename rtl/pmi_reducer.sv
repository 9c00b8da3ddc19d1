// Reducer. Lane words are held per lane and drained one a cycle into a
// read-modify-write loop over the four sums SRAMs (read in cycle t, write in
// t + 2) that keeps the 16-bit saturating subband sums. At the end of a report
// the control runs the wideband, subband and CQI passes, the levels unit forms
// the CQI levels, and the report unit sends the beats.
module pmi_reducer #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic [LANES-1:0]    lane_word_valid,
    input  logic [7*LANES-1:0]  lane_word_group,
    input  logic [96*LANES-1:0] lane_word_scores,
    input  logic [4*LANES-1:0]  lane_word_subband,
    input  logic [LANES-1:0]    lane_word_first,
    input  logic [LANES-1:0]    lane_cqi_valid,
    input  logic [22*LANES-1:0] lane_cqi_scores,
    input  logic [4*LANES-1:0]  lane_cqi_subband,
    input  logic [LANES-1:0]    lane_cqi_role,
    input  logic [LANES-1:0]    lane_idle,
    input  logic                report_start,
    input  logic                report_bank,
    input  logic                search_done,
    input  logic                cqi_done,
    input  logic [8:0]          bank_count_a,
    input  logic [8:0]          bank_count_b,
    input  logic [3:0]          bank_subbands_a,
    input  logic [3:0]          bank_subbands_b,
    input  logic [14:0]         bank_mask_a,
    input  logic [14:0]         bank_mask_b,
    input  logic [134:0]        bank_subband_counts_a,
    input  logic [134:0]        bank_subband_counts_b,
    input  logic                cfg_eight_port,
    input  logic [543:0]        cfg_restriction,
    input  logic [179:0]        cfg_thresholds,
    input  logic                rpt_ready,
    output logic                rpt_valid_flop,
    output logic [63:0]         rpt_data,
    output logic                cqi_request,
    output logic [9:0]          cqi_wideband_hypothesis,
    output logic [59:0]         cqi_subband_choice,
    output logic                cqi_choice_valid,
    output logic [1:0]          bank_release,
    output logic                passes_active,
    output logic                report_busy
);

    localparam int WORD_WIDTH = 107;
    localparam int RESULT_WIDTH = 26;

    logic [WORD_WIDTH*LANES-1:0] word_entry;
    logic [LANES-1:0]            word_held;

    logic        issue_valid;
    logic        issue_first;
    logic [1:0]  issue_macro;
    logic [7:0]  issue_address;
    logic [95:0] issue_scores;

    logic [134:0] bank_counts;
    logic [3:0]   subband_over;
    logic [2:0]   score_shift;

    logic        second_valid;
    logic        second_first;
    logic [1:0]  second_macro;
    logic [7:0]  second_address;
    logic [95:0] second_scores;

    logic         write_valid;
    logic [1:0]   write_macro;
    logic [7:0]   write_address;
    logic [383:0] write_scores;
    logic [511:0] write_old;
    logic [511:0] write_data;

    logic [3:0]   sram_read;
    logic [3:0]   sram_write;
    logic [3:0]   sram_enable;
    logic [31:0]  sram_address;
    logic [511:0] sram_read_data;
    logic [511:0] pass_data;

    logic [RESULT_WIDTH*LANES-1:0] result_entry;
    logic [LANES-1:0]              result_held;
    logic                          result_valid;
    logic [RESULT_WIDTH-1:0]       result;
    logic                          slot_valid;
    logic [15:0]                   slot_select;
    logic [21:0]                   slot_scores;

    logic         words_empty;
    logic         cqi_empty;

    logic         capture;
    logic         pass_read;
    logic [7:0]   pass_address;
    logic         pass_data_valid;
    logic         acc_clear;
    logic         acc_restart;
    logic [639:0] totals;
    logic [159:0] group_totals;
    logic [1:0]   levels_group;
    logic         levels_start;
    logic         levels_done;
    logic [127:0] levels;
    logic         send;
    logic         no_hypothesis;
    logic         rank_two;
    logic [3:0]   subbands;
    logic [14:0]  mask;
    logic [134:0] counts;
    logic [8:0]   total;

    // Lane words
    // Group g of subband s sits in SRAM g mod 4 at address 17 s + g / 4.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_word
        logic [6:0] group;
        logic [3:0] subband;
        assign group = lane_word_group[7*lane +: 7];
        assign subband = lane_word_subband[4*lane +: 4];
        assign word_entry[WORD_WIDTH*lane +: WORD_WIDTH] = {
            lane_word_first[lane],
            group[1:0],
            {subband, 4'd0} + {4'd0, subband} + {3'd0, group[6:2]},
            lane_word_scores[96*lane +: 96]
        };
    end

    // A word may not issue to the SRAM that the word issued two cycles before
    // writes in the same cycle. That word is in the second stage now.
    pmi_reducer_holding #(
        .LANES     (LANES),
        .WIDTH     (WORD_WIDTH),
        .MACRO_LSB (104)
    ) u_words (
        .clk           (clk),
        .reset_n       (reset_n),
        .in_valid      (lane_word_valid),
        .in_data       (word_entry),
        .blocked_valid (second_valid),
        .blocked_macro (second_macro),
        .held_valid    (word_held),
        .out_valid     (issue_valid),
        .out_data      ({issue_first, issue_macro, issue_address, issue_scores})
    );

    // Score shift
    // Scores enter the sums shifted right by the least n with every subband
    // count at most 21 * 2^n, so that the fullest subband cannot saturate. The
    // bank is full when its search starts, so the counts are final then.
    assign bank_counts = report_bank ? bank_subband_counts_b : bank_subband_counts_a;

    always_comb begin
        subband_over = '0;
        for (int subband = 0; subband < 15; subband++) begin
            for (int step = 0; step < 4; step++) begin
                if (bank_counts[9*subband +: 9] > 9'(21 << step)) begin
                    subband_over[step] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            score_shift <= '0;
        end else if (report_start) begin
            score_shift <= 3'(subband_over[0]) + 3'(subband_over[1]) + 3'(subband_over[2]) + 3'(subband_over[3]);
        end
    end

    // Read-modify-write stages
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            second_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            second_valid <= issue_valid;
            write_valid <= second_valid;
        end
    end

    always_ff @(posedge clk) begin
        second_first <= issue_first;
        second_macro <= issue_macro;
        second_address <= issue_address;
        for (int field = 0; field < 8; field++) begin
            second_scores[12*field +: 12] <= issue_scores[12*field +: 12] >> score_shift;
        end
        write_macro <= second_macro;
        write_address <= second_address;
        // Each SRAM's copy of the word is zero unless the word is for it, so
        // that synthesis keeps the four copies apart. The first word of a
        // subband in a report replaces the old sums, so the old sums are
        // taken as zero as they are registered; the read data leaves time
        // for that gate, and the adder after the register has no select
        // with a fanout of 128 in front of it.
        for (int macro = 0; macro < 4; macro++) begin
            write_scores[96*macro +: 96] <= (second_macro == 2'(macro)) ? second_scores : 96'd0;
            write_old[128*macro +: 128] <= second_first ? 128'd0 : sram_read_data[128*macro +: 128];
        end
    end

    // New sums
    // Each SRAM's read data is registered straight from its output, and the
    // addition and saturation for that SRAM lie between its register and its
    // write pins, next to it. The read data arrives late in its cycle, since
    // the SRAM's clock-to-output is long, and one shared adder in front of all
    // four SRAMs, which stand 270 um apart, missed setup at the write pins.
    // Only the SRAM that the word read is written, so its own copy is the one
    // that counts.
    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro_sum
        for (genvar field = 0; field < 8; field++) begin : gen_field_sum
            pmi_reducer_sum u_sum (
                .old_sum (write_old[128*macro + 16*field +: 16]),
                .score   (write_scores[96*macro + 12*field +: 12]),
                .new_sum (write_data[128*macro + 16*field +: 16])
            );
        end
    end

    // Sums SRAMs
    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            sram_write[macro] = write_valid && write_macro == 2'(macro);
            sram_read[macro] = pass_read || (issue_valid && issue_macro == 2'(macro));
            sram_enable[macro] = sram_read[macro] || sram_write[macro];
            if (sram_write[macro]) begin
                sram_address[8*macro +: 8] = write_address;
            end else if (pass_read) begin
                sram_address[8*macro +: 8] = pass_address;
            end else begin
                sram_address[8*macro +: 8] = issue_address;
            end
        end
    end

    pmi_sram_256x128 u_sums_0 (
        .clk          (clk),
        .chip_enable  (sram_enable[0]),
        .write_enable (sram_write[0]),
        .address      (sram_address[7:0]),
        .write_data   (write_data[127:0]),
        .read_data    (sram_read_data[127:0])
    );

    pmi_sram_256x128 u_sums_1 (
        .clk          (clk),
        .chip_enable  (sram_enable[1]),
        .write_enable (sram_write[1]),
        .address      (sram_address[15:8]),
        .write_data   (write_data[255:128]),
        .read_data    (sram_read_data[255:128])
    );

    pmi_sram_256x128 u_sums_2 (
        .clk          (clk),
        .chip_enable  (sram_enable[2]),
        .write_enable (sram_write[2]),
        .address      (sram_address[23:16]),
        .write_data   (write_data[383:256]),
        .read_data    (sram_read_data[383:256])
    );

    pmi_sram_256x128 u_sums_3 (
        .clk          (clk),
        .chip_enable  (sram_enable[3]),
        .write_enable (sram_write[3]),
        .address      (sram_address[31:24]),
        .write_data   (write_data[511:384]),
        .read_data    (sram_read_data[511:384])
    );

    // Pass read data
    // These registers are zero except after a pass read of a written
    // subband, so the accumulators add them as they are.
    always_ff @(posedge clk) begin
        pass_data <= pass_data_valid ? sram_read_data : '0;
    end

    // CQI results
    // Slot 0 takes the wideband hypothesis, slot s + 1 the subband s one.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_result
        logic [3:0] subband;
        assign subband = lane_cqi_subband[4*lane +: 4];
        assign result_entry[RESULT_WIDTH*lane +: RESULT_WIDTH] = {
            lane_cqi_role[lane] ? subband + 4'd1 : 4'd0,
            lane_cqi_scores[22*lane +: 22]
        };
    end

    pmi_reducer_holding #(
        .LANES (LANES),
        .WIDTH (RESULT_WIDTH)
    ) u_results (
        .clk           (clk),
        .reset_n       (reset_n),
        .in_valid      (lane_cqi_valid),
        .in_data       (result_entry),
        .blocked_valid (1'b0),
        .blocked_macro (2'd0),
        .held_valid    (result_held),
        .out_valid     (result_valid),
        .out_data      (result)
    );

    // The slot is decoded in a stage of its own, ahead of the accumulators' adders.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            slot_select[slot] <= result_valid && result[25:22] == 4'(slot);
        end
        slot_scores <= result[21:0];
    end

    // Accumulators
    pmi_reducer_accumulators u_accumulators (
        .clk          (clk),
        .clear        (acc_clear),
        .restart      (acc_restart),
        .pass_data    (pass_data),
        .cqi_select   (slot_select),
        .cqi_scores   (slot_scores),
        .totals       (totals)
    );

    // Control
    assign words_empty = lane_word_valid == '0 && word_held == '0 && !issue_valid && !second_valid && !write_valid;
    assign cqi_empty = lane_cqi_valid == '0 && result_held == '0 && !result_valid && !slot_valid;

    pmi_reducer_control u_control (
        .clk              (clk),
        .reset_n          (reset_n),
        .report_start     (report_start),
        .report_bank      (report_bank),
        .search_done      (search_done),
        .cqi_done         (cqi_done),
        .lanes_idle       (&lane_idle),
        .words_empty      (words_empty),
        .cqi_empty        (cqi_empty),
        .link_busy        (rpt_valid_flop),
        .subbands         (subbands),
        .mask             (mask),
        .total            (total),
        .cfg_eight_port   (cfg_eight_port),
        .cfg_restriction  (cfg_restriction),
        .totals           (totals),
        .levels_group     (levels_group),
        .levels_done      (levels_done),
        .capture          (capture),
        .pass_read        (pass_read),
        .pass_address     (pass_address),
        .pass_data_valid  (pass_data_valid),
        .acc_clear        (acc_clear),
        .acc_restart      (acc_restart),
        .group_totals     (group_totals),
        .levels_start     (levels_start),
        .send             (send),
        .no_hypothesis    (no_hypothesis),
        .rank_two         (rank_two),
        .hypothesis       (cqi_wideband_hypothesis),
        .choices          (cqi_subband_choice),
        .cqi_request      (cqi_request),
        .cqi_choice_valid (cqi_choice_valid),
        .bank_release     (bank_release),
        .passes_active    (passes_active),
        .report_busy      (report_busy)
    );

    // CQI levels
    pmi_reducer_levels u_levels (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (levels_start),
        .subbands       (subbands),
        .total_count    (total),
        .subband_counts (counts),
        .thresholds     (cfg_thresholds),
        .group_totals   (group_totals),
        .group          (levels_group),
        .done           (levels_done),
        .levels         (levels)
    );

    // Result buffer and report link
    pmi_reducer_report u_report (
        .clk              (clk),
        .reset_n          (reset_n),
        .capture          (capture),
        .capture_subbands (report_bank ? bank_subbands_b : bank_subbands_a),
        .capture_mask     (report_bank ? bank_mask_b : bank_mask_a),
        .capture_counts   (report_bank ? bank_subband_counts_b : bank_subband_counts_a),
        .capture_total    (report_bank ? bank_count_b : bank_count_a),
        .send             (send),
        .eight_port       (cfg_eight_port),
        .no_hypothesis    (no_hypothesis),
        .rank_two         (rank_two),
        .hypothesis       (cqi_wideband_hypothesis[7:0]),
        .choices          (cqi_subband_choice),
        .levels           (levels),
        .rpt_ready        (rpt_ready),
        .rpt_valid_flop   (rpt_valid_flop),
        .rpt_data         (rpt_data),
        .subbands         (subbands),
        .mask             (mask),
        .counts           (counts),
        .total            (total)
    );

    // Checks
    always @(posedge clk) begin
        if (reset_n) begin
            assert ((sram_read & sram_write) == '0);
            assert (!(pass_read && (issue_valid || second_valid || write_valid)));
            assert (!(issue_valid && second_valid && issue_macro == second_macro && issue_address == second_address));
        end
    end

endmodule
