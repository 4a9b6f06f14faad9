module irc_tile_buffer #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 wr_en,
    input  wire [3:0]           wr_slot,
    input  wire [3:0]           wr_beat,
    input  wire [95:0]          wr_data,

    output reg                  slot_available,
    output reg  [3:0]           slot_next,
    input  wire                 slot_take,
    input  wire                 drop_valid,
    input  wire [3:0]           drop_slot,

    input  wire [LANES-1:0]     rd_valid,
    output wire [LANES-1:0]     rd_ready,
    input  wire [4*LANES-1:0]   rd_slot,
    input  wire [4*LANES-1:0]   rd_beat,
    output reg                  ret_valid,
    output reg  [1:0]           ret_lane,
    output reg                  ret_half,
    output reg  [47:0]          ret_data,
    input  wire [LANES-1:0]     free_valid,
    input  wire [4*LANES-1:0]   free_slot,

    input  wire [3:0]           bist_sel,
    input  wire [7:0]           bist_addr,
    input  wire                 bist_we,
    input  wire                 bist_re,
    input  wire [1:0]           bist_pattern,
    input  wire [1:0]           bist_compare,
    input  wire                 bist_check,
    output wire [3:0]           bist_fail
);

    // slot free list
    reg  [15:0] free_mask;
    reg  [15:0] released;
    integer lane_index;

    always @(*) begin
        released = 16'd0;
        if (drop_valid)
            released[drop_slot] = 1'b1;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
            if (free_valid[lane_index])
                released[free_slot[4*lane_index +: 4]] = 1'b1;
    end

    wire [15:0] taken = slot_take ? (16'd1 << slot_next) : 16'd0;
    wire [15:0] free_mask_next = (free_mask & ~taken) | released;

    reg  [3:0] lowest;
    integer slot;

    always @(*) begin
        lowest = 4'd0;
        for (slot = 15; slot >= 0; slot = slot - 1)
            if (free_mask_next[slot])
                lowest = slot[3:0];
    end

    // the mask and the slot chosen from it change only on a take or a release
    wire free_clk;

    irc_clock_gate u_free_gate (
        .clk(clk),
        .enable(slot_take | drop_valid | (|free_valid) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(free_clk)
    );

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_mask <= 16'hFFFF;
            slot_available <= 1'b1;
            slot_next <= 4'd0;
        end else begin
            free_mask <= free_mask_next;
            slot_available <= |free_mask_next;
            slot_next <= lowest;
        end
    end

    // read arbitration, one data RE every second cycle over the 48-bit link
    reg  [1:0] pointer;
    reg        link_busy;
    reg  [1:0] grant_lane;
    reg        grant_found;
    reg  [1:0] candidate;
    integer step;

    always @(*) begin
        grant_found = 1'b0;
        grant_lane = 2'd0;
        for (step = LANES - 1; step >= 0; step = step - 1) begin
            candidate = (pointer + step[1:0] >= LANES) ? pointer + step[1:0] - LANES : pointer + step[1:0];
            if (rd_valid[candidate]) begin
                grant_found = 1'b1;
                grant_lane = candidate;
            end
        end
    end

    wire grant = grant_found & ~link_busy;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_ready
            assign rd_ready[lane] = grant & (grant_lane == lane);
        end
    endgenerate

    wire [3:0] grant_slot = rd_slot[4*grant_lane +: 4];
    wire [3:0] grant_beat = rd_beat[4*grant_lane +: 4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 2'd0;
            link_busy <= 1'b0;
        end else begin
            link_busy <= grant;
            if (grant)
                pointer <= (grant_lane == LANES - 1) ? 2'd0 : grant_lane + 2'd1;
        end
    end

    // macros, one per antenna
    wire [127:0] read_word;
    wire [7:0]   write_address = {wr_slot, wr_beat};
    wire [7:0]   read_address = {grant_slot, grant_beat};

    genvar antenna;
    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_macro
            irc_sram_2p u_sram (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .wr_en(wr_en),
                .wr_addr(write_address),
                .wr_data({8'd0, wr_data[24*antenna +: 24]}),
                .rd_en(grant),
                .rd_addr(read_address),
                .rd_data(read_word[32*antenna +: 32]),
                .bist_en(bist_sel[antenna]),
                .bist_addr(bist_addr),
                .bist_we(bist_we),
                .bist_re(bist_re),
                .bist_pattern(bist_pattern),
                .bist_compare(bist_compare),
                .bist_check(bist_check),
                .bist_fail(bist_fail[antenna])
            );
        end
    endgenerate

    // return path: read data registered at the pins, then two beats of 48 bits
    reg [1:0] lane_stage1;
    reg [1:0] lane_stage2;
    reg       read_stage1;
    reg       read_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            lane_stage1 <= 2'd0;
            lane_stage2 <= 2'd0;
            ret_valid <= 1'b0;
            ret_lane <= 2'd0;
            ret_half <= 1'b0;
        end else begin
            read_stage1 <= grant;
            read_stage2 <= read_stage1;
            lane_stage1 <= grant_lane;
            lane_stage2 <= lane_stage1;
            ret_valid <= read_stage2 | (ret_valid & ~ret_half);
            ret_half <= ret_valid & ~ret_half;
            if (read_stage2)
                ret_lane <= lane_stage2;
        end
    end

    wire send_first = read_stage2;
    wire send_second = ret_valid & ~ret_half;
    wire link_clk;

    irc_clock_gate u_link_gate (
        .clk(clk),
        .enable(send_first | send_second),
        .test_enable(scan_en),
        .gated_clk(link_clk)
    );

    always @(posedge link_clk) begin
        if (send_first)
            ret_data <= {read_word[55:32], read_word[23:0]};
        else
            ret_data <= {read_word[119:96], read_word[87:64]};
    end

endmodule
