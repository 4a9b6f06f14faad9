module braga_irc #(
    parameter LANES = 3
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire [95:0] smp_data,
    input  wire [11:0] smp_tag,

    output wire        sym_valid,
    input  wire        sym_ready,
    output wire [63:0] sym_data,
    output wire [11:0] sym_tag,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // chains are stitched in the layout flow
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire cfg_rst_n;

    irc_reset_sync u_core_reset (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    irc_reset_sync u_cfg_reset (
        .clk(clk_cfg),
        .rst_in_n(rst_cfg_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_rst_n)
    );

    // registers
    wire        ctrl_enable;
    wire        ctrl_fb_en;
    wire [2:0]  ctrl_k;
    wire [15:0] load;
    wire [5:0]  drop_paired;
    wire [5:0]  drop_unpaired;
    wire        hist_clear;
    wire        bist_start;
    wire        lookup_request;
    wire        lookup_sector;
    wire [7:0]  lookup_index;
    wire [4:0]  lookup_entry;
    wire        lookup_held;
    wire        tile_out;
    wire        ev_tag_drop;
    wire        ev_index_drop;
    wire        ev_timeout_drop;
    wire        busy;
    wire        input_blocked;
    wire        bist_active;
    wire        bist_running;
    wire        bist_done;
    wire        bist_pass;
    wire [13:0] bist_status_fail;
    wire        bist_clear;

    irc_regs u_regs (
        .clk_cfg(clk_cfg),
        .rst_cfg_n(cfg_rst_n),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .scan_en(scan_en),
        .ctrl_enable(ctrl_enable),
        .ctrl_fb_en(ctrl_fb_en),
        .ctrl_k(ctrl_k),
        .load(load),
        .drop_paired(drop_paired),
        .drop_unpaired(drop_unpaired),
        .hist_clear_pulse(hist_clear),
        .bist_start_pulse(bist_start),
        .lookup_request(lookup_request),
        .lookup_sector(lookup_sector),
        .lookup_index(lookup_index),
        .lookup_entry(lookup_entry),
        .lookup_held(lookup_held),
        .tile_out(tile_out),
        .tag_drop(ev_tag_drop),
        .index_drop(ev_index_drop),
        .timeout_drop(ev_timeout_drop),
        .busy(busy),
        .input_blocked(input_blocked),
        .bist_active(bist_active),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail(bist_status_fail),
        .bist_history_clear(bist_clear)
    );

    // memory BIST
    wire        drained;
    wire [13:0] macro_fail;
    wire [13:0] bist_sel;
    wire [7:0]  bist_addr;
    wire        bist_we;
    wire        bist_re;
    wire [1:0]  bist_pattern;
    wire [1:0]  bist_compare;
    wire        bist_check;

    irc_mbist u_mbist (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .start(bist_start),
        .drain_done(drained),
        .macro_fail(macro_fail),
        .active(bist_active),
        .running(bist_running),
        .done(bist_done),
        .pass(bist_pass),
        .status_fail(bist_status_fail),
        .history_clear(bist_clear),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check)
    );

    // input
    wire         wr_en;
    wire [3:0]   wr_slot;
    wire [3:0]   wr_beat;
    wire [95:0]  wr_data;
    wire         slot_available;
    wire [3:0]   slot_next;
    wire         slot_take;
    wire         drop_valid;
    wire [3:0]   drop_slot;
    wire         pil_valid;
    wire         pil_ready;
    wire [45:0]  pil_desc;
    wire [383:0] pil_data;
    wire         tag_write;
    wire [4:0]   tag_seq;
    wire [11:0]  tag_value;

    irc_input u_input (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready),
        .smp_data(smp_data),
        .smp_tag(smp_tag),
        .lookup_request(lookup_request),
        .lookup_sector(lookup_sector),
        .lookup_index(lookup_index),
        .lookup_entry(lookup_entry),
        .lookup_held(lookup_held),
        .ctrl_enable(ctrl_enable),
        .ctrl_fb_en(ctrl_fb_en),
        .ctrl_k(ctrl_k),
        .load(load),
        .wr_en(wr_en),
        .wr_slot(wr_slot),
        .wr_beat(wr_beat),
        .wr_data(wr_data),
        .slot_available(slot_available),
        .slot_next(slot_next),
        .slot_take(slot_take),
        .drop_valid(drop_valid),
        .drop_slot(drop_slot),
        .pil_valid(pil_valid),
        .pil_ready(pil_ready),
        .pil_desc(pil_desc),
        .pil_data(pil_data),
        .tag_write(tag_write),
        .tag_seq(tag_seq),
        .tag_value(tag_value),
        .tile_out(tile_out),
        .ev_tag_drop(ev_tag_drop),
        .ev_index_drop(ev_index_drop),
        .ev_timeout_drop(ev_timeout_drop),
        .busy(busy),
        .input_blocked(input_blocked),
        .bist_start(bist_start),
        .bist_active(bist_running),
        .drained(drained)
    );

    // tile buffer
    wire [LANES-1:0]   rd_valid;
    wire [LANES-1:0]   rd_ready;
    wire [4*LANES-1:0] rd_slot;
    wire [4*LANES-1:0] rd_beat;
    wire               ret_valid;
    wire [1:0]         ret_lane;
    wire               ret_half;
    wire [47:0]        ret_data;
    wire [LANES-1:0]   free_valid;
    wire [4*LANES-1:0] free_slot;

    irc_tile_buffer #(
        .LANES(LANES)
    ) u_tile_buffer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .wr_en(wr_en),
        .wr_slot(wr_slot),
        .wr_beat(wr_beat),
        .wr_data(wr_data),
        .slot_available(slot_available),
        .slot_next(slot_next),
        .slot_take(slot_take),
        .drop_valid(drop_valid),
        .drop_slot(drop_slot),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_slot(rd_slot),
        .rd_beat(rd_beat),
        .ret_valid(ret_valid),
        .ret_lane(ret_lane),
        .ret_half(ret_half),
        .ret_data(ret_data),
        .free_valid(free_valid),
        .free_slot(free_slot),
        .bist_sel(bist_sel[3:0]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(macro_fail[3:0])
    );

    // estimator
    wire         est_valid;
    wire         est_ready;
    wire [45:0]  est_desc;
    wire [255:0] est_cov;
    wire [111:0] est_h0;
    wire [111:0] est_h1;
    wire         est_saturated;

    irc_estimator u_estimator (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pil_valid(pil_valid),
        .pil_ready(pil_ready),
        .pil_desc(pil_desc),
        .pil_data(pil_data),
        .est_valid(est_valid),
        .est_ready(est_ready),
        .est_desc(est_desc),
        .est_cov(est_cov),
        .est_h0(est_h0),
        .est_h1(est_h1),
        .est_saturated(est_saturated)
    );

    // covariance store
    wire         cs_valid;
    wire         cs_ready;
    wire [45:0]  cs_desc;
    wire [255:0] cs_cov;
    wire [111:0] cs_h0;
    wire [111:0] cs_h1;
    wire         cs_saturated;
    wire         cs_fresh;

    irc_cov_store u_cov_store (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .est_valid(est_valid),
        .est_ready(est_ready),
        .est_desc(est_desc),
        .est_cov(est_cov),
        .est_h0(est_h0),
        .est_h1(est_h1),
        .est_saturated(est_saturated),
        .cs_valid(cs_valid),
        .cs_ready(cs_ready),
        .cs_desc(cs_desc),
        .cs_cov(cs_cov),
        .cs_h0(cs_h0),
        .cs_h1(cs_h1),
        .cs_saturated(cs_saturated),
        .cs_fresh(cs_fresh),
        .hist_clear(hist_clear),
        .bist_clear(bist_clear),
        .bist_sel(bist_sel[11:4]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(macro_fail[11:4])
    );

    // solver
    wire [LANES-1:0] lane_free;
    wire [LANES-1:0] coef_load;
    wire [191:0]     coef_factor;
    wire [63:0]      coef_recip_y;
    wire [19:0]      coef_recip_k;
    wire [143:0]     coef_w0;
    wire [143:0]     coef_w1;
    wire [15:0]      coef_m00;
    wire [31:0]      coef_m01;
    wire [5:0]       coef_t0;
    wire [15:0]      coef_m11;
    wire [31:0]      coef_m10;
    wire [5:0]       coef_t1;
    wire [31:0]      coef_norm_n;
    wire [11:0]      coef_norm_v;
    wire [15:0]      coef_rel_on;
    wire [15:0]      coef_rel_off;
    wire [1:0]       coef_cancel;
    wire [49:0]      coef_g01;
    wire [45:0]      coef_desc;

    irc_solver #(
        .LANES(LANES)
    ) u_solver (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cs_valid(cs_valid),
        .cs_ready(cs_ready),
        .cs_desc(cs_desc),
        .cs_cov(cs_cov),
        .cs_h0(cs_h0),
        .cs_h1(cs_h1),
        .cs_saturated(cs_saturated),
        .cs_fresh(cs_fresh),
        .drop_paired(drop_paired),
        .drop_unpaired(drop_unpaired),
        .lane_free(lane_free),
        .coef_load(coef_load),
        .coef_factor(coef_factor),
        .coef_recip_y(coef_recip_y),
        .coef_recip_k(coef_recip_k),
        .coef_w0(coef_w0),
        .coef_w1(coef_w1),
        .coef_m00(coef_m00),
        .coef_m01(coef_m01),
        .coef_t0(coef_t0),
        .coef_m11(coef_m11),
        .coef_m10(coef_m10),
        .coef_t1(coef_t1),
        .coef_norm_n(coef_norm_n),
        .coef_norm_v(coef_norm_v),
        .coef_rel_on(coef_rel_on),
        .coef_rel_off(coef_rel_off),
        .coef_cancel(coef_cancel),
        .coef_g01(coef_g01),
        .coef_desc(coef_desc)
    );

    // combining lanes
    wire [LANES-1:0]     lf_valid;
    wire [LANES-1:0]     lf_ready;
    wire [3*LANES-1:0]   lf_re;
    wire [48*LANES-1:0]  lf_z0;
    wire [48*LANES-1:0]  lf_z1;
    wire [32*LANES-1:0]  lf_s0;
    wire [32*LANES-1:0]  lf_s1;
    wire [LANES-1:0]     retired;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            irc_lane #(
                .INDEX(lane)
            ) u_lane (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .coef_load(coef_load[lane]),
                .coef_factor(coef_factor),
                .coef_recip_y(coef_recip_y),
                .coef_recip_k(coef_recip_k),
                .coef_w0(coef_w0),
                .coef_w1(coef_w1),
                .coef_m00(coef_m00),
                .coef_m01(coef_m01),
                .coef_t0(coef_t0),
                .coef_m11(coef_m11),
                .coef_m10(coef_m10),
                .coef_t1(coef_t1),
                .coef_desc(coef_desc),
                .lane_free(lane_free[lane]),
                .rd_valid(rd_valid[lane]),
                .rd_ready(rd_ready[lane]),
                .rd_slot(rd_slot[4*lane +: 4]),
                .rd_beat(rd_beat[4*lane +: 4]),
                .ret_valid(ret_valid),
                .ret_lane(ret_lane),
                .ret_half(ret_half),
                .ret_data(ret_data),
                .free_valid(free_valid[lane]),
                .free_slot(free_slot[4*lane +: 4]),
                .lf_valid(lf_valid[lane]),
                .lf_ready(lf_ready[lane]),
                .lf_re(lf_re[3*lane +: 3]),
                .lf_z0(lf_z0[48*lane +: 48]),
                .lf_z1(lf_z1[48*lane +: 48]),
                .lf_s0(lf_s0[32*lane +: 32]),
                .lf_s1(lf_s1[32*lane +: 32]),
                .retired(retired[lane])
            );
        end
    endgenerate

    // feedback
    wire        sb_valid;
    wire        sb_ready;
    wire [4:0]  sb_seq;
    wire [2:0]  sb_re;
    wire [31:0] sb_word0;
    wire [31:0] sb_word1;

    irc_feedback #(
        .LANES(LANES)
    ) u_feedback (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .coef_load(coef_load),
        .coef_g01(coef_g01),
        .coef_norm_n(coef_norm_n),
        .coef_norm_v(coef_norm_v),
        .coef_rel_on(coef_rel_on),
        .coef_rel_off(coef_rel_off),
        .coef_cancel(coef_cancel),
        .coef_desc(coef_desc),
        .lf_valid(lf_valid),
        .lf_ready(lf_ready),
        .lf_re(lf_re),
        .lf_z0(lf_z0),
        .lf_z1(lf_z1),
        .lf_s0(lf_s0),
        .lf_s1(lf_s1),
        .retired(retired),
        .sb_valid(sb_valid),
        .sb_ready(sb_ready),
        .sb_seq(sb_seq),
        .sb_re(sb_re),
        .sb_word0(sb_word0),
        .sb_word1(sb_word1)
    );

    // symbol buffer and output
    irc_symbol_buffer u_symbol_buffer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .sb_valid(sb_valid),
        .sb_ready(sb_ready),
        .sb_seq(sb_seq),
        .sb_re(sb_re),
        .sb_word0(sb_word0),
        .sb_word1(sb_word1),
        .tag_write(tag_write),
        .tag_seq(tag_seq),
        .tag_value(tag_value),
        .sym_valid(sym_valid),
        .sym_ready(sym_ready),
        .sym_data(sym_data),
        .sym_tag(sym_tag),
        .tile_out(tile_out),
        .bist_sel(bist_sel[13:12]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(macro_fail[13:12])
    );

endmodule
