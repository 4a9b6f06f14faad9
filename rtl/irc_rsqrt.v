module irc_rsqrt (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               operand_valid,
    input  wire signed [57:0] operand,
    output reg         [15:0] root,
    output reg         [4:0]  exponent,
    output wire               nonpositive
);

    localparam signed [57:0] OPERAND_MAX = 58'sd281474976710655;

    // clamp to [1, 2^48 - 1] and count leading zero pairs
    wire operand_low = (operand <= 58'sd0);
    wire operand_high = (operand > OPERAND_MAX);

    assign nonpositive = operand_low;

    /* verilator lint_off UNUSEDSIGNAL */
    reg [5:0] leading;
    /* verilator lint_on UNUSEDSIGNAL */
    integer position;

    always @* begin
        leading = 6'd48;
        for (position = 0; position < 48; position = position + 1) begin
            if (operand[position]) begin
                leading = 6'd47 - position[5:0];
            end
        end
    end

    reg [47:0] clamped_next;
    reg [4:0] pairs_next;

    always @* begin
        if (operand_low) begin
            clamped_next = 48'd1;
            pairs_next = 5'd23;
        end else if (operand_high) begin
            clamped_next = {48{1'b1}};
            pairs_next = 5'd0;
        end else begin
            clamped_next = operand[47:0];
            pairs_next = leading[5:1];
        end
    end

    reg valid_clamp;
    reg valid_seed;
    reg valid_correction;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_clamp <= 1'b0;
            valid_seed <= 1'b0;
            valid_correction <= 1'b0;
        end else begin
            valid_clamp <= operand_valid;
            valid_seed <= valid_clamp;
            valid_correction <= valid_seed;
        end
    end

    wire clamp_clk;
    wire seed_clk;
    wire correction_clk;
    wire root_clk;

    irc_clock_gate u_clamp_gate (
        .clk(clk),
        .enable(operand_valid),
        .test_enable(scan_en),
        .gated_clk(clamp_clk)
    );

    irc_clock_gate u_seed_gate (
        .clk(clk),
        .enable(valid_clamp),
        .test_enable(scan_en),
        .gated_clk(seed_clk)
    );

    irc_clock_gate u_correction_gate (
        .clk(clk),
        .enable(valid_seed),
        .test_enable(scan_en),
        .gated_clk(correction_clk)
    );

    irc_clock_gate u_root_gate (
        .clk(clk),
        .enable(valid_correction),
        .test_enable(scan_en),
        .gated_clk(root_clk)
    );

    reg [47:0] clamped;
    reg [4:0] clamp_exponent;

    always @(posedge clamp_clk) begin
        clamped <= clamped_next;
        clamp_exponent <= pairs_next;
    end

    // normalize to 16 bits and look up the seed
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] normal = clamped << {clamp_exponent, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] index = normal[47:42];

    // seed root, its rounded square, and 2^30 + 2^15 - 1 - square * index * 1024
    reg [55:0] seed;

    always @* begin
        case (index)
            6'd16: seed = {15'd32268, 16'd63551, 25'd32555007};
            6'd17: seed = {15'd31332, 16'd59918, 25'd30722047};
            6'd18: seed = {15'd30474, 16'd56681, 25'd29030399};
            6'd19: seed = {15'd29682, 16'd53773, 25'd27567103};
            6'd20: seed = {15'd28949, 16'd51150, 25'd26222591};
            6'd21: seed = {15'd28268, 16'd48772, 25'd24981503};
            6'd22: seed = {15'd27632, 16'd46602, 25'd23924735};
            6'd23: seed = {15'd27038, 16'd44620, 25'd22884351};
            6'd24: seed = {15'd26481, 16'd42800, 25'd21921791};
            6'd25: seed = {15'd25956, 16'd41120, 25'd21102591};
            6'd26: seed = {15'd25462, 16'd39570, 25'd20262911};
            6'd27: seed = {15'd24994, 16'd38129, 25'd19583999};
            6'd28: seed = {15'd24552, 16'd36792, 25'd18874367};
            6'd29: seed = {15'd24132, 16'd35544, 25'd18259967};
            6'd30: seed = {15'd23733, 16'd34378, 25'd17682431};
            6'd31: seed = {15'd23354, 16'd33289, 25'd17048575};
            6'd32: seed = {15'd22992, 16'd32265, 25'd16515071};
            6'd33: seed = {15'd22646, 16'd31301, 25'd16051199};
            6'd34: seed = {15'd22315, 16'd30393, 25'd15611903};
            6'd35: seed = {15'd21999, 16'd29538, 25'd15132671};
            6'd36: seed = {15'd21695, 16'd28728, 25'd14745599};
            6'd37: seed = {15'd21404, 16'd27962, 25'd14350335};
            6'd38: seed = {15'd21124, 16'd27235, 25'd14006271};
            6'd39: seed = {15'd20855, 16'd26546, 25'd13633535};
            6'd40: seed = {15'd20596, 16'd25891, 25'd13279231};
            6'd41: seed = {15'd20346, 16'd25266, 25'd13006847};
            6'd42: seed = {15'd20106, 16'd24674, 25'd12595199};
            6'd43: seed = {15'd19873, 16'd24105, 25'd12383231};
            6'd44: seed = {15'd19649, 16'd23565, 25'd12029951};
            6'd45: seed = {15'd19431, 16'd23045, 25'd11860991};
            6'd46: seed = {15'd19221, 16'd22549, 25'd11626495};
            6'd47: seed = {15'd19018, 16'd22075, 25'd11348991};
            6'd48: seed = {15'd18821, 16'd21620, 25'd11108351};
            6'd49: seed = {15'd18630, 16'd21184, 25'd10846207};
            6'd50: seed = {15'd18444, 16'd20763, 25'd10708991};
            6'd51: seed = {15'd18264, 16'd20360, 25'd10493951};
            6'd52: seed = {15'd18090, 16'd19974, 25'd10199039};
            6'd53: seed = {15'd17920, 16'd19600, 25'd10043391};
            6'd54: seed = {15'd17755, 16'd19241, 25'd9824255};
            6'd55: seed = {15'd17594, 16'd18893, 25'd9720831};
            6'd56: seed = {15'd17438, 16'd18560, 25'd9469951};
            6'd57: seed = {15'd17285, 16'd18236, 25'd9375743};
            6'd58: seed = {15'd17137, 16'd17925, 25'd9172991};
            6'd59: seed = {15'd16992, 16'd17623, 25'd9063423};
            6'd60: seed = {15'd16851, 16'd17331, 25'd8957951};
            6'd61: seed = {15'd16714, 16'd17051, 25'd8700927};
            6'd62: seed = {15'd16579, 16'd16776, 25'd8699903};
            6'd63: seed = {15'd16448, 16'd16512, 25'd8552447};
            default: seed = 56'd0;
        endcase
    end

    reg [14:0] seed_root;
    reg [15:0] seed_square;
    reg [24:0] seed_offset;
    reg [9:0] fraction;
    reg [4:0] seed_exponent;

    always @(posedge seed_clk) begin
        seed_root <= seed[55:41];
        seed_square <= seed[40:25];
        seed_offset <= seed[24:0];
        fraction <= normal[41:32];
        seed_exponent <= clamp_exponent;
    end

    // correction 2^14 - rnd(square * normal, 16)
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [27:0] remainder = $signed({3'd0, seed_offset}) - $signed({1'b0, seed_square}) * $signed({1'b0, fraction});

    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [10:0] correction;
    reg [14:0] correction_root;
    reg [4:0] correction_exponent;

    always @(posedge correction_clk) begin
        correction <= remainder[26:16];
        correction_root <= seed_root;
        correction_exponent <= seed_exponent;
    end

    // one newton step, rnd(seed * (2^15 + correction), 15)
    wire [16:0] weight = 17'd32768 + {{6{correction[10]}}, correction};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] scaled = correction_root * weight + 32'd16384;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge root_clk) begin
        root <= scaled[30:15];
        exponent <= correction_exponent;
    end

endmodule
