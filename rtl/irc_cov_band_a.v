module irc_cov_band_a (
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

    input  wire         hist_clear,
    input  wire         bist_clear,

    output reg  [3:0]   ram_en,
    output reg  [3:0]   ram_we,
    output reg  [31:0]  ram_addr,
    output wire [255:0] ram_wdata,
    input  wire [255:0] ram_rdata,

    output reg          link_valid,
    output reg  [48:0]  link_data,
    input  wire         link_release
);

    `include "irc_defs.vh"

    // a tile crosses as 11 beats of the record {cov, h1, h0, saturated, clear, desc}, beat j at
    // [48j+47:48j]; covariance value f is at bit 272 + 16f, in beat (f + 17) / 3 at 16-bit
    // position (f + 17) % 3
    localparam [3:0] LAST_BEAT = 4'd10;
    localparam [15:0] NO_HISTORY = 16'h8000;

    reg        sending;
    reg  [3:0] beat;
    reg        credit;
    reg        release_seen;
    reg        clear_pending;
    reg        tile_sector0;
    reg        tile_smooth;
    reg        tile_saturated;

    wire [7:0] index = est_desc[DESC_INDEX_LSB +: DESC_INDEX_WIDTH];
    wire [2:0] shift = est_desc[DESC_K_LSB +: DESC_K_WIDTH];
    wire       sector0 = ~est_desc[DESC_SECTOR_BIT];
    wire       start = est_valid & ~sending & credit;
    wire       last = sending & (beat == LAST_BEAT);
    wire [3:0] current = sending ? beat : 4'd0;
    wire       history_valid;

    // the estimator's output registers serve as this band's copy of the tile, so the tile is
    // taken only when its last beat leaves
    assign est_ready = last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            beat <= 4'd0;
            credit <= 1'b1;
            release_seen <= 1'b0;
            clear_pending <= 1'b0;
            tile_sector0 <= 1'b0;
            tile_smooth <= 1'b0;
            tile_saturated <= 1'b0;
            link_valid <= 1'b0;
            ram_en <= 4'b0000;
            ram_we <= 4'b0000;
        end else begin
            release_seen <= link_release;
            link_valid <= start | sending;
            if (start) begin
                sending <= 1'b1;
                beat <= 4'd1;
                credit <= 1'b0;
                tile_sector0 <= sector0;
                tile_smooth <= sector0 & history_valid & ~clear_pending;
                tile_saturated <= est_saturated;
            end else if (last) begin
                sending <= 1'b0;
            end else if (sending) begin
                beat <= beat + 4'd1;
            end
            if (release_seen)
                credit <= 1'b1;

            // a history clear waits for the next tile boundary
            if (hist_clear)
                clear_pending <= 1'b1;
            else if (start)
                clear_pending <= 1'b0;

            // read the sector's banks as the tile starts, write them back after the last beat
            ram_en <= {4{(start & sector0) | (last & tile_sector0)}};
            ram_we <= {4{last & tile_sector0}};
        end
    end

    wire address_clk;

    irc_clock_gate u_address_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk)
        ram_addr <= {4{index}};

    irc_cov_valid u_valid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(bist_clear | (start & clear_pending)),
        .set(last & tile_sector0),
        .set_index(index),
        .read_index(index),
        .read_value(history_valid)
    );

    // smoothing lanes, one for each 16-bit position of a beat. The banks' read data stays in
    // the wrappers' registers up to the next read, and no other read comes before beat 10
    reg  [15:0] old_value [0:2];
    reg  [15:0] new_value [0:2];
    wire [47:0] lane_result;

    always @(*) begin
        case (current)
            4'd6: begin
                old_value[0] = ram_rdata[16*1 +: 16];
                new_value[0] = est_cov[16*1 +: 16];
                old_value[1] = ram_rdata[16*2 +: 16];
                new_value[1] = est_cov[16*2 +: 16];
                old_value[2] = ram_rdata[16*3 +: 16];
                new_value[2] = est_cov[16*3 +: 16];
            end
            4'd7: begin
                old_value[0] = ram_rdata[16*4 +: 16];
                new_value[0] = est_cov[16*4 +: 16];
                old_value[1] = ram_rdata[16*5 +: 16];
                new_value[1] = est_cov[16*5 +: 16];
                old_value[2] = ram_rdata[16*6 +: 16];
                new_value[2] = est_cov[16*6 +: 16];
            end
            4'd8: begin
                old_value[0] = ram_rdata[16*7 +: 16];
                new_value[0] = est_cov[16*7 +: 16];
                old_value[1] = ram_rdata[16*8 +: 16];
                new_value[1] = est_cov[16*8 +: 16];
                old_value[2] = ram_rdata[16*9 +: 16];
                new_value[2] = est_cov[16*9 +: 16];
            end
            4'd9: begin
                old_value[0] = ram_rdata[16*10 +: 16];
                new_value[0] = est_cov[16*10 +: 16];
                old_value[1] = ram_rdata[16*11 +: 16];
                new_value[1] = est_cov[16*11 +: 16];
                old_value[2] = ram_rdata[16*12 +: 16];
                new_value[2] = est_cov[16*12 +: 16];
            end
            4'd10: begin
                old_value[0] = ram_rdata[16*13 +: 16];
                new_value[0] = est_cov[16*13 +: 16];
                old_value[1] = ram_rdata[16*14 +: 16];
                new_value[1] = est_cov[16*14 +: 16];
                old_value[2] = ram_rdata[16*15 +: 16];
                new_value[2] = est_cov[16*15 +: 16];
            end
            default: begin
                old_value[0] = ram_rdata[16*1 +: 16];
                new_value[0] = est_cov[16*1 +: 16];
                old_value[1] = ram_rdata[16*2 +: 16];
                new_value[1] = est_cov[16*2 +: 16];
                old_value[2] = ram_rdata[16*0 +: 16];
                new_value[2] = est_cov[16*0 +: 16];
            end
        endcase
    end

    // a limited record is written back with R00 = -32768, which no record holds since its
    // diagonal is never negative, so the next tile of its index takes R_new alone
    wire history_kept = (ram_rdata[15:0] != NO_HISTORY);

    // a tile is without history when its smoothing is off or k is 0. The flag is final from beat 3,
    // once the banks' read data is in the wrappers' registers, and band B takes it with beat 10
    wire fresh = ~(tile_smooth & history_kept) | (shift == 3'd0);

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : smooth_lane
            irc_cov_smooth u_smooth (
                .old_value(old_value[lane]),
                .new_value(new_value[lane]),
                .shift(shift),
                .enable(tile_smooth & history_kept),
                .result(lane_result[16*lane +: 16])
            );
        end
    endgenerate

    // link register at the band A end; beats 0 to 4 and the low part of beat 5 are raw
    wire [271:0] head = {est_h1, est_h0, est_saturated, start & clear_pending, est_desc};
    reg  [47:0]  beat_data;
    wire         link_clk;

    always @(*) begin
        case (current)
            4'd0: beat_data = head[0 +: 48];
            4'd1: beat_data = head[48 +: 48];
            4'd2: beat_data = head[96 +: 48];
            4'd3: beat_data = head[144 +: 48];
            4'd4: beat_data = head[192 +: 48];
            4'd5: beat_data = {lane_result[32 +: 16], head[240 +: 32]};
            default: beat_data = lane_result;
        endcase
    end

    irc_clock_gate u_link_gate (
        .clk(clk),
        .enable(start | sending),
        .test_enable(scan_en),
        .gated_clk(link_clk)
    );

    always @(posedge link_clk)
        link_data <= {fresh, beat_data};

    // smoothed covariance of a sector 0 tile, kept for the write-back
    wire [255:0] smoothed;
    wire [5:0]   smoothed_clk;

    genvar part;
    generate
        for (part = 0; part < 6; part = part + 1) begin : smoothed_beat
            irc_clock_gate u_gate (
                .clk(clk),
                .enable(sending & tile_sector0 & (beat == part + 5)),
                .test_enable(scan_en),
                .gated_clk(smoothed_clk[part])
            );
        end

        for (part = 0; part < 16; part = part + 1) begin : smoothed_value
            localparam integer BEAT = (part + 17) / 3;
            localparam integer POSITION = (part + 17) % 3;

            reg [15:0] value;

            always @(posedge smoothed_clk[BEAT - 5])
                value <= lane_result[16*POSITION +: 16];

            assign smoothed[16*part +: 16] = value;
        end
    endgenerate

    assign ram_wdata = {smoothed[255:16], tile_saturated ? NO_HISTORY : smoothed[15:0]};

endmodule
