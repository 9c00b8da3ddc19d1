// Channel store: the two sample banks, the sample fetch, the noise
// normalization and the broadcast register. A report is searched once with
// every lane capturing each sample and then, on the reducer's request, read
// again for the CQI pass with one lane pair capturing each sample. Each fetch
// reads the noise word and one cycle later the three matrix words, scales the
// 32 matrix values four at a time by 1/sigma and writes them into the
// broadcast register group by group, so a new sample can start every 8 cycles.
module pmi_channel_store #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             bank_write_enable,
    input  logic             bank_write_select,
    input  logic [7:0]       bank_write_address,
    input  logic [407:0]     bank_write_data,
    input  logic [1:0]       bank_full,
    input  logic [8:0]       bank_count_a,
    input  logic [8:0]       bank_count_b,
    input  logic [LANES-1:0] lane_ready,
    input  logic             cqi_request,
    input  logic             cqi_pair_ready,
    input  logic             cqi_next_pair_ready,
    output logic [383:0]     bcast_matrix,
    output logic [2:0]       bcast_exponent,
    output logic [3:0]       bcast_subband,
    output logic             bcast_first,
    output logic             bcast_cqi_mode,
    output logic             bcast_load,
    output logic             search_active,
    output logic             cqi_active,
    output logic             report_start,
    output logic             report_bank,
    output logic             search_done,
    output logic             cqi_done
);

    // Write data next to the macros
    logic [407:0] write_data;
    logic [31:0]  noise_word;

    always_ff @(posedge clk) begin
        write_data <= bank_write_data;
    end

    assign noise_word = {8'd0, write_data[407:384]};

    // Report sequence
    // A report runs from its start until the reducer releases its bank,
    // which the ingress shows by clearing that bank's full flag.
    logic       running;
    logic       next_bank;
    logic       start;
    logic       cqi_start;

    assign start = !running & bank_full[next_bank];
    assign cqi_start = cqi_request & running & !search_active & !cqi_active;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            next_bank <= 1'b0;
            report_bank <= 1'b0;
            report_start <= 1'b0;
        end else begin
            report_start <= start;
            if (start) begin
                running <= 1'b1;
                report_bank <= next_bank;
                next_bank <= !next_bank;
            end else if (!bank_full[report_bank]) begin
                running <= 1'b0;
            end
        end
    end

    // Fetch schedule
    // A fetch starts at most every 8 cycles. With one sample waiting for its
    // broadcast, the next fetch starts only once the waiting sample's lanes
    // are ready, because that fetch begins to overwrite the broadcast
    // register 7 cycles later. The broadcast takes lane ready directly, since
    // a sample completes at least 7 cycles after the previous broadcast. A
    // lane raises ready in the cycle of its last read of its input register,
    // so a waiting sample is captured at the end of the cycle in which its
    // lanes are ready; a sample whose last group is written while its lanes
    // are ready is captured one cycle later, once that group is in the
    // register. The fetch takes lane ready through a register. In the search
    // it ignores it in the cycle after a broadcast and the cycle after a
    // capture, while it may still show the lanes that have just captured. In
    // the CQI pass the register takes the next pair's ready in the cycles of a
    // broadcast and its capture, so that it shows the pair of the sample that
    // is fetched next, which never holds the lanes that are capturing.
    logic       fetch_active;
    logic [8:0] fetch_left;
    logic [7:0] fetch_index;
    logic [2:0] slot_wait;
    logic [1:0] pending;
    logic       all_issued;
    logic       capture_next;
    logic       bcast_set_late;
    logic       bcast_load_late;
    logic       target_ready_now;
    logic       target_ready;
    logic       fetch_ready_now;
    logic       ready_seen;
    logic       issue;
    logic       last_group;
    logic       sample_waiting;
    logic       bcast_set;
    logic       finished;

    assign fetch_active = search_active | cqi_active;
    assign all_issued = (fetch_left == 9'd0);
    assign target_ready_now = cqi_active ? cqi_pair_ready : &lane_ready;
    assign fetch_ready_now = cqi_active ? ((bcast_set | bcast_load) ? cqi_next_pair_ready : cqi_pair_ready) : &lane_ready;
    assign ready_seen = target_ready & (cqi_active | (!bcast_set_late & !bcast_load_late));
    assign issue = fetch_active & !all_issued & (slot_wait == 3'd0) & ((pending == 2'd0) | ((pending == 2'd1) & ready_seen));
    assign bcast_set = (sample_waiting | last_group) & target_ready_now;
    assign bcast_load = (sample_waiting & target_ready_now) | capture_next;
    assign finished = all_issued & (pending == 2'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            search_active <= 1'b0;
            cqi_active <= 1'b0;
            search_done <= 1'b0;
            cqi_done <= 1'b0;
            fetch_left <= '0;
            fetch_index <= '0;
            slot_wait <= '0;
            pending <= '0;
            sample_waiting <= 1'b0;
            capture_next <= 1'b0;
            bcast_set_late <= 1'b0;
            bcast_load_late <= 1'b0;
            target_ready <= 1'b0;
        end else begin
            target_ready <= fetch_ready_now;
            search_done <= search_active & finished;
            cqi_done <= cqi_active & finished;

            if (start) begin
                search_active <= 1'b1;
            end else if (finished) begin
                search_active <= 1'b0;
            end

            if (cqi_start) begin
                cqi_active <= 1'b1;
            end else if (finished) begin
                cqi_active <= 1'b0;
            end

            if (start) begin
                fetch_left <= next_bank ? bank_count_b : bank_count_a;
            end else if (cqi_start) begin
                fetch_left <= report_bank ? bank_count_b : bank_count_a;
            end else if (issue) begin
                fetch_left <= fetch_left - 9'd1;
            end

            if (start | cqi_start) begin
                fetch_index <= '0;
            end else if (issue) begin
                fetch_index <= fetch_index + 8'd1;
            end

            if (issue) begin
                slot_wait <= 3'd7;
            end else if (slot_wait != 3'd0) begin
                slot_wait <= slot_wait - 3'd1;
            end

            pending <= pending + {1'b0, issue} - {1'b0, bcast_set};
            sample_waiting <= (sample_waiting | last_group) & !bcast_set;
            capture_next <= last_group & target_ready_now;
            bcast_set_late <= bcast_set;
            bcast_load_late <= bcast_load;
        end
    end

    // Normalization pipeline steps
    logic       read_noise;
    logic       read_matrix;
    logic       noise_valid;
    logic       exponent_valid;
    logic [7:0] operand_group;
    logic [7:0] multiply_group;
    logic [7:0] add_group;
    logic [7:0] round_group;

    assign operand_group = {multiply_group[6:0], exponent_valid};
    assign last_group = round_group[7];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_noise <= 1'b0;
            read_matrix <= 1'b0;
            noise_valid <= 1'b0;
            exponent_valid <= 1'b0;
            multiply_group <= '0;
            add_group <= '0;
            round_group <= '0;
        end else begin
            read_noise <= issue;
            read_matrix <= read_noise;
            noise_valid <= read_matrix;
            exponent_valid <= noise_valid;
            multiply_group <= operand_group;
            add_group <= multiply_group;
            round_group <= add_group;
        end
    end

    // Bank macro controls
    // Every macro input comes straight from a flop, because the macro clocks
    // arrive early. A bank is never read and written in the same cycle, since
    // the filling bank is never the report bank.
    logic         write_a;
    logic         write_b;
    logic         noise_enable_a;
    logic         noise_enable_b;
    logic         matrix_enable_a;
    logic         matrix_enable_b;
    logic [7:0]   address_a;
    logic [7:0]   address_b;
    logic [7:0]   read_address;
    logic [7:0]   address_hold;
    logic         write_a_next;
    logic         write_b_next;
    logic [383:0] matrix_read_a;
    logic [383:0] matrix_read_b;
    logic [31:0]  noise_read_a;
    logic [31:0]  noise_read_b;

    assign write_a_next = bank_write_enable & !bank_write_select;
    assign write_b_next = bank_write_enable & bank_write_select;
    assign read_address = issue ? fetch_index : address_hold;

    always_ff @(posedge clk) begin
        if (issue) begin
            address_hold <= fetch_index;
        end
        address_a <= write_a_next ? bank_write_address : read_address;
        address_b <= write_b_next ? bank_write_address : read_address;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_a <= 1'b0;
            write_b <= 1'b0;
            noise_enable_a <= 1'b0;
            noise_enable_b <= 1'b0;
            matrix_enable_a <= 1'b0;
            matrix_enable_b <= 1'b0;
        end else begin
            write_a <= write_a_next;
            write_b <= write_b_next;
            noise_enable_a <= write_a_next | (issue & !report_bank);
            noise_enable_b <= write_b_next | (issue & report_bank);
            matrix_enable_a <= write_a_next | (read_noise & !report_bank);
            matrix_enable_b <= write_b_next | (read_noise & report_bank);
        end
    end

    pmi_sram_256x128 u_bank_a_matrix_0 (
        .clk          (clk),
        .chip_enable  (matrix_enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_data[127:0]),
        .read_data    (matrix_read_a[127:0])
    );

    pmi_sram_256x128 u_bank_a_matrix_1 (
        .clk          (clk),
        .chip_enable  (matrix_enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_data[255:128]),
        .read_data    (matrix_read_a[255:128])
    );

    pmi_sram_256x128 u_bank_a_matrix_2 (
        .clk          (clk),
        .chip_enable  (matrix_enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_data[383:256]),
        .read_data    (matrix_read_a[383:256])
    );

    pmi_sram_256x32 u_bank_a_noise (
        .clk          (clk),
        .chip_enable  (noise_enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (noise_word),
        .read_data    (noise_read_a)
    );

    pmi_sram_256x128 u_bank_b_matrix_0 (
        .clk          (clk),
        .chip_enable  (matrix_enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_data[127:0]),
        .read_data    (matrix_read_b[127:0])
    );

    pmi_sram_256x128 u_bank_b_matrix_1 (
        .clk          (clk),
        .chip_enable  (matrix_enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_data[255:128]),
        .read_data    (matrix_read_b[255:128])
    );

    pmi_sram_256x128 u_bank_b_matrix_2 (
        .clk          (clk),
        .chip_enable  (matrix_enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_data[383:256]),
        .read_data    (matrix_read_b[383:256])
    );

    pmi_sram_256x32 u_bank_b_noise (
        .clk          (clk),
        .chip_enable  (noise_enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (noise_word),
        .read_data    (noise_read_b)
    );

    // Fetch clock
    logic fetch_clk;

    pmi_clock_gate u_fetch_clock_gate (
        .clk         (clk),
        .enable      (fetch_active | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    // Read registers
    logic [19:0]  noise_tag;
    logic [383:0] matrix;

    always_ff @(posedge fetch_clk) begin
        if (read_matrix) begin
            noise_tag <= report_bank ? noise_read_b[19:0] : noise_read_a[19:0];
        end
        if (noise_valid) begin
            matrix <= report_bank ? matrix_read_b : matrix_read_a;
        end
    end

    // Noise exponent and table index
    // exponent = msb(v) / 2 and index = v * 32 >> 2 * exponent, in 32 to 127
    logic [15:0] variance;
    logic [2:0]  exponent_next;
    logic [6:0]  index_next;
    logic [14:0] seen;
    logic [2:0]  exponent;
    logic [6:0]  index;
    logic [3:0]  subband;
    logic        first;

    assign variance = (noise_tag[15:0] == 16'd0) ? 16'd1 : noise_tag[15:0];

    always_comb begin
        exponent_next = 3'd0;
        for (int p = 1; p < 8; p++) begin
            if (variance[2*p+:2] != 2'b00) begin
                exponent_next = 3'(p);
            end
        end
    end

    assign index_next = 7'({variance, 5'd0} >> {exponent_next, 1'b0});

    always_ff @(posedge fetch_clk) begin
        if (noise_valid) begin
            exponent <= exponent_next;
            index <= index_next;
            subband <= noise_tag[19:16];
            first <= !seen[noise_tag[19:16]];
        end
    end

    // Seen subbands
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            seen <= '0;
        end else if (start | cqi_start) begin
            seen <= '0;
        end else if (noise_valid) begin
            seen[noise_tag[19:16]] <= 1'b1;
        end
    end

    // Scale
    logic [11:0] scale_next;
    logic [11:0] scale;
    logic [2:0]  side_exponent;
    logic [3:0]  side_subband;
    logic        side_first;
    logic        side_cqi_mode;

    pmi_store_rsqrt u_rsqrt (
        .index (index),
        .scale (scale_next)
    );

    always_ff @(posedge fetch_clk) begin
        if (exponent_valid) begin
            scale <= scale_next;
            side_exponent <= exponent;
            side_subband <= subband;
            side_first <= first;
            side_cqi_mode <= cqi_active;
        end
    end

    // Operands, products and rounding
    // Each product is the sum of three registered partial products, one for
    // each 4-bit digit of the scale, because a whole 12 x 12 multiply does
    // not fit one cycle. A partial product adds two radix-4 terms, each
    // chosen from 0, v, 2v and 3v, so the operand register also holds 3v.
    // The rounding constant 1024 is added with the partial products.
    logic [47:0] operand_next;

    always_comb begin
        operand_next = '0;
        for (int g = 0; g < 8; g++) begin
            if (operand_group[g]) begin
                operand_next = operand_next | matrix[48*g+:48];
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : gen_multiplier
        logic signed [11:0] value;
        logic signed [13:0] triple;
        logic signed [13:0] term [4];
        logic signed [16:0] partial_next [3];
        logic signed [16:0] partial [3];
        logic signed [24:0] rounded_product;
        logic [11:0]        product;

        always_ff @(posedge fetch_clk) begin
            value <= operand_next[12*i+:12];
            triple <= 14'($signed(operand_next[12*i+:12])) * 14'sd3;
        end

        assign term[0] = '0;
        assign term[1] = 14'(value);
        assign term[2] = 14'(value) <<< 1;
        assign term[3] = triple;

        for (genvar j = 0; j < 3; j++) begin : gen_partial
            assign partial_next[j] = 17'(term[scale[4*j+:2]]) + (17'(term[scale[4*j+2+:2]]) <<< 2);

            always_ff @(posedge fetch_clk) begin
                partial[j] <= partial_next[j];
            end
        end

        assign rounded_product = (25'(partial[2]) <<< 8) + (25'(partial[1]) <<< 4) + 25'(partial[0]) + 25'sd1024;

        always_ff @(posedge fetch_clk) begin
            product <= rounded_product[22:11];
        end

        for (genvar g = 0; g < 8; g++) begin : gen_group
            always_ff @(posedge fetch_clk) begin
                if (round_group[g]) begin
                    bcast_matrix[48*g+12*i+:12] <= product;
                end
            end
        end
    end

    // Broadcast sideband
    always_ff @(posedge fetch_clk) begin
        if (round_group[0]) begin
            bcast_exponent <= side_exponent;
            bcast_subband <= side_subband;
            bcast_first <= side_first;
            bcast_cqi_mode <= side_cqi_mode;
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!(write_a & (read_noise | read_matrix) & !report_bank));
            assert (!(write_b & (read_noise | read_matrix) & report_bank));
            assert (!(issue & (pending == 2'd2)));
            assert (!(bcast_set & (pending == 2'd0)));
            assert (!(bcast_set & (bcast_set_late | bcast_load_late)));
            assert (!(sample_waiting & last_group));
            assert (!((|round_group) & sample_waiting & !bcast_load));
        end
    end

endmodule
