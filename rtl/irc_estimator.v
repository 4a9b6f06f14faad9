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
    output wire [111:0] est_h1,
    output reg          est_saturated
);

    `include "irc_defs.vh"

    localparam [16:0] UNPAIRED_GAIN = 17'd43691;
    localparam [3:0]  LAST_SQUARE_STEP = 4'd7;
    localparam [3:0]  LAST_STEP = 4'd9;

    // antennas x and y of steps 15 down to 0, of which 10 to 15 are never reached. Steps 0 and 1
    // square the diagonal (unit 0 takes x, unit 1 takes y), steps 2 to 7 sum value (x, y) with
    // unit 0 on the real part and unit 1 on the imaginary part, steps 8 and 9 take the channel
    // estimates of x and y
    localparam [31:0] X_ANTENNA = {12'd0, 2'd2, 2'd3, 2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd2, 2'd3};
    localparam [31:0] Y_ANTENNA = {12'd0, 2'd1, 2'd0, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd1, 2'd0};

    reg         running;
    reg         busy;
    reg  [3:0]  step;
    reg  [1:0]  vector;
    reg  [45:0] work_desc;
    reg         sum_active;
    reg         sum_first;
    reg         sum_last;
    reg  [2:0]  sum_step;
    reg         scale_first;
    reg         scale_second;
    reg  [2:0]  scale_step;
    reg         gain_active;
    reg         gain_last;
    reg         gain_diagonal;
    reg         gain_negate;
    reg  [3:0]  gain_field;

    // tile control. The pilots are read in place until pil_ready, which rises once, in the
    // last step; a tile starts only when the output registers are free
    reg        pilots_fresh;
    wire       start = pil_valid & pilots_fresh & ~busy & (~est_valid | est_ready);
    wire       advance = start | running;
    wire       paired = work_desc[DESC_PAIRED_BIT];
    wire       capturing = step > LAST_SQUARE_STEP;
    wire       squaring = advance & ~capturing;

    // the descriptor is loaded as the first tile starts, so vector 0 must not look at paired
    wire       step_end = capturing | (vector == 2'd2) | (paired & (vector == 2'd1));
    wire       diagonal_step = step < 4'd2;
    wire       sum_end = sum_active & sum_last;
    wire       sum_diagonal = sum_step < 3'd2;
    wire       scale_diagonal = scale_step < 3'd2;
    wire       finish = scale_second & (scale_step == LAST_SQUARE_STEP[2:0]);

    assign pil_ready = running & (step == LAST_STEP);

    // the pilot samples of the next step are selected a cycle ahead, so a tile starts only once
    // its pilots have stood at the port for a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pilots_fresh <= 1'b0;
        else
            pilots_fresh <= pil_valid & ~pil_ready;
    end

    reg [3:0] step_next;

    always @(*) begin
        step_next = step;
        if (advance & step_end)
            step_next = (step == LAST_STEP) ? 4'd0 : step + 4'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            busy <= 1'b0;
            est_valid <= 1'b0;
            step <= 4'd0;
            vector <= 2'd0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (pil_ready)
                running <= 1'b0;

            if (start)
                busy <= 1'b1;
            else if (gain_last)
                busy <= 1'b0;

            if (gain_last)
                est_valid <= 1'b1;
            else if (est_ready)
                est_valid <= 1'b0;

            if (advance) begin
                if (step_end) begin
                    vector <= 2'd0;
                    step <= (step == LAST_STEP) ? 4'd0 : step + 4'd1;
                end else begin
                    vector <= vector + 2'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_active <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            sum_step <= 3'd0;
            scale_first <= 1'b0;
            scale_second <= 1'b0;
            scale_step <= 3'd0;
        end else begin
            sum_active <= squaring;
            sum_first <= (vector == 2'd0);
            sum_last <= step_end;
            sum_step <= step[2:0];
            scale_first <= sum_end;
            scale_second <= scale_first;
            if (sum_end)
                scale_step <= sum_step;
        end
    end

    wire desc_clk;

    irc_clock_gate u_desc_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(desc_clk)
    );

    always @(posedge desc_clk)
        work_desc <= pil_desc;

    assign est_desc = work_desc;

    // vector components of antennas x and y (sides 0 and 1): u0 = b + e and u1 = b - e with
    // b = y0 - y11 and e = y3 - y8, unpaired also d = a - c with a = y0 + y11 and c = y3 + y8.
    // The capture steps form a, c and a + c. Component i = 2 side + im sits at [14i+13:14i]
    // of the vector bus and at [13i+12:13i] of the others
    wire        add_pairs = capturing | (vector == 2'd2);
    wire        subtract_halves = (vector != 2'd0);
    wire [51:0] first_bus;
    wire [51:0] second_bus;
    wire [55:0] vector_bus;

    // the samples are read only while a tile runs, and the first step's are taken in the cycle
    // before its start, when the pilots already stand at the port
    wire sample_clk;

    irc_clock_gate u_sample_gate (
        .clk(clk),
        .enable(pil_valid | running),
        .test_enable(scan_en),
        .gated_clk(sample_clk)
    );

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : component
            localparam integer SIDE = part / 2;
            localparam integer IMAGINARY = part % 2;

            wire        [1:0]  antenna = (SIDE == 1) ? Y_ANTENNA[2*step_next +: 2] : X_ANTENNA[2*step_next +: 2];
            reg  signed [11:0] y0;
            reg  signed [11:0] y3;
            reg  signed [11:0] y8;
            reg  signed [11:0] y11;

            always @(posedge sample_clk) begin
                y0 <= pil_data[24*antenna + 12*IMAGINARY +: 12];
                y3 <= pil_data[96 + 24*antenna + 12*IMAGINARY +: 12];
                y8 <= pil_data[192 + 24*antenna + 12*IMAGINARY +: 12];
                y11 <= pil_data[288 + 24*antenna + 12*IMAGINARY +: 12];
            end

            wire signed [12:0] first = add_pairs ? y0 + y11 : y0 - y11;
            wire signed [12:0] second = add_pairs ? y3 + y8 : y3 - y8;
            wire signed [13:0] sum = subtract_halves ? first - second : first + second;

            assign first_bus[13*part +: 13] = first;
            assign second_bus[13*part +: 13] = second;
            assign vector_bus[14*part +: 14] = sum;
        end
    endgenerate

    // operands: unit 0 squares x + y, unit 1 squares x - j y, or x and y alone on the diagonal
    wire signed [14:0] x_re = {vector_bus[13], vector_bus[0 +: 14]};
    wire signed [14:0] x_im = {vector_bus[27], vector_bus[14 +: 14]};
    wire signed [14:0] y_re = {vector_bus[41], vector_bus[28 +: 14]};
    wire signed [14:0] y_im = {vector_bus[55], vector_bus[42 +: 14]};
    wire signed [14:0] operand0_next = x_re + (diagonal_step ? 15'sd0 : y_re);
    wire signed [14:0] operand1_next = x_im + (diagonal_step ? 15'sd0 : y_im);
    wire signed [14:0] operand2_next = (diagonal_step ? 15'sd0 : x_re) + (diagonal_step ? y_re : y_im);
    wire signed [14:0] operand3_next = diagonal_step ? y_im : x_im - y_re;

    reg  signed [14:0] operand0;
    reg  signed [14:0] operand1;
    reg  signed [14:0] operand2;
    reg  signed [14:0] operand3;
    wire               operand_clk;

    irc_clock_gate u_operand_gate (
        .clk(clk),
        .enable(squaring),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    always @(posedge operand_clk) begin
        operand0 <= operand0_next;
        operand1 <= operand1_next;
        operand2 <= operand2_next;
        operand3 <= operand3_next;
    end

    // sums of squares. The diagonal sums D give the off-diagonal corrections, 2 re =
    // sum |x + y|^2 - D_x - D_y and -2 im = sum |x - j y|^2 - D_x - D_y, added with the last
    // term as ~(D_x + D_y) + 1. The correction register follows the step one cycle late, and
    // every step has at least two terms
    wire [111:0]       diagonal_bus;
    reg  [28:0]        correction;
    wire [1:0]         correction_x = X_ANTENNA[2*sum_step +: 2];
    wire [1:0]         correction_y = Y_ANTENNA[2*sum_step +: 2];
    wire               correct = sum_last & ~sum_diagonal;
    wire signed [29:0] correction_term = correct ? ~{1'b0, correction} : 30'sd0;
    wire signed [29:0] correction_carry = {29'd0, correct};
    reg  signed [29:0] accumulator0;
    reg  signed [29:0] accumulator1;
    reg  signed [29:0] held1;
    wire signed [29:0] accumulator0_next = (sum_first ? 30'sd0 : accumulator0) + operand0 * operand0 +
                                           operand1 * operand1 + correction_term + correction_carry;
    wire signed [29:0] accumulator1_next = (sum_first ? 30'sd0 : accumulator1) + operand2 * operand2 +
                                           operand3 * operand3 + correction_term + correction_carry;
    wire               correction_clk;
    wire               sum_clk;
    wire               held_clk;

    irc_clock_gate u_correction_gate (
        .clk(clk),
        .enable(sum_active),
        .test_enable(scan_en),
        .gated_clk(correction_clk)
    );

    always @(posedge correction_clk)
        correction <= diagonal_bus[28*correction_x +: 28] + diagonal_bus[28*correction_y +: 28];

    irc_clock_gate u_sum_gate (
        .clk(clk),
        .enable(sum_active),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        accumulator0 <= accumulator0_next;
        accumulator1 <= accumulator1_next;
    end

    // unit 1's sum waits a cycle for the scaling lane
    irc_clock_gate u_held_gate (
        .clk(clk),
        .enable(sum_end),
        .test_enable(scan_en),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk)
        held1 <= accumulator1_next;

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : diagonal_load
            localparam [1:0] FIRST = X_ANTENNA[2*index +: 2];
            localparam [1:0] SECOND = Y_ANTENNA[2*index +: 2];

            wire       load_clk;
            reg [27:0] first;
            reg [27:0] second;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(sum_end & (sum_step == index)),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                first <= accumulator0_next[27:0];
                second <= accumulator1_next[27:0];
            end

            assign diagonal_bus[28*FIRST +: 28] = first;
            assign diagonal_bus[28*SECOND +: 28] = second;
        end
    endgenerate

    // scaling in two stages: paired R = 2 S / 2^10, unpaired R = S * 43691 / 2^25. Off-diagonal
    // sums hold 2 S, or -2 S for imaginary parts, which are negated as ~x + 1 with the one
    // folded into the rounding constant. The gain is 514 (85 x) + x, with 85 x = 5 x + 80 x
    // from the first stage
    wire               negate = scale_second & ~scale_diagonal;
    wire signed [29:0] total = scale_second ? held1 : accumulator0;
    wire signed [29:0] value = negate ? ~total : total;
    wire signed [36:0] extended = {{7{value[29]}}, value};
    wire signed [36:0] times5 = extended + (extended <<< 2);
    wire signed [36:0] times85 = times5 + (times5 <<< 4);
    wire        [3:0]  field_first = scale_diagonal ? 4'd3 - {1'b0, scale_step} : {scale_step, 1'b0};
    wire        [3:0]  field_second = scale_diagonal ? {1'b0, scale_step} : {scale_step, 1'b1};
    reg  signed [29:0] gain_value;
    reg  signed [36:0] gain_times85;
    wire               gain_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_active <= 1'b0;
            gain_last <= 1'b0;
            gain_diagonal <= 1'b0;
            gain_negate <= 1'b0;
            gain_field <= 4'd0;
        end else begin
            gain_active <= scale_first | scale_second;
            gain_last <= finish;
            gain_diagonal <= scale_diagonal;
            gain_negate <= negate;
            gain_field <= scale_second ? field_second : field_first;
        end
    end

    irc_clock_gate u_gain_gate (
        .clk(clk),
        .enable(scale_first | scale_second),
        .test_enable(scan_en),
        .gated_clk(gain_clk)
    );

    always @(posedge gain_clk) begin
        gain_value <= value;
        gain_times85 <= times85;
    end

    wire signed [46:0] wide_value = {{17{gain_value[29]}}, gain_value};
    wire signed [46:0] wide_times85 = {{10{gain_times85[36]}}, gain_times85};
    wire signed [46:0] gained = paired ? (wide_value <<< 16) : (wide_times85 <<< 1) + (wide_times85 <<< 9) + wide_value;
    wire signed [46:0] negation_one = paired ? 47'sd65536 : $signed({30'd0, UNPAIRED_GAIN});
    wire signed [46:0] offset = (gain_diagonal ? 47'sd16777216 : 47'sd33554432) + (gain_negate ? negation_one : 47'sd0);
    wire signed [46:0] product = gained + offset;
    wire signed [46:0] rounded = gain_diagonal ? product >>> 25 : product >>> 26;
    wire               high = (rounded > 47'sd32767);
    wire               low = (rounded < -47'sd32768);
    wire        [15:0] scaled = high ? 16'h7fff : low ? 16'h8000 : rounded[15:0];

    // set when any value of the tile's record is limited
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            est_saturated <= 1'b0;
        else if (start)
            est_saturated <= 1'b0;
        else if (gain_active & (high | low))
            est_saturated <= 1'b1;
    end

    // covariance fields in COV_ORDER: step s gives fields 3 - s and s on the diagonal,
    // else 2 s (real part) and 2 s + 1 (imaginary part)
    generate
        for (index = 0; index < 16; index = index + 1) begin : field
            wire       field_clk;
            reg [15:0] stored;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(gain_active & (gain_field == index)),
                .test_enable(scan_en),
                .gated_clk(field_clk)
            );

            always @(posedge field_clk)
                stored <= scaled;

            assign est_cov[16*index +: 16] = stored;
        end
    endgenerate

    // channel estimates: paired h0 = 2 a and h1 = 2 c, unpaired h0 = a + c and h1 = 0
    generate
        for (index = 0; index < 2; index = index + 1) begin : capture
            wire capture_clk;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(running & (step == LAST_SQUARE_STEP + 4'd1 + index)),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            for (part = 0; part < 2; part = part + 1) begin : side
                localparam [1:0] ANTENNA = (part == 1) ? Y_ANTENNA[16 + 2*index +: 2] : X_ANTENNA[16 + 2*index +: 2];

                wire [12:0] first_re = first_bus[26*part +: 13];
                wire [12:0] first_im = first_bus[26*part + 13 +: 13];
                reg  [27:0] channel0;
                reg  [25:0] channel1;

                always @(posedge capture_clk) begin
                    channel0 <= paired ? {first_im, 1'b0, first_re, 1'b0} : vector_bus[28*part +: 28];
                    channel1 <= paired ? second_bus[26*part +: 26] : 26'd0;
                end

                assign est_h0[28*ANTENNA +: 28] = channel0;
                assign est_h1[28*ANTENNA +: 28] = {channel1[25:13], 1'b0, channel1[12:0], 1'b0};
            end
        end
    endgenerate

endmodule
