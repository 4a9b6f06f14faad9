module irc_regs (
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    input  wire        clk_core,
    // also sampled as data by the clk_cfg synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        scan_en,
    output wire        ctrl_enable,
    output wire        ctrl_fb_en,
    output wire [2:0]  ctrl_k,
    output wire [15:0] load,
    output wire [5:0]  drop_paired,
    output wire [5:0]  drop_unpaired,
    output wire        hist_clear_pulse,
    output wire        bist_start_pulse,
    input  wire        lookup_request,
    input  wire        lookup_sector,
    input  wire [7:0]  lookup_index,
    output wire [4:0]  lookup_entry,
    output wire        lookup_held,
    input  wire        tile_out,
    input  wire        tag_drop,
    input  wire        index_drop,
    input  wire        timeout_drop,
    input  wire        busy,
    input  wire        input_blocked,
    input  wire        bist_active,
    input  wire        bist_done,
    input  wire        bist_pass,
    input  wire [13:0] bist_fail,
    input  wire        bist_history_clear
);

`include "irc_defs.vh"

    // clk_cfg side
    reg         req_level;
    reg         cfg_ack_q;
    reg  [31:0] cfg_rdata_q;
    reg         hold_we;
    reg  [15:0] hold_addr;
    reg  [23:0] hold_wdata;
    wire        core_alive_cfg;
    wire        ack_sync;
    wire        ack_seen;
    wire        request_start;
    wire        ack_event;
    wire        hold_clk;
    wire [7:0]  cfg_wdata_unused;
    wire        cfg_rdata_clk;

    // clk_core side
    wire        req_sync;
    reg         ack_level;
    reg         access_active;
    wire        access_done;
    reg         access_we;
    reg  [15:0] access_addr;
    reg  [23:0] access_wdata;
    reg  [31:0] rdata_hold;
    wire        capture;
    wire        capture_clk;
    wire        rdata_clk;
    wire        write_strobe;
    reg  [31:0] read_value;

    // registers
    reg         enable_q;
    reg         fb_en_q;
    reg  [2:0]  k_q;
    reg  [15:0] load_q;
    reg  [5:0]  drop_paired_q;
    reg  [5:0]  drop_unpaired_q;
    reg         hist_clear_q;
    reg         bist_start_q;
    reg  [15:0] tiles_out_q;
    reg  [7:0]  tag_drops_q;
    reg  [7:0]  index_drops_q;
    reg  [7:0]  timeout_drops_q;
    reg         tile_out_event;
    reg         tag_drop_event;
    reg         index_drop_event;
    reg         timeout_drop_event;
    reg  [4:0]  lookup_entry_q;
    wire        load_clk;
    wire        first_clk;
    wire        tiles_out_clk;
    wire        tag_drops_clk;
    wire        index_drops_clk;
    wire        timeout_drops_clk;

    // address decode
    wire        hit_ctrl;
    wire        hit_errors;
    wire        hit_bist_ctrl;
    wire        hit_load;
    wire        hit_first;
    wire        hit_table;
    wire        clear_tag_drops;
    wire        clear_index_drops;
    wire        clear_timeout_drops;
    wire        table_write;
    wire [4:0]  entry_value [0:511];
    wire        table_read;
    wire [8:0]  table_address;
    wire [4:0]  table_value;

    // core reset seen from clk_cfg
    // the core counts as in reset until two clk_cfg edges after its release, also after rst_cfg_n
    irc_sync u_core_reset_sync (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .d(rst_core_n),
        .q(core_alive_cfg)
    );

    irc_sync u_ack_sync (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .d(ack_level),
        .q(ack_sync)
    );

    // masking the synchronized acknowledge during a core reset acts as its synchronous clear
    assign ack_seen = ack_sync & core_alive_cfg;

    // never start in the acknowledge cycle, whose fields are still the finished transfer's
    assign request_start = cfg_req & ~req_level & ~ack_seen & ~cfg_ack_q & core_alive_cfg;
    assign ack_event = req_level & ack_seen;

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            req_level <= 1'b0;
            cfg_ack_q <= 1'b0;
        end else begin
            cfg_ack_q <= ack_event;
            if (request_start) begin
                req_level <= 1'b1;
            end else if (ack_event) begin
                req_level <= 1'b0;
            end
        end
    end

    // request fields
    irc_clock_gate u_hold_gate (
        .clk(clk_cfg),
        .enable(request_start),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    // no register field lies above bit 23
    assign cfg_wdata_unused = cfg_wdata[31:24];

    // no reset, so a clk_cfg reset leaves a seen request intact
    always @(posedge hold_clk) begin
        hold_we <= cfg_we;
        hold_addr <= cfg_addr;
        hold_wdata <= cfg_wdata[23:0];
    end

    irc_clock_gate u_cfg_rdata_gate (
        .clk(clk_cfg),
        .enable(ack_event | ~rst_cfg_n),
        .test_enable(scan_en),
        .gated_clk(cfg_rdata_clk)
    );

    always @(posedge cfg_rdata_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            cfg_rdata_q <= 32'd0;
        end else begin
            cfg_rdata_q <= rdata_hold;
        end
    end

    assign cfg_ack = cfg_ack_q;
    assign cfg_rdata = cfg_rdata_q;

    // request into clk_core
    irc_sync u_req_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(req_level),
        .q(req_sync)
    );

    // every access takes exactly the cycle after its capture
    assign capture = req_sync & ~ack_level & ~access_active;
    assign access_done = access_active;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ack_level <= 1'b0;
            access_active <= 1'b0;
        end else begin
            access_active <= capture;
            if (access_done) begin
                ack_level <= 1'b1;
            end else if (!req_sync) begin
                ack_level <= 1'b0;
            end
        end
    end

    irc_clock_gate u_capture_gate (
        .clk(clk_core),
        .enable(capture),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        access_we <= hold_we;
        access_addr <= hold_addr;
        access_wdata <= hold_wdata;
    end

    // decode
    assign hit_ctrl = access_addr == REG_CTRL_ADDR;
    assign hit_errors = access_addr == REG_ERRORS_ADDR;
    assign hit_bist_ctrl = access_addr == REG_BIST_CTRL_ADDR;
    assign hit_load = access_addr == REG_LOAD_ADDR;
    assign hit_first = access_addr == REG_FIRST_ADDR;
    assign hit_table = (access_addr[15:11] == REG_TABLE_BASE[15:11]) && (access_addr[1:0] == 2'b00);
    assign write_strobe = access_done & access_we;
    assign table_write = write_strobe & hit_table;
    assign clear_tag_drops = write_strobe & hit_errors & (|access_wdata[ERRORS_TAG_DROPS_LSB +: ERRORS_FIELD_WIDTH]);
    assign clear_index_drops = write_strobe & hit_errors & (|access_wdata[ERRORS_INDEX_DROPS_LSB +: ERRORS_FIELD_WIDTH]);
    assign clear_timeout_drops = write_strobe & hit_errors & (|access_wdata[ERRORS_TIMEOUT_DROPS_LSB +: ERRORS_FIELD_WIDTH]);

    // read data
    always @(*) begin
        read_value = 32'd0;
        case (access_addr)
            REG_ID_ADDR: begin
                read_value = ID_VALUE;
            end
            REG_CTRL_ADDR: begin
                read_value[CTRL_ENABLE_BIT] = enable_q;
                read_value[CTRL_FB_EN_BIT] = fb_en_q;
                read_value[CTRL_K_LSB +: 3] = k_q;
            end
            REG_STATUS_ADDR: begin
                read_value[STATUS_TILES_OUT_LSB +: 16] = tiles_out_q;
                read_value[STATUS_BUSY_BIT] = busy;
                read_value[STATUS_BIST_ACTIVE_BIT] = bist_active;
                read_value[STATUS_INPUT_BLOCKED_BIT] = input_blocked;
            end
            REG_ERRORS_ADDR: begin
                read_value[ERRORS_TAG_DROPS_LSB +: ERRORS_FIELD_WIDTH] = tag_drops_q;
                read_value[ERRORS_INDEX_DROPS_LSB +: ERRORS_FIELD_WIDTH] = index_drops_q;
                read_value[ERRORS_TIMEOUT_DROPS_LSB +: ERRORS_FIELD_WIDTH] = timeout_drops_q;
            end
            REG_BIST_STATUS_ADDR: begin
                read_value[BIST_STATUS_DONE_BIT] = bist_done;
                read_value[BIST_STATUS_PASS_BIT] = bist_pass;
                read_value[BIST_STATUS_FAIL_LSB +: MACRO_COUNT] = bist_fail;
            end
            REG_LOAD_ADDR: begin
                read_value[LOAD_WIDTH-1:0] = load_q;
            end
            REG_FIRST_ADDR: begin
                read_value[FIRST_PAIRED_LSB +: FIRST_FIELD_WIDTH] = drop_paired_q;
                read_value[FIRST_UNPAIRED_LSB +: FIRST_FIELD_WIDTH] = drop_unpaired_q;
            end
            default: begin
                if (hit_table) begin
                    read_value[ENTRY_WIDTH-1:0] = table_value;
                end
            end
        endcase
    end

    irc_clock_gate u_rdata_gate (
        .clk(clk_core),
        .enable(access_done),
        .test_enable(scan_en),
        .gated_clk(rdata_clk)
    );

    // no reset, so an acknowledge in flight at a core reset keeps its data
    always @(posedge rdata_clk) begin
        rdata_hold <= access_we ? 32'd0 : read_value;
    end

    // control
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            enable_q <= CTRL_ENABLE_RESET;
            fb_en_q <= CTRL_FB_EN_RESET;
            k_q <= CTRL_K_RESET;
            hist_clear_q <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            if (write_strobe && hit_ctrl) begin
                enable_q <= access_wdata[CTRL_ENABLE_BIT];
                fb_en_q <= access_wdata[CTRL_FB_EN_BIT];
                k_q <= access_wdata[CTRL_K_LSB +: 3];
            end
            hist_clear_q <= (write_strobe & hit_ctrl & access_wdata[CTRL_HIST_CLEAR_BIT]) | bist_history_clear;
            bist_start_q <= write_strobe & hit_bist_ctrl & access_wdata[BIST_CTRL_START_BIT];
        end
    end

    irc_clock_gate u_load_gate (
        .clk(clk_core),
        .enable((write_strobe & hit_load) | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(load_clk)
    );

    always @(posedge load_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            load_q <= LOAD_RESET;
        end else begin
            load_q <= access_wdata[LOAD_WIDTH-1:0];
        end
    end

    irc_clock_gate u_first_gate (
        .clk(clk_core),
        .enable((write_strobe & hit_first) | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    always @(posedge first_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            drop_paired_q <= 6'd0;
            drop_unpaired_q <= 6'd0;
        end else begin
            drop_paired_q <= access_wdata[FIRST_PAIRED_LSB +: FIRST_FIELD_WIDTH];
            drop_unpaired_q <= access_wdata[FIRST_UNPAIRED_LSB +: FIRST_FIELD_WIDTH];
        end
    end

    assign ctrl_enable = enable_q;
    assign ctrl_fb_en = fb_en_q;
    assign ctrl_k = k_q;
    assign load = load_q;
    assign drop_paired = drop_paired_q;
    assign drop_unpaired = drop_unpaired_q;
    assign hist_clear_pulse = hist_clear_q;
    assign bist_start_pulse = bist_start_q;

    // events
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tile_out_event <= 1'b0;
            tag_drop_event <= 1'b0;
            index_drop_event <= 1'b0;
            timeout_drop_event <= 1'b0;
        end else begin
            tile_out_event <= tile_out;
            tag_drop_event <= tag_drop;
            index_drop_event <= index_drop;
            timeout_drop_event <= timeout_drop;
        end
    end

    irc_clock_gate u_tiles_out_gate (
        .clk(clk_core),
        .enable(tile_out_event | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(tiles_out_clk)
    );

    always @(posedge tiles_out_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tiles_out_q <= 16'd0;
        end else begin
            tiles_out_q <= tiles_out_q + 16'd1;
        end
    end

    // error counters
    // an event in the cycle of a clear is counted after the clear
    irc_clock_gate u_tag_drops_gate (
        .clk(clk_core),
        .enable(clear_tag_drops | tag_drop_event | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(tag_drops_clk)
    );

    always @(posedge tag_drops_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tag_drops_q <= 8'd0;
        end else if (clear_tag_drops) begin
            tag_drops_q <= {7'd0, tag_drop_event};
        end else if (tag_drops_q != 8'hFF) begin
            tag_drops_q <= tag_drops_q + 8'd1;
        end
    end

    irc_clock_gate u_index_drops_gate (
        .clk(clk_core),
        .enable(clear_index_drops | index_drop_event | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(index_drops_clk)
    );

    always @(posedge index_drops_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            index_drops_q <= 8'd0;
        end else if (clear_index_drops) begin
            index_drops_q <= {7'd0, index_drop_event};
        end else if (index_drops_q != 8'hFF) begin
            index_drops_q <= index_drops_q + 8'd1;
        end
    end

    irc_clock_gate u_timeout_drops_gate (
        .clk(clk_core),
        .enable(clear_timeout_drops | timeout_drop_event | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(timeout_drops_clk)
    );

    always @(posedge timeout_drops_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            timeout_drops_q <= 8'd0;
        end else if (clear_timeout_drops) begin
            timeout_drops_q <= {7'd0, timeout_drop_event};
        end else if (timeout_drops_q != 8'hFF) begin
            timeout_drops_q <= timeout_drops_q + 8'd1;
        end
    end

    // tile configuration table
    // the entry gates take their clock from one gate that opens on any table write and in reset
    wire table_clk;

    irc_clock_gate u_table_gate (
        .clk(clk_core),
        .enable(table_write | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(table_clk)
    );

    genvar sector_i;
    genvar tile_i;
    generate
        for (sector_i = 0; sector_i < 2; sector_i = sector_i + 1) begin : sector_block
            for (tile_i = 0; tile_i < 256; tile_i = tile_i + 1) begin : entry_block
                if (tile_i < TILES_PER_SECTOR) begin : stored
                    localparam [7:0] TILE = tile_i;
                    localparam SECTOR = sector_i;
                    reg  [ENTRY_WIDTH-1:0] value;
                    wire                   entry_clk;

                    irc_clock_gate u_gate (
                        .clk(table_clk),
                        .enable((table_write & (access_addr[10] == SECTOR[0]) & (access_addr[9:2] == TILE)) | ~rst_core_n),
                        .test_enable(scan_en),
                        .gated_clk(entry_clk)
                    );

                    always @(posedge entry_clk or negedge rst_core_n) begin
                        if (!rst_core_n) begin
                            value <= {ENTRY_WIDTH{1'b0}};
                        end else begin
                            value <= access_wdata[ENTRY_WIDTH-1:0];
                        end
                    end

                    assign entry_value[256*sector_i+tile_i] = value;
                end else begin : absent
                    assign entry_value[256*sector_i+tile_i] = {ENTRY_WIDTH{1'b0}};
                end
            end
        end
    endgenerate

    // one read port, the register port first; a lookup that meets a table read follows a cycle later
    assign table_read = access_active & hit_table & ~access_we;
    assign table_address = table_read ? access_addr[10:2] : {lookup_sector, lookup_index};
    assign table_value = entry_value[table_address];
    assign lookup_held = lookup_request & table_read;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lookup_entry_q <= {ENTRY_WIDTH{1'b0}};
        end else if (lookup_request & ~table_read) begin
            lookup_entry_q <= table_value;
        end
    end

    assign lookup_entry = lookup_entry_q;

endmodule
