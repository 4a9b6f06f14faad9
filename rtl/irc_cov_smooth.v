module irc_cov_smooth (
    input  wire [15:0] old_value,
    input  wire [15:0] new_value,
    input  wire [2:0]  shift,
    input  wire        enable,
    output wire [15:0] result
);

    wire signed [16:0] step = $signed({new_value[15], new_value}) - $signed({old_value[15], old_value});
    wire signed [16:0] scaled = step >>> shift;

    // the smoothed value lies between old and new, so the sum drops the top bit of scaled
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [16:0] smoothed = {old_value[15], old_value} + scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    assign result = enable ? smoothed[15:0] : new_value;

endmodule
