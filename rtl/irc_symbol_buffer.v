module irc_symbol_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         sb_valid,
    output wire         sb_ready,
    input  wire [4:0]   sb_seq,
    input  wire [2:0]   sb_re,
    input  wire [31:0]  sb_word0,
    input  wire [31:0]  sb_word1,

    input  wire         tag_write,
    input  wire [4:0]   tag_seq,
    input  wire [11:0]  tag_value,

    output reg          sym_valid,
    input  wire         sym_ready,
    output reg  [63:0]  sym_data,
    output reg  [11:0]  sym_tag,
    output reg          tile_out,

    input  wire [1:0]           bist_sel,
    input  wire [7:0]           bist_addr,
    input  wire                 bist_we,
    input  wire                 bist_re,
    input  wire [1:0]           bist_pattern,
    input  wire [1:0]           bist_compare,
    input  wire                 bist_check,
    output wire [1:0]           bist_fail
);

    // the input keeps at most 32 tiles in flight, so a tile's ring slot is always free
    assign sb_ready = 1'b1;

    // written beats of each ring slot, clocked by groups of eight slots
    wire [127:0] written;
    reg  [4:0]   head;
    reg  [2:0]   read_re;
    wire         head_done;
    wire         pop;

    wire write = sb_valid;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_written
            reg  [31:0] beats;
            wire        beats_clk;
            integer     slot;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable((write & (sb_seq[4:3] == group)) | (head_done & (head[4:3] == group)) | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(beats_clk)
            );

            always @(posedge beats_clk or negedge rst_n) begin
                if (!rst_n) begin
                    beats <= 32'd0;
                end else begin
                    for (slot = 0; slot < 8; slot = slot + 1) begin
                        if (head_done && head == 8*group + slot)
                            beats[4*slot +: 4] <= 4'd0;
                        else if (write && sb_seq == 8*group + slot)
                            beats[4*slot +: 4] <= beats[4*slot +: 4] + 4'd1;
                    end
                end
            end

            assign written[32*group +: 32] = beats;
        end
    endgenerate

    // tag store
    genvar entry;
    wire [11:0] tag_of_head;
    wire [12*32-1:0] tags;

    // the entry gates take their clock from one gate that opens on a tag write
    wire tags_clk;

    irc_clock_gate u_tags_gate (
        .clk(clk),
        .enable(tag_write),
        .test_enable(scan_en),
        .gated_clk(tags_clk)
    );

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_tag
            reg [11:0] value;
            wire tag_clk;

            irc_clock_gate u_gate (
                .clk(tags_clk),
                .enable(tag_write & (tag_seq == entry)),
                .test_enable(scan_en),
                .gated_clk(tag_clk)
            );

            always @(posedge tag_clk) begin
                value <= tag_value;
            end

            assign tags[12*entry +: 12] = value;
        end
    endgenerate

    assign tag_of_head = tags[12*head +: 12];

    // output reads: at most four reads in flight or queued ahead of the output register
    reg  [2:0] queued;
    reg        read_stage1;
    reg        read_stage2;
    reg        last_stage1;
    reg        last_stage2;
    reg        reading_done;
    wire [2:0] pending_reads = queued + {2'd0, read_stage1} + {2'd0, read_stage2};
    wire       issue = (written[4*head +: 4] == 4'd8) & ~reading_done & (pending_reads < 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 5'd0;
            read_re <= 3'd0;
            reading_done <= 1'b0;
        end else if (head_done) begin
            head <= head + 5'd1;
            read_re <= 3'd0;
            reading_done <= 1'b0;
        end else if (issue) begin
            read_re <= read_re + 3'd1;
            if (read_re == 3'd7)
                reading_done <= 1'b1;
        end
    end

    wire [63:0] read_word;
    wire [7:0]  write_address = {sb_seq, sb_re};
    wire [7:0]  read_address = {head, read_re};

    irc_sram_2p u_sbuf0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .wr_en(write),
        .wr_addr(write_address),
        .wr_data(sb_word0),
        .rd_en(issue),
        .rd_addr(read_address),
        .rd_data(read_word[31:0]),
        .bist_en(bist_sel[0]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[0])
    );

    irc_sram_2p u_sbuf1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .wr_en(write),
        .wr_addr(write_address),
        .wr_data(sb_word1),
        .rd_en(issue),
        .rd_addr(read_address),
        .rd_data(read_word[63:32]),
        .bist_en(bist_sel[1]),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_check(bist_check),
        .bist_fail(bist_fail[1])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            last_stage1 <= 1'b0;
            last_stage2 <= 1'b0;
        end else begin
            read_stage1 <= issue;
            read_stage2 <= read_stage1;
            last_stage1 <= issue & (read_re == 3'd7);
            last_stage2 <= last_stage1;
        end
    end

    // queue of four beats ahead of the output register, one clock gate an entry
    wire [4*77-1:0] queue;
    reg  [1:0]      queue_head;
    reg  [1:0]      queue_tail;
    wire            push = read_stage2;
    wire [76:0]     push_value = {last_stage2, tag_of_head, read_word};
    wire [76:0]     queue_front = queue[77*queue_head +: 77];
    wire            queue_last = queue_front[76];
    wire            load_output = (queued != 3'd0) & (~sym_valid | sym_ready);

    reg        tile_done_pending;

    assign pop = load_output;
    assign head_done = tile_done_pending;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            reg  [76:0] value;
            wire        value_clk;

            irc_clock_gate u_gate (
                .clk(clk),
                .enable(push & (queue_tail == entry)),
                .test_enable(scan_en),
                .gated_clk(value_clk)
            );

            always @(posedge value_clk) begin
                value <= push_value;
            end

            assign queue[77*entry +: 77] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queued <= 3'd0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
            queued <= queued + {2'd0, push} - {2'd0, pop};
        end
    end

    // output register and tile completion
    reg  output_last;
    wire output_clk;

    irc_clock_gate u_output_gate (
        .clk(clk),
        .enable(load_output | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_data <= 64'd0;
            sym_tag <= 12'd0;
            output_last <= 1'b0;
        end else begin
            sym_data <= queue_front[63:0];
            sym_tag <= queue_front[75:64];
            output_last <= queue_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            tile_out <= 1'b0;
            tile_done_pending <= 1'b0;
        end else begin
            if (load_output)
                sym_valid <= 1'b1;
            else if (sym_ready)
                sym_valid <= 1'b0;
            tile_out <= sym_valid & sym_ready & output_last;
            tile_done_pending <= read_stage2 & last_stage2;
        end
    end

endmodule
