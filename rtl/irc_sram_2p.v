module irc_sram_2p (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data,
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
    reg  [31:0] rd_data_q;
    wire [31:0] port_b_dout;
    wire [31:0] port_a_unused;
    wire        read_clk;
    wire        macro_en;
    wire [7:0]  macro_addr;
    wire        macro_we;
    wire        macro_re;
    wire [31:0] macro_data;
    wire        bist_read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
        end else begin
            rd_pending <= rd_en;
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
        rd_data_q <= port_b_dout;
    end

    assign rd_data = rd_data_q;

    irc_mbist_collar #(
        .WIDTH(32)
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
        .read_data(rd_data_q),
        .macro_en(macro_en),
        .macro_addr(macro_addr),
        .macro_we(macro_we),
        .macro_re(macro_re),
        .macro_data(macro_data),
        .read_pending(bist_read_pending),
        .fail(bist_fail)
    );

    // port a writes and port b reads, in function and in bist
    RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
        .A_CLK(clk),
        .A_MEN(wr_en),
        .A_WEN(wr_en),
        .A_REN(1'b0),
        .A_ADDR(wr_addr),
        .A_DIN(wr_data),
        .A_DLY(1'b1),
        .A_DOUT(port_a_unused),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(macro_en),
        .A_BIST_MEN(macro_we),
        .A_BIST_WEN(macro_we),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(macro_addr),
        .A_BIST_DIN(macro_data),
        .A_BIST_BM({32{1'b1}}),
        .B_CLK(clk),
        .B_MEN(rd_en),
        .B_WEN(1'b0),
        .B_REN(rd_en),
        .B_ADDR(rd_addr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(port_b_dout),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(clk),
        .B_BIST_EN(macro_en),
        .B_BIST_MEN(macro_re),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(macro_re),
        .B_BIST_ADDR(macro_addr),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM({32{1'b1}})
    );

endmodule
