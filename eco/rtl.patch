diff --git a/rtl/braga_irc.v b/rtl/braga_irc.v
index 8e8b854..07f96db 100644
--- a/rtl/braga_irc.v
+++ b/rtl/braga_irc.v
@@ -55,6 +55,8 @@ module braga_irc #(
     wire        ctrl_fb_en;
     wire [2:0]  ctrl_k;
     wire [15:0] load;
+    wire [5:0]  drop_paired;
+    wire [5:0]  drop_unpaired;
     wire        hist_clear;
     wire        bist_start;
     wire        lookup_request;
@@ -90,6 +92,8 @@ module braga_irc #(
         .ctrl_fb_en(ctrl_fb_en),
         .ctrl_k(ctrl_k),
         .load(load),
+        .drop_paired(drop_paired),
+        .drop_unpaired(drop_unpaired),
         .hist_clear_pulse(hist_clear),
         .bist_start_pulse(bist_start),
         .lookup_request(lookup_request),
@@ -284,6 +288,7 @@ module braga_irc #(
     wire [111:0] cs_h0;
     wire [111:0] cs_h1;
     wire         cs_saturated;
+    wire         cs_fresh;
 
     irc_cov_store u_cov_store (
         .clk(clk_core),
@@ -303,6 +308,7 @@ module braga_irc #(
         .cs_h0(cs_h0),
         .cs_h1(cs_h1),
         .cs_saturated(cs_saturated),
+        .cs_fresh(cs_fresh),
         .hist_clear(hist_clear),
         .bist_clear(bist_clear),
         .bist_sel(bist_sel[11:4]),
@@ -350,6 +356,9 @@ module braga_irc #(
         .cs_h0(cs_h0),
         .cs_h1(cs_h1),
         .cs_saturated(cs_saturated),
+        .cs_fresh(cs_fresh),
+        .drop_paired(drop_paired),
+        .drop_unpaired(drop_unpaired),
         .lane_free(lane_free),
         .coef_load(coef_load),
         .coef_factor(coef_factor),
diff --git a/rtl/irc_cov_band_a.v b/rtl/irc_cov_band_a.v
index 049ecdb..cd0cb6f 100644
--- a/rtl/irc_cov_band_a.v
+++ b/rtl/irc_cov_band_a.v
@@ -21,7 +21,7 @@ module irc_cov_band_a (
     input  wire [255:0] ram_rdata,
 
     output reg          link_valid,
-    output reg  [47:0]  link_data,
+    output reg  [48:0]  link_data,
     input  wire         link_release
 );
 
@@ -183,6 +183,10 @@ module irc_cov_band_a (
     // diagonal is never negative, so the next tile of its index takes R_new alone
     wire history_kept = (ram_rdata[15:0] != NO_HISTORY);
 
+    // a tile is without history when its smoothing is off or k is 0. The flag is final from beat 3,
+    // once the banks' read data is in the wrappers' registers, and band B takes it with beat 10
+    wire fresh = ~(tile_smooth & history_kept) | (shift == 3'd0);
+
     genvar lane;
     generate
         for (lane = 0; lane < 3; lane = lane + 1) begin : smooth_lane
@@ -221,7 +225,7 @@ module irc_cov_band_a (
     );
 
     always @(posedge link_clk)
-        link_data <= beat_data;
+        link_data <= {fresh, beat_data};
 
     // smoothed covariance of a sector 0 tile, kept for the write-back
     wire [255:0] smoothed;
diff --git a/rtl/irc_cov_band_b.v b/rtl/irc_cov_band_b.v
index 15cf5d1..399ca43 100644
--- a/rtl/irc_cov_band_b.v
+++ b/rtl/irc_cov_band_b.v
@@ -4,7 +4,7 @@ module irc_cov_band_b (
     input  wire         scan_en,
 
     input  wire         link_valid,
-    input  wire [47:0]  link_data,
+    input  wire [48:0]  link_data,
     output reg          link_release,
 
     input  wire         bist_clear,
@@ -21,7 +21,8 @@ module irc_cov_band_b (
     output wire [255:0] cs_cov,
     output wire [111:0] cs_h0,
     output wire [111:0] cs_h1,
-    output reg          cs_saturated
+    output reg          cs_saturated,
+    output reg          cs_fresh
 );
 
     `include "irc_defs.vh"
@@ -31,7 +32,7 @@ module irc_cov_band_b (
 
     // link register at the band B end
     reg         beat_valid;
-    reg  [47:0] beat_data;
+    reg  [48:0] beat_data;
     reg  [3:0]  beat;
     wire        beat_clk;
 
@@ -158,6 +159,7 @@ module irc_cov_band_b (
 
     // a limited record is written back with R00 = -32768, as in band A
     wire history_kept = (ram_rdata[15:0] != NO_HISTORY);
+    wire fresh = ~(tile_smooth & history_kept) | (shift == 3'd0);
 
     genvar lane;
     generate
@@ -204,13 +206,19 @@ module irc_cov_band_b (
 
             always @(posedge record_clk) begin
                 if (BEAT < 4'd5)
-                    value <= beat_data;
+                    value <= beat_data[47:0];
                 else if (BEAT == 4'd5)
                     value <= {lane_result[32 +: 16], beat_data[0 +: 32]};
                 else
                     value <= lane_result;
             end
 
+            // the history flag comes with the last beat, band A's for a sector 0 tile
+            if (part == 10) begin : fresh_capture
+                always @(posedge record_clk)
+                    cs_fresh <= tile_sector1 ? fresh : beat_data[48];
+            end
+
             assign record[48*part +: 48] = value;
         end
     endgenerate
diff --git a/rtl/irc_cov_store.v b/rtl/irc_cov_store.v
index eb8321e..4d8d218 100644
--- a/rtl/irc_cov_store.v
+++ b/rtl/irc_cov_store.v
@@ -18,6 +18,7 @@ module irc_cov_store (
     output wire [111:0] cs_h0,
     output wire [111:0] cs_h1,
     output wire         cs_saturated,
+    output wire         cs_fresh,
 
     input  wire         hist_clear,
     input  wire         bist_clear,
@@ -41,7 +42,7 @@ module irc_cov_store (
 
     // band A to band B link, registered at both ends
     wire         link_valid;
-    wire [47:0]  link_data;
+    wire [48:0]  link_data;
     wire         link_release;
 
     irc_cov_band_a u_band_a (
@@ -86,7 +87,8 @@ module irc_cov_store (
         .cs_cov(cs_cov),
         .cs_h0(cs_h0),
         .cs_h1(cs_h1),
-        .cs_saturated(cs_saturated)
+        .cs_saturated(cs_saturated),
+        .cs_fresh(cs_fresh)
     );
 
     irc_sram_1p u_cov0 (
diff --git a/rtl/irc_defs.vh b/rtl/irc_defs.vh
index a267e0a..bab770e 100644
--- a/rtl/irc_defs.vh
+++ b/rtl/irc_defs.vh
@@ -40,6 +40,7 @@ localparam REG_ERRORS_ADDR = 16'h000C;
 localparam REG_BIST_CTRL_ADDR = 16'h0010;
 localparam REG_BIST_STATUS_ADDR = 16'h0014;
 localparam REG_LOAD_ADDR = 16'h0018;
+localparam REG_FIRST_ADDR = 16'h001C;
 localparam REG_TABLE_BASE = 16'h1000;
 localparam REG_TABLE_SPAN = 16'h0800;
 
@@ -66,6 +67,9 @@ localparam BIST_STATUS_PASS_BIT = 1;
 localparam BIST_STATUS_FAIL_LSB = 2;
 localparam LOAD_WIDTH = 16;
 localparam LOAD_RESET = 16'd8;
+localparam FIRST_PAIRED_LSB = 0;
+localparam FIRST_UNPAIRED_LSB = 8;
+localparam FIRST_FIELD_WIDTH = 6;
 
 // table entry
 localparam ENTRY_WIDTH = 5;
diff --git a/rtl/irc_regs.v b/rtl/irc_regs.v
index 37a1ec7..772d9b2 100644
--- a/rtl/irc_regs.v
+++ b/rtl/irc_regs.v
@@ -17,6 +17,8 @@ module irc_regs (
     output wire        ctrl_fb_en,
     output wire [2:0]  ctrl_k,
     output wire [15:0] load,
+    output wire [5:0]  drop_paired,
+    output wire [5:0]  drop_unpaired,
     output wire        hist_clear_pulse,
     output wire        bist_start_pulse,
     input  wire        lookup_request,
@@ -75,6 +77,8 @@ module irc_regs (
     reg         fb_en_q;
     reg  [2:0]  k_q;
     reg  [15:0] load_q;
+    reg  [5:0]  drop_paired_q;
+    reg  [5:0]  drop_unpaired_q;
     reg         hist_clear_q;
     reg         bist_start_q;
     reg  [15:0] tiles_out_q;
@@ -97,6 +101,7 @@ module irc_regs (
     wire        hit_errors;
     wire        hit_bist_ctrl;
     wire        hit_load;
+    wire        hit_first;
     wire        hit_table;
     wire        clear_tag_drops;
     wire        clear_index_drops;
@@ -224,6 +229,7 @@ module irc_regs (
     assign hit_errors = access_addr == REG_ERRORS_ADDR;
     assign hit_bist_ctrl = access_addr == REG_BIST_CTRL_ADDR;
     assign hit_load = access_addr == REG_LOAD_ADDR;
+    assign hit_first = access_addr == REG_FIRST_ADDR;
     assign hit_table = (access_addr[15:11] == REG_TABLE_BASE[15:11]) && (access_addr[1:0] == 2'b00);
     assign write_strobe = access_done & access_we;
     assign table_write = write_strobe & hit_table;
@@ -262,6 +268,10 @@ module irc_regs (
             REG_LOAD_ADDR: begin
                 read_value[LOAD_WIDTH-1:0] = load_q;
             end
+            REG_FIRST_ADDR: begin
+                read_value[FIRST_PAIRED_LSB +: FIRST_FIELD_WIDTH] = drop_paired_q;
+                read_value[FIRST_UNPAIRED_LSB +: FIRST_FIELD_WIDTH] = drop_unpaired_q;
+            end
             default: begin
                 if (hit_table) begin
                     read_value[ENTRY_WIDTH-1:0] = table_value;
@@ -316,10 +326,23 @@ module irc_regs (
         end
     end
 
+    // a plain enable on 12 flip-flops, so that the ECO adds no clock gate to the routed layout
+    always @(posedge clk_core or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            drop_paired_q <= 6'd0;
+            drop_unpaired_q <= 6'd0;
+        end else if (write_strobe && hit_first) begin
+            drop_paired_q <= access_wdata[FIRST_PAIRED_LSB +: FIRST_FIELD_WIDTH];
+            drop_unpaired_q <= access_wdata[FIRST_UNPAIRED_LSB +: FIRST_FIELD_WIDTH];
+        end
+    end
+
     assign ctrl_enable = enable_q;
     assign ctrl_fb_en = fb_en_q;
     assign ctrl_k = k_q;
     assign load = load_q;
+    assign drop_paired = drop_paired_q;
+    assign drop_unpaired = drop_unpaired_q;
     assign hist_clear_pulse = hist_clear_q;
     assign bist_start_pulse = bist_start_q;
 
diff --git a/rtl/irc_solver.v b/rtl/irc_solver.v
index 306e1db..ceaed1c 100644
--- a/rtl/irc_solver.v
+++ b/rtl/irc_solver.v
@@ -12,6 +12,9 @@ module irc_solver #(
     input  wire [111:0]     cs_h0,
     input  wire [111:0]     cs_h1,
     input  wire             cs_saturated,
+    input  wire             cs_fresh,
+    input  wire [5:0]       drop_paired,
+    input  wire [5:0]       drop_unpaired,
 
     input  wire [LANES-1:0] lane_free,
     output reg  [LANES-1:0] coef_load,
@@ -336,6 +339,7 @@ module irc_solver #(
     reg [111:0] in_h0;
     reg [111:0] in_h1;
     reg in_saturated;
+    reg in_fresh;
 
     always @(posedge input_clk) begin
         in_desc <= cs_desc;
@@ -343,6 +347,7 @@ module irc_solver #(
         in_h0 <= cs_h0;
         in_h1 <= cs_h1;
         in_saturated <= cs_saturated;
+        in_fresh <= cs_fresh;
     end
 
     wire signed [15:0] r00 = in_cov[15:0];
@@ -1586,6 +1591,9 @@ module irc_solver #(
         endcase
     end
 
+    wire [15:0] rel_on;
+    wire [15:0] rel_off;
+
     irc_reliability u_reliability (
         .clk(clk),
         .scan_en(scan_en),
@@ -1594,11 +1602,42 @@ module irc_solver #(
         .constellations({desc[DESC_CON1_LSB +: DESC_CON_WIDTH], desc[DESC_CON0_LSB +: DESC_CON_WIDTH]}),
         .usable0(usable0),
         .usable1(usable1),
-        .rel_on(coef_rel_on),
-        .rel_off(coef_rel_off),
+        .rel_on(rel_on),
+        .rel_off(rel_off),
         .cancel(coef_cancel)
     );
 
+    // a tile without history takes the signed drop of its kind, read at its start. The cancel flags
+    // and the decision errors use the codes before the drop
+    wire [5:0] drop_kind = in_desc[DESC_PAIRED_BIT] ? drop_paired : drop_unpaired;
+    reg  [5:0] tile_drop;
+
+    always @(posedge clk) begin
+        if (step == 7'd0) begin
+            tile_drop <= in_fresh ? drop_kind : 6'd0;
+        end
+    end
+
+    // a code of 0 stays 0, and others are held to 0 to 255
+    function [7:0] dropped;
+        input [7:0] code;
+        input [5:0] drop;
+        reg [9:0] difference;
+        begin
+            difference = {2'b00, code} - {{4{drop[5]}}, drop};
+            if (code == 8'd0 || difference[9]) begin
+                dropped = 8'd0;
+            end else if (difference[8]) begin
+                dropped = 8'd255;
+            end else begin
+                dropped = difference[7:0];
+            end
+        end
+    endfunction
+
+    assign coef_rel_on = {dropped(rel_on[15:8], tile_drop), dropped(rel_on[7:0], tile_drop)};
+    assign coef_rel_off = {dropped(rel_off[15:8], tile_drop), dropped(rel_off[7:0], tile_drop)};
+
     assign coef_factor = factor_bus;
     assign coef_recip_y = recip_y_bus;
     assign coef_recip_k = recip_k_bus;
