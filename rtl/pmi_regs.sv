// Register port and configuration registers.
// The port runs on ctrl_clk and the registers live on clk. An access crosses
// with a four-phase request and acknowledge through synchronizers, and the
// address and data are held on the ctrl_clk side while the request is up.
// Reports that open while a commit is pending are framed from the shadow set,
// and the whole set goes live once no report opened before the request is
// left in the ingress, the banks or the end-of-report work.
module pmi_regs #(
    parameter int LANES = 8
) (
    input  logic         ctrl_clk,
    input  logic         control_reset_n,
    input  logic         core_reset_ctrl_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack_flop,
    output logic [31:0]  reg_rdata,
    input  logic         clk,
    input  logic         core_reset_n,
    output logic [7:0]   cfg_report_length,
    output logic [3:0]   cfg_subband_count,
    output logic         cfg_eight_port,
    output logic [543:0] cfg_restriction,
    output logic [179:0] cfg_thresholds,
    input  logic         count_unframed,
    input  logic         count_discarded,
    input  logic         count_bad_subband,
    input  logic [1:0]   bank_full,
    input  logic         engine_busy,
    input  logic         passes_active,
    input  logic         old_reports,
    output logic         commit_pending,
    output logic         commit_apply
);

    localparam logic [31:0]  IDENTIFIER = 32'h504D_4931;
    localparam logic [179:0] DEFAULT_THRESHOLDS = {
        12'd356, 12'd327, 12'd289, 12'd250, 12'd213,
        12'd175, 12'd154, 12'd123, 12'd95, 12'd75,
        12'd56, 12'd39, 12'd24, 12'd15, 12'd10
    };

    // Control side
    logic        request;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic        take;
    logic        done;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_wdata;
    logic [31:0] response;

    pmi_sync u_acknowledge_sync (
        .clk      (ctrl_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // A new request waits until the clk side has dropped its acknowledge, so
    // an access cut short by ctrl_rst_n finishes its handshake first.
    // core_reset_ctrl_n is rst_n through a reset synchronizer on ctrl_clk, and
    // no access completes while it is low. The clk side drops acknowledge at
    // its first edge in reset, before rst_n can be released, so by the time the
    // synchronizer releases, the synchronized acknowledge can only be the one
    // raised when the clk side performs the access again, with its read data.
    // Only reg_ack_flop decides on done, since rst_n may assert at any time
    // against ctrl_clk. reg_rdata follows the read data while the synchronized
    // acknowledge is up, and holds from the edge that acknowledges.
    assign take = reg_req & !request & !reg_ack_flop & !acknowledge_synced;
    assign done = request & acknowledge_synced & !reg_ack_flop & core_reset_ctrl_n;

    always_ff @(posedge ctrl_clk) begin
        if (!control_reset_n) begin
            request <= 1'b0;
            reg_ack_flop <= 1'b0;
        end else begin
            if (take) begin
                request <= 1'b1;
            end else if (done | reg_ack_flop) begin
                request <= 1'b0;
            end

            if (done) begin
                reg_ack_flop <= 1'b1;
            end else if (!reg_req) begin
                reg_ack_flop <= 1'b0;
            end
        end
    end

    always_ff @(posedge ctrl_clk) begin
        if (take) begin
            held_write <= reg_we;
            held_address <= reg_addr;
            held_wdata <= reg_wdata;
        end
        if (request & acknowledge_synced & !reg_ack_flop) begin
            reg_rdata <= response;
        end
    end

    // Clock side handshake
    // The held fields are copied once the synchronized request is seen, the
    // access is done in the next cycle and the read data is held with the
    // acknowledge until the request drops.
    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        RESPOND,
        FINISH
    } access_state_t;

    access_state_t state;
    logic          request_synced;
    logic          access_write;
    logic [11:0]   access_address;
    logic [31:0]   access_wdata;

    pmi_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_synced)
    );

    always_ff @(posedge clk) begin
        if ((state == IDLE) & request_synced) begin
            access_write <= held_write;
            access_address <= held_address;
            access_wdata <= held_wdata;
        end
    end

    // Address decode
    logic       hit_control;
    logic       hit_length;
    logic       hit_subbands;
    logic       hit_codebook;
    logic       hit_unframed;
    logic       hit_discarded;
    logic       hit_bad_subband;
    logic       hit_restriction;
    logic       hit_threshold;
    logic       hit_shadow;
    logic [4:0] word;

    assign hit_control = (access_address == 12'h002);
    assign hit_length = (access_address == 12'h004);
    assign hit_subbands = (access_address == 12'h005);
    assign hit_codebook = (access_address == 12'h006);
    assign hit_unframed = (access_address == 12'h008);
    assign hit_discarded = (access_address == 12'h009);
    assign hit_bad_subband = (access_address == 12'h00A);
    assign hit_restriction = (access_address[11:5] == 7'h01) & (access_address[4:0] <= 5'd16);
    assign hit_threshold = (access_address[11:5] == 7'h02) & (access_address[4:0] <= 5'd14);
    assign hit_shadow = hit_length | hit_subbands | hit_codebook | hit_restriction | hit_threshold;
    assign word = access_address[4:0];

    // A shadow write that meets a pending commit is acknowledged and dropped,
    // because the commit may wait for the report link for any time.
    logic write_now;
    logic shadow_write;
    logic write_dropped;

    assign write_now = (state == EXECUTE) & access_write;
    assign shadow_write = write_now & !commit_pending;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_synced) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    state <= RESPOND;
                end
                RESPOND: begin
                    state <= FINISH;
                    acknowledge <= 1'b1;
                end
                default: begin
                    if (!request_synced) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Shadow set and commit
    logic [7:0]   shadow_report_length;
    logic [3:0]   shadow_subband_count;
    logic         shadow_eight_port;
    logic [543:0] shadow_restriction;
    logic [179:0] shadow_thresholds;
    logic [7:0]   live_report_length;
    logic [3:0]   live_subband_count;

    assign commit_apply = commit_pending & !passes_active & !old_reports;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            commit_pending <= 1'b0;
        end else if (commit_apply) begin
            commit_pending <= 1'b0;
        end else if (write_now & hit_control & access_wdata[0]) begin
            commit_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            write_dropped <= 1'b0;
        end else if (write_now & hit_shadow & commit_pending) begin
            write_dropped <= 1'b1;
        end else if (write_now & hit_control & access_wdata[1]) begin
            write_dropped <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            shadow_report_length <= 8'd199;
            shadow_subband_count <= 4'd13;
            shadow_eight_port <= 1'b1;
            shadow_restriction <= '1;
            shadow_thresholds <= DEFAULT_THRESHOLDS;
        end else begin
            if (shadow_write & hit_length) begin
                shadow_report_length <= access_wdata[7:0];
            end
            if (shadow_write & hit_subbands) begin
                shadow_subband_count <= access_wdata[3:0];
            end
            if (shadow_write & hit_codebook) begin
                shadow_eight_port <= access_wdata[0];
            end
            for (int k = 0; k < 17; k++) begin
                if (shadow_write & hit_restriction & (word == 5'(k))) begin
                    shadow_restriction[32*k+:32] <= access_wdata;
                end
            end
            for (int k = 0; k < 15; k++) begin
                if (shadow_write & hit_threshold & (word == 5'(k))) begin
                    shadow_thresholds[12*k+:12] <= access_wdata[11:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            live_report_length <= 8'd199;
            live_subband_count <= 4'd13;
            cfg_eight_port <= 1'b1;
            cfg_restriction <= '1;
            cfg_thresholds <= DEFAULT_THRESHOLDS;
        end else if (commit_apply) begin
            live_report_length <= shadow_report_length;
            live_subband_count <= shadow_subband_count;
            cfg_eight_port <= shadow_eight_port;
            cfg_restriction <= shadow_restriction;
            cfg_thresholds <= shadow_thresholds;
        end
    end

    // Framing of a report that opens now
    assign cfg_report_length = commit_pending ? shadow_report_length : live_report_length;
    assign cfg_subband_count = commit_pending ? shadow_subband_count : live_subband_count;

    // Error counters
    // A clear wins over an increment in the same cycle.
    logic [15:0] unframed_beats;
    logic [15:0] discarded_reports;
    logic [15:0] bad_subband_samples;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            unframed_beats <= '0;
            discarded_reports <= '0;
            bad_subband_samples <= '0;
        end else begin
            if (write_now & hit_unframed) begin
                unframed_beats <= '0;
            end else if (count_unframed & (unframed_beats != 16'hFFFF)) begin
                unframed_beats <= unframed_beats + 16'd1;
            end

            if (write_now & hit_discarded) begin
                discarded_reports <= '0;
            end else if (count_discarded & (discarded_reports != 16'hFFFF)) begin
                discarded_reports <= discarded_reports + 16'd1;
            end

            if (write_now & hit_bad_subband) begin
                bad_subband_samples <= '0;
            end else if (count_bad_subband & (bad_subband_samples != 16'hFFFF)) begin
                bad_subband_samples <= bad_subband_samples + 16'd1;
            end
        end
    end

    // Read data
    // The wide shadow words are selected in EXECUTE and the result in RESPOND.
    logic [31:0] restriction_select;
    logic [11:0] threshold_select;
    logic [31:0] restriction_word;
    logic [11:0] threshold_word;
    logic [31:0] other_word;
    logic        read_restriction;
    logic        read_threshold;
    logic [31:0] read_data;

    always_comb begin
        restriction_select = '0;
        threshold_select = '0;
        for (int k = 0; k < 17; k++) begin
            if (word == 5'(k)) begin
                restriction_select = shadow_restriction[32*k+:32];
            end
        end
        for (int k = 0; k < 15; k++) begin
            if (word == 5'(k)) begin
                threshold_select = shadow_thresholds[12*k+:12];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == EXECUTE) begin
            restriction_word <= restriction_select;
            threshold_word <= threshold_select;
            read_restriction <= hit_restriction;
            read_threshold <= hit_threshold;
            case (access_address)
                12'h000: other_word <= IDENTIFIER;
                12'h001: other_word <= 32'(LANES);
                12'h002: other_word <= {30'd0, write_dropped, commit_pending};
                12'h003: other_word <= {28'd0, engine_busy, bank_full, commit_pending};
                12'h004: other_word <= {24'd0, shadow_report_length};
                12'h005: other_word <= {28'd0, shadow_subband_count};
                12'h006: other_word <= {31'd0, shadow_eight_port};
                12'h008: other_word <= {16'd0, unframed_beats};
                12'h009: other_word <= {16'd0, discarded_reports};
                12'h00A: other_word <= {16'd0, bad_subband_samples};
                default: other_word <= '0;
            endcase
        end
        if (state == RESPOND) begin
            read_data <= read_restriction ? restriction_word : (read_threshold ? {20'd0, threshold_word} : other_word);
        end
    end

    assign response = read_data;

endmodule
