// Drive current solver

module lane_newton #(
    parameter NEWTON_ITERS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [11:0] in_target,
    input  wire [13:0] in_a,
    input  wire [13:0] in_b,
    output wire        out_valid,
    output reg  [9:0]  out_code
);

    localparam STAGES = 5 + 7 * NEWTON_ITERS + 1;
    localparam LAST_BASE = 5 + 7 * (NEWTON_ITERS - 1);

    genvar stage;
    genvar step;

    // Valid pipeline
    reg [STAGES-1:0] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {STAGES{1'b0}};
        end else begin
            valid <= {valid[STAGES-2:0], in_valid};
        end
    end

    assign out_valid = valid[STAGES-1];

    // Stage clock gates
    // Each stage opens on the valid bit of the pixel entering it, so the last
    // pixels of a line drain while the input is idle.
    wire [STAGES-1:0] stage_enable;
    wire [STAGES-1:0] stage_clk;

    assign stage_enable = {valid[STAGES-2:0], in_valid};

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_gate
            oac_clock_gate u_gate (
                .clk       (clk),
                .enable    (stage_enable[stage]),
                .scan_en   (scan_en),
                .gated_clk (stage_clk[stage])
            );
        end
    endgenerate

    // Input delay lines
    // Slot 0 is the input port and slot k + 1 the register of stage k. Target and A
    // run up to the last step's first stage, B one stage less.
    wire [26*(LAST_BASE+2)-1:0] carried_target_a;
    wire [14*(LAST_BASE+1)-1:0] carried_b;

    assign carried_target_a[25:0] = {in_target, in_a};
    assign carried_b[13:0] = in_b;

    generate
        for (stage = 0; stage <= LAST_BASE; stage = stage + 1) begin : g_carry_target_a
            reg [25:0] target_a;

            always @(posedge stage_clk[stage]) begin
                target_a <= carried_target_a[26*stage +: 26];
            end

            assign carried_target_a[26*(stage+1) +: 26] = target_a;
        end

        for (stage = 0; stage < LAST_BASE; stage = stage + 1) begin : g_carry_b
            reg [13:0] b;

            always @(posedge stage_clk[stage]) begin
                b <= carried_b[14*stage +: 14];
            end

            assign carried_b[14*(stage+1) +: 14] = b;
        end
    endgenerate

    // Initial estimate I = Lt / A, stages 0 to 4
    wire        start_saturated;
    wire [15:0] start_reciprocal;
    wire [3:0]  start_zeros;
    wire        start_tag;

    assign start_saturated = ({1'b0, in_target, 1'b0} >= in_a);

    lane_reciprocal #(
        .VALUE_WIDTH (14),
        .TAG_WIDTH   (1)
    ) u_start_reciprocal (
        .stage_clk     (stage_clk[2:0]),
        .value         (in_a),
        .tag_in        (start_saturated),
        .reciprocal    (start_reciprocal),
        .leading_zeros (start_zeros),
        .tag_out       (start_tag)
    );

    // Multiply target by reciprocal
    wire [11:0] scale_target;
    wire [27:0] scale_full;

    assign scale_target = carried_target_a[26*3+14 +: 12];
    assign scale_full = scale_target * start_reciprocal;

    reg [27:0] scale_product;
    reg [3:0]  scale_zeros;
    reg        scale_saturated;

    always @(posedge stage_clk[3]) begin
        scale_product <= scale_full;
        scale_zeros <= start_zeros;
        scale_saturated <= start_tag;
    end

    // Shift into I16 and test for overflow
    // The bits below each shift of a formula are dropped, here and in the steps,
    // so those wires carry lint waivers for unused bits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [43:0] scale_shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scale_shifted = {16'd0, scale_product} << scale_zeros;

    reg [15:0] estimate_current;
    reg        estimate_saturated;

    always @(posedge stage_clk[4]) begin
        estimate_current <= scale_shifted[29:14];
        estimate_saturated <= scale_saturated | (scale_shifted[43:30] != 14'd0);
    end

    // Newton steps, seven stages each
    wire [16*(NEWTON_ITERS+1)-1:0] step_current;
    wire [NEWTON_ITERS:0]          step_saturated;

    assign step_current[15:0] = estimate_current;
    assign step_saturated[0] = estimate_saturated;

    generate
        for (step = 0; step < NEWTON_ITERS; step = step + 1) begin : g_step
            localparam BASE = 5 + 7 * step;

            // Form BI and AI
            wire [13:0] products_a_in;
            wire [13:0] products_b_in;
            wire [15:0] products_current_in;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [29:0] bi_full;
            wire [29:0] ai_full;
            /* verilator lint_on UNUSEDSIGNAL */

            assign products_a_in = carried_target_a[26*BASE +: 14];
            assign products_b_in = carried_b[14*BASE +: 14];
            assign products_current_in = step_current[16*step +: 16];
            assign bi_full = products_b_in * products_current_in;
            assign ai_full = products_a_in * products_current_in;

            reg [15:0] products_bi;
            reg [16:0] products_ai;
            reg [15:0] products_current;
            reg        products_saturated;

            always @(posedge stage_clk[BASE]) begin
                products_bi <= bi_full[29:14];
                products_ai <= ai_full[29:13];
                products_current <= products_current_in;
                products_saturated <= step_saturated[step];
            end

            // Form BI2, D and Lt - AI
            wire [11:0]        terms_target_in;
            wire [13:0]        terms_a_in;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0]        bi2_full;
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [17:0] d;
            wire signed [17:0] partial;

            assign terms_target_in = carried_target_a[26*(BASE+1)+14 +: 12];
            assign terms_a_in = carried_target_a[26*(BASE+1) +: 14];
            assign bi2_full = products_bi * products_current;
            assign d = $signed({1'b0, terms_a_in, 3'b000}) - $signed({1'b0, products_bi, 1'b0});
            assign partial = $signed({2'b00, terms_target_in, 4'b0000}) - $signed({1'b0, products_ai});

            reg [15:0]        terms_bi2;
            reg signed [17:0] terms_partial;
            reg [15:0]        terms_half_d;
            reg [15:0]        terms_current;
            reg               terms_saturated;

            always @(posedge stage_clk[BASE+1]) begin
                terms_bi2 <= bi2_full[31:16];
                terms_partial <= partial;
                terms_half_d <= d[16:1];
                terms_current <= products_current;
                terms_saturated <= products_saturated | (d <= 18'sd1);
            end

            // Form P and the reciprocal of D / 2
            wire signed [17:0] p;
            wire [15:0]        reciprocal;
            wire [3:0]         reciprocal_zeros;
            wire [34:0]        reciprocal_tag;

            assign p = terms_partial + $signed({2'b00, terms_bi2});

            lane_reciprocal #(
                .VALUE_WIDTH (16),
                .TAG_WIDTH   (35)
            ) u_reciprocal (
                .stage_clk     (stage_clk[BASE+4:BASE+2]),
                .value         (terms_half_d),
                .tag_in        ({p, terms_current, terms_saturated}),
                .reciprocal    (reciprocal),
                .leading_zeros (reciprocal_zeros),
                .tag_out       (reciprocal_tag)
            );

            // Multiply P by the reciprocal
            wire signed [17:0] scaled_p_in;
            wire signed [33:0] scaled_full;

            assign scaled_p_in = reciprocal_tag[34:17];
            assign scaled_full = scaled_p_in * $signed({1'b0, reciprocal});

            reg signed [33:0] scaled_product;
            reg [3:0]         scaled_zeros;
            reg [15:0]        scaled_current;
            reg               scaled_saturated;

            always @(posedge stage_clk[BASE+5]) begin
                scaled_product <= scaled_full;
                scaled_zeros <= reciprocal_zeros;
                scaled_current <= reciprocal_tag[16:1];
                scaled_saturated <= reciprocal_tag[0];
            end

            // Add the floored step and clamp
            wire [4:0]         right_shift;
            wire signed [33:0] delta;
            wire signed [34:0] updated;
            wire               overflow;

            assign right_shift = 5'd16 - {1'b0, scaled_zeros};
            assign delta = scaled_product >>> right_shift;
            assign updated = $signed({19'd0, scaled_current}) + delta;
            assign overflow = !updated[34] && (updated[33:16] != 18'd0);

            reg [15:0] update_current;
            reg        update_saturated;

            always @(posedge stage_clk[BASE+6]) begin
                update_current <= updated[34] ? 16'd0 : updated[15:0];
                update_saturated <= scaled_saturated | overflow;
            end

            assign step_current[16*(step+1) +: 16] = update_current;
            assign step_saturated[step+1] = update_saturated;
        end
    endgenerate

    // Round and clamp to the output code
    wire [15:0] final_current;
    wire        final_saturated;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    assign final_current = step_current[16*NEWTON_ITERS +: 16];
    assign final_saturated = step_saturated[NEWTON_ITERS];
    assign rounded = {1'b0, final_current} + 17'd32;

    always @(posedge stage_clk[STAGES-1] or negedge rst_n) begin
        if (!rst_n) begin
            out_code <= 10'd0;
        end else if (final_saturated || rounded[16]) begin
            out_code <= 10'd1023;
        end else begin
            out_code <= rounded[15:6];
        end
    end

endmodule
