module irc_sram_1p (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
    input  wire        bist_en,
    input  wire [7:0]  bist_addr,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [1:0]  bist_pattern,
    input  wire [1:0]  bist_compare,
    input  wire        bist_check,
    output wire        bist_fail
);

    reg         rd_pending;
    reg  [63:0] rdata_q;
    wire [63:0] dout;
    wire        read_clk;
    wire        macro_en;
    wire [7:0]  macro_addr;
    wire        macro_we;
    wire        macro_re;
    wire [63:0] macro_data;
    wire        bist_read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
        end else begin
            rd_pending <= en & ~we;
        end
    end

    // read data goes straight from the macro pins into flops
    irc_clock_gate u_read_gate (
        .clk(clk),
        .enable(rd_pending | bist_read_pending),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

    irc_mbist_collar #(
        .WIDTH(64)
    ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bist_en(bist_en),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .read_data(rdata_q),
        .macro_en(macro_en),
        .macro_addr(macro_addr),
        .macro_we(macro_we),
        .macro_re(macro_re),
        .macro_data(macro_data),
        .read_pending(bist_read_pending),
        .fail(bist_fail)
    );

    // a write never reads, so write-through stays off
    RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
        .A_CLK(clk),
        .A_MEN(en),
        .A_WEN(we),
        .A_REN(~we),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(macro_en),
        .A_BIST_MEN(macro_we | macro_re),
        .A_BIST_WEN(macro_we),
        .A_BIST_REN(macro_re),
        .A_BIST_ADDR(macro_addr),
        .A_BIST_DIN(macro_data),
        .A_BIST_BM({64{1'b1}})
    );

endmodule
