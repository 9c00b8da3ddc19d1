// A projection lane forms the effective channel column of each hypothesis it owns
// and scores it in its SINR unit. One rotator fills windows of DFT beams, or the
// rot45 values of the 4-port codebook, from the sample in the input register,
// while the output stage forms one column a cycle from the other window bank.
// Scores leave as words of eight hypotheses, or as layer scores in the CQI pass.
module pmi_lane #(
    parameter int LANES = 8,
    parameter int LANE_INDEX = 0
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         capture,
    input  logic [383:0] bcast_matrix,
    input  logic [2:0]   bcast_exponent,
    input  logic [3:0]   bcast_subband,
    input  logic         bcast_first,
    input  logic         bcast_cqi_mode,
    input  logic [9:0]   cqi_hypothesis_even,
    input  logic [9:0]   cqi_hypothesis_odd,
    output logic         ready,
    output logic         idle,
    output logic         word_valid,
    output logic [6:0]   word_group,
    output logic [95:0]  word_scores,
    output logic [3:0]   word_subband,
    output logic         word_first,
    output logic         cqi_valid,
    output logic [21:0]  cqi_scores,
    output logic [3:0]   cqi_subband,
    output logic         cqi_role
);

    // Static job assignment
    function automatic int four_port_job(int rank);
        int light;
        int found;
        int job;
        light = LANES - 16 % LANES;
        found = 0;
        job = -1;
        for (int j = 0; j < 4; j++) begin
            if (LANES - 1 - j % light == LANE_INDEX) begin
                if (found == rank) begin
                    job = j;
                end
                found = found + 1;
            end
        end
        return job;
    endfunction

    function automatic int block_count();
        int count;
        count = 0;
        for (int b = 0; b < 16; b++) begin
            if (b % LANES == LANE_INDEX) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    // Start offsets 0, 2, 1, 3, 4, 6, 5, 7. Lanes l and l + 2 send their first
    // words to the same sums SRAM, and this order puts those words on adjacent
    // cycles, clear of each other's write two cycles later. A CQI sample starts
    // at once: its results go to the reducer's holding registers, not to the
    // sums SRAMs, and its pair must be ready again within two fetches.
    function automatic int start_offset();
        case (LANE_INDEX % 8)
            1: return 2;
            2: return 1;
            5: return 6;
            6: return 5;
            default: return LANE_INDEX % 8;
        endcase
    endfunction

    localparam int FIRST_JOB = four_port_job(0);
    localparam int SECOND_JOB = four_port_job(1);
    localparam bit HAS_ROT45 = FIRST_JOB >= 0;
    localparam bit TWO_JOBS = SECOND_JOB >= 0;
    localparam int FIRST_COLUMNS = FIRST_JOB < 2 ? 16 : 8;
    localparam int SECOND_COLUMNS = SECOND_JOB < 2 ? 16 : 8;
    localparam int FOUR_PORT_COLUMNS = FIRST_COLUMNS + (TWO_JOBS ? SECOND_COLUMNS : 0);
    localparam int LAST_BLOCK = LANE_INDEX + LANES * (block_count() - 1);
    localparam int START_DELAY = start_offset();

    // Codebook tables
    function automatic logic [1:0] first_offset(logic [2:0] pair);
        case (pair)
            3'd0: return 2'd0;
            3'd1: return 2'd1;
            3'd2: return 2'd2;
            3'd3: return 2'd3;
            3'd4: return 2'd0;
            3'd5: return 2'd1;
            3'd6: return 2'd0;
            default: return 2'd1;
        endcase
    endfunction

    function automatic logic [1:0] second_offset(logic [2:0] pair);
        case (pair)
            3'd0: return 2'd0;
            3'd1: return 2'd1;
            3'd2: return 2'd2;
            3'd3: return 2'd3;
            3'd4: return 2'd1;
            3'd5: return 2'd2;
            3'd6: return 2'd3;
            default: return 2'd3;
        endcase
    endfunction

    // Householder columns as phases of ports 3, 2, 1 in units of 45 degrees
    function automatic logic [8:0] householder_first(logic [3:0] n);
        case (n)
            4'd0: return {3'd0, 3'd0, 3'd0};
            4'd1: return {3'd6, 3'd4, 3'd2};
            4'd2: return {3'd4, 3'd0, 3'd4};
            4'd3: return {3'd2, 3'd4, 3'd6};
            4'd4: return {3'd3, 3'd2, 3'd1};
            4'd5: return {3'd1, 3'd6, 3'd3};
            4'd6: return {3'd7, 3'd2, 3'd5};
            4'd7: return {3'd5, 3'd6, 3'd7};
            4'd8: return {3'd4, 3'd4, 3'd0};
            4'd9: return {3'd2, 3'd0, 3'd2};
            4'd10: return {3'd0, 3'd4, 3'd4};
            4'd11: return {3'd6, 3'd0, 3'd6};
            4'd12: return {3'd4, 3'd0, 3'd0};
            4'd13: return {3'd0, 3'd4, 3'd0};
            4'd14: return {3'd0, 3'd0, 3'd4};
            default: return {3'd4, 3'd4, 3'd4};
        endcase
    endfunction

    function automatic logic [8:0] householder_second(logic [3:0] n);
        case (n)
            4'd0: return {3'd0, 3'd4, 3'd4};
            4'd1: return {3'd2, 3'd0, 3'd2};
            4'd2: return {3'd0, 3'd4, 3'd4};
            4'd3: return {3'd6, 3'd0, 3'd6};
            4'd4: return {3'd3, 3'd6, 3'd5};
            4'd5: return {3'd1, 3'd2, 3'd7};
            4'd6: return {3'd3, 3'd2, 3'd1};
            4'd7: return {3'd1, 3'd6, 3'd3};
            4'd8: return {3'd0, 3'd0, 3'd0};
            4'd9: return {3'd2, 3'd4, 3'd6};
            4'd10: return {3'd4, 3'd4, 3'd0};
            4'd11: return {3'd2, 3'd0, 3'd2};
            4'd12: return {3'd0, 3'd4, 3'd0};
            4'd13: return {3'd4, 3'd4, 3'd4};
            4'd14: return {3'd4, 3'd0, 3'd0};
            default: return {3'd0, 3'd0, 3'd4};
        endcase
    endfunction

    assign cqi_role = LANE_INDEX % 2 == 1;

    // CQI hypothesis of this lane
    logic [9:0] hypothesis;
    logic       hypothesis_four_port;
    logic       hypothesis_rank2;
    logic [3:0] hypothesis_i1;
    logic [4:0] hypothesis_beam_base;
    logic [4:0] hypothesis_beam_first;
    logic [4:0] hypothesis_beam_second;

    assign hypothesis = cqi_role ? cqi_hypothesis_odd : cqi_hypothesis_even;
    assign hypothesis_four_port = hypothesis[9:4] == 6'd16 || hypothesis[9:4] == 6'd33;
    assign hypothesis_rank2 = hypothesis >= 10'd272;
    assign hypothesis_i1 = hypothesis_rank2 ? 4'(hypothesis[9:4] - 6'd17) : hypothesis[7:4];
    assign hypothesis_beam_base = {hypothesis_i1, 1'b0};
    assign hypothesis_beam_first = hypothesis_beam_base + (hypothesis_rank2 ? 5'(first_offset(hypothesis[3:1])) : 5'(hypothesis[3:2]));
    assign hypothesis_beam_second = hypothesis_beam_base + 5'(second_offset(hypothesis[3:1]));

    // Input register
    logic [383:0] sample_matrix;
    logic [2:0]   sample_exponent;
    logic [3:0]   sample_subband;
    logic         sample_first;
    logic         sample_cqi;
    logic         sample_four_port;
    logic         sample_rank2;
    logic [3:0]   sample_code;
    logic [4:0]   sample_beam_first;
    logic [4:0]   sample_beam_second;

    always_ff @(posedge clk) begin
        if (capture) begin
            sample_matrix <= bcast_matrix;
            sample_exponent <= bcast_exponent;
            sample_subband <= bcast_subband;
            sample_first <= bcast_first;
            sample_cqi <= bcast_cqi_mode;
            sample_four_port <= hypothesis_four_port;
            sample_rank2 <= hypothesis_rank2;
            sample_code <= hypothesis[3:0];
            sample_beam_first <= hypothesis_beam_first;
            sample_beam_second <= hypothesis_beam_second;
        end
    end

    // Rotator sequence, rot45 step first, then a beam window per block
    typedef enum logic [1:0] {
        FILL_DONE,
        FILL_DELAY,
        FILL_RUN
    } fill_state_t;

    fill_state_t fill_state;
    logic [2:0]  fill_delay;
    logic        fill_rot45;
    logic [3:0]  fill_block;
    logic [1:0]  fill_last_slot;
    logic [1:0]  fill_slot;
    logic [1:0]  fill_pair;
    logic [1:0]  fill_port;
    logic        fill_bank;
    logic [1:0]  bank_busy;
    logic        fill_uses_bank;
    logic        fill_step_start;
    logic        fill_step_end;
    logic        fill_next_to_end;
    logic        fill_advance;
    logic        fill_more;

    assign fill_uses_bank = !fill_rot45 || !HAS_ROT45;
    assign fill_step_start = fill_slot == 2'd0 && fill_pair == 2'd0 && fill_port == 2'd0;
    assign fill_advance = fill_state == FILL_RUN && !(fill_uses_bank && fill_step_start && bank_busy[fill_bank]);
    assign fill_more = !sample_cqi && (fill_rot45 || fill_block != 4'(LAST_BLOCK));

    always_comb begin
        if (fill_rot45) begin
            fill_step_end = fill_pair == 2'd1 && fill_port == 2'd2;
            fill_next_to_end = fill_pair == 2'd1 && fill_port == 2'd1;
        end else begin
            fill_step_end = fill_slot == fill_last_slot && fill_pair == 2'd3 && fill_port == 2'd2;
            fill_next_to_end = fill_slot == fill_last_slot && fill_pair == 2'd3 && fill_port == 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fill_bank <= 1'b0;
        end else if (fill_advance && fill_step_end && fill_uses_bank) begin
            fill_bank <= !fill_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fill_state <= FILL_DONE;
            fill_delay <= 3'd0;
            fill_rot45 <= 1'b0;
            fill_block <= 4'd0;
            fill_last_slot <= 2'd0;
            fill_slot <= 2'd0;
            fill_pair <= 2'd0;
            fill_port <= 2'd0;
        end else if (capture) begin
            if (START_DELAY == 0 || bcast_cqi_mode) begin
                fill_state <= FILL_RUN;
            end else begin
                fill_state <= FILL_DELAY;
            end
            fill_delay <= 3'(START_DELAY);
            fill_rot45 <= bcast_cqi_mode ? hypothesis_four_port : HAS_ROT45;
            fill_block <= 4'(LANE_INDEX);
            fill_last_slot <= bcast_cqi_mode ? {1'b0, hypothesis_rank2} : 2'd3;
            fill_slot <= 2'd0;
            fill_pair <= 2'd0;
            fill_port <= 2'd0;
        end else if (fill_state == FILL_DELAY) begin
            fill_delay <= fill_delay - 3'd1;
            if (fill_delay == 3'd1) begin
                fill_state <= FILL_RUN;
            end
        end else if (fill_advance) begin
            if (fill_step_end) begin
                fill_slot <= 2'd0;
                fill_pair <= 2'd0;
                fill_port <= 2'd0;
                fill_rot45 <= 1'b0;
                if (!fill_rot45) begin
                    fill_block <= fill_block + 4'(LANES);
                end
                if (!fill_more) begin
                    fill_state <= FILL_DONE;
                end
            end else if (fill_port == 2'd2) begin
                fill_port <= 2'd0;
                fill_pair <= fill_pair + 2'd1;
                if (fill_pair == 2'd3) begin
                    fill_slot <= fill_slot + 2'd1;
                end
            end else begin
                fill_port <= fill_port + 2'd1;
            end
        end
    end

    // Rotation issue
    logic       issue_antenna;
    logic       issue_polarization;
    logic [3:0] issue_element;
    logic [3:0] issue_base;
    logic [4:0] issue_beam;
    logic [4:0] issue_angle;
    logic [3:0] issue_entry;

    assign issue_antenna = fill_rot45 ? fill_pair[0] : fill_pair[1];
    assign issue_polarization = !fill_rot45 && fill_pair[0];
    assign issue_element = {issue_antenna, issue_polarization, fill_port + 2'd1};
    assign issue_base = {issue_antenna, issue_polarization, 2'd0};
    assign issue_beam = sample_cqi ? (fill_slot[0] ? sample_beam_second : sample_beam_first) : {fill_block, 1'b0} + 5'(fill_slot);

    always_comb begin
        if (fill_rot45) begin
            issue_angle = 5'd4;
            issue_entry = issue_antenna ? 4'(fill_port) + 4'd3 : 4'(fill_port);
        end else begin
            issue_entry = {fill_slot, fill_pair};
            case (fill_port)
                2'd0: issue_angle = issue_beam;
                2'd1: issue_angle = {issue_beam[3:0], 1'b0};
                default: issue_angle = issue_beam + {issue_beam[3:0], 1'b0};
            endcase
        end
    end

    logic [23:0] issue_value;
    logic [23:0] issue_base_value;

    always_comb begin
        case (issue_element)
            4'd1: issue_value = sample_matrix[47:24];
            4'd2: issue_value = sample_matrix[71:48];
            4'd3: issue_value = sample_matrix[95:72];
            4'd5: issue_value = sample_matrix[143:120];
            4'd6: issue_value = sample_matrix[167:144];
            4'd7: issue_value = sample_matrix[191:168];
            4'd9: issue_value = sample_matrix[239:216];
            4'd10: issue_value = sample_matrix[263:240];
            4'd11: issue_value = sample_matrix[287:264];
            4'd13: issue_value = sample_matrix[335:312];
            4'd14: issue_value = sample_matrix[359:336];
            default: issue_value = sample_matrix[383:360];
        endcase
    end

    always_comb begin
        case (issue_base[3:2])
            2'd0: issue_base_value = sample_matrix[23:0];
            2'd1: issue_base_value = sample_matrix[119:96];
            2'd2: issue_base_value = sample_matrix[215:192];
            default: issue_base_value = sample_matrix[311:288];
        endcase
    end

    // The accumulator takes the port-0 term four cycles after issue, by which
    // time a new sample may sit in the input register, so we keep a copy. It is
    // held two cycles, because the next triple issues three cycles later.
    logic [23:0] base_hold;
    logic [23:0] base_late;

    always_ff @(posedge clk) begin
        if (fill_advance && !fill_rot45 && fill_port == 2'd0) begin
            base_hold <= issue_base_value;
        end
        base_late <= base_hold;
    end

    // Bank bookkeeping at the first rotation of a window
    logic       bank_cqi [2];
    logic [3:0] bank_block [2];
    logic [2:0] bank_exponent [2];
    logic [3:0] bank_subband [2];
    logic       bank_first [2];
    logic       bank_four_port [2];
    logic       bank_rank2 [2];
    logic [3:0] bank_code [2];
    logic       bank_claim;

    assign bank_claim = fill_advance && fill_uses_bank && fill_step_start;

    always_ff @(posedge clk) begin
        if (bank_claim) begin
            bank_cqi[fill_bank] <= sample_cqi;
            bank_block[fill_bank] <= fill_block;
            bank_exponent[fill_bank] <= sample_exponent;
            bank_subband[fill_bank] <= sample_subband;
            bank_first[fill_bank] <= sample_first;
            bank_four_port[fill_bank] <= sample_four_port;
            bank_rank2[fill_bank] <= sample_rank2;
            bank_code[fill_bank] <= sample_code;
        end
    end

    // Rotator, behind a register of the element and its angle
    logic [23:0]        element;
    logic [4:0]         element_angle;
    logic signed [12:0] rotated_real;
    logic signed [12:0] rotated_imag;
    logic [1:0]         rotated_quadrant;

    always_ff @(posedge clk) begin
        element <= issue_value;
        element_angle <= issue_angle;
    end

    pmi_lane_rotator u_rotator (
        .clk              (clk),
        .element_real     (element[11:0]),
        .element_imag     (element[23:12]),
        .angle            (element_angle),
        .rotated_real     (rotated_real),
        .rotated_imag     (rotated_imag),
        .rotated_quadrant (rotated_quadrant)
    );

    logic [4:1]      rotation_valid;
    logic [4:1]      rotation_rot45;
    logic [4:1]      rotation_first;
    logic [4:1]      rotation_last;
    logic [4:1]      rotation_step_end;
    logic [4:1]      rotation_bank;
    logic [4:1][3:0] rotation_entry;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rotation_valid <= '0;
        end else begin
            rotation_valid <= {rotation_valid[3:1], fill_advance};
        end
    end

    always_ff @(posedge clk) begin
        rotation_rot45 <= {rotation_rot45[3:1], fill_rot45};
        rotation_first <= {rotation_first[3:1], fill_port == 2'd0};
        rotation_last <= {rotation_last[3:1], fill_port == 2'd2};
        rotation_step_end <= {rotation_step_end[3:1], fill_step_end};
        rotation_bank <= {rotation_bank[3:1], fill_bank};
        rotation_entry <= {rotation_entry[3:1], issue_entry};
    end

    // Beams are the port-0 term, three rotated ports and the rounding constant 2.
    // The quadrant turn picks a part and a sign, and a negative term enters the
    // adder inverted with a carry.
    logic signed [14:0] term_real;
    logic signed [14:0] term_imag;
    logic signed [14:0] carry_real;
    logic signed [14:0] carry_imag;
    logic signed [14:0] start_real;
    logic signed [14:0] start_imag;
    logic signed [14:0] accumulator_real;
    logic signed [14:0] accumulator_imag;

    assign term_real = (rotated_quadrant[0] ? 15'(rotated_imag) : 15'(rotated_real)) ^ {15{rotated_quadrant[1] ^ rotated_quadrant[0]}};
    assign term_imag = (rotated_quadrant[0] ? 15'(rotated_real) : 15'(rotated_imag)) ^ {15{rotated_quadrant[1]}};
    assign carry_real = 15'(rotated_quadrant[1] ^ rotated_quadrant[0]);
    assign carry_imag = 15'(rotated_quadrant[1]);
    assign start_real = rotation_first[4] ? 15'($signed(base_late[11:0])) + 15'sd2 : accumulator_real;
    assign start_imag = rotation_first[4] ? 15'($signed(base_late[23:12])) + 15'sd2 : accumulator_imag;

    always_ff @(posedge clk) begin
        if (rotation_valid[4] && !rotation_rot45[4]) begin
            accumulator_real <= start_real + term_real + carry_real;
            accumulator_imag <= start_imag + term_imag + carry_imag;
        end
    end

    // Window banks of four beams, each A and B of antenna 0, then of antenna 1.
    // Lanes without 4-port search jobs keep the rot45 values of a 4-port CQI
    // hypothesis in the first six entries of a bank instead.
    logic        window_write;
    logic        window_write_bank;
    logic [3:0]  window_write_entry;
    logic        rot45_write;
    logic [25:0] window [2][16];

    assign rot45_write = rotation_valid[4] && rotation_rot45[4];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_write <= 1'b0;
        end else begin
            window_write <= rotation_valid[4] && !rotation_rot45[4] && rotation_last[4];
        end
    end

    always_ff @(posedge clk) begin
        window_write_bank <= rotation_bank[4];
        window_write_entry <= rotation_entry[4];
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int e = 0; e < 16; e++) begin
                if (window_write && window_write_bank == 1'(b) && window_write_entry == 4'(e)) begin
                    window[b][e] <= {accumulator_imag[14:2], accumulator_real[14:2]};
                end
                if (!HAS_ROT45 && rot45_write && rotation_bank[4] == 1'(b) && rotation_entry[4] == 4'(e)) begin
                    window[b][e] <= {rotated_imag, rotated_real};
                end
            end
        end
    end

    // Output job queue, in rotator order, with the bank of each job
    logic       job_queue [4];
    logic [2:0] job_write_pointer;
    logic [2:0] job_read_pointer;
    logic [2:0] job_count;
    logic       job_push;
    logic       job_take;

    assign job_push = rotation_valid[4] && rotation_step_end[4];
    assign job_count = job_write_pointer - job_read_pointer;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job_write_pointer <= '0;
            job_read_pointer <= '0;
        end else begin
            if (job_push) begin
                job_write_pointer <= job_write_pointer + 3'd1;
            end
            if (job_take) begin
                job_read_pointer <= job_read_pointer + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_push) begin
            job_queue[job_write_pointer[1:0]] <= rotation_bank[4];
        end
    end

    // Output job
    typedef enum logic [1:0] {
        JOB_BLOCK,
        JOB_FOUR_PORT,
        JOB_CQI
    } job_kind_t;

    logic       job_from_bank;
    logic       job_head_bank;
    job_kind_t  job_next_kind;
    logic       job_active;
    job_kind_t  job_kind;
    logic       job_bank;
    logic [3:0] job_block;
    logic [2:0] job_exponent;
    logic [3:0] job_subband;
    logic       job_first;
    logic       job_four_port;
    logic       job_rank2;
    logic [3:0] job_code;
    logic [5:0] job_column;
    logic [5:0] job_last_column;
    logic       job_end;

    assign job_head_bank = job_queue[job_read_pointer[1:0]];

    // Every job reads a window bank except the rot45 step of a lane with 4-port
    // jobs, so only those lanes queue the source of each job. In the other lanes
    // that register would only ever load a 1 and synthesis would tie it off,
    // which the sign-off rtl check cannot follow from a free start.
    generate
        if (HAS_ROT45) begin : gen_job_source
            logic job_source [4];

            always_ff @(posedge clk) begin
                if (job_push) begin
                    job_source[job_write_pointer[1:0]] <= !rotation_rot45[4];
                end
            end

            assign job_from_bank = job_source[job_read_pointer[1:0]];
        end else begin : gen_bank_jobs
            assign job_from_bank = 1'b1;
        end
    endgenerate

    assign job_end = job_active && job_column == job_last_column;
    assign job_take = job_count != 3'd0 && (!job_active || job_end);

    always_comb begin
        if (job_from_bank ? bank_cqi[job_head_bank] : sample_cqi) begin
            job_next_kind = JOB_CQI;
        end else if (job_from_bank) begin
            job_next_kind = JOB_BLOCK;
        end else begin
            job_next_kind = JOB_FOUR_PORT;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job_active <= 1'b0;
        end else if (job_take) begin
            job_active <= 1'b1;
        end else if (job_end) begin
            job_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job_kind <= JOB_BLOCK;
            job_bank <= 1'b0;
            job_column <= 6'd0;
            job_last_column <= 6'd0;
        end else if (job_take) begin
            job_kind <= job_next_kind;
            job_bank <= job_head_bank;
            job_column <= 6'd0;
            case (job_next_kind)
                JOB_BLOCK: job_last_column <= 6'd47;
                JOB_FOUR_PORT: job_last_column <= 6'(FOUR_PORT_COLUMNS - 1);
                default: job_last_column <= (job_from_bank ? bank_rank2[job_head_bank] : sample_rank2) ? 6'd1 : 6'd0;
            endcase
        end else if (job_active) begin
            job_column <= job_column + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (job_take) begin
            if (job_from_bank) begin
                job_block <= bank_block[job_head_bank];
                job_exponent <= bank_exponent[job_head_bank];
                job_subband <= bank_subband[job_head_bank];
                job_first <= bank_first[job_head_bank];
                job_four_port <= bank_four_port[job_head_bank];
                job_rank2 <= bank_rank2[job_head_bank];
                job_code <= bank_code[job_head_bank];
            end else begin
                job_exponent <= sample_exponent;
                job_subband <= sample_subband;
                job_first <= sample_first;
                job_four_port <= sample_four_port;
                job_rank2 <= sample_rank2;
                job_code <= sample_code;
            end
        end
    end

    // Block columns, 16 of rank 1, then two per rank-2 hypothesis
    logic [4:0] pair_column;
    logic [3:0] block_i2;
    logic       block_second;

    assign pair_column = 5'(job_column - 6'd16);
    assign block_i2 = pair_column[4:1];
    assign block_second = pair_column[0];

    // Columns of one or two 4-port groups
    logic       four_port_later;
    logic [1:0] four_port_job_index;
    logic [5:0] four_port_column;
    logic       four_port_rank2;
    logic       four_port_second;
    logic [3:0] four_port_n;

    assign four_port_later = TWO_JOBS && job_column >= 6'(FIRST_COLUMNS);
    assign four_port_job_index = four_port_later ? 2'(TWO_JOBS ? SECOND_JOB : 0) : 2'(HAS_ROT45 ? FIRST_JOB : 0);
    assign four_port_column = four_port_later ? job_column - 6'(FIRST_COLUMNS) : job_column;
    assign four_port_rank2 = !four_port_job_index[1];
    assign four_port_second = four_port_rank2 && four_port_column[0];
    assign four_port_n = {four_port_job_index[0], four_port_rank2 ? four_port_column[3:1] : four_port_column[2:0]};

    // Column descriptor
    logic [1:0] next_slot;
    logic [1:0] next_cophase;
    logic [8:0] next_phases;
    logic       next_four_port;
    logic       next_rank2;
    logic       next_second;
    logic [6:0] next_group;
    logic       next_word_start;
    logic       next_release;
    logic       next_four_port_end;

    always_comb begin
        next_slot = 2'd0;
        next_cophase = 2'd0;
        next_phases = 9'd0;
        next_four_port = 1'b0;
        next_rank2 = 1'b0;
        next_second = 1'b0;
        next_group = 7'd0;
        next_word_start = 1'b0;
        next_release = 1'b0;
        next_four_port_end = 1'b0;
        case (job_kind)
            JOB_BLOCK: begin
                if (job_column < 6'd16) begin
                    next_slot = job_column[3:2];
                    next_cophase = job_column[1:0];
                    next_group = {2'd0, job_block, job_column[3]};
                    next_word_start = job_column[2:0] == 3'd0;
                end else begin
                    next_slot = block_second ? second_offset(block_i2[3:1]) : first_offset(block_i2[3:1]);
                    next_cophase = {block_second, block_i2[0]};
                    next_rank2 = 1'b1;
                    next_second = block_second;
                    next_group = 7'd34 + {2'd0, job_block, block_i2[3]};
                    next_word_start = pair_column[3:0] == 4'd0;
                end
                // We hand the bank back to the rotator once column 40 is formed,
                // seven columns early. A refill writes slots 0 and 1 no sooner
                // than four cycles after our last reads of them (columns 42 and
                // 46), and slots 2 and 3 later still.
                next_release = job_column == 6'd40;
            end
            JOB_FOUR_PORT: begin
                next_four_port = 1'b1;
                next_rank2 = four_port_rank2;
                next_second = four_port_second;
                next_phases = four_port_second ? householder_second(four_port_n) : householder_first(four_port_n);
                next_group = four_port_rank2 ? 7'd66 + 7'(four_port_job_index) : 7'd30 + 7'(four_port_job_index);
                next_word_start = four_port_column == 6'd0;
                next_four_port_end = job_column == job_last_column;
            end
            default: begin
                next_slot = {1'b0, job_column[0]};
                next_cophase = job_rank2 ? {job_column[0], job_code[0]} : job_code[1:0];
                next_phases = job_column[0] ? householder_second(job_code) : householder_first(job_code);
                next_four_port = job_four_port;
                next_rank2 = job_rank2;
                next_second = job_column[0];
                next_word_start = job_column == 6'd0;
                next_release = job_column == job_last_column && !(job_four_port && HAS_ROT45);
                next_four_port_end = job_column == job_last_column && job_four_port;
            end
        endcase
    end

    // Window read of the slot, A and B of both antennas
    logic [103:0] beams;

    always_comb begin
        case ({job_bank, next_slot})
            3'd0: beams = {window[0][3], window[0][2], window[0][1], window[0][0]};
            3'd1: beams = {window[0][7], window[0][6], window[0][5], window[0][4]};
            3'd2: beams = {window[0][11], window[0][10], window[0][9], window[0][8]};
            3'd3: beams = {window[0][15], window[0][14], window[0][13], window[0][12]};
            3'd4: beams = {window[1][3], window[1][2], window[1][1], window[1][0]};
            3'd5: beams = {window[1][7], window[1][6], window[1][5], window[1][4]};
            3'd6: beams = {window[1][11], window[1][10], window[1][9], window[1][8]};
            default: beams = {window[1][15], window[1][14], window[1][13], window[1][12]};
        endcase
    end

    // Form stage
    logic         form_valid;
    logic         form_bank;
    logic [103:0] form_beams;
    logic [1:0]   form_cophase;
    logic [8:0]   form_phases;
    logic         form_four_port;
    logic         form_rank2;
    logic         form_second;
    logic [2:0]   form_exponent;
    logic         form_release;
    logic         form_four_port_end;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            form_valid <= 1'b0;
        end else begin
            form_valid <= job_active;
        end
    end

    always_ff @(posedge clk) begin
        form_bank <= job_bank;
        form_beams <= beams;
        form_cophase <= next_cophase;
        form_phases <= next_phases;
        form_four_port <= next_four_port;
        form_rank2 <= next_rank2;
        form_second <= next_second;
        form_exponent <= job_exponent;
        form_release <= next_release;
        form_four_port_end <= next_four_port_end;
    end

    // Bank and input register hand-back
    logic four_port_pending;
    logic fill_ready_next;
    logic four_port_ready_next;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bank_busy <= 2'b00;
        end else begin
            if (form_valid && form_release) begin
                bank_busy[form_bank] <= 1'b0;
            end
            if (bank_claim) begin
                bank_busy[fill_bank] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            four_port_pending <= 1'b0;
        end else if (capture) begin
            four_port_pending <= bcast_cqi_mode ? hypothesis_four_port : HAS_ROT45;
        end else if (form_valid && form_four_port_end) begin
            four_port_pending <= 1'b0;
        end
    end

    // Ready rises in the cycle of the last read of the input register, so a
    // capture at the end of that cycle is safe. The rotator never stalls inside
    // a step, which lets us set the flop one cycle ahead.
    assign fill_ready_next = fill_state == FILL_DONE || (fill_advance && !fill_more && (fill_next_to_end || fill_step_end));
    assign four_port_ready_next = !four_port_pending || (job_active && next_four_port_end) || (form_valid && form_four_port_end);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b1;
        end else begin
            ready <= !capture && fill_ready_next && four_port_ready_next;
        end
    end

    // Column former
    logic [155:0]       turned;
    logic               column_valid;
    logic               column_rank2;
    logic               column_second;
    logic               column_four_port;
    logic [2:0]         column_exponent;
    logic signed [10:0] column_real_0;
    logic signed [10:0] column_imag_0;
    logic signed [10:0] column_real_1;
    logic signed [10:0] column_imag_1;

    generate
        if (HAS_ROT45) begin : gen_rot45
            logic [25:0] rot45 [6];

            always_ff @(posedge clk) begin
                if (rot45_write) begin
                    rot45[rotation_entry[4][2:0]] <= {rotated_imag, rotated_real};
                end
            end

            assign turned = {rot45[5], rot45[4], rot45[3], rot45[2], rot45[1], rot45[0]};
        end else begin : gen_window_rot45
            assign turned = {window[form_bank][5], window[form_bank][4], window[form_bank][3], window[form_bank][2], window[form_bank][1], window[form_bank][0]};
        end
    endgenerate

    pmi_lane_column u_column (
        .clk           (clk),
        .four_port     (form_four_port),
        .cophase       (form_cophase),
        .phases        (form_phases),
        .beam_a_0      (form_beams[25:0]),
        .beam_b_0      (form_beams[51:26]),
        .beam_a_1      (form_beams[77:52]),
        .beam_b_1      (form_beams[103:78]),
        .channel_0     (sample_matrix[95:0]),
        .channel_1     (sample_matrix[287:192]),
        .turned_0      (turned[77:0]),
        .turned_1      (turned[155:78]),
        .column_real_0 (column_real_0),
        .column_imag_0 (column_imag_0),
        .column_real_1 (column_real_1),
        .column_imag_1 (column_imag_1)
    );

    // Tags follow the column former's two stages
    logic       half_valid;
    logic       half_rank2;
    logic       half_second;
    logic       half_four_port;
    logic [2:0] half_exponent;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            half_valid <= 1'b0;
            column_valid <= 1'b0;
        end else begin
            half_valid <= form_valid;
            column_valid <= half_valid;
        end
    end

    always_ff @(posedge clk) begin
        half_rank2 <= form_rank2;
        half_second <= form_second;
        half_four_port <= form_four_port;
        half_exponent <= form_exponent;
        column_rank2 <= half_rank2;
        column_second <= half_second;
        column_four_port <= half_four_port;
        column_exponent <= half_exponent;
    end

    // SINR
    logic        sinr_busy;
    logic        result_valid;
    logic [11:0] result_score;
    logic [10:0] result_layer_1;
    logic [10:0] result_layer_2;

    pmi_sinr u_sinr (
        .clk              (clk),
        .reset_n          (reset_n),
        .column_valid     (column_valid),
        .column_real_0    (column_real_0),
        .column_imag_0    (column_imag_0),
        .column_real_1    (column_real_1),
        .column_imag_1    (column_imag_1),
        .column_rank2     (column_rank2),
        .column_second    (column_second),
        .column_four_port (column_four_port),
        .column_exponent  (column_exponent),
        .busy             (sinr_busy),
        .result_valid     (result_valid),
        .result_score     (result_score),
        .result_layer_1   (result_layer_1),
        .result_layer_2   (result_layer_2)
    );

    // Word tags wait here while their columns are in the SINR unit
    logic [12:0] tag_queue [4];
    logic [2:0]  tag_write_pointer;
    logic [2:0]  tag_read_pointer;
    logic [2:0]  tag_count;
    logic        tag_push;
    logic        tag_pop;
    logic [12:0] tag_head;
    logic        result_cqi;
    logic [2:0]  result_slot;

    assign tag_push = job_active && next_word_start;
    assign tag_count = tag_write_pointer - tag_read_pointer;
    assign tag_head = tag_queue[tag_read_pointer[1:0]];
    assign result_cqi = tag_head[0];
    assign tag_pop = result_valid && (result_cqi || result_slot == 3'd7);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tag_write_pointer <= '0;
            tag_read_pointer <= '0;
            result_slot <= '0;
        end else begin
            if (tag_push) begin
                tag_write_pointer <= tag_write_pointer + 3'd1;
            end
            if (tag_pop) begin
                tag_read_pointer <= tag_read_pointer + 3'd1;
            end
            if (result_valid && !result_cqi) begin
                result_slot <= result_slot + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push) begin
            tag_queue[tag_write_pointer[1:0]] <= {next_group, job_subband, job_first, job_kind == JOB_CQI};
        end
    end

    // Group words and CQI results
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
            cqi_valid <= 1'b0;
        end else begin
            word_valid <= tag_pop && !result_cqi;
            cqi_valid <= tag_pop && result_cqi;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (result_valid && !result_cqi && result_slot == 3'(k)) begin
                word_scores[12 * k +: 12] <= result_score;
            end
        end
        if (tag_pop) begin
            word_group <= tag_head[12:6];
            word_subband <= tag_head[5:2];
            word_first <= tag_head[1];
        end
        if (result_valid && result_cqi) begin
            cqi_scores <= {result_layer_2, result_layer_1};
        end
    end

    assign cqi_subband = word_subband;

    // Idle when nothing is queued or in flight
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            idle <= 1'b1;
        end else begin
            idle <= !(capture || fill_state != FILL_DONE || rotation_valid != 0 || window_write || job_count != 0 || job_active || form_valid || half_valid || column_valid || sinr_busy || tag_count != 0 || word_valid || cqi_valid);
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!capture || ready);
            assert (!job_push || job_count != 3'd4);
            assert (!tag_push || tag_count != 3'd4);
            assert (HAS_ROT45 || !(window_write && rot45_write));
        end
    end

endmodule
