`timescale 1ns / 1ps

module four_state_tb;

    localparam CORE_PERIOD = 7.518;
    localparam CFG_PERIOD = 25.0;
    localparam RESET_CYCLES = 8;
    localparam RUN_CYCLES = 200;

    reg clk_core = 1'b0;
    reg clk_cfg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    wire smp_ready;
    wire sym_valid;
    wire cfg_ack;
    wire [63:0] sym_data;
    wire [11:0] sym_tag;
    wire [31:0] cfg_rdata;
    wire [7:0] scan_out;
    integer unknown = 0;
    integer checked = 0;

    braga_irc dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_cfg(clk_cfg),
        .rst_cfg_n(rst_cfg_n),
        .smp_valid(1'b0),
        .smp_ready(smp_ready),
        .smp_data(96'd0),
        .smp_tag(12'd0),
        .sym_valid(sym_valid),
        .sym_ready(1'b1),
        .sym_data(sym_data),
        .sym_tag(sym_tag),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(16'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

    // every control output at every edge of its clock, from the end of reset on
    task automatic look(input string name, input logic value);
        checked++;
        if ($isunknown(value)) begin
            if (unknown < 10) begin
                $display("%0t: %s is %b", $time, name, value);
            end
            unknown++;
        end
    endtask

    initial begin
        // both resets from time 0, longer than the specified minimum of 4 clk_cfg cycles
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        look("smp_ready in reset", smp_ready);
        look("sym_valid in reset", sym_valid);
        look("cfg_ack in reset", cfg_ack);
        @(negedge clk_cfg);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        fork
            repeat (RUN_CYCLES) begin
                @(negedge clk_core);
                look("smp_ready", smp_ready);
                look("sym_valid", sym_valid);
            end
            repeat (RUN_CYCLES * CORE_PERIOD / CFG_PERIOD) begin
                @(negedge clk_cfg);
                look("cfg_ack", cfg_ack);
            end
        join
        if (unknown == 0) begin
            $display("FOUR STATE PASS: %0d samples of smp_ready, sym_valid and cfg_ack known", checked);
        end else begin
            $error("FOUR STATE FAIL: %0d of %0d samples unknown", unknown, checked);
        end
        $finish;
    end

endmodule
