module irc_lane #(
    parameter INDEX = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         coef_load,
    input  wire [191:0] coef_factor,
    input  wire [63:0]  coef_recip_y,
    input  wire [19:0]  coef_recip_k,
    input  wire [143:0] coef_w0,
    input  wire [143:0] coef_w1,
    input  wire [15:0]  coef_m00,
    input  wire [31:0]  coef_m01,
    input  wire [5:0]   coef_t0,
    input  wire [15:0]  coef_m11,
    input  wire [31:0]  coef_m10,
    input  wire [5:0]   coef_t1,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [45:0]  coef_desc,
    // verilator lint_on UNUSEDSIGNAL
    output reg          lane_free,

    output reg          rd_valid,
    input  wire         rd_ready,
    output wire [3:0]   rd_slot,
    output reg  [3:0]   rd_beat,
    input  wire         ret_valid,
    input  wire [1:0]   ret_lane,
    input  wire         ret_half,
    input  wire [47:0]  ret_data,
    output reg          free_valid,
    output wire [3:0]   free_slot,

    output reg          lf_valid,
    input  wire         lf_ready,
    output reg  [2:0]   lf_re,
    output wire [47:0]  lf_z0,
    output wire [47:0]  lf_z1,
    output wire [31:0]  lf_s0,
    output wire [31:0]  lf_s1,
    input  wire         retired
);

    `include "irc_defs.vh"

    localparam [1:0] LANE_NUMBER = INDEX[1:0];

    localparam [2:0] OP_SCALE = 3'd0;
    localparam [2:0] OP_CROSS = 3'd1;
    localparam [2:0] OP_MATCH = 3'd2;
    localparam [2:0] OP_REAL = 3'd3;
    localparam [2:0] OP_IMAG = 3'd4;

    localparam [1:0] DEST_W = 2'd0;
    localparam [1:0] DEST_Z0 = 2'd1;
    localparam [1:0] DEST_Z1 = 2'd2;

    localparam [1:0] RESULT_Y = 2'd0;
    localparam [1:0] RESULT_S0 = 2'd1;
    localparam [1:0] RESULT_S1 = 2'd2;

    localparam [4:0] LAST_SLOT = 5'd25;

    function [23:0] clamp24;
        input [41:0] value;
        begin
            if (value[41:23] == {19{value[41]}})
                clamp24 = value[23:0];
            else
                clamp24 = {value[41], {23{~value[41]}}};
        end
    endfunction

    function [17:0] clamp18;
        input [41:0] value;
        begin
            if (value[41:17] == {25{value[41]}})
                clamp18 = value[17:0];
            else
                clamp18 = {value[41], {17{~value[41]}}};
        end
    endfunction

    function [15:0] clamp16;
        input [41:0] value;
        begin
            if (value[41:15] == {27{value[41]}})
                clamp16 = value[15:0];
            else
                clamp16 = {value[41], {15{~value[41]}}};
        end
    endfunction

    // coefficient set
    wire coef_clk;

    irc_clock_gate u_coef_gate (
        .clk(clk),
        .enable(coef_load),
        .test_enable(scan_en),
        .gated_clk(coef_clk)
    );

    reg [191:0] factor;
    reg [63:0]  recip_y;
    reg [19:0]  recip_k;
    reg [143:0] w0;
    reg [143:0] w1;
    reg [15:0]  m00;
    reg [31:0]  m01;
    reg [5:0]   t0;
    reg [15:0]  m11;
    reg [31:0]  m10;
    reg [5:0]   t1;
    reg [3:0]   slot;

    always @(posedge coef_clk) begin
        factor <= coef_factor;
        recip_y <= coef_recip_y;
        recip_k <= coef_recip_k;
        w0 <= coef_w0;
        w1 <= coef_w1;
        m00 <= coef_m00;
        m01 <= coef_m01;
        t0 <= coef_t0;
        m11 <= coef_m11;
        m10 <= coef_m10;
        t1 <= coef_t1;
        slot <= coef_desc[DESC_SLOT_LSB +: DESC_SLOT_WIDTH];
    end

    assign rd_slot = slot;
    assign free_slot = slot;

    // tile progress
    reg  [3:0] reads;
    reg  [3:0] started;
    reg  [3:0] retired_count;
    reg        pending;
    reg        sample_ready;
    reg        running;
    reg  [4:0] issue_slot;
    reg  [2:0] re_index;

    wire take = ret_valid & (ret_lane == LANE_NUMBER);
    wire take_low = take & ~ret_half;
    wire take_high = take & ret_half;
    wire grant = rd_valid & rd_ready;

    // the sample is read up to the bias of row 3 in slot 12
    wire sample_busy = running & (issue_slot < 5'd12);
    wire request = ~rd_valid & ~pending & ~sample_ready & ~sample_busy & (reads != 4'd8);
    wire start = sample_ready & (~running | (issue_slot == LAST_SLOT));

    // the next RE waits here until the feedback unit has taken the previous one, because the
    // accumulators that drive lf_z0 and lf_z1 are overwritten from slot 4 on
    wire stall = running & (issue_slot == 5'd2) & lf_valid & ~lf_ready;

    reg [3:0] next_beat;

    always @(*) begin
        case (reads[2:0])
            3'd0: next_beat = 4'd1;
            3'd1: next_beat = 4'd2;
            3'd2: next_beat = 4'd4;
            3'd3: next_beat = 4'd5;
            3'd4: next_beat = 4'd6;
            3'd5: next_beat = 4'd7;
            3'd6: next_beat = 4'd9;
            default: next_beat = 4'd10;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads <= 4'd8;
            rd_valid <= 1'b0;
            rd_beat <= 4'd0;
            pending <= 1'b0;
            sample_ready <= 1'b0;
            free_valid <= 1'b0;
        end else begin
            free_valid <= take_high & (reads == 4'd8);
            if (coef_load)
                reads <= 4'd0;
            else if (grant)
                reads <= reads + 4'd1;
            if (grant)
                rd_valid <= 1'b0;
            else if (request & ~coef_load)
                rd_valid <= 1'b1;
            if (request)
                rd_beat <= next_beat;
            if (grant)
                pending <= 1'b1;
            else if (take_high)
                pending <= 1'b0;
            if (take_high)
                sample_ready <= 1'b1;
            else if (start)
                sample_ready <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 4'd8;
            running <= 1'b0;
            issue_slot <= 5'd0;
            re_index <= 3'd0;
        end else begin
            if (coef_load)
                started <= 4'd0;
            else if (start)
                started <= started + 4'd1;
            if (start) begin
                running <= 1'b1;
                issue_slot <= 5'd0;
                re_index <= started[2:0];
            end else if (running & ~stall) begin
                if (issue_slot == LAST_SLOT)
                    running <= 1'b0;
                else
                    issue_slot <= issue_slot + 5'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_free <= 1'b1;
            retired_count <= 4'd0;
        end else if (coef_load) begin
            lane_free <= 1'b0;
            retired_count <= 4'd0;
        end else if (retired) begin
            retired_count <= retired_count + 4'd1;
            if (retired_count == 4'd7)
                lane_free <= 1'b1;
        end
    end

    // sample buffer, antennas 0-1 and 2-3
    wire sample_low_clk;
    wire sample_high_clk;
    reg [47:0] sample_low;
    reg [47:0] sample_high;

    irc_clock_gate u_sample_low_gate (
        .clk(clk),
        .enable(take_low),
        .test_enable(scan_en),
        .gated_clk(sample_low_clk)
    );

    irc_clock_gate u_sample_high_gate (
        .clk(clk),
        .enable(take_high),
        .test_enable(scan_en),
        .gated_clk(sample_high_clk)
    );

    always @(posedge sample_low_clk) begin
        sample_low <= ret_data;
    end

    always @(posedge sample_high_clk) begin
        sample_high <= ret_data;
    end

    // schedule of one RE, one complex operation a slot
    reg       op_valid;
    reg [2:0] op_kind;
    reg       op_first;
    reg [1:0] op_dest;
    reg [2:0] op_coef;
    reg [1:0] op_y;
    reg [1:0] op_row;
    reg       op_z;
    reg [2:0] op_m;
    reg       op_result;
    reg [1:0] op_result_kind;

    always @(*) begin
        op_valid = running;
        op_kind = OP_MATCH;
        op_first = 1'b0;
        op_dest = DEST_W;
        op_coef = 3'd0;
        op_y = 2'd0;
        op_row = 2'd0;
        op_z = 1'b0;
        op_m = 3'd0;
        op_result = 1'b0;
        op_result_kind = RESULT_Y;
        case (issue_slot)
            5'd0: begin
                op_kind = OP_SCALE;
                op_first = 1'b1;
                op_row = 2'd0;
                op_result = 1'b1;
            end
            5'd3: begin
                op_kind = OP_CROSS;
                op_first = 1'b1;
                op_coef = 3'd0;
                op_y = 2'd0;
                op_row = 2'd1;
            end
            5'd4: begin
                op_first = 1'b1;
                op_dest = DEST_Z0;
                op_coef = 3'd0;
                op_y = 2'd0;
            end
            5'd5: begin
                op_kind = OP_SCALE;
                op_first = 1'b1;
                op_row = 2'd1;
                op_result = 1'b1;
            end
            5'd6: begin
                op_kind = OP_CROSS;
                op_first = 1'b1;
                op_coef = 3'd1;
                op_y = 2'd0;
                op_row = 2'd2;
            end
            5'd7: begin
                op_first = 1'b1;
                op_dest = DEST_Z1;
                op_coef = 3'd4;
                op_y = 2'd0;
            end
            5'd8: begin
                op_kind = OP_CROSS;
                op_coef = 3'd3;
                op_y = 2'd1;
            end
            5'd9: begin
                op_dest = DEST_Z0;
                op_coef = 3'd1;
                op_y = 2'd1;
            end
            5'd10: begin
                op_kind = OP_SCALE;
                op_first = 1'b1;
                op_row = 2'd2;
                op_result = 1'b1;
            end
            5'd11: begin
                op_kind = OP_CROSS;
                op_first = 1'b1;
                op_coef = 3'd2;
                op_y = 2'd0;
                op_row = 2'd3;
            end
            5'd12: begin
                op_kind = OP_CROSS;
                op_coef = 3'd4;
                op_y = 2'd1;
            end
            5'd13: begin
                op_kind = OP_CROSS;
                op_coef = 3'd5;
                op_y = 2'd2;
            end
            5'd14: begin
                op_dest = DEST_Z1;
                op_coef = 3'd5;
                op_y = 2'd1;
            end
            5'd15: begin
                op_kind = OP_SCALE;
                op_first = 1'b1;
                op_row = 2'd3;
                op_result = 1'b1;
            end
            5'd16: begin
                op_dest = DEST_Z0;
                op_coef = 3'd2;
                op_y = 2'd2;
            end
            5'd17: begin
                op_dest = DEST_Z1;
                op_coef = 3'd6;
                op_y = 2'd2;
            end
            5'd18: begin
                op_dest = DEST_Z0;
                op_coef = 3'd3;
                op_y = 2'd3;
            end
            5'd19: begin
                op_dest = DEST_Z1;
                op_coef = 3'd7;
                op_y = 2'd3;
            end
            5'd20: begin
                op_kind = OP_REAL;
                op_first = 1'b1;
                op_z = 1'b0;
                op_m = 3'd0;
            end
            5'd21: begin
                op_kind = OP_REAL;
                op_z = 1'b1;
                op_m = 3'd1;
            end
            5'd22: begin
                op_kind = OP_IMAG;
                op_z = 1'b1;
                op_m = 3'd2;
                op_result = 1'b1;
                op_result_kind = RESULT_S0;
            end
            5'd23: begin
                op_kind = OP_REAL;
                op_first = 1'b1;
                op_z = 1'b0;
                op_m = 3'd3;
            end
            5'd24: begin
                op_kind = OP_IMAG;
                op_z = 1'b0;
                op_m = 3'd4;
            end
            5'd25: begin
                op_kind = OP_REAL;
                op_z = 1'b1;
                op_m = 3'd5;
                op_result = 1'b1;
                op_result_kind = RESULT_S1;
            end
            default: begin
                op_valid = 1'b0;
            end
        endcase
    end

    // accumulators and whitened data
    reg  [41:0]  acc_w_re;
    reg  [41:0]  acc_w_im;
    reg  [38:0]  acc_z0_re;
    reg  [38:0]  acc_z0_im;
    reg  [38:0]  acc_z1_re;
    reg  [38:0]  acc_z1_im;
    wire [143:0] whitened;

    // operand stage
    wire [4:0] scale_k = recip_k[5*op_row +: 5];
    wire [5:0] scale_shift = 6'd32 - {1'b0, scale_k};
    wire [15:0] scale_y = recip_y[16*op_row +: 16];

    reg [31:0] factor_value;

    always @(*) begin
        case (op_coef)
            3'd0: factor_value = factor[31:0];
            3'd1: factor_value = factor[63:32];
            3'd2: factor_value = factor[95:64];
            3'd3: factor_value = factor[127:96];
            3'd4: factor_value = factor[159:128];
            default: factor_value = factor[191:160];
        endcase
    end

    wire [35:0] weight_value = op_coef[2] ? w1[36*op_coef[1:0] +: 36] : w0[36*op_coef[1:0] +: 36];
    wire [35:0] y_value = whitened[36*op_y +: 36];

    wire [17:0] coef_re = (op_kind == OP_CROSS) ? {{2{factor_value[15]}}, factor_value[15:0]} : weight_value[17:0];
    wire [17:0] coef_im = (op_kind == OP_CROSS) ? {{2{factor_value[31]}}, factor_value[31:16]} : weight_value[35:18];

    wire [23:0] row0_re = {{9{sample_low[11]}}, sample_low[11:0], 3'd0};
    wire [23:0] row0_im = {{9{sample_low[23]}}, sample_low[23:12], 3'd0};

    // matched filter outputs, rounding already added as bias
    wire [23:0] z0_re = clamp24({{11{acc_z0_re[38]}}, acc_z0_re[38:8]});
    wire [23:0] z0_im = clamp24({{11{acc_z0_im[38]}}, acc_z0_im[38:8]});
    wire [23:0] z1_re = clamp24({{11{acc_z1_re[38]}}, acc_z1_re[38:8]});
    wire [23:0] z1_im = clamp24({{11{acc_z1_im[38]}}, acc_z1_im[38:8]});

    reg [23:0] wide_re;
    reg [23:0] wide_im;

    always @(*) begin
        if (op_kind == OP_SCALE) begin
            if (op_row == 2'd0) begin
                wide_re = row0_re;
                wide_im = row0_im;
            end else begin
                wide_re = clamp24({{6{acc_w_re[41]}}, acc_w_re[41:6]});
                wide_im = clamp24({{6{acc_w_im[41]}}, acc_w_im[41:6]});
            end
        end else begin
            wide_re = op_z ? z1_re : z0_re;
            wide_im = op_z ? z1_im : z0_im;
        end
    end

    reg [15:0] m_value;

    always @(*) begin
        case (op_m)
            3'd0: m_value = m00;
            3'd1: m_value = m01[15:0];
            3'd2: m_value = m01[31:16];
            3'd3: m_value = m10[15:0];
            3'd4: m_value = m10[31:16];
            default: m_value = m11;
        endcase
    end

    wire wide = (op_kind == OP_SCALE) | (op_kind == OP_REAL) | (op_kind == OP_IMAG);
    wire [23:0] pair_re = (op_kind == OP_IMAG) ? wide_im : wide_re;
    wire [23:0] pair_im = (op_kind == OP_IMAG) ? wide_re : wide_im;
    wire [17:0] real_operand = (op_kind == OP_SCALE) ? {2'd0, scale_y} : {{2{m_value[15]}}, m_value};

    reg [3:0] op_negate;

    always @(*) begin
        case (op_kind)
            OP_CROSS: op_negate = 4'b1101;
            OP_MATCH: op_negate = 4'b1000;
            OP_IMAG: op_negate = 4'b0011;
            default: op_negate = 4'b0000;
        endcase
    end

    reg [5:0] op_bias_shift;
    reg [5:0] op_result_shift;

    always @(*) begin
        case (op_kind)
            OP_SCALE: op_bias_shift = scale_shift;
            OP_MATCH: op_bias_shift = 6'd8;
            default: op_bias_shift = (issue_slot == 5'd20) ? t0 : t1;
        endcase
        case (op_result_kind)
            RESULT_S0: op_result_shift = t0;
            RESULT_S1: op_result_shift = t1;
            default: op_result_shift = scale_shift;
        endcase
    end

    wire operand_clk;
    reg [17:0] operand_a1;
    reg [17:0] operand_a2;
    reg [17:0] operand_a3;
    reg [17:0] operand_a4;
    reg [17:0] operand_b1;
    reg [17:0] operand_b2;
    reg [17:0] operand_b3;
    reg [17:0] operand_b4;

    irc_clock_gate u_operand_gate (
        .clk(clk),
        .enable(op_valid),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    // 24-bit operands in two halves, the high half weighted by 2^12
    always @(posedge operand_clk) begin
        if (wide) begin
            operand_a1 <= {{6{pair_re[23]}}, pair_re[23:12]};
            operand_a2 <= {6'd0, pair_re[11:0]};
            operand_a3 <= {{6{pair_im[23]}}, pair_im[23:12]};
            operand_a4 <= {6'd0, pair_im[11:0]};
            operand_b1 <= real_operand;
            operand_b2 <= real_operand;
            operand_b3 <= real_operand;
            operand_b4 <= real_operand;
        end else begin
            operand_a1 <= coef_re;
            operand_a2 <= coef_im;
            operand_a3 <= coef_re;
            operand_a4 <= coef_im;
            operand_b1 <= y_value[17:0];
            operand_b2 <= y_value[35:18];
            operand_b3 <= y_value[35:18];
            operand_b4 <= y_value[17:0];
        end
    end

    // stage controls
    reg       mac_valid;
    reg [1:0] mac_dest;
    reg       mac_first;
    reg       mac_sample_bias;
    reg [1:0] mac_row;
    reg [5:0] mac_bias_shift;
    reg [3:0] mac_negate;
    reg       mac_wide;
    reg       mac_result;
    reg [1:0] mac_result_kind;
    reg [5:0] mac_result_shift;
    reg [2:0] mac_re;

    reg       result_valid;
    reg [1:0] result_kind;
    reg [1:0] result_row;
    reg [5:0] result_shift;
    reg [2:0] result_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid <= 1'b0;
            mac_result <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            mac_valid <= op_valid;
            mac_result <= op_valid & op_result;
            if (~stall)
                result_valid <= mac_result;
        end
    end

    always @(posedge clk) begin
        mac_dest <= op_dest;
        mac_first <= op_first;
        mac_sample_bias <= op_kind == OP_CROSS;
        mac_row <= op_row;
        mac_bias_shift <= op_bias_shift;
        mac_negate <= op_negate;
        mac_wide <= wide;
        mac_result_kind <= op_result_kind;
        mac_result_shift <= op_result_shift;
        mac_re <= re_index;
        if (~stall) begin
            result_kind <= mac_result_kind;
            result_row <= mac_row;
            result_shift <= mac_result_shift;
            result_re <= mac_re;
        end
    end

    // multiply and accumulate
    wire [35:0] product1 = $signed(operand_a1) * $signed(operand_b1);
    wire [35:0] product2 = $signed(operand_a2) * $signed(operand_b2);
    wire [35:0] product3 = $signed(operand_a3) * $signed(operand_b3);
    wire [35:0] product4 = $signed(operand_a4) * $signed(operand_b4);

    wire [41:0] term1 = mac_wide ? {product1[29:0], 12'd0} : {{6{product1[35]}}, product1};
    wire [41:0] term2 = {{6{product2[35]}}, product2};
    wire [41:0] term3 = mac_wide ? {product3[29:0], 12'd0} : {{6{product3[35]}}, product3};
    wire [41:0] term4 = {{6{product4[35]}}, product4};

    wire [11:0] bias_sample_re = (mac_row == 2'd1) ? sample_low[35:24] : (mac_row == 2'd2) ? sample_high[11:0] : sample_high[35:24];
    wire [11:0] bias_sample_im = (mac_row == 2'd1) ? sample_low[47:36] : (mac_row == 2'd2) ? sample_high[23:12] : sample_high[47:36];
    wire [41:0] bias_round = (mac_bias_shift == 6'd0) ? 42'd0 : (42'd1 << (mac_bias_shift - 6'd1));
    wire [41:0] bias_re = mac_sample_bias ? {{21{bias_sample_re[11]}}, bias_sample_re, 9'd32} : bias_round;
    wire [41:0] bias_im = mac_sample_bias ? {{21{bias_sample_im[11]}}, bias_sample_im, 9'd32} : bias_round;

    reg [41:0] addend_re;
    reg [41:0] addend_im;

    always @(*) begin
        if (mac_first) begin
            addend_re = bias_re;
            addend_im = bias_im;
        end else if (mac_dest == DEST_Z0) begin
            addend_re = {{3{acc_z0_re[38]}}, acc_z0_re};
            addend_im = {{3{acc_z0_im[38]}}, acc_z0_im};
        end else if (mac_dest == DEST_Z1) begin
            addend_re = {{3{acc_z1_re[38]}}, acc_z1_re};
            addend_im = {{3{acc_z1_im[38]}}, acc_z1_im};
        end else begin
            addend_re = acc_w_re;
            addend_im = acc_w_im;
        end
    end

    wire [41:0] signed1 = mac_negate[0] ? -term1 : term1;
    wire [41:0] signed2 = mac_negate[1] ? -term2 : term2;
    wire [41:0] signed3 = mac_negate[2] ? -term3 : term3;
    wire [41:0] signed4 = mac_negate[3] ? -term4 : term4;
    wire [41:0] sum_re = addend_re + signed1 + signed2;
    wire [41:0] sum_im = addend_im + signed3 + signed4;

    wire acc_w_clk;
    wire acc_z0_clk;
    wire acc_z1_clk;

    irc_clock_gate u_acc_w_gate (
        .clk(clk),
        .enable(mac_valid & (mac_dest == DEST_W)),
        .test_enable(scan_en),
        .gated_clk(acc_w_clk)
    );

    irc_clock_gate u_acc_z0_gate (
        .clk(clk),
        .enable(mac_valid & (mac_dest == DEST_Z0)),
        .test_enable(scan_en),
        .gated_clk(acc_z0_clk)
    );

    irc_clock_gate u_acc_z1_gate (
        .clk(clk),
        .enable(mac_valid & (mac_dest == DEST_Z1)),
        .test_enable(scan_en),
        .gated_clk(acc_z1_clk)
    );

    always @(posedge acc_w_clk) begin
        acc_w_re <= sum_re;
        acc_w_im <= sum_im;
    end

    always @(posedge acc_z0_clk) begin
        acc_z0_re <= sum_re[38:0];
        acc_z0_im <= sum_im[38:0];
    end

    always @(posedge acc_z1_clk) begin
        acc_z1_re <= sum_re[38:0];
        acc_z1_im <= sum_im[38:0];
    end

    // rounding shift and limit, rounding already added as bias
    wire        result_write = result_valid & ~stall;
    wire        result_zero = result_shift >= 6'd42;
    wire [41:0] shifted_re = $signed(acc_w_re) >>> result_shift;
    wire [41:0] shifted_im = $signed(acc_w_im) >>> result_shift;
    wire [35:0] result_y = {clamp18(shifted_im), clamp18(shifted_re)};
    wire [31:0] result_s = result_zero ? 32'd0 : {clamp16(shifted_im), clamp16(shifted_re)};

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_whitened
            wire       row_clk;
            reg [35:0] value;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(result_write & (result_kind == RESULT_Y) & (result_row == row)),
                .test_enable(scan_en),
                .gated_clk(row_clk)
            );

            always @(posedge row_clk) begin
                value <= result_y;
            end

            assign whitened[36*row +: 36] = value;
        end
    endgenerate

    wire s0_clk;
    wire s1_clk;
    reg [31:0] estimate0;
    reg [31:0] estimate1;

    irc_clock_gate u_s0_gate (
        .clk(clk),
        .enable(result_write & (result_kind == RESULT_S0)),
        .test_enable(scan_en),
        .gated_clk(s0_clk)
    );

    irc_clock_gate u_s1_gate (
        .clk(clk),
        .enable(result_write & (result_kind == RESULT_S1)),
        .test_enable(scan_en),
        .gated_clk(s1_clk)
    );

    always @(posedge s0_clk) begin
        estimate0 <= result_s;
    end

    always @(posedge s1_clk) begin
        estimate1 <= result_s;
    end

    assign lf_z0 = {z0_im, z0_re};
    assign lf_z1 = {z1_im, z1_re};
    assign lf_s0 = estimate0;
    assign lf_s1 = estimate1;

    // handoff to the feedback unit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lf_valid <= 1'b0;
            lf_re <= 3'd0;
        end else begin
            if (result_write & (result_kind == RESULT_S1)) begin
                lf_valid <= 1'b1;
                lf_re <= result_re;
            end else if (lf_ready) begin
                lf_valid <= 1'b0;
            end
        end
    end

endmodule
