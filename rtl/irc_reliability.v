module irc_reliability (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [6:0]  step,
    input  wire [49:0] operand,
    input  wire [3:0]  constellations,
    input  wire        usable0,
    input  wire        usable1,
    output wire [15:0] rel_on,
    output wire [15:0] rel_off,
    output wire [1:0]  cancel
);

    `include "irc_reliability_tables.vh"

    // a log sum term limited to -1088 to 1087; less its correction of 0 to 63, it still gives
    // the code of the unlimited one
    function signed [11:0] limit_term;
        input signed [14:0] value;
        begin
            if (value > 15'sd1087) begin
                limit_term = 12'sd1087;
            end else if (value < -15'sd1088) begin
                limit_term = -12'sd1088;
            end else begin
                limit_term = value[11:0];
            end
        end
    endfunction

    // the solver offers g11 + 16, g00 + 16, g00, den0, den1, |g01|^2 and g11 at steps 49 to 55,
    // and each log is held two steps later
    localparam [6:0] STEP_FIRST_OPERAND = 7'd49;
    localparam [6:0] STEP_LAST_OPERAND = 7'd55;
    localparam [6:0] STEP_PLUS1_LOG = 7'd51;
    localparam [6:0] STEP_PLUS0_LOG = 7'd52;
    localparam [6:0] STEP_GAIN0_LOG = 7'd53;
    localparam [6:0] STEP_DEN0_LOG = 7'd54;
    localparam [6:0] STEP_DEN1_LOG = 7'd55;
    localparam [6:0] STEP_CROSS_LOG = 7'd56;
    localparam [6:0] STEP_GAIN1_LOG = 7'd57;

    // a code takes a step for the product and one for the limit after its argument; the
    // feedback-on path of a user looks up the decision error of the other user and then waits for
    // that user's usable flag, which is final at step 63 for user 0 and at step 67 for user 1, and
    // takes a step for the log terms and one for the log sum before its argument
    localparam [6:0] STEP_OFF0 = 7'd56;
    localparam [6:0] STEP_OFF1 = 7'd57;
    localparam [6:0] STEP_LOOKUP1 = 7'd62;
    localparam [6:0] STEP_ERROR1 = 7'd63;
    localparam [6:0] STEP_SUM1 = 7'd64;
    localparam [6:0] STEP_ON1 = 7'd66;
    localparam [6:0] STEP_LOOKUP0 = 7'd66;
    localparam [6:0] STEP_ERROR0 = 7'd67;
    localparam [6:0] STEP_SUM0 = 7'd68;
    localparam [6:0] STEP_ON0 = 7'd70;

    // selects of the shared paths, registered a step ahead: the path of user 1 runs from its
    // lookup to its log sum, arguments of the log sums are taken at their steps, and the divisor
    // of user 1 with its determinant
    reg path_user1;
    reg on_step;
    reg divisor_user1;

    always @(posedge clk) begin
        path_user1 <= (step >= STEP_LOOKUP1 - 7'd1) && (step < STEP_SUM1);
        on_step <= (step == STEP_SUM1 - 7'd1) || (step == STEP_SUM0 - 7'd1);
        divisor_user1 <= (step == STEP_DEN1_LOG - 7'd1);
    end

    // log stage 1: position of the top one and the 7 bits below it
    reg [5:0] top_next;
    integer position;

    always @* begin
        top_next = 6'd0;
        for (position = 1; position < 50; position = position + 1) begin
            if (operand[position]) begin
                top_next = position[5:0];
            end
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [49:0] normal = operand << (6'd49 - top_next);
    /* verilator lint_on UNUSEDSIGNAL */

    wire feed = (step >= STEP_FIRST_OPERAND) && (step <= STEP_LAST_OPERAND);
    wire top_clk;

    irc_clock_gate u_top_gate (
        .clk(clk),
        .enable(feed),
        .test_enable(scan_en),
        .gated_clk(top_clk)
    );

    reg [5:0] top;
    reg [6:0] fraction_index;
    reg nonzero;

    always @(posedge top_clk) begin
        top <= top_next;
        fraction_index <= normal[48:42];
        nonzero <= |operand;
    end

    // log stage 2: 64 log2(x) in 12 bits
    wire log_clk;

    irc_clock_gate u_log_gate (
        .clk(clk),
        .enable((step > STEP_FIRST_OPERAND) && (step <= STEP_LAST_OPERAND + 7'd1)),
        .test_enable(scan_en),
        .gated_clk(log_clk)
    );

    reg [11:0] log_value;
    reg log_nonzero;

    always @(posedge log_clk) begin
        log_value <= {top, 6'd0} + {5'd0, log_fraction(fraction_index)};
        log_nonzero <= nonzero;
    end

    // kept logs: first_log holds log(g11 + 16) until the off code of user 0 and then log |g01|^2,
    // second_log holds log(g00 + 16) until the off code of user 1 and then log g11
    wire first_clk;
    wire second_clk;
    wire gain0_clk;

    irc_clock_gate u_first_gate (
        .clk(clk),
        .enable(step == STEP_PLUS1_LOG || step == STEP_CROSS_LOG),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    irc_clock_gate u_second_gate (
        .clk(clk),
        .enable(step == STEP_PLUS0_LOG || step == STEP_GAIN1_LOG),
        .test_enable(scan_en),
        .gated_clk(second_clk)
    );

    irc_clock_gate u_gain0_gate (
        .clk(clk),
        .enable(step == STEP_GAIN0_LOG),
        .test_enable(scan_en),
        .gated_clk(gain0_clk)
    );

    reg [11:0] first_log;
    reg [11:0] second_log;
    reg [11:0] gain0_log;
    reg cross_nonzero;

    always @(posedge first_clk) begin
        first_log <= log_value;
    end

    always @(posedge second_clk) begin
        second_log <= log_value;
    end

    always @(posedge gain0_clk) begin
        gain0_log <= log_value;
    end

    always @(posedge clk) begin
        if (step == STEP_CROSS_LOG) begin
            cross_nonzero <= log_nonzero;
        end
    end

    // codes, and the decision error of the other user; with g01 = 0 the noise term of the log
    // sum stands alone
    reg [7:0] off0;
    reg [7:0] off1;
    reg [7:0] on0;
    reg [7:0] on1;

    wire [7:0] off0_usable = off0 & {8{usable0}};
    wire [7:0] off1_usable = off1 & {8{usable1}};
    wire [5:0] other_index = path_user1 ? off0[7:2] : off1[7:2];
    wire [1:0] other_constellation = path_user1 ? constellations[1:0] : constellations[3:2];

    // with g = log g_uu and x = log |g01|^2, the log sum compares noise 256 - g with residual
    // x - 2 g + error; the terms without the error are formed with the lookup
    wire signed [14:0] cross_term = $signed({3'b000, first_log});
    wire signed [14:0] gain_term = $signed({3'b000, path_user1 ? second_log : gain0_log});
    wire lookup_clk;

    irc_clock_gate u_lookup_gate (
        .clk(clk),
        .enable(step == STEP_LOOKUP1 || step == STEP_LOOKUP0),
        .test_enable(scan_en),
        .gated_clk(lookup_clk)
    );

    reg [12:0] error_entry;
    reg signed [14:0] difference_base;
    reg signed [14:0] residual_base;

    always @(posedge lookup_clk) begin
        error_entry <= decision_error({other_constellation, other_index});
        difference_base <= 15'sd256 + gain_term - cross_term;
        residual_base <= (gain_term <<< 1) - cross_term;
    end

    // the code of an unusable user counts as 0
    wire other_usable = path_user1 ? usable0 : usable1;
    wire [12:0] error_floor = decision_error({other_constellation, 6'd0});
    wire [12:0] error_log = other_usable ? error_entry : error_floor;
    wire signed [14:0] error_term = $signed({{2{error_log[12]}}, error_log});

    // log sum max(noise, residual) + correction(|noise - residual|), kept negated as its argument;
    // the larger term is chosen here and the correction is looked up at the next step
    wire signed [14:0] difference_next = difference_base - error_term;
    wire signed [14:0] residual_negated = residual_base - error_term;
    wire signed [14:0] noise_negated = residual_base - difference_base;
    wire difference_negative = difference_next[14];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] distance = difference_negative ? 9'd0 - difference_next[8:0] : difference_next[8:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // |difference| < 512
    wire [5:0] difference_top = difference_next[14:9];
    wire difference_near = (difference_top == 6'd0) || ((difference_top == 6'h3f) && (difference_next[8:0] != 9'd0));

    wire error_clk;

    irc_clock_gate u_error_gate (
        .clk(clk),
        .enable(step == STEP_ERROR1 || step == STEP_ERROR0),
        .test_enable(scan_en),
        .gated_clk(error_clk)
    );

    wire signed [11:0] residual_limited = limit_term(residual_negated);
    wire signed [11:0] noise_limited = limit_term(noise_negated);

    reg signed [11:0] larger_negated;
    reg near;
    reg [6:0] correction_index;

    always @(posedge error_clk) begin
        larger_negated <= (cross_nonzero && difference_negative) ? residual_limited : noise_limited;
        near <= cross_nonzero & difference_near;
        correction_index <= distance[8:2];
    end

    wire [5:0] correction = near ? logsum_correction(correction_index) : 6'd0;
    wire signed [12:0] on_argument = $signed({larger_negated[11], larger_negated}) - $signed({7'd0, correction});

    // feedback-off argument: log den_u - log(g_oo + 16) - 256
    wire [11:0] divisor_log = divisor_user1 ? second_log : first_log;
    wire signed [15:0] off_argument = $signed({4'd0, log_value}) - $signed({4'd0, divisor_log}) - 16'sd256;

    // beyond 11 bits every argument gives code 0 or 255, so it is limited first
    wire signed [15:0] argument_wide = on_step ? {{3{on_argument[12]}}, on_argument} : off_argument;
    wire argument_high = (argument_wide > 16'sd1023);
    wire argument_low = (argument_wide < -16'sd1024);
    wire argument_clk;

    irc_clock_gate u_argument_gate (
        .clk(clk),
        .enable(on_step || step == STEP_DEN0_LOG || step == STEP_DEN1_LOG),
        .test_enable(scan_en),
        .gated_clk(argument_clk)
    );

    reg signed [10:0] argument;

    always @(posedge argument_clk) begin
        if (argument_high) begin
            argument <= 11'sd1023;
        end else if (argument_low) begin
            argument <= -11'sd1024;
        end else begin
            argument <= argument_wide[10:0];
        end
    end

    // code usat(74 + rnd(3083 argument, 14), 8), with 74 and the rounding half as one constant;
    // 74 is the 0 dB code 80 less the 1.5 dB that estimating each channel from two pilot pairs
    // costs the combiner. The rounded value lies in -119 to 267
    wire signed [24:0] code_scaled = $signed({{14{argument[10]}}, argument}) * 25'sd3083 + 25'sd1220608;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] code_shifted = code_scaled >>> 14;
    /* verilator lint_on UNUSEDSIGNAL */
    wire rounded_clk;

    irc_clock_gate u_rounded_gate (
        .clk(clk),
        .enable(step == STEP_OFF0 - 7'd1 || step == STEP_OFF1 - 7'd1 || step == STEP_ON1 - 7'd1 ||
                step == STEP_ON0 - 7'd1),
        .test_enable(scan_en),
        .gated_clk(rounded_clk)
    );

    reg signed [9:0] code_rounded;

    always @(posedge rounded_clk) begin
        code_rounded <= code_shifted[9:0];
    end

    wire [7:0] code = code_rounded[9] ? 8'd0 : code_rounded[8] ? 8'd255 : code_rounded[7:0];

    wire off0_clk;
    wire off1_clk;
    wire on0_clk;
    wire on1_clk;

    irc_clock_gate u_off0_gate (
        .clk(clk),
        .enable(step == STEP_OFF0),
        .test_enable(scan_en),
        .gated_clk(off0_clk)
    );

    irc_clock_gate u_off1_gate (
        .clk(clk),
        .enable(step == STEP_OFF1),
        .test_enable(scan_en),
        .gated_clk(off1_clk)
    );

    irc_clock_gate u_on0_gate (
        .clk(clk),
        .enable(step == STEP_ON0),
        .test_enable(scan_en),
        .gated_clk(on0_clk)
    );

    irc_clock_gate u_on1_gate (
        .clk(clk),
        .enable(step == STEP_ON1),
        .test_enable(scan_en),
        .gated_clk(on1_clk)
    );

    always @(posedge off0_clk) begin
        off0 <= code;
    end

    always @(posedge off1_clk) begin
        off1 <= code;
    end

    always @(posedge on0_clk) begin
        on0 <= code;
    end

    always @(posedge on1_clk) begin
        on1 <= code;
    end

    // an unusable user has codes 0, and a user is cancelled only against a usable one where
    // cancelling beats its feedback-off reliability
    wire both_usable = usable0 & usable1;

    assign rel_off = {off1_usable, off0_usable};
    assign rel_on = {on1 & {8{usable1}}, on0 & {8{usable0}}};
    assign cancel = {both_usable & (on1 >= off1), both_usable & (on0 >= off0)};

endmodule
