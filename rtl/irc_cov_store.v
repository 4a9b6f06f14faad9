module irc_cov_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         est_valid,
    output wire         est_ready,
    input  wire [45:0]  est_desc,
    input  wire [255:0] est_cov,
    input  wire [111:0] est_h0,
    input  wire [111:0] est_h1,
    input  wire         est_saturated,

    output wire         cs_valid,
    input  wire         cs_ready,
    output wire [45:0]  cs_desc,
    output wire [255:0] cs_cov,
    output wire [111:0] cs_h0,
    output wire [111:0] cs_h1,
    output wire         cs_saturated,
    output wire         cs_fresh,

    input  wire         hist_clear,
    input  wire         bist_clear,

    input  wire [7:0]   bist_sel,
    input  wire [7:0]   bist_addr,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [1:0]   bist_pattern,
    input  wire [1:0]   bist_compare,
    input  wire         bist_check,
    output wire [7:0]   bist_fail
);

    // banks 4s to 4s+3 hold sector s, bank word b of a tile at address = tile index
    wire [7:0]   ram_en;
    wire [7:0]   ram_we;
    wire [63:0]  ram_addr;
    wire [511:0] ram_wdata;
    wire [511:0] ram_rdata;

    // band A to band B link, registered at both ends
    wire         link_valid;
    wire [48:0]  link_data;
    wire         link_release;

    irc_cov_band_a u_band_a (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .est_valid(est_valid),
        .est_ready(est_ready),
        .est_desc(est_desc),
        .est_cov(est_cov),
        .est_h0(est_h0),
        .est_h1(est_h1),
        .est_saturated(est_saturated),
        .hist_clear(hist_clear),
        .bist_clear(bist_clear),
        .ram_en(ram_en[3:0]),
        .ram_we(ram_we[3:0]),
        .ram_addr(ram_addr[31:0]),
        .ram_wdata(ram_wdata[255:0]),
        .ram_rdata(ram_rdata[255:0]),
        .link_valid(link_valid),
        .link_data(link_data),
        .link_release(link_release)
    );

    irc_cov_band_b u_band_b (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .link_valid(link_valid),
        .link_data(link_data),
        .link_release(link_release),
        .bist_clear(bist_clear),
        .ram_en(ram_en[7:4]),
        .ram_we(ram_we[7:4]),
        .ram_addr(ram_addr[63:32]),
        .ram_wdata(ram_wdata[511:256]),
        .ram_rdata(ram_rdata[511:256]),
        .cs_valid(cs_valid),
        .cs_ready(cs_ready),
        .cs_desc(cs_desc),
        .cs_cov(cs_cov),
        .cs_h0(cs_h0),
        .cs_h1(cs_h1),
        .cs_saturated(cs_saturated),
        .cs_fresh(cs_fresh)
    );

    irc_sram_1p u_cov0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[0]),
        .we(ram_we[0]),
        .addr(ram_addr[7:0]),
        .wdata(ram_wdata[63:0]),
        .rdata(ram_rdata[63:0]),
        .bist_en(bist_sel[0]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[0])
    );

    irc_sram_1p u_cov1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[1]),
        .we(ram_we[1]),
        .addr(ram_addr[15:8]),
        .wdata(ram_wdata[127:64]),
        .rdata(ram_rdata[127:64]),
        .bist_en(bist_sel[1]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[1])
    );

    irc_sram_1p u_cov2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[2]),
        .we(ram_we[2]),
        .addr(ram_addr[23:16]),
        .wdata(ram_wdata[191:128]),
        .rdata(ram_rdata[191:128]),
        .bist_en(bist_sel[2]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[2])
    );

    irc_sram_1p u_cov3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[3]),
        .we(ram_we[3]),
        .addr(ram_addr[31:24]),
        .wdata(ram_wdata[255:192]),
        .rdata(ram_rdata[255:192]),
        .bist_en(bist_sel[3]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[3])
    );

    irc_sram_1p u_cov4 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[4]),
        .we(ram_we[4]),
        .addr(ram_addr[39:32]),
        .wdata(ram_wdata[319:256]),
        .rdata(ram_rdata[319:256]),
        .bist_en(bist_sel[4]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[4])
    );

    irc_sram_1p u_cov5 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[5]),
        .we(ram_we[5]),
        .addr(ram_addr[47:40]),
        .wdata(ram_wdata[383:320]),
        .rdata(ram_rdata[383:320]),
        .bist_en(bist_sel[5]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[5])
    );

    irc_sram_1p u_cov6 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[6]),
        .we(ram_we[6]),
        .addr(ram_addr[55:48]),
        .wdata(ram_wdata[447:384]),
        .rdata(ram_rdata[447:384]),
        .bist_en(bist_sel[6]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[6])
    );

    irc_sram_1p u_cov7 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .en(ram_en[7]),
        .we(ram_we[7]),
        .addr(ram_addr[63:56]),
        .wdata(ram_wdata[511:448]),
        .rdata(ram_rdata[511:448]),
        .bist_en(bist_sel[7]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[7])
    );

endmodule
