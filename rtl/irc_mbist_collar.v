module irc_mbist_collar #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             bist_en,
    input  wire [7:0]       bist_addr,
    input  wire             bist_we,
    input  wire             bist_re,
    input  wire [1:0]       bist_pattern,
    input  wire [1:0]       bist_compare,
    input  wire             bist_check,
    input  wire [WIDTH-1:0] read_data,
    output wire             macro_en,
    output wire [7:0]       macro_addr,
    output wire             macro_we,
    output wire             macro_re,
    output wire [WIDTH-1:0] macro_data,
    output wire             read_pending,
    output wire             fail
);

    reg             selected;
    reg [7:0]       addr_q;
    reg             we_q;
    reg             re_q;
    reg [1:0]       pattern_q;
    reg [1:0]       compare_q;
    reg             check_q;
    reg             pending_q;
    reg             fail_q;
    wire            collar_clk;
    wire            mismatch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selected <= 1'b0;
        end else begin
            selected <= bist_en;
        end
    end

    // open one cycle past the selection so the idle bus is captured
    irc_clock_gate u_gate (
        .clk(clk),
        .enable(bist_en | selected | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(collar_clk)
    );

    assign mismatch = |(read_data ^ {(WIDTH/2){compare_q}});

    always @(posedge collar_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= 8'd0;
            we_q <= 1'b0;
            re_q <= 1'b0;
            pattern_q <= 2'b00;
            compare_q <= 2'b00;
            check_q <= 1'b0;
            pending_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            addr_q <= bist_addr;
            we_q <= bist_we;
            re_q <= bist_re;
            pattern_q <= bist_pattern;
            compare_q <= bist_compare;
            check_q <= bist_check;
            pending_q <= re_q;
            if (bist_en && !selected) begin
                fail_q <= 1'b0;
            end else if (check_q && mismatch) begin
                fail_q <= 1'b1;
            end
        end
    end

    assign macro_en = selected;
    assign macro_addr = addr_q;
    assign macro_we = we_q;
    assign macro_re = re_q;
    assign macro_data = {(WIDTH/2){pattern_q}};
    assign read_pending = pending_q;
    assign fail = fail_q;

endmodule
