// Lane capture schedule and the hypotheses of the CQI pass.
// In the search every lane captures every sample. In the CQI pass sample k
// goes to lane pair k mod (LANES / 2), whose even lane scores the wideband
// hypothesis and whose odd lane the subband hypothesis of the sample's subband.
module pmi_codeword #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             bcast_load,
    input  logic             bcast_cqi_mode,
    input  logic [3:0]       bcast_subband,
    input  logic [LANES-1:0] lane_ready,
    input  logic [9:0]       cqi_wideband_hypothesis,
    input  logic [59:0]      cqi_subband_choice,
    input  logic             cqi_choice_valid,
    output logic [LANES-1:0] lane_capture,
    output logic [9:0]       cqi_hypothesis_even,
    output logic [9:0]       cqi_hypothesis_odd,
    output logic             cqi_pair_ready,
    output logic             cqi_next_pair_ready
);

    localparam int PAIR_LANES = 2 * (LANES / 2);

    // Target pair
    // pair_lanes holds the two lanes of the next CQI sample and moves on by
    // one pair with every CQI broadcast.
    logic [LANES-1:0] first_pair;
    logic [LANES-1:0] pair_lanes;
    logic [LANES-1:0] pair_lanes_next;

    assign first_pair = LANES'(2'b11);

    always_comb begin
        pair_lanes_next = '0;
        pair_lanes_next[PAIR_LANES-1:0] = {pair_lanes[PAIR_LANES-3:0], pair_lanes[PAIR_LANES-1:PAIR_LANES-2]};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pair_lanes <= first_pair;
        end else if (!cqi_choice_valid) begin
            pair_lanes <= first_pair;
        end else if (bcast_load & bcast_cqi_mode) begin
            pair_lanes <= pair_lanes_next;
        end
    end

    // The lanes capture at the end of the cycle of bcast_load, before the
    // store writes the next sample into the broadcast register.
    assign lane_capture = bcast_load ? (bcast_cqi_mode ? pair_lanes : '1) : '0;
    assign cqi_pair_ready = &(lane_ready | ~pair_lanes);
    assign cqi_next_pair_ready = &(lane_ready | ~pair_lanes_next);

    // Hypotheses
    // Every subband candidate shares the wideband hypothesis's group of 16,
    // so the subband hypothesis is the wideband one with i2 (or n) replaced.
    logic [3:0] choice;

    always_comb begin
        choice = '0;
        for (int s = 0; s < 15; s++) begin
            if (bcast_subband == 4'(s)) begin
                choice = cqi_subband_choice[4*s+:4];
            end
        end
    end

    always_ff @(posedge clk) begin
        cqi_hypothesis_even <= cqi_wideband_hypothesis;
        cqi_hypothesis_odd <= {cqi_wideband_hypothesis[9:4], choice};
    end

endmodule
