module irc_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         smp_valid,
    output reg          smp_ready,
    input  wire [95:0]  smp_data,
    input  wire [11:0]  smp_tag,

    output wire         lookup_request,
    output wire         lookup_sector,
    output wire [7:0]   lookup_index,
    input  wire [4:0]   lookup_entry,
    input  wire         lookup_held,
    input  wire         ctrl_enable,
    input  wire         ctrl_fb_en,
    input  wire [2:0]   ctrl_k,
    input  wire [15:0]  load,

    output reg          wr_en,
    output reg  [3:0]   wr_slot,
    output reg  [3:0]   wr_beat,
    output reg  [95:0]  wr_data,
    input  wire         slot_available,
    input  wire [3:0]   slot_next,
    output wire         slot_take,
    output reg          drop_valid,
    output reg  [3:0]   drop_slot,

    output wire         pil_valid,
    input  wire         pil_ready,
    output wire [45:0]  pil_desc,
    output wire [383:0] pil_data,

    output reg          tag_write,
    output reg  [4:0]   tag_seq,
    output reg  [11:0]  tag_value,
    input  wire         tile_out,

    output reg          ev_tag_drop,
    output reg          ev_index_drop,
    output reg          ev_timeout_drop,
    output wire         busy,
    output wire         input_blocked,

    input  wire         bist_start,
    input  wire         bist_active,
    output wire         drained
);

    `include "irc_defs.vh"

    localparam TIMEOUT_CYCLES = 256;

    // port framing, decided at the accepting edge
    reg  [3:0]  open_count;
    reg  [11:0] open_tag;
    reg  [8:0]  idle_count;
    reg         bist_pending;

    wire accept = smp_valid & smp_ready;
    wire tag_change = (open_count != 4'd0) & (smp_tag != open_tag);
    wire beat_starts = accept & ((open_count == 4'd0) | tag_change);
    wire beat_ends = accept & ~tag_change & (open_count == 4'd11);
    wire timeout = bist_pending & (open_count != 4'd0) & ~accept & (idle_count == TIMEOUT_CYCLES - 1);

    reg [3:0] open_count_next;
    always @(*) begin
        if (accept) begin
            if (beat_ends)
                open_count_next = 4'd0;
            else if (beat_starts)
                open_count_next = 4'd1;
            else
                open_count_next = open_count + 4'd1;
        end else if (timeout) begin
            open_count_next = 4'd0;
        end else begin
            open_count_next = open_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            open_count <= 4'd0;
        else
            open_count <= open_count_next;
    end

    wire open_clk;

    irc_clock_gate u_open_gate (
        .clk(clk),
        .enable(beat_starts | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(open_clk)
    );

    always @(posedge open_clk or negedge rst_n) begin
        if (!rst_n)
            open_tag <= 12'd0;
        else
            open_tag <= smp_tag;
    end

    // the count only leaves 0 with a BIST request pending, so its gate stays shut otherwise
    wire idle_clk;

    irc_clock_gate u_idle_gate (
        .clk(clk),
        .enable(bist_pending | (idle_count != 9'd0) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(idle_clk)
    );

    always @(posedge idle_clk or negedge rst_n) begin
        if (!rst_n)
            idle_count <= 9'd0;
        else if (accept | ~bist_pending | (open_count == 4'd0))
            idle_count <= 9'd0;
        else
            idle_count <= idle_count + 9'd1;
    end

    // first stage behind the port
    reg         beat_valid;
    reg  [3:0]  beat_position;
    reg         beat_first;
    reg         beat_restart;
    reg         beat_last;
    reg         beat_timeout;
    reg  [11:0] beat_tag;
    reg  [95:0] beat_data;
    wire        beat_data_clk;

    irc_clock_gate u_beat_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(beat_data_clk)
    );

    always @(posedge beat_data_clk) begin
        beat_data <= smp_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_position <= 4'd0;
            beat_first <= 1'b0;
            beat_restart <= 1'b0;
            beat_last <= 1'b0;
            beat_timeout <= 1'b0;
        end else begin
            beat_valid <= accept;
            beat_position <= beat_starts ? 4'd0 : open_count;
            beat_first <= beat_starts;
            beat_restart <= beat_starts & tag_change;
            beat_last <= beat_ends;
            beat_timeout <= timeout;
        end
    end

    wire beat_tag_clk;

    irc_clock_gate u_beat_tag_gate (
        .clk(clk),
        .enable(accept | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(beat_tag_clk)
    );

    always @(posedge beat_tag_clk or negedge rst_n) begin
        if (!rst_n)
            beat_tag <= 12'd0;
        else
            beat_tag <= smp_tag;
    end

    // tile state behind the port
    reg        tile_bad;
    reg  [3:0] tile_slot;
    reg        tile_set;
    reg  [1:0] set_full;
    reg        hand_set;
    reg  [5:0] inflight;
    reg  [4:0] seq_next;

    wire index_bad = (beat_tag[7:0] >= 8'd210);
    wire first_fresh = beat_valid & beat_first & ~beat_restart;
    wire tile_good = beat_first ? ~index_bad : ~tile_bad;
    wire current_slot_valid = beat_first & ~beat_restart;
    wire [3:0] current_slot = current_slot_valid ? slot_next : tile_slot;
    wire complete = beat_valid & beat_last & tile_good;
    wire complete_bad = beat_valid & beat_last & ~tile_good;
    wire hand_over = pil_valid & pil_ready;

    assign slot_take = first_fresh;
    // a held lookup is repeated in the next cycle with the open tile's tag
    reg lookup_again;

    assign lookup_request = (beat_valid & beat_first) | lookup_again;
    assign lookup_sector = beat_tag[8];
    assign lookup_index = beat_tag[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_bad <= 1'b0;
            tile_slot <= 4'd0;
        end else if (beat_valid & beat_first) begin
            tile_bad <= index_bad;
            tile_slot <= current_slot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_slot <= 4'd0;
            wr_beat <= 4'd0;
        end else begin
            wr_en <= beat_valid & tile_good;
            wr_slot <= current_slot;
            wr_beat <= beat_position;
        end
    end

    wire write_data_clk;

    irc_clock_gate u_write_gate (
        .clk(clk),
        .enable(beat_valid),
        .test_enable(scan_en),
        .gated_clk(write_data_clk)
    );

    always @(posedge write_data_clk) begin
        wr_data <= beat_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_slot <= 4'd0;
        end else begin
            drop_valid <= complete_bad | beat_timeout;
            drop_slot <= beat_timeout ? tile_slot : current_slot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_tag_drop <= 1'b0;
            ev_index_drop <= 1'b0;
            ev_timeout_drop <= 1'b0;
        end else begin
            ev_tag_drop <= beat_valid & beat_restart;
            ev_index_drop <= beat_valid & beat_first & index_bad;
            ev_timeout_drop <= beat_timeout;
        end
    end

    // tile configuration, sampled at the first beat
    reg  [45:0] desc_set0;
    reg  [45:0] desc_set1;
    wire [45:0] desc_sample;

    assign desc_sample[DESC_SLOT_LSB +: DESC_SLOT_WIDTH] = current_slot;
    assign desc_sample[DESC_INDEX_LSB +: DESC_INDEX_WIDTH] = beat_tag[7:0];
    assign desc_sample[DESC_SECTOR_BIT] = beat_tag[8];
    assign desc_sample[DESC_PASS_LSB +: DESC_PASS_WIDTH] = beat_tag[11:9];
    assign desc_sample[DESC_PAIRED_BIT] = 1'b0;
    assign desc_sample[DESC_CON0_LSB +: DESC_CON_WIDTH] = 2'd0;
    assign desc_sample[DESC_CON1_LSB +: DESC_CON_WIDTH] = 2'd0;
    assign desc_sample[DESC_FB_EN_BIT] = ctrl_fb_en;
    assign desc_sample[DESC_K_LSB +: DESC_K_WIDTH] = ctrl_k;
    assign desc_sample[DESC_LOAD_LSB +: DESC_LOAD_WIDTH] = load;
    assign desc_sample[DESC_SEQ_LSB +: DESC_SEQ_WIDTH] = 5'd0;

    // a new tile fills the set that is not waiting for the estimator; a restart keeps its set
    wire fresh_set = set_full[hand_set] ? ~hand_set : hand_set;
    wire fill_set = (beat_first & ~beat_restart) ? fresh_set : tile_set;
    wire first_set0 = beat_valid & beat_first & ~fill_set;
    wire first_set1 = beat_valid & beat_first & fill_set;
    wire desc_clk0;
    wire desc_clk1;

    irc_clock_gate u_desc_gate0 (
        .clk(clk),
        .enable(first_set0 | entry_set0 | (complete & ~tile_set)),
        .test_enable(scan_en),
        .gated_clk(desc_clk0)
    );

    irc_clock_gate u_desc_gate1 (
        .clk(clk),
        .enable(first_set1 | entry_set1 | (complete & tile_set)),
        .test_enable(scan_en),
        .gated_clk(desc_clk1)
    );

    // the table answers one cycle after the lookup, so its entry joins the descriptor then
    reg entry_pending;
    reg entry_set;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_again <= 1'b0;
            entry_pending <= 1'b0;
            entry_set <= 1'b0;
        end else begin
            lookup_again <= lookup_held;
            entry_pending <= lookup_request & ~lookup_held;
            entry_set <= fill_set;
        end
    end

    wire entry_set0 = entry_pending & ~entry_set;
    wire entry_set1 = entry_pending & entry_set;

    always @(posedge desc_clk0) begin
        if (first_set0) begin
            desc_set0 <= desc_sample;
        end else if (entry_set0) begin
            desc_set0[DESC_PAIRED_BIT] <= lookup_entry[ENTRY_PAIRED_BIT];
            desc_set0[DESC_CON0_LSB +: DESC_CON_WIDTH] <= lookup_entry[ENTRY_CON0_LSB +: 2];
            desc_set0[DESC_CON1_LSB +: DESC_CON_WIDTH] <= lookup_entry[ENTRY_CON1_LSB +: 2];
        end else begin
            desc_set0[DESC_SEQ_LSB +: DESC_SEQ_WIDTH] <= seq_next;
        end
    end

    always @(posedge desc_clk1) begin
        if (first_set1) begin
            desc_set1 <= desc_sample;
        end else if (entry_set1) begin
            desc_set1[DESC_PAIRED_BIT] <= lookup_entry[ENTRY_PAIRED_BIT];
            desc_set1[DESC_CON0_LSB +: DESC_CON_WIDTH] <= lookup_entry[ENTRY_CON0_LSB +: 2];
            desc_set1[DESC_CON1_LSB +: DESC_CON_WIDTH] <= lookup_entry[ENTRY_CON1_LSB +: 2];
        end else begin
            desc_set1[DESC_SEQ_LSB +: DESC_SEQ_WIDTH] <= seq_next;
        end
    end

    // two pilot sets, one filling while the other waits for the estimator
    wire [1:0] pilot_slot = (beat_position == 4'd0) ? 2'd0 :
                            (beat_position == 4'd3) ? 2'd1 :
                            (beat_position == 4'd8) ? 2'd2 : 2'd3;
    wire is_pilot = (beat_position == 4'd0) | (beat_position == 4'd3) |
                    (beat_position == 4'd8) | (beat_position == 4'd11);
    wire [383:0] pilots_set0;
    wire [383:0] pilots_set1;

    genvar pilot;
    generate
        for (pilot = 0; pilot < 4; pilot = pilot + 1) begin : g_pilot
            wire clk0;
            wire clk1;
            wire take = beat_valid & is_pilot & (pilot_slot == pilot);
            reg [95:0] value0;
            reg [95:0] value1;

            irc_clock_gate u_gate0 (
                .clk(clk),
                .enable(take & ~fill_set),
                .test_enable(scan_en),
                .gated_clk(clk0)
            );

            irc_clock_gate u_gate1 (
                .clk(clk),
                .enable(take & fill_set),
                .test_enable(scan_en),
                .gated_clk(clk1)
            );

            always @(posedge clk0) begin
                value0 <= beat_data;
            end

            always @(posedge clk1) begin
                value1 <= beat_data;
            end

            assign pilots_set0[96*pilot +: 96] = value0;
            assign pilots_set1[96*pilot +: 96] = value1;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tile_set <= 1'b0;
        else if (beat_valid & beat_first)
            tile_set <= fill_set;
    end

    // hand-over in completion order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_full <= 2'b00;
            hand_set <= 1'b0;
        end else begin
            if (complete)
                set_full[tile_set] <= 1'b1;
            if (hand_over) begin
                set_full[hand_set] <= 1'b0;
                hand_set <= ~hand_set;
            end
        end
    end

    assign pil_valid = set_full[hand_set];
    assign pil_desc = hand_set ? desc_set1 : desc_set0;
    assign pil_data = hand_set ? pilots_set1 : pilots_set0;

    // sequence numbers, the symbol buffer's tag store and the tiles in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_write <= 1'b0;
        else
            tag_write <= complete;
    end

    wire tile_clk;

    irc_clock_gate u_tile_gate (
        .clk(clk),
        .enable(complete | tile_out | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(tile_clk)
    );

    always @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_next <= 5'd0;
            tag_seq <= 5'd0;
            tag_value <= 12'd0;
        end else if (complete) begin
            seq_next <= seq_next + 5'd1;
            tag_seq <= seq_next;
            tag_value <= beat_tag;
        end
    end

    always @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n)
            inflight <= 6'd0;
        else if (complete & ~tile_out)
            inflight <= inflight + 6'd1;
        else if (~complete & tile_out)
            inflight <= inflight - 6'd1;
    end

    // BIST request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_pending <= 1'b0;
        else if (bist_active)
            bist_pending <= 1'b0;
        else if (bist_start)
            bist_pending <= 1'b1;
    end

    // ready for the next cycle; the stage behind the port lags by one beat, so its pending
    // completion is counted here too
    wire [2:0] sets_busy = {1'b0, set_full[0]} + {1'b0, set_full[1]} +
                           {2'b00, beat_valid & beat_last} + {2'b00, accept & beat_ends};
    wire [6:0] inflight_ahead = {1'b0, inflight} + {6'd0, beat_valid & beat_last} +
                                {6'd0, accept & beat_ends};
    wire boundary = (open_count_next == 4'd0);
    wire hold = ~ctrl_enable | bist_pending | bist_active | ~slot_available |
                (sets_busy >= 3'd2) | (inflight_ahead >= 7'd32);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            smp_ready <= 1'b0;
        else
            smp_ready <= ~(boundary & hold);
    end

    assign busy = (inflight != 6'd0) | (open_count != 4'd0) | beat_valid | (set_full != 2'b00);
    assign input_blocked = ~smp_ready;
    assign drained = bist_pending & (open_count == 4'd0) & ~beat_valid & (set_full == 2'b00) &
                     (inflight == 6'd0) & ~drop_valid;

endmodule
