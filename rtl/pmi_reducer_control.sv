// End-of-report sequencer. After the search and the drain of the lane words it
// waits until the previous report has left the link, reads the sums SRAMs for
// the wideband pass (every written subband of one quad of groups into the
// accumulators, then the quad's four groups through the maximum tree) and the
// subband pass, has the CQI pass run, and hands the levels to the report link.
module pmi_reducer_control (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         report_start,
    input  logic         report_bank,
    input  logic         search_done,
    input  logic         cqi_done,
    input  logic         lanes_idle,
    input  logic         words_empty,
    input  logic         cqi_empty,
    input  logic         link_busy,
    input  logic [3:0]   subbands,
    input  logic [14:0]  mask,
    input  logic [8:0]   total,
    input  logic         cfg_eight_port,
    input  logic [543:0] cfg_restriction,
    input  logic [639:0] totals,
    input  logic [1:0]   levels_group,
    input  logic         levels_done,
    output logic         capture,
    output logic         pass_read,
    output logic [7:0]   pass_address,
    output logic         pass_data_valid,
    output logic         acc_clear,
    output logic         acc_restart,
    output logic [159:0] group_totals,
    output logic         levels_start,
    output logic         send,
    output logic         no_hypothesis,
    output logic         rank_two,
    output logic [9:0]   hypothesis,
    output logic [59:0]  choices,
    output logic         cqi_request,
    output logic         cqi_choice_valid,
    output logic [1:0]   bank_release,
    output logic         passes_active,
    output logic         report_busy
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        WAIT_LINK,
        WIDEBAND,
        DECIDE,
        SUBBAND,
        CQI,
        LEVELS
    } state_t;

    localparam int TAG_WIDTH = 14;
    localparam logic [4:0] LAST_QUAD = 5'd16;

    state_t     state;
    logic       done_pending;
    logic [2:0] guard;
    logic       work_bank;
    logic       cqi_entered;
    logic       cqi_done_seen;
    logic       do_cqi;

    logic       issuing;
    logic [4:0] quad;
    logic [4:0] step;
    logic       phase;
    logic [4:0] chosen_quad;
    logic [1:0] chosen_group;
    logic [15:0] written;
    logic       issue;

    logic       read_first;
    logic       read_written;
    logic       read_last;
    logic       read_final;
    logic [3:0] read_subband;

    logic       data_valid;
    logic       data_first;
    logic       data_written;
    logic       data_last;
    logic       data_final;
    logic [3:0] data_subband;

    logic       acc_valid;
    logic       acc_first;
    logic       acc_last;
    logic       acc_final;
    logic [3:0] acc_subband;

    logic       scan_active;
    logic [1:0] scan_group;
    logic [1:0] group_select;
    logic [1:0] scan_left;
    logic [4:0] scan_quad;
    logic       scan_final;
    logic [3:0] scan_subband;
    logic [6:0] scan_group_number;
    logic       scan_four_port;
    logic [7:0] scan_allowed;
    logic [TAG_WIDTH-1:0] scan_tag;

    logic                 best_valid;
    logic                 best_found;
    logic [19:0]          best_value;
    logic [2:0]           best_index;
    logic [TAG_WIDTH-1:0] best_tag;
    logic                 best_last;
    logic                 best_second;
    logic [6:0]           best_group;
    logic [3:0]           best_subband;
    logic                 best_written;

    logic [1:0]        rank_found;
    logic [39:0]       rank_value;
    logic [19:0]       rank_hypothesis;
    logic              rank_index;
    logic [19:0]       rank_best_value;
    logic              rank_better;
    logic              rank_two_wins;
    logic              none_found;

    logic        pair_found;
    logic [19:0] pair_value;
    logic [3:0]  pair_index;
    logic        pair_take_second;

    // State
    assign do_cqi = !no_hypothesis && total != '0;
    assign capture = state == WAIT_LINK && !link_busy;
    assign acc_clear = state == CQI && !cqi_entered;
    assign send = state == LEVELS && levels_done;
    assign passes_active = state != IDLE && state != WAIT_LINK;
    // From a search's end until the levels are formed, with the wait for the
    // report link and the cycle in IDLE when the next search has ended
    assign report_busy = state != IDLE || done_pending;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            guard <= '0;
            work_bank <= 1'b0;
            cqi_entered <= 1'b0;
            cqi_request <= 1'b0;
            cqi_choice_valid <= 1'b0;
            bank_release <= '0;
            levels_start <= 1'b0;
        end else begin
            cqi_request <= 1'b0;
            bank_release <= '0;
            levels_start <= 1'b0;
            case (state)
                IDLE: begin
                    guard <= '0;
                    if (search_done || done_pending) begin
                        state <= DRAIN;
                    end
                end

                // Lanes may still look idle just after the last broadcast, so
                // the guard gives them eight cycles to take it first.
                DRAIN: begin
                    if (guard != 3'd7) begin
                        guard <= guard + 3'd1;
                    end else if (lanes_idle && words_empty) begin
                        state <= WAIT_LINK;
                    end
                end

                WAIT_LINK: begin
                    if (!link_busy) begin
                        state <= WIDEBAND;
                        work_bank <= report_bank;
                    end
                end

                WIDEBAND: begin
                    if (best_valid && best_last) begin
                        state <= DECIDE;
                    end
                end

                DECIDE: begin
                    if (none_found) begin
                        state <= CQI;
                    end else begin
                        state <= SUBBAND;
                    end
                end

                SUBBAND: begin
                    if (best_valid && best_last) begin
                        state <= CQI;
                    end
                end

                CQI: begin
                    if (!cqi_entered) begin
                        cqi_entered <= 1'b1;
                        guard <= '0;
                        cqi_request <= do_cqi;
                        cqi_choice_valid <= do_cqi;
                    end else if (do_cqi && !cqi_done_seen) begin
                        guard <= '0;
                    end else if (do_cqi && guard != 3'd7) begin
                        guard <= guard + 3'd1;
                    end else if (!do_cqi || (lanes_idle && cqi_empty)) begin
                        state <= LEVELS;
                        cqi_entered <= 1'b0;
                        cqi_choice_valid <= 1'b0;
                        bank_release <= work_bank ? 2'b10 : 2'b01;
                        levels_start <= 1'b1;
                    end
                end

                LEVELS: begin
                    if (levels_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The next report's search may end while this one is still in its levels.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            done_pending <= 1'b0;
        end else if (state == IDLE) begin
            done_pending <= 1'b0;
        end else if (search_done) begin
            done_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cqi_done_seen <= 1'b0;
        end else if (acc_clear) begin
            cqi_done_seen <= 1'b0;
        end else if (cqi_done) begin
            cqi_done_seen <= 1'b1;
        end
    end

    // Read sequencer
    // The wideband pass reads every subband of a quad and then idles three
    // cycles, so that the next quad's first word lands no earlier than the scan
    // of the quad's last group. The subband pass reads one subband every
    // second cycle for the same reason.
    assign chosen_quad = hypothesis[9:5];
    assign chosen_group = {hypothesis[4], 1'b0};
    assign written = {1'b0, mask};
    assign issue = issuing && (state == WIDEBAND ? step < {1'b0, subbands} : !phase);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issuing <= 1'b0;
            quad <= '0;
            step <= '0;
            phase <= 1'b0;
        end else if (capture) begin
            issuing <= 1'b1;
            quad <= '0;
            step <= '0;
        end else if (state == DECIDE) begin
            issuing <= !none_found;
            step <= '0;
            phase <= 1'b0;
        end else if (state == WIDEBAND && issuing) begin
            if (step == {1'b0, subbands} + 5'd2) begin
                step <= '0;
                quad <= quad + 5'd1;
                issuing <= quad != LAST_QUAD;
            end else begin
                step <= step + 5'd1;
            end
        end else if (state == SUBBAND && issuing) begin
            phase <= !phase;
            if (phase) begin
                step <= step + 5'd1;
                issuing <= step != {1'b0, subbands} - 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pass_read <= 1'b0;
        end else begin
            pass_read <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (state == WIDEBAND) begin
            pass_address <= {step[3:0], 4'd0} + {4'd0, step[3:0]} + {3'd0, quad};
            read_first <= step == '0;
            read_written <= written[step[3:0]];
            read_last <= step == {1'b0, subbands} - 5'd1;
            read_final <= quad == LAST_QUAD && step == {1'b0, subbands} - 5'd1;
        end else begin
            pass_address <= {step[3:0], 4'd0} + {4'd0, step[3:0]} + {3'd0, chosen_quad};
            read_first <= 1'b1;
            read_written <= 1'b1;
            read_last <= 1'b1;
            read_final <= step == {1'b0, subbands} - 5'd1;
        end
        read_subband <= step[3:0];
    end

    // Read data and accumulate stages
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            data_valid <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            data_valid <= pass_read;
            acc_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_first <= read_first;
        data_written <= read_written;
        data_last <= read_last;
        data_final <= read_final;
        data_subband <= read_subband;
        acc_first <= data_first;
        acc_last <= data_last;
        acc_final <= data_final;
        acc_subband <= data_subband;
    end

    assign pass_data_valid = data_valid && data_written;
    assign acc_restart = acc_valid && acc_first;

    // Scan of the finished groups
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            scan_active <= 1'b0;
            scan_left <= '0;
            scan_group <= '0;
            scan_quad <= '0;
            scan_final <= 1'b0;
        end else begin
            if (acc_valid && acc_last) begin
                scan_active <= 1'b1;
                scan_group <= state == WIDEBAND ? 2'd0 : chosen_group;
                scan_left <= state == WIDEBAND ? 2'd3 : 2'd1;
                scan_final <= acc_final;
            end else if (scan_active) begin
                scan_group <= scan_group + 2'd1;
                scan_left <= scan_left - 2'd1;
                scan_active <= scan_left != '0;
            end
            if (capture) begin
                scan_quad <= '0;
            end else if (scan_active && scan_left == '0) begin
                scan_quad <= scan_quad + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (acc_valid && acc_last) begin
            scan_subband <= acc_subband;
        end
    end

    assign scan_group_number = state == WIDEBAND ? {scan_quad, scan_group} : {chosen_quad, scan_group};
    assign scan_four_port = scan_group_number == 7'd32 || scan_group_number == 7'd33
        || scan_group_number == 7'd66 || scan_group_number == 7'd67;

    // Allowed hypotheses
    // The wideband pass also drops the groups outside the configured codebook.
    // The subband candidates lie in it already.
    always_comb begin
        scan_allowed = cfg_restriction[8*scan_group_number +: 8];
        if (state == WIDEBAND && scan_four_port == cfg_eight_port) begin
            scan_allowed = '0;
        end
    end

    assign scan_tag = {scan_final && scan_left == '0, scan_group[0], scan_group_number,
                       scan_subband, written[scan_subband]};

    // The levels share the group select.
    assign group_select = state == LEVELS ? levels_group : scan_group;
    assign group_totals = totals[160*group_select +: 160];

    pmi_reducer_maximum #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_maximum (
        .clk        (clk),
        .reset_n    (reset_n),
        .in_valid   (scan_active),
        .in_values  (group_totals),
        .in_allowed (scan_allowed),
        .in_tag     (scan_tag),
        .out_valid  (best_valid),
        .out_found  (best_found),
        .out_value  (best_value),
        .out_index  (best_index),
        .out_tag    (best_tag)
    );

    assign {best_last, best_second, best_group, best_subband, best_written} = best_tag;

    // Best of each rank
    // Groups come in increasing order and only a strictly larger sum replaces
    // the best, so a tie keeps the lowest hypothesis.
    assign rank_index = best_group >= 7'd34;
    assign rank_best_value = rank_index ? rank_value[39:20] : rank_value[19:0];
    assign rank_better = best_found && (!rank_found[rank_index] || best_value > rank_best_value);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rank_found <= '0;
        end else if (capture) begin
            rank_found <= '0;
        end else if (state == WIDEBAND && best_valid && rank_better) begin
            rank_found[rank_index] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == WIDEBAND && best_valid && rank_better) begin
            if (rank_index) begin
                rank_value[39:20] <= best_value;
                rank_hypothesis[19:10] <= {best_group, best_index};
            end else begin
                rank_value[19:0] <= best_value;
                rank_hypothesis[9:0] <= {best_group, best_index};
            end
        end
    end

    // Wideband choice
    // Rank 2 is taken only when strictly better than rank 1.
    assign rank_two_wins = rank_found[1] && (!rank_found[0] || rank_value[39:20] > rank_value[19:0]);
    assign none_found = rank_found == '0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            no_hypothesis <= 1'b0;
            rank_two <= 1'b0;
            hypothesis <= '0;
        end else if (state == DECIDE) begin
            no_hypothesis <= none_found;
            rank_two <= rank_two_wins;
            if (none_found) begin
                hypothesis <= '0;
            end else begin
                hypothesis <= rank_two_wins ? rank_hypothesis[19:10] : rank_hypothesis[9:0];
            end
        end
    end

    // Subband choice
    // The second group of the pair holds candidates 8 to 15.
    assign pair_take_second = best_found && (!pair_found || best_value > pair_value);

    always_ff @(posedge clk) begin
        if (state == SUBBAND && best_valid && !best_second) begin
            pair_found <= best_found;
            pair_value <= best_value;
            pair_index <= {1'b0, best_index};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            choices <= '0;
        end else if (capture) begin
            choices <= '0;
        end else if (state == SUBBAND && best_valid && best_second && best_written) begin
            for (int subband = 0; subband < 15; subband++) begin
                if (best_subband == 4'(subband)) begin
                    choices[4*subband +: 4] <= pair_take_second ? {1'b1, best_index} : pair_index;
                end
            end
        end
    end

    // Checks
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(report_start && state != IDLE && state != LEVELS));
            assert (!(state == SUBBAND && best_valid && best_second && best_written && !pair_take_second && !pair_found));
        end
    end

endmodule
