module irc_estimator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         pil_valid,
    output wire         pil_ready,
    input  wire [45:0]  pil_desc,
    input  wire [383:0] pil_data,

    output reg          est_valid,
    input  wire         est_ready,
    output wire [45:0]  est_desc,
    output wire [255:0] est_cov,
    output wire [111:0] est_h0,
    output wire [111:0] est_h1
);

    `include "irc_defs.vh"

    localparam [16:0] UNPAIRED_GAIN = 17'd43691;

    // antennas of each unit by group: unit u sums |x + y|^2 (even u) or |x - j y|^2 (odd u)
    // with x of antenna FIRST and y of antenna SECOND; group 0 is the diagonal, y absent
    localparam [31:0] FIRST_ANTENNA = {8'b11_10_10_11, 8'b11_10_10_10, 8'b11_11_01_01, 8'b11_11_01_00};
    localparam [31:0] SECOND_ANTENNA = {8'b10_01_00_00, 8'b10_01_00_00, 8'b01_00_00_00, 8'b01_00_00_00};

    reg          input_full;
    reg          busy;
    wire         start = input_full & ~busy & ~est_valid;
    wire         take = pil_valid & pil_ready;

    assign pil_ready = ~input_full | start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            input_full <= 1'b0;
        else if (take)
            input_full <= 1'b1;
        else if (start)
            input_full <= 1'b0;
    end

    // pilot input set
    wire [383:0] pilots;
    reg  [45:0]  input_desc;
    wire [4:0]   input_clk;

    genvar beat;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : pilot_beat
            reg [95:0] samples;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(take),
                .test_enable(scan_en),
                .gated_clk(input_clk[beat])
            );

            always @(posedge input_clk[beat])
                samples <= pil_data[96*beat +: 96];

            assign pilots[96*beat +: 96] = samples;
        end
    endgenerate

    irc_clock_gate u_input_desc_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(input_clk[4])
    );

    always @(posedge input_clk[4])
        input_desc <= pil_desc;

    // working set: sums and differences of the pilot pairs, a = y0 + y11, b = y0 - y11,
    // c = y3 + y8, e = y3 - y8, 13-bit components at [13i+12:13i] (i = 2 antenna + im)
    reg  [103:0] sum_a;
    reg  [103:0] difference_b;
    reg  [103:0] sum_c;
    reg  [103:0] difference_e;
    wire [103:0] sum_a_next;
    wire [103:0] difference_b_next;
    wire [103:0] sum_c_next;
    wire [103:0] difference_e_next;
    wire [111:0] first_vector_next;
    reg  [45:0]  work_desc;
    wire [4:0]   work_clk;
    wire         paired = work_desc[DESC_PAIRED_BIT];

    wire [111:0] channel0;
    wire [111:0] channel1;

    genvar part;
    generate
        for (part = 0; part < 5; part = part + 1) begin : work_part
            irc_clock_gate u_gate (
                .clk(clk),
                .enable(start),
                .test_enable(scan_en),
                .gated_clk(work_clk[part])
            );
        end

        for (part = 0; part < 8; part = part + 1) begin : component
            wire signed [12:0] y0 = {pilots[12*part + 11], pilots[12*part +: 12]};
            wire signed [12:0] y3 = {pilots[96 + 12*part + 11], pilots[96 + 12*part +: 12]};
            wire signed [12:0] y8 = {pilots[192 + 12*part + 11], pilots[192 + 12*part +: 12]};
            wire signed [12:0] y11 = {pilots[288 + 12*part + 11], pilots[288 + 12*part +: 12]};
            wire signed [12:0] b_next = y0 - y11;
            wire signed [12:0] e_next = y3 - y8;
            wire signed [13:0] a = {sum_a[13*part + 12], sum_a[13*part +: 13]};
            wire signed [13:0] c = {sum_c[13*part + 12], sum_c[13*part +: 13]};
            wire signed [13:0] both = a + c;

            assign sum_a_next[13*part +: 13] = y0 + y11;
            assign difference_b_next[13*part +: 13] = b_next;
            assign sum_c_next[13*part +: 13] = y3 + y8;
            assign difference_e_next[13*part +: 13] = e_next;
            assign first_vector_next[14*part +: 14] = {b_next[12], b_next} + {e_next[12], e_next};
            assign channel0[14*part +: 14] = paired ? {a[12:0], 1'b0} : both;
            assign channel1[14*part +: 14] = paired ? {c[12:0], 1'b0} : 14'd0;
        end
    endgenerate

    always @(posedge work_clk[0])
        sum_a <= sum_a_next;

    always @(posedge work_clk[1])
        difference_b <= difference_b_next;

    always @(posedge work_clk[2])
        sum_c <= sum_c_next;

    always @(posedge work_clk[3])
        difference_e <= difference_e_next;

    always @(posedge work_clk[4])
        work_desc <= input_desc;

    assign est_desc = work_desc;
    assign est_h0 = channel0;
    assign est_h1 = channel1;

    // each unit sums one covariance value over the vectors u0 = b + e, u1 = b - e and, unpaired
    // only, d = a - c, then takes the next value. Pair 0 (units 0, 1) runs a cycle ahead of
    // pair 1 (units 2, 3), so stage s is pair 0's step s and pair 1's step s - 1 (operand,
    // square, sum), and a group is scaled in the cycle after its last sum
    reg        active [0:4];
    reg  [1:0] group [0:4];
    reg  [1:0] vector [0:4];
    wire [1:0] last_vector = paired ? 2'd1 : 2'd2;
    wire       finish0_next = active[2] & (vector[2] == last_vector);
    reg        finish0;
    reg        finish1;
    reg        off_diagonal;
    integer    stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            est_valid <= 1'b0;
            finish0 <= 1'b0;
            finish1 <= 1'b0;
            off_diagonal <= 1'b0;
            for (stage = 0; stage < 5; stage = stage + 1) begin
                active[stage] <= 1'b0;
                group[stage] <= 2'd0;
                vector[stage] <= 2'd0;
            end
        end else begin
            if (start) begin
                busy <= 1'b1;
                active[0] <= 1'b1;
                group[0] <= 2'd0;
                vector[0] <= 2'd1;
                active[1] <= 1'b1;
                group[1] <= 2'd0;
                vector[1] <= 2'd0;
            end else begin
                if (active[0]) begin
                    if (vector[0] == last_vector) begin
                        vector[0] <= 2'd0;
                        group[0] <= group[0] + 2'd1;
                        if (group[0] == 2'd3)
                            active[0] <= 1'b0;
                    end else begin
                        vector[0] <= vector[0] + 2'd1;
                    end
                end
                active[1] <= active[0];
                group[1] <= group[0];
                vector[1] <= vector[0];
            end
            finish0 <= finish0_next;
            finish1 <= finish0;
            off_diagonal <= finish0_next ? (group[2] != 2'd0) : (group[3] != 2'd0);
            for (stage = 2; stage < 5; stage = stage + 1) begin
                active[stage] <= active[stage - 1];
                group[stage] <= group[stage - 1];
                vector[stage] <= vector[stage - 1];
            end
            if (finish1 && group[4] == 2'd3) begin
                busy <= 1'b0;
                est_valid <= 1'b1;
            end else if (est_ready) begin
                est_valid <= 1'b0;
            end
        end
    end

    // operand vector of each pair
    wire [111:0] vector_pair0;
    wire [111:0] vector_pair1;

    generate
        for (part = 0; part < 8; part = part + 1) begin : operand_component
            wire signed [13:0] a = {sum_a[13*part + 12], sum_a[13*part +: 13]};
            wire signed [13:0] b = {difference_b[13*part + 12], difference_b[13*part +: 13]};
            wire signed [13:0] c = {sum_c[13*part + 12], sum_c[13*part +: 13]};
            wire signed [13:0] e = {difference_e[13*part + 12], difference_e[13*part +: 13]};
            wire signed [13:0] left0 = (vector[0] == 2'd2) ? a : b;
            wire signed [13:0] right0 = (vector[0] == 2'd2) ? c : e;
            wire signed [13:0] left1 = (vector[1] == 2'd2) ? a : b;
            wire signed [13:0] right1 = (vector[1] == 2'd2) ? c : e;

            assign vector_pair0[14*part +: 14] = (vector[0] == 2'd0) ? left0 + right0 : left0 - right0;
            assign vector_pair1[14*part +: 14] = (vector[1] == 2'd0) ? left1 + right1 : left1 - right1;
        end
    endgenerate

    // sums of squares; diagonal sums D are kept for the off-diagonal corrections
    // 2 re = sum |x + y|^2 - D_x - D_y and -2 im = sum |x - j y|^2 - D_x - D_y
    wire [119:0] accumulator_bus;
    wire [111:0] diagonal_bus;
    wire [1:0]   operand_clk;
    wire [1:0]   square_clk;
    wire [1:0]   accumulator_clk;
    wire [1:0]   diagonal_clk;

    irc_clock_gate u_operand0_gate (
        .clk(clk),
        .enable(start | active[0]),
        .test_enable(scan_en),
        .gated_clk(operand_clk[0])
    );

    irc_clock_gate u_operand1_gate (
        .clk(clk),
        .enable(active[1]),
        .test_enable(scan_en),
        .gated_clk(operand_clk[1])
    );

    irc_clock_gate u_square0_gate (
        .clk(clk),
        .enable(active[1]),
        .test_enable(scan_en),
        .gated_clk(square_clk[0])
    );

    irc_clock_gate u_square1_gate (
        .clk(clk),
        .enable(active[2]),
        .test_enable(scan_en),
        .gated_clk(square_clk[1])
    );

    irc_clock_gate u_accumulator0_gate (
        .clk(clk),
        .enable(active[2]),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk[0])
    );

    irc_clock_gate u_accumulator1_gate (
        .clk(clk),
        .enable(active[3]),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk[1])
    );

    irc_clock_gate u_diagonal0_gate (
        .clk(clk),
        .enable(active[2] & (group[2] == 2'd0) & (vector[2] == last_vector)),
        .test_enable(scan_en),
        .gated_clk(diagonal_clk[0])
    );

    irc_clock_gate u_diagonal1_gate (
        .clk(clk),
        .enable(active[3] & (group[3] == 2'd0) & (vector[3] == last_vector)),
        .test_enable(scan_en),
        .gated_clk(diagonal_clk[1])
    );

    // correction -(D_x + D_y), added to the last term of a group in the square stage; the two
    // units of a pair share it, and the pairs reach a last term in different cycles
    wire        corrected0 = active[1] & (group[1] != 2'd0) & (vector[1] == last_vector);
    wire        corrected1 = active[2] & (group[2] != 2'd0) & (vector[2] == last_vector);
    wire [1:0]  correction_group = corrected0 ? group[1] : group[2];
    wire [4:0]  correction_offset = corrected0 ? 5'd0 : 5'd16;
    wire [1:0]  correction_first = FIRST_ANTENNA[correction_offset + 2*correction_group +: 2];
    wire [1:0]  correction_second = SECOND_ANTENNA[correction_offset + 2*correction_group +: 2];
    wire [28:0] pair_sum = diagonal_bus[28*correction_first +: 28] + diagonal_bus[28*correction_second +: 28];

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : sum_unit
            localparam integer PAIR = unit / 2;
            localparam integer CONJUGATE = unit % 2;

            // operand stage; pair 0 takes its first operands, u0 of antennas 0 and 1, from the pilots
            wire [1:0]   operand_group = (PAIR == 1) ? group[1] : group[0];
            wire [111:0] source = (PAIR == 1) ? vector_pair1 : vector_pair0;
            wire [1:0]   first = FIRST_ANTENNA[8*unit + 2*operand_group +: 2];
            wire [1:0]   second = SECOND_ANTENNA[8*unit + 2*operand_group +: 2];
            wire         operand_diagonal = (operand_group == 2'd0);

            wire signed [13:0] x_re = source[28*first +: 14];
            wire signed [13:0] x_im = source[28*first + 14 +: 14];
            wire signed [13:0] y_re = operand_diagonal ? 14'sd0 : source[28*second +: 14];
            wire signed [13:0] y_im = operand_diagonal ? 14'sd0 : source[28*second + 14 +: 14];
            wire signed [14:0] sum0 = (CONJUGATE == 1) ? x_re + y_im : x_re + y_re;
            wire signed [14:0] sum1 = (CONJUGATE == 1) ? x_im - y_re : x_im + y_im;
            wire signed [14:0] pilot0 = {first_vector_next[28*unit + 13], first_vector_next[28*unit +: 14]};
            wire signed [14:0] pilot1 = {first_vector_next[28*unit + 27], first_vector_next[28*unit + 14 +: 14]};

            reg  signed [14:0] operand0;
            reg  signed [14:0] operand1;

            always @(posedge operand_clk[PAIR]) begin
                operand0 <= (PAIR == 0 && start) ? pilot0 : sum0;
                operand1 <= (PAIR == 0 && start) ? pilot1 : sum1;
            end

            // square stage, which also adds the correction to the group's last term
            wire signed [29:0] correction = ((PAIR == 1) ? corrected1 : corrected0) ? -{1'b0, pair_sum} : 30'sd0;

            reg  signed [29:0] term;

            always @(posedge square_clk[PAIR])
                term <= operand0 * operand0 + operand1 * operand1 + correction;

            // sum stage
            wire [1:0] sum_vector = (PAIR == 1) ? vector[3] : vector[2];

            reg  signed [29:0] accumulator;
            reg         [27:0] diagonal;
            wire signed [29:0] accumulator_next = ((sum_vector == 2'd0) ? 30'sd0 : accumulator) + term;

            always @(posedge accumulator_clk[PAIR])
                accumulator <= accumulator_next;

            always @(posedge diagonal_clk[PAIR])
                diagonal <= accumulator_next[27:0];

            assign accumulator_bus[30*unit +: 30] = accumulator;
            assign diagonal_bus[28*unit +: 28] = diagonal;
        end
    endgenerate

    // scaling of a finished sum S: paired R = 2 S / 2^10, unpaired R = S * 43691 / 2^25. The
    // off-diagonal sums hold 2 S, or -2 S for imaginary parts, which are negated as ~x + 1 with
    // the one folded into the rounding constant. Lane l takes unit l after pair 0 and unit
    // l + 2 after pair 1
    wire [31:0] scaled_bus;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : scale_lane
            wire               negate = off_diagonal & (lane == 1);
            wire signed [29:0] total = finish0 ? accumulator_bus[30*lane +: 30] : accumulator_bus[30*(lane + 2) +: 30];
            wire signed [29:0] value = negate ? ~total : total;
            wire signed [46:0] extended = {{17{value[29]}}, value};
            wire signed [46:0] unpaired_offset = (off_diagonal ? 47'sd33554432 : 47'sd16777216) + (negate ? 47'sd43691 : 47'sd0);
            wire signed [46:0] paired_offset = (off_diagonal ? 47'sd33554432 : 47'sd16777216) + (negate ? 47'sd65536 : 47'sd0);
            wire signed [46:0] unpaired_sum = extended * $signed({30'd0, UNPAIRED_GAIN}) + unpaired_offset;
            wire signed [46:0] paired_sum = {value[29], value, 16'd0} + paired_offset;
            wire signed [46:0] product = paired ? paired_sum : unpaired_sum;
            wire signed [46:0] rounded = off_diagonal ? product >>> 26 : product >>> 25;
            wire               high = (rounded > 47'sd32767);
            wire               low = (rounded < -47'sd32768);

            assign scaled_bus[16*lane +: 16] = high ? 16'h7fff : low ? 16'h8000 : rounded[15:0];
        end
    endgenerate

    // covariance output, one gate for each pair of values a bank word receives at once
    wire [255:0] covariance;
    wire [7:0]   field_clk;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : output_field
            localparam integer GROUP = slot / 2;
            localparam integer HALF = slot % 2;

            wire load = (HALF == 1) ? (finish1 & (group[4] == GROUP[1:0])) : (finish0 & (group[3] == GROUP[1:0]));

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(field_clk[slot])
            );

            reg [31:0] values;

            always @(posedge field_clk[slot])
                values <= scaled_bus;

            assign covariance[64*GROUP + 32*HALF +: 32] = values;
        end
    endgenerate

    assign est_cov = covariance;

endmodule
