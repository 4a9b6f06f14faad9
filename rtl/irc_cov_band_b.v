module irc_cov_band_b (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         link_valid,
    input  wire [48:0]  link_data,
    output reg          link_release,

    input  wire         bist_clear,

    output reg  [3:0]   ram_en,
    output reg  [3:0]   ram_we,
    output reg  [31:0]  ram_addr,
    output wire [255:0] ram_wdata,
    input  wire [255:0] ram_rdata,

    output reg          cs_valid,
    input  wire         cs_ready,
    output wire [45:0]  cs_desc,
    output wire [255:0] cs_cov,
    output wire [111:0] cs_h0,
    output wire [111:0] cs_h1,
    output reg          cs_saturated,
    output reg          cs_fresh
);

    `include "irc_defs.vh"

    localparam [3:0] LAST_BEAT = 4'd10;
    localparam [15:0] NO_HISTORY = 16'h8000;

    // link register at the band B end
    reg         beat_valid;
    reg  [48:0] beat_data;
    reg  [3:0]  beat;
    wire        beat_clk;

    irc_clock_gate u_link_gate (
        .clk(clk),
        .enable(link_valid),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk)
        beat_data <= link_data;

    // beat 0 carries the descriptor, the history clear flag and the saturated flag
    wire [7:0] first_index = beat_data[DESC_INDEX_LSB +: DESC_INDEX_WIDTH];
    wire       first_sector1 = beat_data[DESC_SECTOR_BIT];
    wire       first_clear = beat_data[DESC_WIDTH];
    wire       first_saturated = beat_data[DESC_WIDTH + 1];
    wire       first = beat_valid & (beat == 4'd0);
    wire       last = beat_valid & (beat == LAST_BEAT);
    wire       history_valid;

    reg        tile_sector1;
    reg        tile_smooth;

    wire [527:48] record;
    reg  [45:0]   desc;
    wire [7:0]    index = desc[DESC_INDEX_LSB +: DESC_INDEX_WIDTH];
    wire [2:0]    shift = desc[DESC_K_LSB +: DESC_K_WIDTH];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat <= 4'd0;
            tile_sector1 <= 1'b0;
            tile_smooth <= 1'b0;
            cs_valid <= 1'b0;
            link_release <= 1'b0;
            ram_en <= 4'b0000;
            ram_we <= 4'b0000;
        end else begin
            beat_valid <= link_valid;
            if (beat_valid)
                beat <= last ? 4'd0 : beat + 4'd1;
            if (first) begin
                tile_sector1 <= first_sector1;
                tile_smooth <= first_sector1 & history_valid & ~first_clear;
            end

            // the record stays at cs until taken; its release lets band A send the next tile
            if (last)
                cs_valid <= 1'b1;
            else if (cs_ready)
                cs_valid <= 1'b0;
            link_release <= cs_valid & cs_ready;

            // read the sector's banks after the first beat, write them back after the last
            ram_en <= {4{(first & first_sector1) | (last & tile_sector1)}};
            ram_we <= {4{last & tile_sector1}};
        end
    end

    wire address_clk;

    irc_clock_gate u_address_gate (
        .clk(clk),
        .enable(first),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk)
        ram_addr <= {4{first_index}};

    irc_cov_valid u_valid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(bist_clear | (first & first_clear)),
        .set(last & tile_sector1),
        .set_index(index),
        .read_index(first_index),
        .read_value(history_valid)
    );

    // smoothing lanes, one for each 16-bit position of a beat
    reg  [15:0] old_value [0:2];
    wire [47:0] lane_result;

    always @(*) begin
        case (beat)
            4'd6: begin
                old_value[0] = ram_rdata[16*1 +: 16];
                old_value[1] = ram_rdata[16*2 +: 16];
                old_value[2] = ram_rdata[16*3 +: 16];
            end
            4'd7: begin
                old_value[0] = ram_rdata[16*4 +: 16];
                old_value[1] = ram_rdata[16*5 +: 16];
                old_value[2] = ram_rdata[16*6 +: 16];
            end
            4'd8: begin
                old_value[0] = ram_rdata[16*7 +: 16];
                old_value[1] = ram_rdata[16*8 +: 16];
                old_value[2] = ram_rdata[16*9 +: 16];
            end
            4'd9: begin
                old_value[0] = ram_rdata[16*10 +: 16];
                old_value[1] = ram_rdata[16*11 +: 16];
                old_value[2] = ram_rdata[16*12 +: 16];
            end
            4'd10: begin
                old_value[0] = ram_rdata[16*13 +: 16];
                old_value[1] = ram_rdata[16*14 +: 16];
                old_value[2] = ram_rdata[16*15 +: 16];
            end
            default: begin
                old_value[0] = ram_rdata[16*1 +: 16];
                old_value[1] = ram_rdata[16*2 +: 16];
                old_value[2] = ram_rdata[16*0 +: 16];
            end
        endcase
    end

    // a limited record is written back with R00 = -32768, as in band A
    wire history_kept = (ram_rdata[15:0] != NO_HISTORY);
    wire fresh = ~(tile_smooth & history_kept) | (shift == 3'd0);

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : smooth_lane
            irc_cov_smooth u_smooth (
                .old_value(old_value[lane]),
                .new_value(beat_data[16*lane +: 16]),
                .shift(shift),
                .enable(tile_smooth & history_kept),
                .result(lane_result[16*lane +: 16])
            );
        end
    endgenerate

    // the record, assembled beat by beat; a sector 1 tile is smoothed on its way in
    wire desc_clk;

    irc_clock_gate u_desc_gate (
        .clk(clk),
        .enable(first),
        .test_enable(scan_en),
        .gated_clk(desc_clk)
    );

    always @(posedge desc_clk) begin
        desc <= beat_data[0 +: DESC_WIDTH];
        cs_saturated <= first_saturated;
    end

    genvar part;
    generate
        for (part = 1; part < 11; part = part + 1) begin : record_beat
            localparam [3:0] BEAT = part;

            wire       record_clk;
            reg [47:0] value;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(beat_valid & (beat == BEAT)),
                .test_enable(scan_en),
                .gated_clk(record_clk)
            );

            always @(posedge record_clk) begin
                if (BEAT < 4'd5)
                    value <= beat_data[47:0];
                else if (BEAT == 4'd5)
                    value <= {lane_result[32 +: 16], beat_data[0 +: 32]};
                else
                    value <= lane_result;
            end

            // the history flag comes with the last beat, band A's for a sector 0 tile
            if (part == 10) begin : fresh_capture
                always @(posedge record_clk)
                    cs_fresh <= tile_sector1 ? fresh : beat_data[48];
            end

            assign record[48*part +: 48] = value;
        end
    endgenerate

    assign cs_desc = desc;
    assign cs_h0 = record[48 +: 112];
    assign cs_h1 = record[160 +: 112];
    assign cs_cov = record[272 +: 256];
    assign ram_wdata = {cs_cov[255:16], cs_saturated ? NO_HISTORY : cs_cov[15:0]};

endmodule
