module irc_feedback #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire [LANES-1:0]     coef_load,
    input  wire [143:0]         coef_w0,
    input  wire [143:0]         coef_w1,
    input  wire [31:0]          coef_norm_n,
    input  wire [11:0]          coef_norm_v,
    input  wire [15:0]          coef_rel_on,
    input  wire [15:0]          coef_rel_off,
    input  wire [45:0]          coef_desc,

    input  wire [LANES-1:0]     lf_valid,
    output wire [LANES-1:0]     lf_ready,
    input  wire [3*LANES-1:0]   lf_re,
    input  wire [144*LANES-1:0] lf_y,
    input  wire [32*LANES-1:0]  lf_s0,
    input  wire [32*LANES-1:0]  lf_s1,
    output reg  [LANES-1:0]     retired,

    output reg                  sb_valid,
    input  wire                 sb_ready,
    output reg  [4:0]           sb_seq,
    output reg  [2:0]           sb_re,
    output reg  [31:0]          sb_word0,
    output reg  [31:0]          sb_word1
);

    `include "irc_defs.vh"

    localparam [3:0] LAST_OP = 4'd9;

    function [17:0] clamp18;
        input [21:0] value;
        begin
            if (value[21:17] == {5{value[21]}})
                clamp18 = value[17:0];
            else
                clamp18 = {value[21], {17{~value[21]}}};
        end
    endfunction

    function [23:0] clamp24;
        input [32:0] value;
        begin
            if (value[32:23] == {10{value[32]}})
                clamp24 = value[23:0];
            else
                clamp24 = {value[32], {23{~value[32]}}};
        end
    endfunction

    function [11:0] clamp12;
        input [40:0] value;
        begin
            if (value[40:11] == {30{value[40]}})
                clamp12 = value[11:0];
            else
                clamp12 = {value[40], {11{~value[40]}}};
        end
    endfunction

    function [9:0] slice_level;
        input [15:0] value;
        input [1:0]  constellation;
        reg signed [15:0] x;
        begin
            x = value;
            if (constellation == CON_QPSK) begin
                slice_level = x[15] ? -10'sd181 : 10'sd181;
            end else if (constellation == CON_QAM16) begin
                if (x >= 16'sd162)
                    slice_level = 10'sd243;
                else if (x >= 16'sd0)
                    slice_level = 10'sd81;
                else if (x >= -16'sd162)
                    slice_level = -10'sd81;
                else
                    slice_level = -10'sd243;
            end else begin
                if (x >= 16'sd237)
                    slice_level = 10'sd277;
                else if (x >= 16'sd158)
                    slice_level = 10'sd198;
                else if (x >= 16'sd79)
                    slice_level = 10'sd119;
                else if (x >= 16'sd0)
                    slice_level = 10'sd40;
                else if (x >= -16'sd79)
                    slice_level = -10'sd40;
                else if (x >= -16'sd158)
                    slice_level = -10'sd119;
                else if (x >= -16'sd237)
                    slice_level = -10'sd198;
                else
                    slice_level = -10'sd277;
            end
        end
    endfunction

    // per-lane copy of the coefficient set
    wire [288*LANES-1:0] copy_w;
    wire [32*LANES-1:0]  copy_n;
    wire [12*LANES-1:0]  copy_v;
    wire [16*LANES-1:0]  copy_rel;
    wire [4*LANES-1:0]   copy_con;
    wire [LANES-1:0]     copy_paired;
    wire [LANES-1:0]     copy_fb;
    wire [5*LANES-1:0]   copy_seq;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_copy
            wire        copy_clk;
            reg [287:0] weights;
            reg [31:0]  norm;
            reg [11:0]  shift;
            reg [15:0]  reliability;
            reg [3:0]   constellations;
            reg         paired;
            reg         fb_en;
            reg [4:0]   seq;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(coef_load[lane]),
                .test_enable(scan_en),
                .gated_clk(copy_clk)
            );

            always @(posedge copy_clk) begin
                weights <= {coef_w1, coef_w0};
                norm <= coef_norm_n;
                shift <= coef_norm_v;
                reliability <= coef_desc[DESC_FB_EN_BIT] ? coef_rel_on : coef_rel_off;
                constellations <= {coef_desc[DESC_CON1_LSB +: DESC_CON_WIDTH], coef_desc[DESC_CON0_LSB +: DESC_CON_WIDTH]};
                paired <= coef_desc[DESC_PAIRED_BIT];
                fb_en <= coef_desc[DESC_FB_EN_BIT];
                seq <= coef_desc[DESC_SEQ_LSB +: DESC_SEQ_WIDTH];
            end

            assign copy_w[288*lane +: 288] = weights;
            assign copy_n[32*lane +: 32] = norm;
            assign copy_v[12*lane +: 12] = shift;
            assign copy_rel[16*lane +: 16] = reliability;
            assign copy_con[4*lane +: 4] = constellations;
            assign copy_paired[lane] = paired;
            assign copy_fb[lane] = fb_en;
            assign copy_seq[5*lane +: 5] = seq;
        end
    endgenerate

    // the symbol buffer holding its input freezes the whole unit
    wire stall = sb_valid & ~sb_ready;

    // round robin among the lanes
    localparam [2:0] LANE_COUNT = LANES[2:0];
    localparam [2:0] LAST_LANE_WIDE = LANES[2:0] - 3'd1;
    localparam [1:0] LAST_LANE = LAST_LANE_WIDE[1:0];

    reg        issuing;
    reg  [3:0] op_count;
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

    wire accept = grant_found & ~stall & (~issuing | (op_count == LAST_OP));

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
            issuing <= 1'b0;
            op_count <= 4'd0;
        end else if (~stall) begin
            if (accept)
                pointer <= (grant_lane == LAST_LANE) ? 2'd0 : grant_lane + 2'd1;
            if (accept) begin
                issuing <= 1'b1;
                op_count <= 4'd0;
            end else if (issuing) begin
                if (op_count == LAST_OP)
                    issuing <= 1'b0;
                else
                    op_count <= op_count + 4'd1;
            end
        end
    end

    // accepted RE, with both decisions
    reg  [3:0]   grant_con;
    reg  [2:0]   grant_re;
    reg  [143:0] grant_y;
    reg  [31:0]  grant_s0;
    reg  [31:0]  grant_s1;
    integer      source;

    always @(*) begin
        grant_con = copy_con[4*(LANES-1) +: 4];
        grant_re = lf_re[3*(LANES-1) +: 3];
        grant_y = lf_y[144*(LANES-1) +: 144];
        grant_s0 = lf_s0[32*(LANES-1) +: 32];
        grant_s1 = lf_s1[32*(LANES-1) +: 32];
        for (source = 0; source < LANES - 1; source = source + 1)
            if (grant_lane == source[1:0]) begin
                grant_con = copy_con[4*source +: 4];
                grant_re = lf_re[3*source +: 3];
                grant_y = lf_y[144*source +: 144];
                grant_s0 = lf_s0[32*source +: 32];
                grant_s1 = lf_s1[32*source +: 32];
            end
    end

    wire        input_clk;
    reg  [1:0]  in_lane;
    reg  [2:0]  in_re;
    reg  [143:0] in_y;
    reg  [63:0] in_s;
    reg  [39:0] in_d;

    irc_clock_gate u_input_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(input_clk)
    );

    always @(posedge input_clk) begin
        in_lane <= grant_lane;
        in_re <= grant_re;
        in_y <= grant_y;
        in_s <= {grant_s1, grant_s0};
        in_d[9:0] <= slice_level(grant_s0[15:0], grant_con[1:0]);
        in_d[19:10] <= slice_level(grant_s0[31:16], grant_con[1:0]);
        in_d[29:20] <= slice_level(grant_s1[15:0], grant_con[3:2]);
        in_d[39:30] <= slice_level(grant_s1[31:16], grant_con[3:2]);
    end

    // regeneration of the other user, ops 0 to 7 are (user, antenna) = (op[0], op[2:1])
    wire        issue_match = issuing & (op_count < 4'd8);
    wire        issue_other = ~op_count[0];
    reg  [287:0] lane_w;
    integer      copy;

    always @(*) begin
        lane_w = copy_w[288*(LANES-1) +: 288];
        for (copy = 0; copy < LANES - 1; copy = copy + 1)
            if (in_lane == copy[1:0])
                lane_w = copy_w[288*copy +: 288];
    end

    wire [2:0]  regen_index = {issue_other, op_count[2:1]};
    wire [35:0] regen_w = lane_w[36*regen_index +: 36];
    wire [19:0] regen_d = issue_other ? in_d[39:20] : in_d[19:0];

    wire [27:0] regen_rr = $signed(regen_w[17:0]) * $signed(regen_d[9:0]);
    wire [27:0] regen_ii = $signed(regen_w[35:18]) * $signed(regen_d[19:10]);
    wire [27:0] regen_ri = $signed(regen_w[17:0]) * $signed(regen_d[19:10]);
    wire [27:0] regen_ir = $signed(regen_w[35:18]) * $signed(regen_d[9:0]);

    wire        regen_clk;
    wire        hold_clk;
    reg  [20:0] regen_re;
    reg  [20:0] regen_im;
    reg  [35:0] w_hold;

    irc_clock_gate u_regen_gate (
        .clk(clk),
        .enable(issue_match & ~stall),
        .test_enable(scan_en),
        .gated_clk(regen_clk)
    );

    irc_clock_gate u_hold_gate (
        .clk(clk),
        .enable(issue_match & issue_other & ~stall),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    // verilator lint_off UNUSEDSIGNAL
    wire [28:0] regen_sum_re = {regen_rr[27], regen_rr} - {regen_ii[27], regen_ii} + 29'd128;
    wire [28:0] regen_sum_im = {regen_ri[27], regen_ri} + {regen_ir[27], regen_ir} + 29'd128;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge regen_clk) begin
        regen_re <= regen_sum_re[28:8];
        regen_im <= regen_sum_im[28:8];
    end

    // user 1 needs w1 of the regeneration two cycles back, user 0 needs w0 of the one now
    always @(posedge hold_clk) begin
        w_hold <= regen_w;
    end

    // cancel and form the multiplier operands
    reg       stage_valid;
    reg [3:0] stage_op;
    reg [1:0] stage_lane;
    reg [2:0] stage_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (~stall) begin
            stage_valid <= issuing;
        end
    end

    always @(posedge clk) begin
        if (~stall) begin
            stage_op <= op_count;
            stage_lane <= in_lane;
            stage_re <= in_re;
        end
    end

    reg  [40:0] acc_z0_re;
    reg  [40:0] acc_z0_im;
    reg  [40:0] acc_z1_re;
    reg  [40:0] acc_z1_im;

    reg         stage_fb;
    reg  [31:0] stage_n;
    reg  [11:0] stage_v;
    integer     entry;

    always @(*) begin
        stage_fb = copy_fb[LANES-1];
        stage_n = copy_n[32*(LANES-1) +: 32];
        stage_v = copy_v[12*(LANES-1) +: 12];
        for (entry = 0; entry < LANES - 1; entry = entry + 1)
            if (stage_lane == entry[1:0]) begin
                stage_fb = copy_fb[entry];
                stage_n = copy_n[32*entry +: 32];
                stage_v = copy_v[12*entry +: 12];
            end
    end

    wire        stage_match = stage_op < 4'd8;
    wire        stage_user = stage_op[0];
    wire [35:0] stage_y = in_y[36*stage_op[2:1] +: 36];
    wire [17:0] cancel_re = clamp18({{4{stage_y[17]}}, stage_y[17:0]} - {regen_re[20], regen_re});
    wire [17:0] cancel_im = clamp18({{4{stage_y[35]}}, stage_y[35:18]} - {regen_im[20], regen_im});
    wire [35:0] match_w = stage_user ? w_hold : regen_w;

    wire [32:0] scale_z_re = stage_user ? acc_z1_re[40:8] : acc_z0_re[40:8];
    wire [32:0] scale_z_im = stage_user ? acc_z1_im[40:8] : acc_z0_im[40:8];
    wire [23:0] scale_re = clamp24(scale_z_re);
    wire [23:0] scale_im = clamp24(scale_z_im);
    wire [15:0] scale_n = stage_user ? stage_n[31:16] : stage_n[15:0];
    wire [5:0]  scale_v = stage_user ? stage_v[11:6] : stage_v[5:0];

    wire        operand_clk;
    reg  [17:0] operand_a1;
    reg  [17:0] operand_a2;
    reg  [17:0] operand_a3;
    reg  [17:0] operand_a4;
    reg  [17:0] operand_b1;
    reg  [17:0] operand_b2;
    reg  [17:0] operand_b3;
    reg  [17:0] operand_b4;

    irc_clock_gate u_operand_gate (
        .clk(clk),
        .enable(stage_valid & ~stall),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    // with feedback off the products are zero and each user's sum is its own estimate
    always @(posedge operand_clk) begin
        if (~stage_match) begin
            operand_a1 <= {{6{scale_re[23]}}, scale_re[23:12]};
            operand_a2 <= {6'd0, scale_re[11:0]};
            operand_a3 <= {{6{scale_im[23]}}, scale_im[23:12]};
            operand_a4 <= {6'd0, scale_im[11:0]};
            operand_b1 <= {2'd0, scale_n};
            operand_b2 <= {2'd0, scale_n};
            operand_b3 <= {2'd0, scale_n};
            operand_b4 <= {2'd0, scale_n};
        end else begin
            operand_a1 <= stage_fb ? match_w[17:0] : 18'd0;
            operand_a2 <= stage_fb ? match_w[35:18] : 18'd0;
            operand_a3 <= stage_fb ? match_w[17:0] : 18'd0;
            operand_a4 <= stage_fb ? match_w[35:18] : 18'd0;
            operand_b1 <= cancel_re;
            operand_b2 <= cancel_im;
            operand_b3 <= cancel_im;
            operand_b4 <= cancel_re;
        end
    end

    reg       mac_valid;
    reg       mac_write;
    reg       mac_user;
    reg       mac_first;
    reg       mac_match;
    reg       mac_fb;
    reg [5:0] mac_v;
    reg [1:0] mac_lane;
    reg [2:0] mac_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid <= 1'b0;
        end else if (~stall) begin
            mac_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        if (~stall) begin
            mac_write <= stage_match | stage_fb;
            mac_user <= stage_user;
            mac_first <= (stage_op < 4'd2) | ~stage_match;
            mac_match <= stage_match;
            mac_fb <= stage_fb;
            mac_v <= scale_v;
            mac_lane <= stage_lane;
            mac_re <= stage_re;
        end
    end

    // multiply and accumulate
    wire [35:0] product1 = $signed(operand_a1) * $signed(operand_b1);
    wire [35:0] product2 = $signed(operand_a2) * $signed(operand_b2);
    wire [35:0] product3 = $signed(operand_a3) * $signed(operand_b3);
    wire [35:0] product4 = $signed(operand_a4) * $signed(operand_b4);

    wire [40:0] term1 = mac_match ? {{5{product1[35]}}, product1} : {product1[28:0], 12'd0};
    wire [40:0] term2 = {{5{product2[35]}}, product2};
    wire [40:0] term3 = mac_match ? {{5{product3[35]}}, product3} : {product3[28:0], 12'd0};
    wire [40:0] term4 = {{5{product4[35]}}, product4};

    wire [31:0] own_s = mac_user ? in_s[63:32] : in_s[31:0];
    wire [40:0] bias_round = ((mac_v == 6'd0) | (mac_v > 6'd40)) ? 41'd0 : (41'd1 << (mac_v - 6'd1));
    wire [40:0] bias_re = ~mac_match ? bias_round : mac_fb ? 41'd128 : {{25{own_s[15]}}, own_s[15:0]};
    wire [40:0] bias_im = ~mac_match ? bias_round : mac_fb ? 41'd128 : {{25{own_s[31]}}, own_s[31:16]};

    wire [40:0] addend_re = mac_first ? bias_re : mac_user ? acc_z1_re : acc_z0_re;
    wire [40:0] addend_im = mac_first ? bias_im : mac_user ? acc_z1_im : acc_z0_im;
    wire [40:0] sum_re = addend_re + term1 + term2;
    wire [40:0] signed4 = mac_match ? -term4 : term4;
    wire [40:0] sum_im = addend_im + term3 + signed4;

    wire acc_z0_clk;
    wire acc_z1_clk;

    irc_clock_gate u_acc_z0_gate (
        .clk(clk),
        .enable(mac_valid & mac_write & ~mac_user & ~stall),
        .test_enable(scan_en),
        .gated_clk(acc_z0_clk)
    );

    irc_clock_gate u_acc_z1_gate (
        .clk(clk),
        .enable(mac_valid & mac_write & mac_user & ~stall),
        .test_enable(scan_en),
        .gated_clk(acc_z1_clk)
    );

    always @(posedge acc_z0_clk) begin
        acc_z0_re <= sum_re;
        acc_z0_im <= sum_im;
    end

    always @(posedge acc_z1_clk) begin
        acc_z1_re <= sum_re;
        acc_z1_im <= sum_im;
    end

    // output words
    reg       result_valid;
    reg       result_user;
    reg       result_fb;
    reg [5:0] result_v;
    reg [1:0] result_lane;
    reg [2:0] result_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (~stall) begin
            result_valid <= mac_valid & ~mac_match;
        end
    end

    always @(posedge clk) begin
        if (~stall) begin
            result_user <= mac_user;
            result_fb <= mac_fb;
            result_v <= mac_v;
            result_lane <= mac_lane;
            result_re <= mac_re;
        end
    end

    wire        result_write = result_valid & ~stall;
    wire [40:0] result_z_re = result_user ? acc_z1_re : acc_z0_re;
    wire [40:0] result_z_im = result_user ? acc_z1_im : acc_z0_im;
    wire [5:0]  result_shift = result_fb ? result_v : 6'd0;
    wire        result_zero = result_shift > 6'd40;
    wire [40:0] shifted_re = $signed(result_z_re) >>> result_shift;
    wire [40:0] shifted_im = $signed(result_z_im) >>> result_shift;
    wire [11:0] out_i = result_zero ? 12'd0 : clamp12(shifted_re);
    wire [11:0] out_q = result_zero ? 12'd0 : clamp12(shifted_im);
    reg  [15:0] result_rel;
    reg         out_paired;
    reg  [4:0]  out_seq;
    integer     owner;

    always @(*) begin
        result_rel = copy_rel[16*(LANES-1) +: 16];
        out_paired = copy_paired[LANES-1];
        out_seq = copy_seq[5*(LANES-1) +: 5];
        for (owner = 0; owner < LANES - 1; owner = owner + 1)
            if (result_lane == owner[1:0]) begin
                result_rel = copy_rel[16*owner +: 16];
                out_paired = copy_paired[owner];
                out_seq = copy_seq[5*owner +: 5];
            end
    end

    wire [7:0]  out_rel = result_user ? result_rel[15:8] : result_rel[7:0];
    wire [31:0] out_word = (result_user & ~out_paired) ? 32'd0 : {out_rel, out_q, out_i};

    reg [LANES-1:0] release_mask;
    integer         bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < LANES; bit_index = bit_index + 1)
            release_mask[bit_index] = result_lane == bit_index[1:0];
    end

    wire word0_clk;
    wire word1_clk;

    irc_clock_gate u_word0_gate (
        .clk(clk),
        .enable(result_write & ~result_user),
        .test_enable(scan_en),
        .gated_clk(word0_clk)
    );

    irc_clock_gate u_word1_gate (
        .clk(clk),
        .enable(result_write & result_user),
        .test_enable(scan_en),
        .gated_clk(word1_clk)
    );

    always @(posedge word0_clk) begin
        sb_word0 <= out_word;
    end

    always @(posedge word1_clk) begin
        sb_word1 <= out_word;
        sb_seq <= out_seq;
        sb_re <= result_re;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid <= 1'b0;
            retired <= {LANES{1'b0}};
        end else begin
            retired <= {LANES{1'b0}};
            if (result_write & result_user) begin
                sb_valid <= 1'b1;
                retired <= release_mask;
            end else if (sb_ready) begin
                sb_valid <= 1'b0;
            end
        end
    end

endmodule
