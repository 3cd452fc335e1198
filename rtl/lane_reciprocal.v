// Solver reciprocal pipeline

module lane_reciprocal #(
    parameter VALUE_WIDTH = 16,
    parameter TAG_WIDTH = 1
) (
    input  wire [2:0]             stage_clk,
    input  wire [VALUE_WIDTH-1:0] value,
    input  wire [TAG_WIDTH-1:0]   tag_in,
    output reg  [15:0]            reciprocal,
    output reg  [3:0]             leading_zeros,
    output reg  [TAG_WIDTH-1:0]   tag_out
);

    localparam PAD = 16 - VALUE_WIDTH;

    // Normalize to mantissa 1.fraction
    // A value narrower than 16 bits is shifted by at least PAD places, so the
    // fraction's lowest PAD bits are always zero and are not stored.
    wire [15:0] padded;
    wire        zeros_8;
    wire [15:0] value_8;
    wire        zeros_4;
    wire [15:0] value_4;
    wire        zeros_2;
    wire [15:0] value_2;
    wire        zeros_1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] fraction;
    /* verilator lint_on UNUSEDSIGNAL */

    assign padded = {{PAD{1'b0}}, value};
    assign zeros_8 = (padded[15:8] == 8'd0);
    assign value_8 = zeros_8 ? {padded[7:0], 8'd0} : padded;
    assign zeros_4 = (value_8[15:12] == 4'd0);
    assign value_4 = zeros_4 ? {value_8[11:0], 4'd0} : value_8;
    assign zeros_2 = (value_4[15:14] == 2'd0);
    assign value_2 = zeros_2 ? {value_4[13:0], 2'd0} : value_4;
    assign zeros_1 = !value_2[15];
    assign fraction = zeros_1 ? {value_2[13:0], 1'b0} : value_2[14:0];

    // Look up seed
    // Bit 15 of every seed is 1 and is implied, like the leading one of the mantissa.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] seed;
    /* verilator lint_on UNUSEDSIGNAL */

    lane_seed_table u_seed_table (
        .index (fraction[14:9]),
        .seed  (seed)
    );

    reg [VALUE_WIDTH-2:0] normalize_fraction;
    reg [14:0]            normalize_seed;
    reg [3:0]             normalize_zeros;
    reg [TAG_WIDTH-1:0]   normalize_tag;

    // A zero value gives a meaningless result, which the solver never uses.
    always @(posedge stage_clk[0]) begin
        normalize_fraction <= fraction[14 -: VALUE_WIDTH-1];
        normalize_seed <= seed[14:0];
        normalize_zeros <= {zeros_8, zeros_4, zeros_2, zeros_1};
        normalize_tag <= tag_in;
    end

    // Form t17 = (m * S) >> 15
    // t17 always lies within 508 of 2^16 (the seed table generator checks this), so
    // the error 2^16 - t17 is taken from product bits 24:15 alone as a 10-bit signed value.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] seed_product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]  error;

    assign seed_product = {1'b1, normalize_fraction, {PAD{1'b0}}} * {1'b1, normalize_seed};
    assign error = 10'd0 - seed_product[24:15];

    reg [14:0]          product_seed;
    reg signed [9:0]    product_error;
    reg [3:0]           product_zeros;
    reg [TAG_WIDTH-1:0] product_tag;

    always @(posedge stage_clk[1]) begin
        product_seed <= normalize_seed;
        product_error <= error;
        product_zeros <= normalize_zeros;
        product_tag <= normalize_tag;
    end

    // Refine y1 = (S * (2^17 - t17)) >> 16 as S + floor(S * error / 2^16)
    // y1 stays below 2^16 for every mantissa (also checked by the generator).
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] correction;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]        refined;

    assign correction = $signed({2'b01, product_seed}) * product_error;
    assign refined = {1'b1, product_seed} + {{5{correction[26]}}, correction[26:16]};

    always @(posedge stage_clk[2]) begin
        reciprocal <= refined;
        leading_zeros <= product_zeros;
        tag_out <= product_tag;
    end

endmodule
