`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 40;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    integer length [CHAINS];
    reg invert [CHAINS];
    integer cycles;
    integer errors = 0;
    integer compared [CHAINS];
    reg [CHAINS-1:0] sent [];
    reg [CHAINS-1:0] seen [];

    braga_irc dut (
        .clk_core(clock),
        .rst_core_n(1'b1),
        .clk_cfg(clock),
        .rst_cfg_n(1'b1),
        .smp_valid(1'b0),
        .smp_ready(),
        .smp_data(96'd0),
        .smp_tag(12'd0),
        .sym_valid(),
        .sym_ready(1'b0),
        .sym_data(),
        .sym_tag(),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(16'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(),
        .cfg_rdata(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both clocks together at the shift period
    always #(PERIOD / 2) clock = ~clock;

    initial begin
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $error("no +length%0d", chain);
                $finish;
            end
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                $error("no +invert%0d", chain);
                $finish;
            end
            cycles = (length[chain] > cycles) ? length[chain] : cycles;
            compared[chain] = 0;
        end
        cycles = cycles + 256;
        sent = new[cycles];
        seen = new[cycles];

        // at each falling edge: read what the last rising edge shifted out, drive the next bits
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            seen[cycle] = scan_out;
            sent[cycle] = $urandom;
            scan_in = sent[cycle];
        end

        // a bit sent before rising edge k leaves the chain after rising edge k + length - 1
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle + length[chain] < cycles; cycle++) begin
                if (seen[cycle + length[chain]][chain] !== (sent[cycle][chain] ^ invert[chain])) begin
                    if (errors < 10) begin
                        $display("chain %0d: bit %0d sent %b, out after %0d cycles %b", chain, cycle,
                                 sent[cycle][chain], length[chain], seen[cycle + length[chain]][chain]);
                    end
                    errors++;
                end
                compared[chain]++;
            end
            $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
        end
        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL: %0d bits wrong", errors);
        end
        $finish;
    end

endmodule
