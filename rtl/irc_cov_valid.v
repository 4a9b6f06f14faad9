module irc_cov_valid (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       clear,
    input  wire       set,
    input  wire [7:0] set_index,
    input  wire [7:0] read_index,
    output wire       read_value
);

    `include "irc_defs.vh"

    reg  [TILES_PER_SECTOR-1:0] valid;
    wire [255:0]                padded = {{(256 - TILES_PER_SECTOR){1'b0}}, valid};
    wire                        valid_clk;
    integer                     tile;

    irc_clock_gate u_gate (
        .clk(clk),
        .enable(clear | set | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(valid_clk)
    );

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {TILES_PER_SECTOR{1'b0}};
        end else begin
            for (tile = 0; tile < TILES_PER_SECTOR; tile = tile + 1)
                if (clear)
                    valid[tile] <= 1'b0;
                else if (set_index == tile[7:0])
                    valid[tile] <= 1'b1;
        end
    end

    assign read_value = padded[read_index];

endmodule
