// verilator lint_off UNUSEDPARAM

// tile descriptor
localparam DESC_WIDTH = 46;
localparam DESC_SLOT_LSB = 0;
localparam DESC_SLOT_WIDTH = 4;
localparam DESC_INDEX_LSB = 4;
localparam DESC_INDEX_WIDTH = 8;
localparam DESC_SECTOR_BIT = 12;
localparam DESC_PASS_LSB = 13;
localparam DESC_PASS_WIDTH = 3;
localparam DESC_PAIRED_BIT = 16;
localparam DESC_CON0_LSB = 17;
localparam DESC_CON1_LSB = 19;
localparam DESC_CON_WIDTH = 2;
localparam DESC_FB_EN_BIT = 21;
localparam DESC_K_LSB = 22;
localparam DESC_K_WIDTH = 3;
localparam DESC_LOAD_LSB = 25;
localparam DESC_LOAD_WIDTH = 16;
localparam DESC_SEQ_LSB = 41;
localparam DESC_SEQ_WIDTH = 5;

// tiles and sectors
localparam TILE_BEATS = 12;
localparam TILE_DATA_RES = 8;
localparam TILES_PER_SECTOR = 210;
localparam TABLE_ENTRIES = 420;

// constellations
localparam CON_QPSK = 2'd0;
localparam CON_QAM16 = 2'd1;
localparam CON_QAM64 = 2'd2;

// register addresses
localparam REG_ID_ADDR = 16'h0000;
localparam REG_CTRL_ADDR = 16'h0004;
localparam REG_STATUS_ADDR = 16'h0008;
localparam REG_ERRORS_ADDR = 16'h000C;
localparam REG_BIST_CTRL_ADDR = 16'h0010;
localparam REG_BIST_STATUS_ADDR = 16'h0014;
localparam REG_LOAD_ADDR = 16'h0018;
localparam REG_FIRST_ADDR = 16'h001C;
localparam REG_TABLE_BASE = 16'h1000;
localparam REG_TABLE_SPAN = 16'h0800;

// register fields
localparam ID_VALUE = 32'h49524301;
localparam CTRL_ENABLE_BIT = 0;
localparam CTRL_FB_EN_BIT = 1;
localparam CTRL_K_LSB = 4;
localparam CTRL_HIST_CLEAR_BIT = 8;
localparam CTRL_ENABLE_RESET = 1'b0;
localparam CTRL_FB_EN_RESET = 1'b1;
localparam CTRL_K_RESET = 3'd2;
localparam STATUS_TILES_OUT_LSB = 0;
localparam STATUS_BUSY_BIT = 16;
localparam STATUS_BIST_ACTIVE_BIT = 17;
localparam STATUS_INPUT_BLOCKED_BIT = 18;
localparam ERRORS_TAG_DROPS_LSB = 0;
localparam ERRORS_INDEX_DROPS_LSB = 8;
localparam ERRORS_TIMEOUT_DROPS_LSB = 16;
localparam ERRORS_FIELD_WIDTH = 8;
localparam BIST_CTRL_START_BIT = 0;
localparam BIST_STATUS_DONE_BIT = 0;
localparam BIST_STATUS_PASS_BIT = 1;
localparam BIST_STATUS_FAIL_LSB = 2;
localparam LOAD_WIDTH = 16;
localparam LOAD_RESET = 16'd8;
localparam FIRST_PAIRED_LSB = 0;
localparam FIRST_UNPAIRED_LSB = 8;
localparam FIRST_FIELD_WIDTH = 6;

// table entry
localparam ENTRY_WIDTH = 5;
localparam ENTRY_PAIRED_BIT = 0;
localparam ENTRY_CON0_LSB = 1;
localparam ENTRY_CON1_LSB = 3;

// macro numbering, bist order and fail bits
localparam MACRO_COUNT = 14;
localparam MACRO_TBUF0 = 0;
localparam MACRO_COV0 = 4;
localparam MACRO_SBUF0 = 12;
localparam MACRO_TBUF_COUNT = 4;
localparam MACRO_COV_COUNT = 8;
localparam MACRO_SBUF_COUNT = 2;

// verilator lint_on UNUSEDPARAM
