// Channel-estimate link capture, report framing and bank fill.
// Every beat is captured with no logic in front of the west-edge flops and is
// framed one cycle later. ce_ready is computed a cycle ahead from the state
// after the captured beat, so a beat accepted while that beat is still being
// framed always finds a bank that is free or filling. Each report is marked
// with whether it opened under a pending commit, so that the commit waits only
// for the reports opened before it.
module pmi_ingress (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         ce_valid,
    input  logic [407:0] ce_data,
    input  logic [1:0]   bank_release,
    input  logic [7:0]   cfg_report_length,
    input  logic [3:0]   cfg_subband_count,
    input  logic         commit_pending,
    input  logic         commit_apply,
    output logic         old_reports,
    output logic         ce_ready_port,
    output logic         bank_write_enable,
    output logic         bank_write_select,
    output logic [7:0]   bank_write_address,
    output logic [407:0] bank_write_data,
    output logic [1:0]   bank_full,
    output logic [8:0]   bank_count_a,
    output logic [8:0]   bank_count_b,
    output logic [3:0]   bank_subbands_a,
    output logic [3:0]   bank_subbands_b,
    output logic [14:0]  bank_mask_a,
    output logic [14:0]  bank_mask_b,
    output logic [134:0] bank_subband_counts_a,
    output logic [134:0] bank_subband_counts_b,
    output logic         count_unframed,
    output logic         count_discarded,
    output logic         count_bad_subband
);

    // Link capture
    // ready_state is the ready flop that the logic reads (see Ready one cycle ahead)
    logic         ready_state;
    logic         link_valid;
    logic         link_ready;
    logic [407:0] link_data;
    logic [7:0]   link_length;
    logic [3:0]   link_subbands;
    logic         link_pending;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            link_valid <= 1'b0;
            link_ready <= 1'b0;
        end else begin
            link_valid <= ce_valid;
            link_ready <= ready_state;
        end
    end

    // The framing is sampled with the beat, together with whether it came from
    // a pending commit, so that both always belong to the same set.
    always_ff @(posedge clk) begin
        link_data <= ce_data;
        link_length <= cfg_report_length;
        link_subbands <= cfg_subband_count;
        link_pending <= commit_pending & !commit_apply;
    end

    assign bank_write_data = link_data;

    // Framing copy of the header bits
    // The data capture flops sit between the west pins and the SRAMs, so the
    // framing logic behind ce_ready takes its own copy of the first flag and
    // the subband. The reset keeps synthesis from merging the copies.
    logic       link_first;
    logic [3:0] link_subband;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            link_first <= 1'b0;
            link_subband <= '0;
        end else begin
            link_first <= ce_data[407];
            link_subband <= ce_data[403:400];
        end
    end

    // Framing state
    logic       framed;
    logic       fill_bank;
    logic [7:0] beats_left;
    logic [3:0] frame_subbands;

    logic       beat;
    logic       first;
    logic [3:0] subband;
    logic [3:0] open_subbands;
    logic [3:0] limit;
    logic       framed_beat;
    logic       stored;
    logic       closing;

    assign beat = link_valid & link_ready;
    assign first = link_first;
    assign subband = link_subband;
    assign open_subbands = (link_subbands == 4'd0) ? 4'd1 : link_subbands;
    assign limit = first ? open_subbands : frame_subbands;
    assign framed_beat = beat & (first | framed);
    assign stored = framed_beat & (subband < limit);
    assign closing = framed_beat & (first ? (link_length == 8'd0) : (beats_left == 8'd1));

    logic       framed_next;
    logic       fill_bank_next;
    logic [7:0] beats_left_next;
    logic [1:0] bank_full_next;

    always_comb begin
        framed_next = framed;
        beats_left_next = beats_left;
        if (framed_beat) begin
            framed_next = !closing;
            beats_left_next = first ? link_length : beats_left - 8'd1;
        end
    end

    assign fill_bank_next = fill_bank ^ closing;

    for (genvar k = 0; k < 2; k++) begin : gen_full
        assign bank_full_next[k] = (bank_full[k] & !bank_release[k]) | (closing & (fill_bank == k));
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            framed <= 1'b0;
            fill_bank <= 1'b0;
            beats_left <= '0;
            frame_subbands <= 4'd1;
            bank_full <= '0;
        end else begin
            framed <= framed_next;
            fill_bank <= fill_bank_next;
            beats_left <= beats_left_next;
            bank_full <= bank_full_next;
            if (beat & first) begin
                frame_subbands <= open_subbands;
            end
        end
    end

    // Ready one cycle ahead
    // The beat taken at the coming edge is unknown. It can close the filling
    // bank when one beat is left or when it is a first beat of a one-beat
    // report, and the beat after it then needs the other bank free. While the
    // ready flop is low no beat comes at that edge, so only the next-to-fill
    // bank matters.
    // The ready flop is kept twice. ready_state feeds the logic here and sits
    // among it, while ce_ready_port drives the port from next to its pin. The
    // domain's reset clears the port copy at once, so that ce_ready falls as
    // soon as the reset asserts with no gate between the flop and the pin.
    logic next_bank_open;
    logic other_bank_free;
    logic may_close;
    logic ready_next;

    assign next_bank_open = !bank_full_next[fill_bank_next];
    assign other_bank_free = !bank_full_next[!fill_bank_next];
    assign may_close = (cfg_report_length == 8'd0) | (framed_next & (beats_left_next == 8'd1));
    assign ready_next = next_bank_open & (!ready_state | other_bank_free | !may_close);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_state <= 1'b0;
        end else begin
            ready_state <= ready_next;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ce_ready_port <= 1'b0;
        end else begin
            ce_ready_port <= ready_next;
        end
    end

    // Bank records
    // The per-subband counts are updated one cycle after the beat, from a
    // registered select, because nothing reads them until the bank is full
    // and its report has started.
    logic [8:0]  count [2];
    logic [3:0]  subbands [2];
    logic [8:0]  subband_counts [2][15];
    logic [14:0] subband_select;
    logic [14:0] count_select [2];
    logic [1:0]  count_clear;

    assign bank_write_enable = stored;
    assign bank_write_select = fill_bank;
    assign bank_write_address = first ? 8'd0 : count[fill_bank][7:0];

    always_comb begin
        for (int s = 0; s < 15; s++) begin
            subband_select[s] = stored & (subband == 4'(s));
        end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_bank
        logic filling;

        assign filling = framed_beat & (fill_bank == k);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                count[k] <= '0;
                subbands[k] <= 4'd1;
                count_select[k] <= '0;
                count_clear[k] <= 1'b0;
            end else begin
                count_select[k] <= filling ? subband_select : '0;
                count_clear[k] <= filling & first;
                if (filling & first) begin
                    count[k] <= {8'd0, stored};
                    subbands[k] <= open_subbands;
                end else if (filling & stored) begin
                    count[k] <= count[k] + 9'd1;
                end
            end
        end

        for (genvar s = 0; s < 15; s++) begin : gen_subband
            always_ff @(posedge clk) begin
                if (!reset_n) begin
                    subband_counts[k][s] <= '0;
                end else if (count_clear[k]) begin
                    subband_counts[k][s] <= {8'd0, count_select[k][s]};
                end else if (count_select[k][s]) begin
                    subband_counts[k][s] <= subband_counts[k][s] + 9'd1;
                end
            end
        end
    end

    // Reports opened under a pending commit
    // A commit applied in the same cycle as a first beat wins, since the beat
    // was framed from the set that has just gone live.
    logic [1:0] opened_pending;

    for (genvar k = 0; k < 2; k++) begin : gen_opened
        always_ff @(posedge clk) begin
            if (!reset_n || commit_apply) begin
                opened_pending[k] <= 1'b0;
            end else if (framed_beat & first & (fill_bank == k)) begin
                opened_pending[k] <= link_pending;
            end
        end
    end

    assign old_reports = |(bank_full & ~opened_pending) | (framed & !opened_pending[fill_bank])
                       | (beat & first & !link_pending);

    assign bank_count_a = count[0];
    assign bank_count_b = count[1];
    assign bank_subbands_a = subbands[0];
    assign bank_subbands_b = subbands[1];

    for (genvar s = 0; s < 15; s++) begin : gen_counts
        assign bank_subband_counts_a[9*s+8:9*s] = subband_counts[0][s];
        assign bank_subband_counts_b[9*s+8:9*s] = subband_counts[1][s];
        assign bank_mask_a[s] = |subband_counts[0][s];
        assign bank_mask_b[s] = |subband_counts[1][s];
    end

    // Error counts
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_unframed <= 1'b0;
            count_discarded <= 1'b0;
            count_bad_subband <= 1'b0;
        end else begin
            count_unframed <= beat & !first & !framed;
            count_discarded <= beat & first & framed;
            count_bad_subband <= framed_beat & !stored;
        end
    end

endmodule
