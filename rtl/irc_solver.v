module irc_solver #(
    parameter LANES = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             cs_valid,
    output wire             cs_ready,
    input  wire [45:0]      cs_desc,
    input  wire [255:0]     cs_cov,
    input  wire [111:0]     cs_h0,
    input  wire [111:0]     cs_h1,
    input  wire             cs_saturated,
    input  wire             cs_fresh,
    input  wire [5:0]       drop_paired,
    input  wire [5:0]       drop_unpaired,

    input  wire [LANES-1:0] lane_free,
    output reg  [LANES-1:0] coef_load,
    output wire [191:0]     coef_factor,
    output wire [63:0]      coef_recip_y,
    output wire [19:0]      coef_recip_k,
    output wire [143:0]     coef_w0,
    output wire [143:0]     coef_w1,
    output wire [15:0]      coef_m00,
    output wire [31:0]      coef_m01,
    output wire [5:0]       coef_t0,
    output wire [15:0]      coef_m11,
    output wire [31:0]      coef_m10,
    output wire [5:0]       coef_t1,
    output wire [31:0]      coef_norm_n,
    output wire [11:0]      coef_norm_v,
    output wire [15:0]      coef_rel_on,
    output wire [15:0]      coef_rel_off,
    output wire [1:0]       coef_cancel,
    output wire [49:0]      coef_g01,
    output wire [45:0]      coef_desc
);

    `include "irc_defs.vh"

    // schedule; the input set is read for the last time at step 32, but the next tile is taken only
    // from step 61 on, so that back to back a tile still has a valid set within 90 cycles of its transfer
    localparam [6:0] STEP_RELEASE = 7'd60;
    localparam [6:0] STEP_LAST = 7'd70;
    localparam [6:0] STEP_IDLE = 7'd71;
    localparam integer LANE_COUNT = LANES;
    localparam [1:0] LANE_LAST = LANE_COUNT[1:0] - 2'd1;

    // operation kinds of the multiplier array
    localparam [3:0] KIND_NONE = 4'd0;
    localparam [3:0] KIND_PIVOT = 4'd1;
    localparam [3:0] KIND_PIVOT_PAIR = 4'd2;
    localparam [3:0] KIND_FACTOR = 4'd3;
    localparam [3:0] KIND_WHITEN = 4'd4;
    localparam [3:0] KIND_GRAM_SQUARES = 4'd5;
    localparam [3:0] KIND_GRAM_CROSS = 4'd6;
    localparam [3:0] KIND_SCALE = 4'd7;
    localparam [3:0] KIND_WIDE = 4'd8;
    localparam [3:0] KIND_WIDE_MINUS = 4'd9;
    localparam [3:0] KIND_DUAL = 4'd10;

    // complex operands
    localparam [3:0] OPERAND_L10 = 4'd0;
    localparam [3:0] OPERAND_L20 = 4'd1;
    localparam [3:0] OPERAND_L30 = 4'd2;
    localparam [3:0] OPERAND_L21 = 4'd3;
    localparam [3:0] OPERAND_L31 = 4'd4;
    localparam [3:0] OPERAND_L32 = 4'd5;
    localparam [3:0] OPERAND_W0_0 = 4'd6;
    localparam [3:0] OPERAND_W0_1 = 4'd7;
    localparam [3:0] OPERAND_W0_2 = 4'd8;
    localparam [3:0] OPERAND_W0_3 = 4'd9;
    localparam [3:0] OPERAND_W1_0 = 4'd10;
    localparam [3:0] OPERAND_W1_1 = 4'd11;
    localparam [3:0] OPERAND_W1_2 = 4'd12;
    localparam [3:0] OPERAND_W1_3 = 4'd13;

    // bases of a sum
    localparam [2:0] BASE_ZERO = 3'd0;
    localparam [2:0] BASE_A0 = 3'd1;
    localparam [2:0] BASE_A1 = 3'd2;
    localparam [2:0] BASE_A2 = 3'd3;
    localparam [2:0] BASE_SUM = 3'd4;
    localparam [2:0] BASE_INIT = 3'd5;

    // initial values of an accumulation
    localparam [3:0] INIT_NONE = 4'd0;
    localparam [3:0] INIT_PIVOT1 = 4'd1;
    localparam [3:0] INIT_PIVOT2 = 4'd2;
    localparam [3:0] INIT_PIVOT3 = 4'd3;
    localparam [3:0] INIT_R21 = 4'd4;
    localparam [3:0] INIT_R31 = 4'd5;
    localparam [3:0] INIT_R32 = 4'd6;
    localparam [3:0] INIT_H0_1 = 4'd7;
    localparam [3:0] INIT_H0_2 = 4'd8;
    localparam [3:0] INIT_H0_3 = 4'd9;
    localparam [3:0] INIT_H1_1 = 4'd10;
    localparam [3:0] INIT_H1_2 = 4'd11;
    localparam [3:0] INIT_H1_3 = 4'd12;
    localparam [3:0] INIT_DEN = 4'd13;

    // destinations of a sum
    localparam [1:0] DEST_A0 = 2'd0;
    localparam [1:0] DEST_A1 = 2'd1;
    localparam [1:0] DEST_A2 = 2'd2;
    localparam [1:0] DEST_SUM = 2'd3;

    // targets of a rounded product
    localparam [4:0] TARGET_NONE = 5'd0;
    localparam [4:0] TARGET_FACTOR0 = 5'd1;
    localparam [4:0] TARGET_FACTOR1 = 5'd2;
    localparam [4:0] TARGET_FACTOR2 = 5'd3;
    localparam [4:0] TARGET_FACTOR3 = 5'd4;
    localparam [4:0] TARGET_FACTOR4 = 5'd5;
    localparam [4:0] TARGET_FACTOR5 = 5'd6;
    localparam [4:0] TARGET_W0_0 = 5'd7;
    localparam [4:0] TARGET_W0_1 = 5'd8;
    localparam [4:0] TARGET_W0_2 = 5'd9;
    localparam [4:0] TARGET_W0_3 = 5'd10;
    localparam [4:0] TARGET_W1_0 = 5'd11;
    localparam [4:0] TARGET_W1_1 = 5'd12;
    localparam [4:0] TARGET_W1_2 = 5'd13;
    localparam [4:0] TARGET_W1_3 = 5'd14;
    localparam [4:0] TARGET_NORM = 5'd15;
    localparam [4:0] TARGET_Q0 = 5'd17;
    localparam [4:0] TARGET_Q1 = 5'd18;
    localparam [4:0] TARGET_ROW0_MAX = 5'd20;
    localparam [4:0] TARGET_M00 = 5'd21;
    localparam [4:0] TARGET_M01_RE = 5'd22;
    localparam [4:0] TARGET_M01_IM = 5'd23;
    localparam [4:0] TARGET_ROW1_MAX = 5'd24;
    localparam [4:0] TARGET_M11 = 5'd25;
    localparam [4:0] TARGET_M10_RE = 5'd26;
    localparam [4:0] TARGET_M10_IM = 5'd27;

    // operands of a wide product
    localparam [2:0] WIDE_A_G00 = 3'd0;
    localparam [2:0] WIDE_A_G01_RE = 3'd1;
    localparam [2:0] WIDE_A_G01_IM = 3'd2;
    localparam [2:0] WIDE_A_G00_PLUS = 3'd3;
    localparam [2:0] WIDE_A_G11_PLUS = 3'd4;
    localparam [2:0] WIDE_A_MAX0 = 3'd5;
    localparam [2:0] WIDE_A_MAX1 = 3'd6;
    localparam [2:0] WIDE_B_G11 = 3'd0;
    localparam [2:0] WIDE_B_G01_RE = 3'd1;
    localparam [2:0] WIDE_B_G01_IM = 3'd2;
    localparam [2:0] WIDE_B_Q0 = 3'd3;
    localparam [2:0] WIDE_B_Q1 = 3'd4;

    // operand pairs of a dual product
    localparam [1:0] PAIR_ROOTS = 2'd0;
    localparam [1:0] PAIR_LAST = 2'd1;

    // scale operand sources
    localparam [3:0] SCALE_NONE = 4'd0;
    localparam [3:0] SCALE_R10 = 4'd1;
    localparam [3:0] SCALE_R20 = 4'd2;
    localparam [3:0] SCALE_R30 = 4'd3;
    localparam [3:0] SCALE_H0_0 = 4'd4;
    localparam [3:0] SCALE_H1_0 = 4'd5;
    localparam [3:0] SCALE_A0 = 4'd6;
    localparam [3:0] SCALE_A1 = 4'd7;
    localparam [3:0] SCALE_A2 = 4'd8;

    // rsqrt operand sources
    localparam [3:0] ROOT_NONE = 4'd0;
    localparam [3:0] ROOT_PIVOT0 = 4'd1;
    localparam [3:0] ROOT_A0 = 4'd2;
    localparam [3:0] ROOT_A1 = 4'd3;
    localparam [3:0] ROOT_G00 = 4'd4;
    localparam [3:0] ROOT_G11 = 4'd5;
    localparam [3:0] ROOT_DEN0 = 4'd8;
    localparam [3:0] ROOT_DEN1 = 4'd9;

    // issue words: pair, wide b, wide a, target, dest, init, base, y, x, kind
    function [33:0] mac_op;
        input [3:0] kind;
        input [3:0] x;
        input [3:0] y;
        input [2:0] base;
        input [3:0] init;
        input [1:0] dest;
        begin
            mac_op = {2'd0, 3'd0, 3'd0, TARGET_NONE, dest, init, base, y, x, kind};
        end
    endfunction

    function [33:0] scale_op;
        input [4:0] target;
        begin
            scale_op = {2'd0, 3'd0, 3'd0, target, DEST_SUM, INIT_NONE, BASE_ZERO, 4'd0, 4'd0, KIND_SCALE};
        end
    endfunction

    function [33:0] wide_op;
        input [3:0] kind;
        input [2:0] a;
        input [2:0] b;
        input [2:0] base;
        input [4:0] target;
        begin
            wide_op = {2'd0, b, a, target, DEST_SUM, (base == BASE_INIT) ? INIT_DEN : INIT_NONE, base, 4'd0, 4'd0, kind};
        end
    endfunction

    function [33:0] dual_op;
        input [1:0] pair;
        input [4:0] target;
        begin
            dual_op = {pair, 3'd0, 3'd0, target, DEST_SUM, INIT_NONE, BASE_ZERO, 4'd0, 4'd0, KIND_DUAL};
        end
    endfunction

    function signed [15:0] saturate16;
        input signed [32:0] value;
        begin
            if (value > 33'sd32767) begin
                saturate16 = 16'sd32767;
            end else if (value < -33'sd32768) begin
                saturate16 = -16'sd32768;
            end else begin
                saturate16 = value[15:0];
            end
        end
    endfunction

    function signed [17:0] saturate18;
        input signed [32:0] value;
        begin
            if (value > 33'sd131071) begin
                saturate18 = 18'sd131071;
            end else if (value < -33'sd131072) begin
                saturate18 = -18'sd131072;
            end else begin
                saturate18 = value[17:0];
            end
        end
    endfunction

    function [5:0] clamp6;
        input signed [7:0] value;
        begin
            if (value < 8'sd0) begin
                clamp6 = 6'd0;
            end else if (value > 8'sd63) begin
                clamp6 = 6'd63;
            end else begin
                clamp6 = value[5:0];
            end
        end
    endfunction

    // tile control
    reg [6:0] step;
    reg in_full;
    reg input_open;
    reg coef_valid;
    reg [1:0] lane_pointer;

    wire cs_fire = cs_valid & input_open;
    wire idle = (step == STEP_IDLE);
    wire release_input = (step == STEP_RELEASE);

    // the output set holds the factor and channels while they are computed, so a tile starts only once
    // the previous set is taken
    wire output_free = ~coef_valid | (|coef_load);

    wire start = idle & (in_full | cs_fire) & output_free;
    wire in_full_next = (in_full & ~release_input) | cs_fire;

    assign cs_ready = input_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            in_full <= 1'b0;
            input_open <= 1'b0;
        end else begin
            if (start) begin
                step <= 7'd0;
            end else if (!idle) begin
                step <= step + 7'd1;
            end
            in_full <= in_full_next;
            input_open <= ~in_full_next;
        end
    end

    // round-robin dispatch of the output set
    reg [LANES-1:0] pointer_onehot;
    reg pointer_free;
    integer lane;

    always @* begin
        pointer_onehot = {LANES{1'b0}};
        pointer_free = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (lane_pointer == lane[1:0]) begin
                pointer_onehot[lane] = 1'b1;
                pointer_free = lane_free[lane];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            coef_load <= {LANES{1'b0}};
            lane_pointer <= 2'd0;
        end else begin
            if (|coef_load) begin
                coef_valid <= 1'b0;
                lane_pointer <= (lane_pointer == LANE_LAST) ? 2'd0 : lane_pointer + 2'd1;
            end else if (step == STEP_LAST) begin
                coef_valid <= 1'b1;
            end
            if (coef_valid && !(|coef_load) && pointer_free) begin
                coef_load <= pointer_onehot;
            end else begin
                coef_load <= {LANES{1'b0}};
            end
        end
    end

    // input register set
    wire input_clk;

    irc_clock_gate u_input_gate (
        .clk(clk),
        .enable(cs_fire),
        .test_enable(scan_en),
        .gated_clk(input_clk)
    );

    reg [45:0] in_desc;
    reg [255:0] in_cov;
    reg [111:0] in_h0;
    reg [111:0] in_h1;
    reg in_saturated;
    reg in_fresh;

    always @(posedge input_clk) begin
        in_desc <= cs_desc;
        in_cov <= cs_cov;
        in_h0 <= cs_h0;
        in_h1 <= cs_h1;
        in_saturated <= cs_saturated;
        in_fresh <= cs_fresh;
    end

    wire signed [15:0] r00 = in_cov[15:0];
    wire signed [15:0] r11 = in_cov[31:16];
    wire signed [15:0] r22 = in_cov[47:32];
    wire signed [15:0] r33 = in_cov[63:48];
    wire signed [15:0] r10_re = in_cov[79:64];
    wire signed [15:0] r10_im = in_cov[95:80];
    wire signed [15:0] r20_re = in_cov[111:96];
    wire signed [15:0] r20_im = in_cov[127:112];
    wire signed [15:0] r30_re = in_cov[143:128];
    wire signed [15:0] r30_im = in_cov[159:144];
    wire signed [15:0] r21_re = in_cov[175:160];
    wire signed [15:0] r21_im = in_cov[191:176];
    wire signed [15:0] r31_re = in_cov[207:192];
    wire signed [15:0] r31_im = in_cov[223:208];
    wire signed [15:0] r32_re = in_cov[239:224];
    wire signed [15:0] r32_im = in_cov[255:240];
    // LOAD 0 acts as 1, so that a rank-deficient record still has positive pivots
    wire [15:0] sampled_load = in_desc[DESC_LOAD_LSB +: DESC_LOAD_WIDTH];
    wire [15:0] load = {sampled_load[15:1], sampled_load[0] | ~|sampled_load[15:1]};

    // channel estimate times 2^7
    function signed [57:0] channel_init_re;
        input [111:0] channel;
        input [1:0] antenna;
        reg signed [13:0] part;
        begin
            part = channel[28 * antenna +: 14];
            channel_init_re = {{37{part[13]}}, part, 7'd0};
        end
    endfunction

    function signed [41:0] channel_init_im;
        input [111:0] channel;
        input [1:0] antenna;
        reg signed [13:0] part;
        begin
            part = channel[28 * antenna + 14 +: 14];
            channel_init_im = {{21{part[13]}}, part, 7'd0};
        end
    endfunction

    // loaded diagonal, (r + load) * 2^12
    function signed [57:0] loaded_pivot;
        input signed [15:0] diagonal;
        input [15:0] delta;
        reg signed [17:0] total;
        begin
            total = {{2{diagonal[15]}}, diagonal} + $signed({2'b00, delta});
            loaded_pivot = {{28{total[17]}}, total, 12'd0};
        end
    endfunction

    // output register set
    wire [191:0] factor_bus;
    wire [143:0] w0_bus;
    wire [143:0] w1_bus;
    wire [63:0] recip_y_bus;
    wire [19:0] recip_k_bus;
    wire [95:0] row_bus;

    // schedule of the multiplier array, decoded one step ahead
    wire [6:0] step_next = start ? 7'd0 : idle ? STEP_IDLE : step + 7'd1;
    reg [33:0] issue_next;

    always @* begin
        case (step_next)
            7'd4: issue_next = scale_op(TARGET_FACTOR0);
            7'd5: issue_next = scale_op(TARGET_FACTOR1);
            7'd6: issue_next = scale_op(TARGET_FACTOR2);
            7'd7: issue_next = scale_op(TARGET_W0_0);
            7'd8: issue_next = mac_op(KIND_PIVOT, OPERAND_L10, OPERAND_L10, BASE_INIT, INIT_PIVOT1, DEST_A0);
            7'd9: issue_next = mac_op(KIND_FACTOR, OPERAND_L20, OPERAND_L10, BASE_INIT, INIT_R21, DEST_A1);
            7'd10: issue_next = scale_op(TARGET_W1_0);
            7'd11: issue_next = mac_op(KIND_FACTOR, OPERAND_L30, OPERAND_L10, BASE_INIT, INIT_R31, DEST_A2);
            7'd12: issue_next = mac_op(KIND_WHITEN, OPERAND_L10, OPERAND_W0_0, BASE_INIT, INIT_H0_1, DEST_A0);
            7'd13: issue_next = mac_op(KIND_FACTOR, OPERAND_L30, OPERAND_L20, BASE_INIT, INIT_R32, DEST_A1);
            7'd14: issue_next = scale_op(TARGET_FACTOR3);
            7'd15: issue_next = mac_op(KIND_WHITEN, OPERAND_L10, OPERAND_W1_0, BASE_INIT, INIT_H1_1, DEST_A2);
            7'd16: issue_next = scale_op(TARGET_FACTOR4);
            7'd17: issue_next = scale_op(TARGET_W0_1);
            7'd18: issue_next = mac_op(KIND_PIVOT_PAIR, OPERAND_L20, OPERAND_L21, BASE_INIT, INIT_PIVOT2, DEST_A0);
            7'd19: issue_next = scale_op(TARGET_W1_1);
            7'd20: issue_next = mac_op(KIND_FACTOR, OPERAND_L31, OPERAND_L21, BASE_A1, INIT_NONE, DEST_A1);
            7'd21: issue_next = mac_op(KIND_WHITEN, OPERAND_L20, OPERAND_W0_0, BASE_INIT, INIT_H0_2, DEST_A0);
            7'd22: issue_next = mac_op(KIND_WHITEN, OPERAND_L20, OPERAND_W1_0, BASE_INIT, INIT_H1_2, DEST_A2);
            7'd23: issue_next = mac_op(KIND_WHITEN, OPERAND_L21, OPERAND_W0_1, BASE_A0, INIT_NONE, DEST_A0);
            7'd24: issue_next = mac_op(KIND_WHITEN, OPERAND_L21, OPERAND_W1_1, BASE_A2, INIT_NONE, DEST_A2);
            7'd25: issue_next = scale_op(TARGET_FACTOR5);
            7'd26: issue_next = scale_op(TARGET_W0_2);
            7'd27: issue_next = scale_op(TARGET_W1_2);
            7'd28: issue_next = mac_op(KIND_PIVOT_PAIR, OPERAND_L30, OPERAND_L31, BASE_INIT, INIT_PIVOT3, DEST_A1);
            7'd29: issue_next = mac_op(KIND_PIVOT, OPERAND_L32, OPERAND_L32, BASE_A1, INIT_NONE, DEST_A1);
            7'd30: issue_next = mac_op(KIND_WHITEN, OPERAND_L30, OPERAND_W0_0, BASE_INIT, INIT_H0_3, DEST_A0);
            7'd31: issue_next = mac_op(KIND_WHITEN, OPERAND_L30, OPERAND_W1_0, BASE_INIT, INIT_H1_3, DEST_A2);
            7'd32: issue_next = mac_op(KIND_WHITEN, OPERAND_L31, OPERAND_W0_1, BASE_A0, INIT_NONE, DEST_A0);
            7'd33: issue_next = mac_op(KIND_WHITEN, OPERAND_L31, OPERAND_W1_1, BASE_A2, INIT_NONE, DEST_A2);
            7'd34: issue_next = mac_op(KIND_WHITEN, OPERAND_L32, OPERAND_W0_2, BASE_A0, INIT_NONE, DEST_A0);
            7'd35: issue_next = mac_op(KIND_WHITEN, OPERAND_L32, OPERAND_W1_2, BASE_A2, INIT_NONE, DEST_A2);
            7'd36: issue_next = mac_op(KIND_GRAM_SQUARES, OPERAND_W0_0, OPERAND_W1_0, BASE_ZERO, INIT_NONE, DEST_A1);
            7'd37: issue_next = scale_op(TARGET_W0_3);
            7'd38: issue_next = scale_op(TARGET_W1_3);
            7'd39: issue_next = mac_op(KIND_GRAM_CROSS, OPERAND_W0_0, OPERAND_W1_0, BASE_ZERO, INIT_NONE, DEST_A0);
            7'd40: issue_next = mac_op(KIND_GRAM_SQUARES, OPERAND_W0_1, OPERAND_W1_1, BASE_A1, INIT_NONE, DEST_A1);
            7'd41: issue_next = mac_op(KIND_GRAM_CROSS, OPERAND_W0_1, OPERAND_W1_1, BASE_A0, INIT_NONE, DEST_A0);
            7'd42: issue_next = mac_op(KIND_GRAM_SQUARES, OPERAND_W0_2, OPERAND_W1_2, BASE_A1, INIT_NONE, DEST_A1);
            7'd43: issue_next = mac_op(KIND_GRAM_CROSS, OPERAND_W0_2, OPERAND_W1_2, BASE_A0, INIT_NONE, DEST_A0);
            7'd44: issue_next = mac_op(KIND_GRAM_SQUARES, OPERAND_W0_3, OPERAND_W1_3, BASE_A1, INIT_NONE, DEST_A1);
            7'd45: issue_next = mac_op(KIND_GRAM_CROSS, OPERAND_W0_3, OPERAND_W1_3, BASE_A0, INIT_NONE, DEST_A0);
            7'd48: issue_next = wide_op(KIND_WIDE, WIDE_A_G00, WIDE_B_G11, BASE_INIT, TARGET_NONE);
            7'd49: issue_next = wide_op(KIND_WIDE_MINUS, WIDE_A_G01_RE, WIDE_B_G01_RE, BASE_SUM, TARGET_NONE);
            7'd50: issue_next = wide_op(KIND_WIDE_MINUS, WIDE_A_G01_IM, WIDE_B_G01_IM, BASE_SUM, TARGET_NONE);
            7'd51: issue_next = wide_op(KIND_WIDE, WIDE_A_G01_RE, WIDE_B_G01_RE, BASE_ZERO, TARGET_NONE);
            7'd52: issue_next = wide_op(KIND_WIDE, WIDE_A_G01_IM, WIDE_B_G01_IM, BASE_SUM, TARGET_NONE);
            7'd53: issue_next = dual_op(PAIR_ROOTS, TARGET_NORM);
            7'd56: issue_next = dual_op(PAIR_LAST, TARGET_Q0);
            7'd57: issue_next = dual_op(PAIR_LAST, TARGET_Q1);
            7'd60: issue_next = wide_op(KIND_WIDE, WIDE_A_MAX0, WIDE_B_Q0, BASE_ZERO, TARGET_ROW0_MAX);
            7'd61: issue_next = wide_op(KIND_WIDE, WIDE_A_G11_PLUS, WIDE_B_Q0, BASE_ZERO, TARGET_M00);
            7'd62: issue_next = wide_op(KIND_WIDE_MINUS, WIDE_A_G01_RE, WIDE_B_Q0, BASE_ZERO, TARGET_M01_RE);
            7'd63: issue_next = wide_op(KIND_WIDE_MINUS, WIDE_A_G01_IM, WIDE_B_Q0, BASE_ZERO, TARGET_M01_IM);
            7'd64: issue_next = wide_op(KIND_WIDE, WIDE_A_MAX1, WIDE_B_Q1, BASE_ZERO, TARGET_ROW1_MAX);
            7'd65: issue_next = wide_op(KIND_WIDE, WIDE_A_G00_PLUS, WIDE_B_Q1, BASE_ZERO, TARGET_M11);
            7'd66: issue_next = wide_op(KIND_WIDE_MINUS, WIDE_A_G01_RE, WIDE_B_Q1, BASE_ZERO, TARGET_M10_RE);
            7'd67: issue_next = wide_op(KIND_WIDE, WIDE_A_G01_IM, WIDE_B_Q1, BASE_ZERO, TARGET_M10_IM);
            default: issue_next = {2'd0, 3'd0, 3'd0, TARGET_NONE, DEST_SUM, INIT_NONE, BASE_ZERO, 4'd0, 4'd0, KIND_NONE};
        endcase
    end

    reg [33:0] issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue <= {2'd0, 3'd0, 3'd0, TARGET_NONE, DEST_SUM, INIT_NONE, BASE_ZERO, 4'd0, 4'd0, KIND_NONE};
        end else begin
            issue <= issue_next;
        end
    end

    wire [3:0] issue_kind = issue[3:0];
    wire [3:0] issue_x = issue[7:4];
    wire [3:0] issue_y = issue[11:8];
    wire [2:0] issue_base = issue[14:12];
    wire [3:0] issue_init = issue[18:15];
    wire [1:0] issue_dest = issue[20:19];
    wire [4:0] issue_target = issue[25:21];
    wire [2:0] issue_wide_a = issue[28:26];
    wire [2:0] issue_wide_b = issue[31:29];
    wire [1:0] issue_pair = issue[33:32];
    wire issue_valid = (issue_kind != KIND_NONE);

    // scale operand, sat(rnd(acc, 6), 24), one step ahead of its scale
    reg [3:0] scale_source;

    always @* begin
        case (step)
            7'd3: scale_source = SCALE_R10;
            7'd4: scale_source = SCALE_R20;
            7'd5: scale_source = SCALE_R30;
            7'd6: scale_source = SCALE_H0_0;
            7'd9: scale_source = SCALE_H1_0;
            7'd13: scale_source = SCALE_A1;
            7'd15: scale_source = SCALE_A2;
            7'd16: scale_source = SCALE_A0;
            7'd18: scale_source = SCALE_A2;
            7'd24: scale_source = SCALE_A1;
            7'd25: scale_source = SCALE_A0;
            7'd26: scale_source = SCALE_A2;
            7'd36: scale_source = SCALE_A0;
            7'd37: scale_source = SCALE_A2;
            default: scale_source = SCALE_NONE;
        endcase
    end

    reg signed [38:0] acc0_re;
    reg signed [38:0] acc0_im;
    reg signed [38:0] acc1_re;
    reg signed [38:0] acc1_im;
    reg signed [38:0] acc2_re;
    reg signed [38:0] acc2_im;

    function signed [23:0] saturate24;
        input signed [32:0] value;
        begin
            if (value > 33'sd8388607) begin
                saturate24 = 24'sd8388607;
            end else if (value < -33'sd8388608) begin
                saturate24 = -24'sd8388608;
            end else begin
                saturate24 = value[23:0];
            end
        end
    endfunction

    reg signed [38:0] scale_acc_re;
    reg signed [38:0] scale_acc_im;

    always @* begin
        case (scale_source)
            SCALE_A0: begin
                scale_acc_re = acc0_re;
                scale_acc_im = acc0_im;
            end
            SCALE_A1: begin
                scale_acc_re = acc1_re;
                scale_acc_im = acc1_im;
            end
            default: begin
                scale_acc_re = acc2_re;
                scale_acc_im = acc2_im;
            end
        endcase
    end

    // the accumulators stay below 2^37, so the rounded value fits 33 bits
    wire signed [38:0] scale_acc_re_sum = scale_acc_re + 39'sd32;
    wire signed [38:0] scale_acc_im_sum = scale_acc_im + 39'sd32;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [38:0] scale_acc_re_rounded = scale_acc_re_sum >>> 6;
    wire signed [38:0] scale_acc_im_rounded = scale_acc_im_sum >>> 6;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [23:0] scale_acc_re_operand = saturate24(scale_acc_re_rounded[32:0]);
    wire signed [23:0] scale_acc_im_operand = saturate24(scale_acc_im_rounded[32:0]);
    wire scale_operand_limited = (scale_acc_re_rounded[32:23] != {10{scale_acc_re_rounded[32]}}) ||
                                 (scale_acc_im_rounded[32:23] != {10{scale_acc_im_rounded[32]}});

    reg signed [23:0] scale_re_next;
    reg signed [23:0] scale_im_next;

    always @* begin
        case (scale_source)
            SCALE_R10: begin
                scale_re_next = {{2{r10_re[15]}}, r10_re, 6'd0};
                scale_im_next = {{2{r10_im[15]}}, r10_im, 6'd0};
            end
            SCALE_R20: begin
                scale_re_next = {{2{r20_re[15]}}, r20_re, 6'd0};
                scale_im_next = {{2{r20_im[15]}}, r20_im, 6'd0};
            end
            SCALE_R30: begin
                scale_re_next = {{2{r30_re[15]}}, r30_re, 6'd0};
                scale_im_next = {{2{r30_im[15]}}, r30_im, 6'd0};
            end
            SCALE_H0_0: begin
                scale_re_next = {{9{in_h0[13]}}, in_h0[13:0], 1'b0};
                scale_im_next = {{9{in_h0[27]}}, in_h0[27:14], 1'b0};
            end
            SCALE_H1_0: begin
                scale_re_next = {{9{in_h1[13]}}, in_h1[13:0], 1'b0};
                scale_im_next = {{9{in_h1[27]}}, in_h1[27:14], 1'b0};
            end
            default: begin
                scale_re_next = scale_acc_re_operand;
                scale_im_next = scale_acc_im_operand;
            end
        endcase
    end

    wire scale_clk;

    irc_clock_gate u_scale_gate (
        .clk(clk),
        .enable(scale_source != SCALE_NONE),
        .test_enable(scan_en),
        .gated_clk(scale_clk)
    );

    reg signed [23:0] scale_re;
    reg signed [23:0] scale_im;

    always @(posedge scale_clk) begin
        scale_re <= scale_re_next;
        scale_im <= scale_im_next;
    end

    // complex operand ports
    reg [35:0] x_value;
    reg [35:0] y_value;

    function [35:0] widen_factor;
        input [31:0] value;
        begin
            widen_factor = {{2{value[31]}}, value[31:16], {2{value[15]}}, value[15:0]};
        end
    endfunction

    always @* begin
        case (issue_x)
            OPERAND_L10: x_value = widen_factor(factor_bus[31:0]);
            OPERAND_L20: x_value = widen_factor(factor_bus[63:32]);
            OPERAND_L30: x_value = widen_factor(factor_bus[95:64]);
            OPERAND_L21: x_value = widen_factor(factor_bus[127:96]);
            OPERAND_L31: x_value = widen_factor(factor_bus[159:128]);
            OPERAND_L32: x_value = widen_factor(factor_bus[191:160]);
            OPERAND_W0_0: x_value = w0_bus[35:0];
            OPERAND_W0_1: x_value = w0_bus[71:36];
            OPERAND_W0_2: x_value = w0_bus[107:72];
            OPERAND_W0_3: x_value = w0_bus[143:108];
            default: x_value = 36'd0;
        endcase
    end

    always @* begin
        case (issue_y)
            OPERAND_L10: y_value = widen_factor(factor_bus[31:0]);
            OPERAND_L20: y_value = widen_factor(factor_bus[63:32]);
            OPERAND_L21: y_value = widen_factor(factor_bus[127:96]);
            OPERAND_L31: y_value = widen_factor(factor_bus[159:128]);
            OPERAND_W0_0: y_value = w0_bus[35:0];
            OPERAND_W0_1: y_value = w0_bus[71:36];
            OPERAND_W0_2: y_value = w0_bus[107:72];
            OPERAND_W1_0: y_value = w1_bus[35:0];
            OPERAND_W1_1: y_value = w1_bus[71:36];
            OPERAND_W1_2: y_value = w1_bus[107:72];
            OPERAND_W1_3: y_value = w1_bus[143:108];
            default: y_value = 36'd0;
        endcase
    end

    wire signed [17:0] x_re = x_value[17:0];
    wire signed [17:0] x_im = x_value[35:18];
    wire signed [17:0] y_re = y_value[17:0];
    wire signed [17:0] y_im = y_value[35:18];

    // 2x2 stage registers
    reg [23:0] g00;
    reg [23:0] g11;
    reg signed [24:0] g01_re;
    reg signed [24:0] g01_im;
    reg [24:0] g00_plus;
    reg [24:0] g11_plus;
    reg [24:0] max0;
    reg [24:0] max1;
    reg [29:0] q0;
    reg [29:0] q1;
    reg [15:0] root_previous;

    wire [15:0] rsqrt_root;
    wire [4:0] rsqrt_exponent;
    wire rsqrt_nonpositive;

    // wide operands, split at bit 17
    reg signed [25:0] wide_a;
    reg signed [30:0] wide_b;

    always @* begin
        case (issue_wide_a)
            WIDE_A_G00: wide_a = {2'b00, g00};
            WIDE_A_G01_RE: wide_a = {g01_re[24], g01_re};
            WIDE_A_G01_IM: wide_a = {g01_im[24], g01_im};
            WIDE_A_G00_PLUS: wide_a = {1'b0, g00_plus};
            WIDE_A_G11_PLUS: wide_a = {1'b0, g11_plus};
            WIDE_A_MAX0: wide_a = {1'b0, max0};
            default: wide_a = {1'b0, max1};
        endcase
    end

    always @* begin
        case (issue_wide_b)
            WIDE_B_G11: wide_b = {7'd0, g11};
            WIDE_B_G01_RE: wide_b = {{6{g01_re[24]}}, g01_re};
            WIDE_B_G01_IM: wide_b = {{6{g01_im[24]}}, g01_im};
            WIDE_B_Q0: wide_b = {1'b0, q0};
            default: wide_b = {1'b0, q1};
        endcase
    end

    wire signed [17:0] wide_a_low = {1'b0, wide_a[16:0]};
    wire signed [17:0] wide_a_high = {{9{wide_a[25]}}, wide_a[25:17]};
    wire signed [17:0] wide_b_low = {1'b0, wide_b[16:0]};
    wire signed [17:0] wide_b_high = {{4{wide_b[30]}}, wide_b[30:17]};

    // dual operands
    reg [15:0] dual_a;
    reg [15:0] dual_b;
    reg [15:0] dual_c;
    reg [15:0] dual_d;

    always @* begin
        case (issue_pair)
            PAIR_ROOTS: begin
                dual_a = root_previous;
                dual_b = root_previous;
                dual_c = rsqrt_root;
                dual_d = rsqrt_root;
            end
            default: begin
                dual_a = rsqrt_root;
                dual_b = rsqrt_root;
                dual_c = 16'd0;
                dual_d = 16'd0;
            end
        endcase
    end

    // multiplier inputs; a scale reads the rsqrt output, which keeps its column's root until the next
    // result arrives, four steps after the column's last scale at the earliest
    wire signed [17:0] scale_root = {2'b00, rsqrt_root};
    wire signed [17:0] scale_re_low = {1'b0, scale_re[16:0]};
    wire signed [17:0] scale_re_high = {{11{scale_re[23]}}, scale_re[23:17]};
    wire signed [17:0] scale_im_low = {1'b0, scale_im[16:0]};
    wire signed [17:0] scale_im_high = {{11{scale_im[23]}}, scale_im[23:17]};

    reg signed [17:0] operand_a0;
    reg signed [17:0] operand_b0;
    reg signed [17:0] operand_a1;
    reg signed [17:0] operand_b1;
    reg signed [17:0] operand_a2;
    reg signed [17:0] operand_b2;
    reg signed [17:0] operand_a3;
    reg signed [17:0] operand_b3;

    always @* begin
        case (issue_kind)
            KIND_FACTOR, KIND_WHITEN, KIND_GRAM_CROSS: begin
                operand_a0 = x_re;
                operand_b0 = y_re;
                operand_a1 = x_im;
                operand_b1 = y_im;
                operand_a2 = x_re;
                operand_b2 = y_im;
                operand_a3 = x_im;
                operand_b3 = y_re;
            end
            KIND_PIVOT, KIND_PIVOT_PAIR, KIND_GRAM_SQUARES: begin
                operand_a0 = x_re;
                operand_b0 = x_re;
                operand_a1 = x_im;
                operand_b1 = x_im;
                operand_a2 = y_re;
                operand_b2 = y_re;
                operand_a3 = y_im;
                operand_b3 = y_im;
            end
            KIND_SCALE: begin
                operand_a0 = scale_re_low;
                operand_b0 = scale_root;
                operand_a1 = scale_re_high;
                operand_b1 = scale_root;
                operand_a2 = scale_im_low;
                operand_b2 = scale_root;
                operand_a3 = scale_im_high;
                operand_b3 = scale_root;
            end
            KIND_WIDE, KIND_WIDE_MINUS: begin
                operand_a0 = wide_a_low;
                operand_b0 = wide_b_low;
                operand_a1 = wide_a_low;
                operand_b1 = wide_b_high;
                operand_a2 = wide_a_high;
                operand_b2 = wide_b_low;
                operand_a3 = wide_a_high;
                operand_b3 = wide_b_high;
            end
            default: begin
                operand_a0 = {2'b00, dual_a};
                operand_b0 = {2'b00, dual_b};
                operand_a1 = 18'sd0;
                operand_b1 = 18'sd0;
                operand_a2 = {2'b00, dual_c};
                operand_b2 = {2'b00, dual_d};
                operand_a3 = 18'sd0;
                operand_b3 = 18'sd0;
            end
        endcase
    end

    // partial products, split at bit 9 of the b operand
    wire product_clk;

    irc_clock_gate u_product_gate (
        .clk(clk),
        .enable(issue_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    reg signed [26:0] part0_low;
    reg signed [26:0] part0_high;
    reg signed [26:0] part1_low;
    reg signed [26:0] part1_high;
    reg signed [26:0] part2_low;
    reg signed [26:0] part2_high;
    reg signed [26:0] part3_low;
    reg signed [26:0] part3_high;

    always @(posedge product_clk) begin
        part0_low <= operand_a0 * $signed({1'b0, operand_b0[8:0]});
        part0_high <= operand_a0 * $signed(operand_b0[17:9]);
        part1_low <= operand_a1 * $signed({1'b0, operand_b1[8:0]});
        part1_high <= operand_a1 * $signed(operand_b1[17:9]);
        part2_low <= operand_a2 * $signed({1'b0, operand_b2[8:0]});
        part2_high <= operand_a2 * $signed(operand_b2[17:9]);
        part3_low <= operand_a3 * $signed({1'b0, operand_b3[8:0]});
        part3_high <= operand_a3 * $signed(operand_b3[17:9]);
    end

    // sum stage control
    reg [3:0] sum_kind;
    reg [2:0] sum_base;
    reg [3:0] sum_init;
    reg [1:0] sum_dest;
    reg [4:0] sum_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_kind <= KIND_NONE;
            sum_base <= BASE_ZERO;
            sum_init <= INIT_NONE;
            sum_dest <= DEST_SUM;
            sum_target <= TARGET_NONE;
        end else begin
            sum_kind <= issue_kind;
            sum_base <= issue_base;
            sum_init <= issue_init;
            sum_dest <= issue_dest;
            sum_target <= issue_target;
        end
    end

    wire sum_valid = (sum_kind != KIND_NONE);

    wire signed [57:0] product0 = {{31{part0_low[26]}}, part0_low} + {{22{part0_high[26]}}, part0_high, 9'd0};
    wire signed [57:0] product1 = {{31{part1_low[26]}}, part1_low} + {{22{part1_high[26]}}, part1_high, 9'd0};
    wire signed [57:0] product2 = {{31{part2_low[26]}}, part2_low} + {{22{part2_high[26]}}, part2_high, 9'd0};
    wire signed [57:0] product3 = {{31{part3_low[26]}}, part3_low} + {{22{part3_high[26]}}, part3_high, 9'd0};

    reg signed [57:0] term_re0;
    reg signed [57:0] term_re1;
    reg signed [57:0] term_re2;
    reg signed [57:0] term_re3;
    reg signed [41:0] term_im2;
    reg signed [41:0] term_im3;

    always @* begin
        term_re0 = 58'sd0;
        term_re1 = 58'sd0;
        term_re2 = 58'sd0;
        term_re3 = 58'sd0;
        term_im2 = 42'sd0;
        term_im3 = 42'sd0;
        case (sum_kind)
            KIND_PIVOT: begin
                term_re0 = -product0;
                term_re1 = -product1;
            end
            KIND_PIVOT_PAIR: begin
                term_re0 = -product0;
                term_re1 = -product1;
                term_re2 = -product2;
                term_re3 = -product3;
            end
            KIND_FACTOR: begin
                term_re0 = -product0;
                term_re1 = -product1;
                term_im2 = product2[41:0];
                term_im3 = -product3[41:0];
            end
            KIND_WHITEN: begin
                term_re0 = -product0;
                term_re1 = product1;
                term_im2 = -product2[41:0];
                term_im3 = -product3[41:0];
            end
            KIND_GRAM_SQUARES: begin
                term_re0 = product0;
                term_re1 = product1;
                term_im2 = product2[41:0];
                term_im3 = product3[41:0];
            end
            KIND_GRAM_CROSS: begin
                term_re0 = product0;
                term_re1 = product1;
                term_im2 = product2[41:0];
                term_im3 = -product3[41:0];
            end
            KIND_SCALE: begin
                term_re0 = product0;
                term_re1 = product1 <<< 17;
                term_im2 = product2[41:0];
                term_im3 = product3[41:0] <<< 17;
            end
            KIND_WIDE: begin
                term_re0 = product0;
                term_re1 = product1 <<< 17;
                term_re2 = product2 <<< 17;
                term_re3 = product3 <<< 34;
            end
            KIND_WIDE_MINUS: begin
                term_re0 = -product0;
                term_re1 = -(product1 <<< 17);
                term_re2 = -(product2 <<< 17);
                term_re3 = -(product3 <<< 34);
            end
            KIND_DUAL: begin
                term_re0 = product0;
                term_im2 = product2[41:0];
            end
            default: begin
                term_re0 = 58'sd0;
            end
        endcase
    end

    reg signed [57:0] init_re;
    reg signed [41:0] init_im;

    always @* begin
        init_re = 58'sd0;
        init_im = 42'sd0;
        case (sum_init)
            INIT_PIVOT1: init_re = loaded_pivot(r11, load);
            INIT_PIVOT2: init_re = loaded_pivot(r22, load);
            INIT_PIVOT3: init_re = loaded_pivot(r33, load);
            INIT_R21: begin
                init_re = {{30{r21_re[15]}}, r21_re, 12'd0};
                init_im = {{14{r21_im[15]}}, r21_im, 12'd0};
            end
            INIT_R31: begin
                init_re = {{30{r31_re[15]}}, r31_re, 12'd0};
                init_im = {{14{r31_im[15]}}, r31_im, 12'd0};
            end
            INIT_R32: begin
                init_re = {{30{r32_re[15]}}, r32_re, 12'd0};
                init_im = {{14{r32_im[15]}}, r32_im, 12'd0};
            end
            INIT_H0_1: begin
                init_re = channel_init_re(in_h0, 2'd1);
                init_im = channel_init_im(in_h0, 2'd1);
            end
            INIT_H0_2: begin
                init_re = channel_init_re(in_h0, 2'd2);
                init_im = channel_init_im(in_h0, 2'd2);
            end
            INIT_H0_3: begin
                init_re = channel_init_re(in_h0, 2'd3);
                init_im = channel_init_im(in_h0, 2'd3);
            end
            INIT_H1_1: begin
                init_re = channel_init_re(in_h1, 2'd1);
                init_im = channel_init_im(in_h1, 2'd1);
            end
            INIT_H1_2: begin
                init_re = channel_init_re(in_h1, 2'd2);
                init_im = channel_init_im(in_h1, 2'd2);
            end
            INIT_H1_3: begin
                init_re = channel_init_re(in_h1, 2'd3);
                init_im = channel_init_im(in_h1, 2'd3);
            end
            INIT_DEN: init_re = {30'd0, g00, 4'd0};
            default: init_re = 58'sd0;
        endcase
    end

    reg signed [57:0] sum_re_reg;
    reg signed [41:0] sum_im_reg;

    reg signed [57:0] base_re;
    reg signed [41:0] base_im;

    always @* begin
        case (sum_base)
            BASE_A0: begin
                base_re = {{19{acc0_re[38]}}, acc0_re};
                base_im = {{3{acc0_im[38]}}, acc0_im};
            end
            BASE_A1: begin
                base_re = {{19{acc1_re[38]}}, acc1_re};
                base_im = {{3{acc1_im[38]}}, acc1_im};
            end
            BASE_A2: begin
                base_re = {{19{acc2_re[38]}}, acc2_re};
                base_im = {{3{acc2_im[38]}}, acc2_im};
            end
            BASE_SUM: begin
                base_re = sum_re_reg;
                base_im = sum_im_reg;
            end
            BASE_INIT: begin
                base_re = init_re;
                base_im = init_im;
            end
            default: begin
                base_re = 58'sd0;
                base_im = 42'sd0;
            end
        endcase
    end

    wire signed [57:0] sum_re = base_re + term_re0 + term_re1 + term_re2 + term_re3;
    wire signed [41:0] sum_im = base_im + term_im2 + term_im3;

    // accumulators and the sum register
    wire acc0_clk;
    wire acc1_clk;
    wire acc2_clk;
    wire sum_clk;

    irc_clock_gate u_acc0_gate (
        .clk(clk),
        .enable(sum_valid && sum_dest == DEST_A0),
        .test_enable(scan_en),
        .gated_clk(acc0_clk)
    );

    irc_clock_gate u_acc1_gate (
        .clk(clk),
        .enable(sum_valid && sum_dest == DEST_A1),
        .test_enable(scan_en),
        .gated_clk(acc1_clk)
    );

    irc_clock_gate u_acc2_gate (
        .clk(clk),
        .enable(sum_valid && sum_dest == DEST_A2),
        .test_enable(scan_en),
        .gated_clk(acc2_clk)
    );

    irc_clock_gate u_sum_gate (
        .clk(clk),
        .enable(sum_valid && sum_dest == DEST_SUM),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge acc0_clk) begin
        acc0_re <= sum_re[38:0];
        acc0_im <= sum_im[38:0];
    end

    always @(posedge acc1_clk) begin
        acc1_re <= sum_re[38:0];
        acc1_im <= sum_im[38:0];
    end

    always @(posedge acc2_clk) begin
        acc2_re <= sum_re[38:0];
        acc2_im <= sum_im[38:0];
    end

    always @(posedge sum_clk) begin
        sum_re_reg <= sum_re;
        sum_im_reg <= sum_im;
    end

    // shift stage
    reg [4:0] shift_target;
    reg [4:0] write_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_target <= TARGET_NONE;
            write_target <= TARGET_NONE;
        end else begin
            shift_target <= sum_target;
            write_target <= shift_target;
        end
    end

    reg [5:0] row_shift;
    reg [4:0] den_exponent0;
    reg [4:0] den_exponent1;

    wire scale_target = (shift_target >= TARGET_FACTOR0) && (shift_target <= TARGET_W1_3);
    wire row_target = (shift_target >= TARGET_M00) && (shift_target != TARGET_ROW1_MAX);
    wire max_target = (shift_target == TARGET_ROW0_MAX) || (shift_target == TARGET_ROW1_MAX);

    reg [5:0] shift_re_amount;
    reg [5:0] shift_im_amount;

    always @* begin
        if (scale_target) begin
            shift_re_amount = 6'd32 - {1'b0, rsqrt_exponent};
            shift_im_amount = 6'd32 - {1'b0, rsqrt_exponent};
        end else if (shift_target == TARGET_NORM) begin
            shift_re_amount = 6'd15;
            shift_im_amount = 6'd15;
        end else if (row_target) begin
            shift_re_amount = row_shift;
            shift_im_amount = 6'd0;
        end else begin
            shift_re_amount = 6'd0;
            shift_im_amount = 6'd0;
        end
    end

    // rounding is (x * 2 >> s + 1) >> 1, which also covers s = 0
    wire signed [58:0] doubled_re = {sum_re_reg, 1'b0};
    wire signed [42:0] doubled_im = {sum_im_reg, 1'b0};
    // the upper bits are copies of the sign for every target
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [58:0] shifted_re = doubled_re >>> shift_re_amount;
    wire signed [42:0] shifted_im = doubled_im >>> shift_im_amount;
    /* verilator lint_on UNUSEDSIGNAL */

    wire held_clk;

    irc_clock_gate u_held_gate (
        .clk(clk),
        .enable(shift_target != TARGET_NONE),
        .test_enable(scan_en),
        .gated_clk(held_clk)
    );

    reg signed [33:0] held_re;
    reg signed [33:0] held_im;

    always @(posedge held_clk) begin
        held_re <= shifted_re[33:0];
        held_im <= shifted_im[33:0];
    end

    // row exponent from the largest product of a row
    reg [5:0] product_length;
    integer bit_index;

    always @* begin
        product_length = 6'd0;
        for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin
            if (sum_re_reg[bit_index]) begin
                product_length = bit_index[5:0] + 6'd1;
            end
        end
    end

    wire [5:0] row_shift_next = (product_length > 6'd15) ? product_length - 6'd15 : 6'd0;
    wire [4:0] row_exponent = (shift_target == TARGET_ROW0_MAX) ? den_exponent0 : den_exponent1;
    wire signed [7:0] row_t = 8'sd68 - $signed({2'b00, row_exponent, 1'b0}) - $signed({2'b00, row_shift_next});

    reg [5:0] t0;
    reg [5:0] t1;
    wire      max_clk;

    irc_clock_gate u_max_gate (
        .clk(clk),
        .enable(max_target),
        .test_enable(scan_en),
        .gated_clk(max_clk)
    );

    always @(posedge max_clk) begin
        row_shift <= row_shift_next;
        if (shift_target == TARGET_ROW0_MAX) begin
            t0 <= clamp6(row_t);
        end
        if (shift_target == TARGET_ROW1_MAX) begin
            t1 <= clamp6(row_t);
        end
    end

    // write stage
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] rounded_re = (held_re + 34'sd1) >>> 1;
    wire signed [33:0] rounded_im = (held_im + 34'sd1) >>> 1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [32:0] value_re = rounded_re[32:0];
    wire signed [32:0] value_im = rounded_im[32:0];

    wire [31:0] factor_value = {saturate16(value_im), saturate16(value_re)};
    wire [35:0] white_value = {saturate18(value_im), saturate18(value_re)};
    // the row of an unusable user is written as 0; row 0 is written from step 64 and row 1 from
    // step 68, after the user's usable flag is final
    reg tile_fault;
    reg usable0;
    reg usable1;

    wire row_usable = (write_target <= TARGET_M01_IM) ? usable0 : usable1;
    wire [15:0] row_value = saturate16(value_re) & {16{row_usable}};

    genvar entry;

    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : g_factor
            wire entry_clk;
            reg [31:0] value;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(write_target == TARGET_FACTOR0 + entry),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= factor_value;
            end

            assign factor_bus[32 * entry +: 32] = value;
        end

        for (entry = 0; entry < 4; entry = entry + 1) begin : g_white
            wire user0_clk;
            wire user1_clk;
            reg [35:0] user0;
            reg [35:0] user1;

            irc_clock_gate u_user0_gate (
                .clk(clk),
                .enable(write_target == TARGET_W0_0 + entry),
                .test_enable(scan_en),
                .gated_clk(user0_clk)
            );

            irc_clock_gate u_user1_gate (
                .clk(clk),
                .enable(write_target == TARGET_W1_0 + entry),
                .test_enable(scan_en),
                .gated_clk(user1_clk)
            );

            always @(posedge user0_clk) begin
                user0 <= white_value;
            end

            always @(posedge user1_clk) begin
                user1 <= white_value;
            end

            assign w0_bus[36 * entry +: 36] = user0;
            assign w1_bus[36 * entry +: 36] = user1;
        end

        for (entry = 0; entry < 6; entry = entry + 1) begin : g_row
            wire entry_clk;
            reg [15:0] value;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(write_target == ((entry < 3) ? TARGET_M00 + entry : TARGET_M11 + entry - 3)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= row_value;
            end

            assign row_bus[16 * entry +: 16] = value;
        end
    endgenerate

    wire norm_clk;
    wire q0_clk;
    wire q1_clk;

    irc_clock_gate u_norm_gate (
        .clk(clk),
        .enable(write_target == TARGET_NORM),
        .test_enable(scan_en),
        .gated_clk(norm_clk)
    );

    irc_clock_gate u_q0_gate (
        .clk(clk),
        .enable(write_target == TARGET_Q0),
        .test_enable(scan_en),
        .gated_clk(q0_clk)
    );

    irc_clock_gate u_q1_gate (
        .clk(clk),
        .enable(write_target == TARGET_Q1),
        .test_enable(scan_en),
        .gated_clk(q1_clk)
    );

    reg [31:0] norm_n;

    always @(posedge norm_clk) begin
        norm_n <= {value_im[15:0], value_re[15:0]};
    end

    always @(posedge q0_clk) begin
        q0 <= value_re[29:0];
    end

    always @(posedge q1_clk) begin
        q1 <= value_re[29:0];
    end

    // rsqrt operands, by step
    reg [3:0] root_source;

    always @* begin
        case (step)
            7'd0: root_source = ROOT_PIVOT0;
            7'd10: root_source = ROOT_A0;
            7'd20: root_source = ROOT_A0;
            7'd31: root_source = ROOT_A1;
            7'd48: root_source = ROOT_G00;
            7'd49: root_source = ROOT_G11;
            7'd52: root_source = ROOT_DEN0;
            7'd53: root_source = ROOT_DEN1;
            default: root_source = ROOT_NONE;
        endcase
    end

    reg signed [50:0] den1;
    reg signed [57:0] root_operand;

    always @* begin
        case (root_source)
            ROOT_PIVOT0: root_operand = loaded_pivot(r00, load);
            ROOT_A0: root_operand = {{19{acc0_re[38]}}, acc0_re};
            ROOT_A1: root_operand = {{19{acc1_re[38]}}, acc1_re};
            ROOT_G00: root_operand = {34'd0, g00};
            ROOT_G11: root_operand = {34'd0, g11};
            ROOT_DEN0: root_operand = sum_re_reg;
            ROOT_DEN1: root_operand = {{7{den1[50]}}, den1};
            default: root_operand = 58'sd0;
        endcase
    end

    irc_rsqrt u_rsqrt (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .operand_valid(root_source != ROOT_NONE),
        .operand(root_operand),
        .root(rsqrt_root),
        .exponent(rsqrt_exponent),
        .nonpositive(rsqrt_nonpositive)
    );

    // reciprocal diagonal of the factor
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_recip
            wire entry_clk;
            reg [15:0] root;
            reg [4:0] exponent;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(step == ((entry == 0) ? 7'd4 : (entry == 1) ? 7'd14 : (entry == 2) ? 7'd24 : 7'd35)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                root <= rsqrt_root;
                exponent <= rsqrt_exponent;
            end

            assign recip_y_bus[16 * entry +: 16] = root;
            assign recip_k_bus[5 * entry +: 5] = exponent;
        end
    endgenerate

    // gram matrix, rounded and limited
    wire signed [38:0] g00_sum = acc1_re + 39'sd128;
    wire signed [38:0] g11_sum = acc1_im + 39'sd128;
    wire signed [38:0] g01_re_sum = acc0_re + 39'sd128;
    wire signed [38:0] g01_im_sum = acc0_im + 39'sd128;

    // the sums are below 2^38, and g00 and g11 are never negative
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [38:0] g00_rounded = g00_sum >>> 8;
    wire signed [38:0] g11_rounded = g11_sum >>> 8;
    wire signed [38:0] g01_re_rounded = g01_re_sum >>> 8;
    wire signed [38:0] g01_im_rounded = g01_im_sum >>> 8;
    /* verilator lint_on UNUSEDSIGNAL */

    wire g00_high = (g00_rounded[30:24] != 7'd0);
    wire g11_high = (g11_rounded[30:24] != 7'd0);
    wire g01_re_limited = (g01_re_rounded[30:24] != {7{g01_re_rounded[30]}});
    wire g01_im_limited = (g01_im_rounded[30:24] != {7{g01_im_rounded[30]}});
    wire gram_limited = g00_high | g11_high | g01_re_limited | g01_im_limited;

    wire gram_clk;
    wire bound_clk;

    irc_clock_gate u_gram_gate (
        .clk(clk),
        .enable(step == 7'd47),
        .test_enable(scan_en),
        .gated_clk(gram_clk)
    );

    irc_clock_gate u_bound_gate (
        .clk(clk),
        .enable(step == 7'd48),
        .test_enable(scan_en),
        .gated_clk(bound_clk)
    );

    always @(posedge gram_clk) begin
        g00 <= g00_high ? 24'hffffff : g00_rounded[23:0];
        g11 <= g11_high ? 24'hffffff : g11_rounded[23:0];
        g01_re <= g01_re_limited ? {g01_re_rounded[30], {24{~g01_re_rounded[30]}}} : g01_re_rounded[24:0];
        g01_im <= g01_im_limited ? {g01_im_rounded[30], {24{~g01_im_rounded[30]}}} : g01_im_rounded[24:0];
    end

    wire [24:0] cross_re_size = g01_re[24] ? 25'd0 - g01_re : g01_re;
    wire [24:0] cross_im_size = g01_im[24] ? 25'd0 - g01_im : g01_im;
    wire [24:0] cross_size = (cross_re_size > cross_im_size) ? cross_re_size : cross_im_size;
    wire [24:0] g00_plus_next = {1'b0, g00} + 25'd16;
    wire [24:0] g11_plus_next = {1'b0, g11} + 25'd16;

    always @(posedge bound_clk) begin
        g00_plus <= g00_plus_next;
        g11_plus <= g11_plus_next;
        max0 <= (g11_plus_next > cross_size) ? g11_plus_next : cross_size;
        max1 <= (g00_plus_next > cross_size) ? g00_plus_next : cross_size;
    end

    // a limited record, a pivot of 0 or less before its floor, or a limited whitened channel or
    // Gram value makes the tile unusable; whitening operands are formed at steps 16 to 37 and
    // written at steps 10 to 41
    wire pivot_step = (step == 7'd10) || (step == 7'd20) || (step == 7'd31);
    wire white_operand_step = (step == 7'd16) || (step == 7'd18) || (step == 7'd25) || (step == 7'd26) ||
                              (step == 7'd36) || (step == 7'd37);
    wire white_write = (write_target >= TARGET_W0_0) && (write_target <= TARGET_W1_3);
    wire white_limited = (value_re[32:17] != {16{value_re[32]}}) || (value_im[32:17] != {16{value_im[32]}});
    wire fault = (pivot_step && rsqrt_nonpositive) || (white_operand_step && scale_operand_limited) ||
                 (white_write && white_limited) || (step == 7'd47 && gram_limited);

    always @(posedge clk) begin
        if (step == 7'd0) begin
            tile_fault <= in_saturated | rsqrt_nonpositive;
        end else if (fault) begin
            tile_fault <= 1'b1;
        end
    end

    // a user is unusable in such a tile, or with g_uu = 0, den_u <= 0 or a negative row shift
    always @(posedge clk) begin
        if (step == 7'd48) begin
            usable0 <= ~tile_fault & ~rsqrt_nonpositive;
        end
        if (step == 7'd49) begin
            usable1 <= ~tile_fault & ~rsqrt_nonpositive;
        end
        if (step == 7'd52) begin
            usable0 <= usable0 & ~rsqrt_nonpositive;
        end
        if (step == 7'd53) begin
            usable1 <= usable1 & ~rsqrt_nonpositive;
        end
        if (shift_target == TARGET_ROW0_MAX) begin
            usable0 <= usable0 & ~row_t[7];
        end
        if (shift_target == TARGET_ROW1_MAX) begin
            usable1 <= usable1 & ~row_t[7];
        end
    end

    // determinant of user 1 and the root of g00 for the inverse norms
    wire den_clk;
    wire previous_clk;

    irc_clock_gate u_den_gate (
        .clk(clk),
        .enable(step == 7'd52),
        .test_enable(scan_en),
        .gated_clk(den_clk)
    );

    irc_clock_gate u_previous_gate (
        .clk(clk),
        .enable(step == 7'd52),
        .test_enable(scan_en),
        .gated_clk(previous_clk)
    );

    wire signed [50:0] gram_step = $signed({23'd0, g11, 4'd0}) - $signed({23'd0, g00, 4'd0});

    always @(posedge den_clk) begin
        den1 <= sum_re_reg[50:0] + gram_step;
    end

    always @(posedge previous_clk) begin
        root_previous <= rsqrt_root;
    end

    // exponents of the 2x2 roots
    wire [5:0] norm_shift_next = 6'd53 - {rsqrt_exponent, 1'b0};

    reg [5:0] norm_v0;
    reg [5:0] norm_v1;
    wire      exponent_clk;

    irc_clock_gate u_exponent_gate (
        .clk(clk),
        .enable((step == 7'd52) | (step == 7'd53) | (step == 7'd56) | (step == 7'd57)),
        .test_enable(scan_en),
        .gated_clk(exponent_clk)
    );

    always @(posedge exponent_clk) begin
        if (step == 7'd52) begin
            norm_v0 <= norm_shift_next;
        end
        if (step == 7'd53) begin
            norm_v1 <= norm_shift_next;
        end
        if (step == 7'd56) begin
            den_exponent0 <= rsqrt_exponent;
        end
        if (step == 7'd57) begin
            den_exponent1 <= rsqrt_exponent;
        end
    end

    // descriptor of the set
    wire desc_clk;

    irc_clock_gate u_desc_gate (
        .clk(clk),
        .enable(step == 7'd0),
        .test_enable(scan_en),
        .gated_clk(desc_clk)
    );

    reg [45:0] desc;

    always @(posedge desc_clk) begin
        desc <= in_desc;
    end

    // reliabilities: logs of g11 + 16, g00 + 16, g00, den0, den1, |g01|^2 (summed at steps 51 and
    // 52) and g11 at steps 49 to 55
    localparam [2:0] LOG_SUM = 3'd0;
    localparam [2:0] LOG_G11_PLUS = 3'd1;
    localparam [2:0] LOG_G00_PLUS = 3'd2;
    localparam [2:0] LOG_G00 = 3'd3;
    localparam [2:0] LOG_DEN1 = 3'd4;
    localparam [2:0] LOG_G11 = 3'd5;

    reg [2:0] log_source;

    always @(posedge clk) begin
        case (step)
            7'd48: log_source <= LOG_G11_PLUS;
            7'd49: log_source <= LOG_G00_PLUS;
            7'd50: log_source <= LOG_G00;
            7'd52: log_source <= LOG_DEN1;
            7'd54: log_source <= LOG_G11;
            default: log_source <= LOG_SUM;
        endcase
    end

    reg [49:0] log_operand;

    always @* begin
        case (log_source)
            LOG_G11_PLUS: log_operand = {25'd0, g11_plus};
            LOG_G00_PLUS: log_operand = {25'd0, g00_plus};
            LOG_G00: log_operand = {26'd0, g00};
            LOG_DEN1: log_operand = den1[49:0];
            LOG_G11: log_operand = {26'd0, g11};
            default: log_operand = sum_re_reg[49:0];
        endcase
    end

    wire [15:0] rel_on;
    wire [15:0] rel_off;

    irc_reliability u_reliability (
        .clk(clk),
        .scan_en(scan_en),
        .step(step),
        .operand(log_operand),
        .constellations({desc[DESC_CON1_LSB +: DESC_CON_WIDTH], desc[DESC_CON0_LSB +: DESC_CON_WIDTH]}),
        .usable0(usable0),
        .usable1(usable1),
        .rel_on(rel_on),
        .rel_off(rel_off),
        .cancel(coef_cancel)
    );

    // a tile without history takes the signed drop of its kind, read at its start. The cancel flags
    // and the decision errors use the codes before the drop
    wire [5:0] drop_kind = in_desc[DESC_PAIRED_BIT] ? drop_paired : drop_unpaired;
    reg  [5:0] tile_drop;

    // loads at step 0 with the descriptor, through the same gate
    always @(posedge desc_clk) begin
        tile_drop <= in_fresh ? drop_kind : 6'd0;
    end

    // a code of 0 stays 0, and others are held to 0 to 255
    function [7:0] dropped;
        input [7:0] code;
        input [5:0] drop;
        reg [9:0] difference;
        begin
            difference = {2'b00, code} - {{4{drop[5]}}, drop};
            if (code == 8'd0 || difference[9]) begin
                dropped = 8'd0;
            end else if (difference[8]) begin
                dropped = 8'd255;
            end else begin
                dropped = difference[7:0];
            end
        end
    endfunction

    assign coef_rel_on = {dropped(rel_on[15:8], tile_drop), dropped(rel_on[7:0], tile_drop)};
    assign coef_rel_off = {dropped(rel_off[15:8], tile_drop), dropped(rel_off[7:0], tile_drop)};

    assign coef_factor = factor_bus;
    assign coef_recip_y = recip_y_bus;
    assign coef_recip_k = recip_k_bus;
    assign coef_w0 = w0_bus;
    assign coef_w1 = w1_bus;
    assign coef_m00 = row_bus[15:0];
    assign coef_m01 = row_bus[47:16];
    assign coef_t0 = t0;
    assign coef_m11 = row_bus[63:48];
    assign coef_m10 = row_bus[95:64];
    assign coef_t1 = t1;
    assign coef_norm_n = {norm_n[31:16] & {16{usable1}}, norm_n[15:0] & {16{usable0}}};
    assign coef_norm_v = {norm_v1, norm_v0};
    assign coef_g01 = {g01_im, g01_re};
    assign coef_desc = desc;

endmodule
