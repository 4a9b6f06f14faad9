module irc_feedback #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [LANES-1:0]    coef_load,
    input  wire [49:0]         coef_g01,
    input  wire [31:0]         coef_norm_n,
    input  wire [11:0]         coef_norm_v,
    input  wire [15:0]         coef_rel_on,
    input  wire [15:0]         coef_rel_off,
    input  wire [1:0]          coef_cancel,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [45:0]         coef_desc,
    // verilator lint_on UNUSEDSIGNAL

    input  wire [LANES-1:0]    lf_valid,
    output wire [LANES-1:0]    lf_ready,
    input  wire [3*LANES-1:0]  lf_re,
    input  wire [48*LANES-1:0] lf_z0,
    input  wire [48*LANES-1:0] lf_z1,
    input  wire [32*LANES-1:0] lf_s0,
    input  wire [32*LANES-1:0] lf_s1,
    output reg  [LANES-1:0]    retired,

    output reg                 sb_valid,
    input  wire                sb_ready,
    output reg  [4:0]          sb_seq,
    output reg  [2:0]          sb_re,
    output wire [31:0]         sb_word0,
    output wire [31:0]         sb_word1
);

    `include "irc_defs.vh"

    // decision code {sign, level}: level 1 to 7 stand for 40, 81, 119, 181, 198, 243 and 277,
    // level 0 for no decision
    function [3:0] slice_code;
        input [15:0] value;
        input [1:0]  constellation;
        reg   [14:0] magnitude;
        reg          high;
        reg          above79;
        reg          above158;
        reg          above162;
        reg          above237;
        begin
            // one's complement, so that x >= -t becomes magnitude < t
            magnitude = value[14:0] ^ {15{value[15]}};
            high = |magnitude[14:8];
            above79 = high | (magnitude[7:0] >= 8'd79);
            above158 = high | (magnitude[7:0] >= 8'd158);
            above162 = high | (magnitude[7:0] >= 8'd162);
            above237 = high | (magnitude[7:0] >= 8'd237);
            if (constellation == CON_QPSK)
                slice_code = {value[15], 3'd4};
            else if (constellation == CON_QAM16)
                slice_code = {value[15], above162, 2'b10};
            else if (above237)
                slice_code = {value[15], 3'd7};
            else if (above158)
                slice_code = {value[15], 3'd5};
            else if (above79)
                slice_code = {value[15], 3'd3};
            else
                slice_code = {value[15], 3'd1};
        end
    endfunction

    function [8:0] level_of;
        input [2:0] code;
        begin
            case (code)
                3'd1: level_of = 9'd40;
                3'd2: level_of = 9'd81;
                3'd3: level_of = 9'd119;
                3'd4: level_of = 9'd181;
                3'd5: level_of = 9'd198;
                3'd6: level_of = 9'd243;
                3'd7: level_of = 9'd277;
                default: level_of = 9'd0;
            endcase
        end
    endfunction

    function [23:0] clamp24;
        input [26:0] value;
        begin
            if (value[26:23] == {4{value[26]}})
                clamp24 = value[23:0];
            else
                clamp24 = {value[26], {23{~value[26]}}};
        end
    endfunction

    // per-lane copy of the coefficient set; with feedback on, a user whose cancel flag is set is
    // cancelled and sent with its feedback-on reliability, and every other user is sent as its
    // estimate with the feedback-off reliability
    wire [1:0] cancel_next = coef_cancel & {2{coef_desc[DESC_FB_EN_BIT]}};

    wire [50*LANES-1:0] copy_g01;
    wire [32*LANES-1:0] copy_n;
    wire [12*LANES-1:0] copy_v;
    wire [16*LANES-1:0] copy_rel;
    wire [4*LANES-1:0]  copy_con;
    wire [LANES-1:0]    copy_paired;
    wire [2*LANES-1:0]  copy_cancel;
    wire [5*LANES-1:0]  copy_seq;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_copy
            wire        copy_clk;
            reg  [49:0] g01;
            reg  [31:0] norm;
            reg  [11:0] shift;
            reg  [15:0] reliability;
            reg  [3:0]  constellations;
            reg         paired;
            reg  [1:0]  cancel;
            reg  [4:0]  seq;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(coef_load[lane]),
                .test_enable(scan_en),
                .gated_clk(copy_clk)
            );

            always @(posedge copy_clk) begin
                g01 <= coef_g01;
                norm <= coef_norm_n;
                shift <= coef_norm_v;
                reliability <= {cancel_next[1] ? coef_rel_on[15:8] : coef_rel_off[15:8],
                                cancel_next[0] ? coef_rel_on[7:0] : coef_rel_off[7:0]};
                constellations <= {coef_desc[DESC_CON1_LSB +: DESC_CON_WIDTH], coef_desc[DESC_CON0_LSB +: DESC_CON_WIDTH]};
                paired <= coef_desc[DESC_PAIRED_BIT];
                cancel <= cancel_next;
                seq <= coef_desc[DESC_SEQ_LSB +: DESC_SEQ_WIDTH];
            end

            assign copy_g01[50*lane +: 50] = g01;
            assign copy_n[32*lane +: 32] = norm;
            assign copy_v[12*lane +: 12] = shift;
            assign copy_rel[16*lane +: 16] = reliability;
            assign copy_con[4*lane +: 4] = constellations;
            assign copy_paired[lane] = paired;
            assign copy_cancel[2*lane +: 2] = cancel;
            assign copy_seq[5*lane +: 5] = seq;
        end
    endgenerate

    // the symbol buffer holding its input freezes the whole unit
    wire stall = sb_valid & ~sb_ready;

    // round robin among the lanes
    localparam [2:0] LANE_COUNT = LANES[2:0];
    localparam [2:0] LAST_LANE_WIDE = LANES[2:0] - 3'd1;
    localparam [1:0] LAST_LANE = LAST_LANE_WIDE[1:0];

    reg        busy;
    reg  [2:0] phase;
    reg  [1:0] pointer;
    reg  [1:0] grant_lane;
    reg        grant_found;
    reg  [2:0] distance;
    reg  [2:0] best;
    integer    requester;

    always @(*) begin
        grant_found = 1'b0;
        grant_lane = 2'd0;
        best = 3'd7;
        for (requester = 0; requester < LANES; requester = requester + 1) begin
            if (requester[2:0] >= {1'b0, pointer})
                distance = requester[2:0] - {1'b0, pointer};
            else
                distance = requester[2:0] + LANE_COUNT - {1'b0, pointer};
            if (lf_valid[requester] && (distance < best)) begin
                best = distance;
                grant_found = 1'b1;
                grant_lane = requester[1:0];
            end
        end
    end

    // one RE every 8 cycles: a new one is taken in the last phase of the previous one
    wire accept = grant_found & ~stall & (~busy | (phase == 3'd7));

    genvar port;
    generate
        for (port = 0; port < LANES; port = port + 1) begin : g_ready
            localparam [1:0] NUMBER = port;
            assign lf_ready[port] = accept & (grant_lane == NUMBER);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 2'd0;
            busy <= 1'b0;
            phase <= 3'd0;
        end else if (~stall) begin
            if (accept)
                pointer <= (grant_lane == LAST_LANE) ? 2'd0 : grant_lane + 2'd1;
            if (accept) begin
                busy <= 1'b1;
                phase <= 3'd0;
            end else if (busy) begin
                if (phase == 3'd7)
                    busy <= 1'b0;
                phase <= phase + 3'd1;
            end
        end
    end

    // accepted RE
    reg  [3:0]  grant_con;
    reg  [1:0]  grant_cancel;
    reg  [2:0]  grant_re;
    reg  [47:0] grant_z0;
    reg  [47:0] grant_z1;
    reg  [31:0] grant_s0;
    reg  [31:0] grant_s1;
    integer     source;

    always @(*) begin
        grant_con = copy_con[4*(LANES-1) +: 4];
        grant_cancel = copy_cancel[2*(LANES-1) +: 2];
        grant_re = lf_re[3*(LANES-1) +: 3];
        grant_z0 = lf_z0[48*(LANES-1) +: 48];
        grant_z1 = lf_z1[48*(LANES-1) +: 48];
        grant_s0 = lf_s0[32*(LANES-1) +: 32];
        grant_s1 = lf_s1[32*(LANES-1) +: 32];
        for (source = 0; source < LANES - 1; source = source + 1)
            if (grant_lane == source[1:0]) begin
                grant_con = copy_con[4*source +: 4];
                grant_cancel = copy_cancel[2*source +: 2];
                grant_re = lf_re[3*source +: 3];
                grant_z0 = lf_z0[48*source +: 48];
                grant_z1 = lf_z1[48*source +: 48];
                grant_s0 = lf_s0[32*source +: 32];
                grant_s1 = lf_s1[32*source +: 32];
            end
    end

    // components 0 to 3 are user 0 re, im, user 1 re, im; a user that is not cancelled passes its
    // estimate in the place of z, with no decision, a gain of 1 and no shift
    wire [47:0] grant_value0 = grant_cancel[0] ? grant_z0 :
        {{8{grant_s0[31]}}, grant_s0[31:16], {8{grant_s0[15]}}, grant_s0[15:0]};
    wire [47:0] grant_value1 = grant_cancel[1] ? grant_z1 :
        {{8{grant_s1[31]}}, grant_s1[31:16], {8{grant_s1[15]}}, grant_s1[15:0]};
    wire [95:0] grant_value = {grant_value1, grant_value0};

    // each user is cancelled with the other one's decision
    wire [7:0] grant_codes0 = grant_cancel[0] ?
        {slice_code(grant_s1[31:16], grant_con[3:2]), slice_code(grant_s1[15:0], grant_con[3:2])} : 8'd0;
    wire [7:0] grant_codes1 = grant_cancel[1] ?
        {slice_code(grant_s0[31:16], grant_con[1:0]), slice_code(grant_s0[15:0], grant_con[1:0])} : 8'd0;
    wire [15:0] grant_codes = {grant_codes1, grant_codes0};

    wire        capture_clk;
    reg  [95:0] capture_value;
    reg  [15:0] capture_codes;
    reg  [1:0]  capture_lane;
    reg  [2:0]  capture_re;

    irc_clock_gate u_capture_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_value <= grant_value;
        capture_codes <= grant_codes;
        capture_lane <= grant_lane;
        capture_re <= grant_re;
    end

    // regeneration, two products a component: g01.re then g01.im, each with the axis of the
    // other user's decision that meets it; conj(g01) for user 1 flips the second term
    wire issue_user = phase[2];
    wire issue_part = phase[1];
    wire issue_term = phase[0];
    wire issue_axis = issue_part ^ issue_term;
    wire [3:0] issue_code = capture_codes[{issue_user, issue_axis, 2'b00} +: 4];
    wire issue_negate = issue_term & ~(issue_user ^ issue_part);

    reg [49:0] issue_g01;
    integer    entry;

    always @(*) begin
        issue_g01 = copy_g01[50*(LANES-1) +: 50];
        for (entry = 0; entry < LANES - 1; entry = entry + 1)
            if (capture_lane == entry[1:0])
                issue_g01 = copy_g01[50*entry +: 50];
    end

    wire [24:0] issue_factor = issue_term ? issue_g01[49:25] : issue_g01[24:0];
    wire [8:0]  issue_level = level_of(issue_code[2:0]);
    wire [33:0] issue_product = $signed(issue_factor) * $signed({1'b0, issue_level});

    wire        product_clk;
    reg  [33:0] product;
    reg         product_subtract;

    irc_clock_gate u_product_gate (
        .clk(clk),
        .enable(busy & ~stall),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        product <= issue_product;
        product_subtract <= ~(issue_code[3] ^ issue_negate);
    end

    // stage controls, 1 to 4 cycles after the issue
    reg [4:1] stage_valid;
    reg [4:1] stage_term;
    reg [1:0] stage_component [1:4];
    integer   step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
        end else if (~stall) begin
            stage_valid <= {stage_valid[3:1], busy};
        end
    end

    wire control_clk;

    irc_clock_gate u_control_gate (
        .clk(clk),
        .enable(~stall),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always @(posedge control_clk) begin
        stage_term <= {stage_term[3:1], issue_term};
        stage_component[1] <= phase[2:1];
        for (step = 2; step <= 4; step = step + 1)
            stage_component[step] <= stage_component[step-1];
    end

    // lane and RE of the later stages, taken from the capture while it still holds the RE
    wire stage_first1 = stage_valid[1] & ~stage_term[1] & (stage_component[1] == 2'd0);
    wire stage_first4 = stage_valid[4] & ~stage_term[4] & (stage_component[4] == 2'd0);
    reg [1:0] scale_lane;
    reg [1:0] out_lane;
    reg [2:0] out_re;

    always @(posedge clk) begin
        if (stage_first1 & ~stall)
            scale_lane <= capture_lane;
        if (stage_first4 & ~stall) begin
            out_lane <= capture_lane;
            out_re <= capture_re;
        end
    end

    // cancel: 256 z + 127 - cross d, so that the shift by 8 gives z - rnd(cross d, 8)
    wire        held_clk;
    wire        cancelled_clk;
    reg  [34:0] cancel_held;
    reg  [23:0] cancelled;

    wire [23:0] cancel_z = capture_value[24*stage_component[1] +: 24];
    wire [34:0] cancel_base = stage_term[1] ? cancel_held : {{3{cancel_z[23]}}, cancel_z, 8'd127};
    wire [34:0] cancel_term = {35{product_subtract}} ^ {product[33], product};
    wire [34:0] cancel_sum = cancel_base + cancel_term + {34'd0, product_subtract};

    irc_clock_gate u_held_gate (
        .clk(clk),
        .enable(stage_valid[1] & ~stage_term[1] & ~stall),
        .test_enable(scan_en),
        .gated_clk(held_clk)
    );

    irc_clock_gate u_cancelled_gate (
        .clk(clk),
        .enable(stage_valid[1] & stage_term[1] & ~stall),
        .test_enable(scan_en),
        .gated_clk(cancelled_clk)
    );

    always @(posedge held_clk) begin
        cancel_held <= cancel_sum;
    end

    always @(posedge cancelled_clk) begin
        cancelled <= clamp24(cancel_sum[34:8]);
    end

    // scale by the inverse norm, low byte then high byte; the byte is fetched a cycle ahead
    reg  [31:0] scale_norm;
    reg  [1:0]  scale_cancel;
    integer     owner;

    always @(*) begin
        scale_norm = copy_n[32*(LANES-1) +: 32];
        scale_cancel = copy_cancel[2*(LANES-1) +: 2];
        for (owner = 0; owner < LANES - 1; owner = owner + 1)
            if (scale_lane == owner[1:0]) begin
                scale_norm = copy_n[32*owner +: 32];
                scale_cancel = copy_cancel[2*owner +: 2];
            end
    end

    wire      byte_clk;
    reg [7:0] scale_byte;

    irc_clock_gate u_byte_gate (
        .clk(clk),
        .enable(stage_valid[2] & ~stall),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
    );

    always @(posedge byte_clk) begin
        if (scale_cancel[stage_component[2][1]])
            scale_byte <= scale_norm[{stage_component[2][1], stage_term[2], 3'b000} +: 8];
        else
            scale_byte <= {7'd0, ~stage_term[2]};
    end

    wire [31:0] scale_product = $signed(cancelled) * $signed({1'b0, scale_byte});

    wire        scaled_clk;
    reg  [39:0] scaled;

    irc_clock_gate u_scaled_gate (
        .clk(clk),
        .enable(stage_valid[3] & ~stall),
        .test_enable(scan_en),
        .gated_clk(scaled_clk)
    );

    always @(posedge scaled_clk) begin
        if (stage_term[3])
            scaled <= scaled + {scale_product, 8'd0};
        else
            scaled <= {{8{scale_product[31]}}, scale_product};
    end

    // round and limit: rnd(x, v) = (h + 1) >> 1 with h = floor(2x / 2^v), which also holds for v = 0
    reg  [11:0] out_shift;
    reg  [15:0] out_rel;
    reg  [1:0]  out_cancel;
    reg         out_paired;
    reg  [4:0]  out_seq;
    integer     target;

    always @(*) begin
        out_shift = copy_v[12*(LANES-1) +: 12];
        out_rel = copy_rel[16*(LANES-1) +: 16];
        out_cancel = copy_cancel[2*(LANES-1) +: 2];
        out_paired = copy_paired[LANES-1];
        out_seq = copy_seq[5*(LANES-1) +: 5];
        for (target = 0; target < LANES - 1; target = target + 1)
            if (out_lane == target[1:0]) begin
                out_shift = copy_v[12*target +: 12];
                out_rel = copy_rel[16*target +: 16];
                out_cancel = copy_cancel[2*target +: 2];
                out_paired = copy_paired[target];
                out_seq = copy_seq[5*target +: 5];
            end
    end

    wire        out_user = stage_component[4][1];
    wire [5:0]  out_v = out_cancel[out_user] ? (out_user ? out_shift[11:6] : out_shift[5:0]) : 6'd0;
    wire [40:0] out_doubled = {scaled, 1'b0};
    // only the low 13 bits of the shift are kept
    // verilator lint_off UNUSEDSIGNAL
    wire [40:0] out_halves = $signed(out_doubled) >>> out_v;
    // verilator lint_on UNUSEDSIGNAL

    // h fits 13 bits when the doubled value agrees with its sign from bit v + 12 up
    reg  [40:13] out_above;
    integer      position;

    always @(*) begin
        for (position = 13; position <= 40; position = position + 1)
            out_above[position] = position > {26'd0, out_v} + 12;
    end

    wire [40:13] out_changes = out_doubled[40:13] ^ out_doubled[39:12];
    wire         out_fits = ~|(out_changes & out_above);
    wire [12:0]  out_rounded = {out_halves[12], out_halves[12:1]} + {12'd0, out_halves[0]};
    wire         out_top = out_rounded[12:11] == 2'b01;
    reg  [11:0]  out_value;

    always @(*) begin
        if (~out_fits)
            out_value = {scaled[39], {11{~scaled[39]}}};
        else if (out_top)
            out_value = 12'h7FF;
        else
            out_value = out_rounded[11:0];
    end

    // output words, written a component at a time
    wire       out_write = stage_valid[4] & stage_term[4] & ~stall;
    wire [7:0] out_reliability = out_user ? out_rel[15:8] : out_rel[7:0];
    wire       out_zero = out_user & ~out_paired;
    wire       out_last = out_write & (stage_component[4] == 2'd3);

    wire word0_low_clk;
    wire word0_high_clk;
    wire word1_low_clk;
    wire word1_high_clk;

    irc_clock_gate u_word0_low_gate (
        .clk(clk),
        .enable(out_write & (stage_component[4] == 2'd0)),
        .test_enable(scan_en),
        .gated_clk(word0_low_clk)
    );

    irc_clock_gate u_word0_high_gate (
        .clk(clk),
        .enable(out_write & (stage_component[4] == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(word0_high_clk)
    );

    irc_clock_gate u_word1_low_gate (
        .clk(clk),
        .enable(out_write & (stage_component[4] == 2'd2)),
        .test_enable(scan_en),
        .gated_clk(word1_low_clk)
    );

    irc_clock_gate u_word1_high_gate (
        .clk(clk),
        .enable(out_last),
        .test_enable(scan_en),
        .gated_clk(word1_high_clk)
    );

    reg [11:0] word0_low;
    reg [19:0] word0_high;
    reg [11:0] word1_low;
    reg [19:0] word1_high;

    always @(posedge word0_low_clk) begin
        word0_low <= out_value;
    end

    always @(posedge word0_high_clk) begin
        word0_high <= {out_reliability, out_value};
    end

    always @(posedge word1_low_clk) begin
        word1_low <= out_zero ? 12'd0 : out_value;
    end

    always @(posedge word1_high_clk) begin
        word1_high <= out_zero ? 20'd0 : {out_reliability, out_value};
        sb_seq <= out_seq;
        sb_re <= out_re;
    end

    assign sb_word0 = {word0_high, word0_low};
    assign sb_word1 = {word1_high, word1_low};

    reg [LANES-1:0] release_mask;
    integer         bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < LANES; bit_index = bit_index + 1)
            release_mask[bit_index] = out_lane == bit_index[1:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid <= 1'b0;
            retired <= {LANES{1'b0}};
        end else begin
            retired <= out_last ? release_mask : {LANES{1'b0}};
            if (out_last)
                sb_valid <= 1'b1;
            else if (sb_ready)
                sb_valid <= 1'b0;
        end
    end

endmodule
