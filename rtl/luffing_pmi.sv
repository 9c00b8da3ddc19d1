// Luffing-PMI: LTE precoder, rank and CQI search over a report of channel samples
module luffing_pmi #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ctrl_clk,
    input  logic         ctrl_rst_n,
    input  logic         ce_valid,
    input  logic [407:0] ce_data,
    output logic         ce_ready,
    output logic         rpt_valid,
    output logic [63:0]  rpt_data,
    input  logic         rpt_ready,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Resets
    logic core_reset_n;
    logic control_reset_n;

    pmi_reset_sync u_rst_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    pmi_reset_sync u_ctrl_rst_sync (
        .clk         (ctrl_clk),
        .reset_in_n  (ctrl_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (control_reset_n)
    );

    // The core reset seen on ctrl_clk, so that the register port completes no
    // access during or across it
    logic core_reset_ctrl_n;

    pmi_reset_sync u_core_rst_ctrl_sync (
        .clk         (ctrl_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_ctrl_n)
    );

    // Scan chains are connected after synthesis
    assign scan_out = '0;

    // Configuration
    logic [7:0]   cfg_report_length;
    logic [3:0]   cfg_subband_count;
    logic         cfg_eight_port;
    logic [543:0] cfg_restriction;
    logic [179:0] cfg_thresholds;
    logic         commit_pending;
    logic         commit_apply;
    logic         old_reports;

    // Ingress to store and reducer
    logic         ce_ready_port;
    logic         bank_write_enable;
    logic         bank_write_select;
    logic [7:0]   bank_write_address;
    logic [407:0] bank_write_data;
    logic [1:0]   bank_full;
    logic [8:0]   bank_count_a;
    logic [8:0]   bank_count_b;
    logic [3:0]   bank_subbands_a;
    logic [3:0]   bank_subbands_b;
    logic [14:0]  bank_mask_a;
    logic [14:0]  bank_mask_b;
    logic [134:0] bank_subband_counts_a;
    logic [134:0] bank_subband_counts_b;
    logic         count_unframed;
    logic         count_discarded;
    logic         count_bad_subband;

    // Store, codeword and lanes
    logic [383:0]     bcast_matrix;
    logic [2:0]       bcast_exponent;
    logic [3:0]       bcast_subband;
    logic             bcast_first;
    logic             bcast_cqi_mode;
    logic             bcast_load;
    logic             search_active;
    logic             cqi_active;
    logic             report_start;
    logic             report_bank;
    logic             search_done;
    logic             cqi_done;
    logic [LANES-1:0] lane_capture;
    logic [LANES-1:0] lane_ready;
    logic [9:0]       cqi_hypothesis_even;
    logic [9:0]       cqi_hypothesis_odd;
    logic             cqi_pair_ready;
    logic             cqi_next_pair_ready;

    // Lanes to reducer
    logic [LANES-1:0]    lane_idle;
    logic [LANES-1:0]    lane_word_valid;
    logic [7*LANES-1:0]  lane_word_group;
    logic [96*LANES-1:0] lane_word_scores;
    logic [4*LANES-1:0]  lane_word_subband;
    logic [LANES-1:0]    lane_word_first;
    logic [LANES-1:0]    lane_cqi_valid;
    logic [22*LANES-1:0] lane_cqi_scores;
    logic [4*LANES-1:0]  lane_cqi_subband;
    logic [LANES-1:0]    lane_cqi_role;

    // Reducer
    logic        rpt_valid_flop;
    logic        cqi_request;
    logic [9:0]  cqi_wideband_hypothesis;
    logic [59:0] cqi_subband_choice;
    logic        cqi_choice_valid;
    logic [1:0]  bank_release;
    logic        passes_active;
    logic        report_busy;

    // Port flops forced low by their domain's reset: rpt_valid and reg_ack
    // through a gate here, ce_ready by the asynchronous clear of its flop in
    // the ingress, which sits next to the west pins
    logic reg_ack_flop;

    assign ce_ready = ce_ready_port;
    assign rpt_valid = rpt_valid_flop & core_reset_n;
    assign reg_ack = reg_ack_flop & control_reset_n;

    pmi_regs #(
        .LANES (LANES)
    ) u_regs (
        .ctrl_clk          (ctrl_clk),
        .control_reset_n   (control_reset_n),
        .core_reset_ctrl_n (core_reset_ctrl_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack_flop      (reg_ack_flop),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .cfg_report_length (cfg_report_length),
        .cfg_subband_count (cfg_subband_count),
        .cfg_eight_port    (cfg_eight_port),
        .cfg_restriction   (cfg_restriction),
        .cfg_thresholds    (cfg_thresholds),
        .count_unframed    (count_unframed),
        .count_discarded   (count_discarded),
        .count_bad_subband (count_bad_subband),
        .bank_full         (bank_full),
        .engine_busy       (search_active | search_done | cqi_active | report_busy),
        .passes_active     (passes_active),
        .old_reports       (old_reports),
        .commit_pending    (commit_pending),
        .commit_apply      (commit_apply)
    );

    pmi_ingress u_ingress (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .ce_valid              (ce_valid),
        .ce_data               (ce_data),
        .bank_release          (bank_release),
        .cfg_report_length     (cfg_report_length),
        .cfg_subband_count     (cfg_subband_count),
        .commit_pending        (commit_pending),
        .commit_apply          (commit_apply),
        .old_reports           (old_reports),
        .ce_ready_port         (ce_ready_port),
        .bank_write_enable     (bank_write_enable),
        .bank_write_select     (bank_write_select),
        .bank_write_address    (bank_write_address),
        .bank_write_data       (bank_write_data),
        .bank_full             (bank_full),
        .bank_count_a          (bank_count_a),
        .bank_count_b          (bank_count_b),
        .bank_subbands_a       (bank_subbands_a),
        .bank_subbands_b       (bank_subbands_b),
        .bank_mask_a           (bank_mask_a),
        .bank_mask_b           (bank_mask_b),
        .bank_subband_counts_a (bank_subband_counts_a),
        .bank_subband_counts_b (bank_subband_counts_b),
        .count_unframed        (count_unframed),
        .count_discarded       (count_discarded),
        .count_bad_subband     (count_bad_subband)
    );

    pmi_channel_store #(
        .LANES (LANES)
    ) u_store (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .bank_write_enable  (bank_write_enable),
        .bank_write_select  (bank_write_select),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .bank_full          (bank_full),
        .bank_count_a       (bank_count_a),
        .bank_count_b       (bank_count_b),
        .lane_ready         (lane_ready),
        .cqi_request        (cqi_request),
        .cqi_pair_ready     (cqi_pair_ready),
        .cqi_next_pair_ready (cqi_next_pair_ready),
        .bcast_matrix       (bcast_matrix),
        .bcast_exponent     (bcast_exponent),
        .bcast_subband      (bcast_subband),
        .bcast_first        (bcast_first),
        .bcast_cqi_mode     (bcast_cqi_mode),
        .bcast_load         (bcast_load),
        .search_active      (search_active),
        .cqi_active         (cqi_active),
        .report_start       (report_start),
        .report_bank        (report_bank),
        .search_done        (search_done),
        .cqi_done           (cqi_done)
    );

    pmi_codeword #(
        .LANES (LANES)
    ) u_codeword (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .bcast_load              (bcast_load),
        .bcast_cqi_mode          (bcast_cqi_mode),
        .bcast_subband           (bcast_subband),
        .lane_ready              (lane_ready),
        .cqi_wideband_hypothesis (cqi_wideband_hypothesis),
        .cqi_subband_choice      (cqi_subband_choice),
        .cqi_choice_valid        (cqi_choice_valid),
        .lane_capture            (lane_capture),
        .cqi_hypothesis_even     (cqi_hypothesis_even),
        .cqi_hypothesis_odd      (cqi_hypothesis_odd),
        .cqi_pair_ready          (cqi_pair_ready),
        .cqi_next_pair_ready     (cqi_next_pair_ready)
    );

    // Lane clock
    logic lane_clk;
    logic lane_work;

    assign lane_work = search_active | cqi_active | !(&lane_idle);

    pmi_clock_gate u_lane_clock_gate (
        .clk         (clk),
        .enable      (lane_work | !core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    for (genvar k = 0; k < LANES; k++) begin : gen_lane
        pmi_lane #(
            .LANES      (LANES),
            .LANE_INDEX (k)
        ) u_lane (
            .clk                 (lane_clk),
            .reset_n             (core_reset_n),
            .capture             (lane_capture[k]),
            .bcast_matrix        (bcast_matrix),
            .bcast_exponent      (bcast_exponent),
            .bcast_subband       (bcast_subband),
            .bcast_first         (bcast_first),
            .bcast_cqi_mode      (bcast_cqi_mode),
            .cqi_hypothesis_even (cqi_hypothesis_even),
            .cqi_hypothesis_odd  (cqi_hypothesis_odd),
            .ready               (lane_ready[k]),
            .idle                (lane_idle[k]),
            .word_valid          (lane_word_valid[k]),
            .word_group          (lane_word_group[7*k+:7]),
            .word_scores         (lane_word_scores[96*k+:96]),
            .word_subband        (lane_word_subband[4*k+:4]),
            .word_first          (lane_word_first[k]),
            .cqi_valid           (lane_cqi_valid[k]),
            .cqi_scores          (lane_cqi_scores[22*k+:22]),
            .cqi_subband         (lane_cqi_subband[4*k+:4]),
            .cqi_role            (lane_cqi_role[k])
        );
    end

    pmi_reducer #(
        .LANES (LANES)
    ) u_reducer (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .lane_word_valid         (lane_word_valid),
        .lane_word_group         (lane_word_group),
        .lane_word_scores        (lane_word_scores),
        .lane_word_subband       (lane_word_subband),
        .lane_word_first         (lane_word_first),
        .lane_cqi_valid          (lane_cqi_valid),
        .lane_cqi_scores         (lane_cqi_scores),
        .lane_cqi_subband        (lane_cqi_subband),
        .lane_cqi_role           (lane_cqi_role),
        .lane_idle               (lane_idle),
        .report_start            (report_start),
        .report_bank             (report_bank),
        .search_done             (search_done),
        .cqi_done                (cqi_done),
        .bank_count_a            (bank_count_a),
        .bank_count_b            (bank_count_b),
        .bank_subbands_a         (bank_subbands_a),
        .bank_subbands_b         (bank_subbands_b),
        .bank_mask_a             (bank_mask_a),
        .bank_mask_b             (bank_mask_b),
        .bank_subband_counts_a   (bank_subband_counts_a),
        .bank_subband_counts_b   (bank_subband_counts_b),
        .cfg_eight_port          (cfg_eight_port),
        .cfg_restriction         (cfg_restriction),
        .cfg_thresholds          (cfg_thresholds),
        .rpt_ready               (rpt_ready),
        .rpt_valid_flop          (rpt_valid_flop),
        .rpt_data                (rpt_data),
        .cqi_request             (cqi_request),
        .cqi_wideband_hypothesis (cqi_wideband_hypothesis),
        .cqi_subband_choice      (cqi_subband_choice),
        .cqi_choice_valid        (cqi_choice_valid),
        .bank_release            (bank_release),
        .passes_active           (passes_active),
        .report_busy             (report_busy)
    );

endmodule
