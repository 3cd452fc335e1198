// Lane zone interpolation

`default_nettype none

module lane_interp (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   lane_id,
    input  wire         enable,

    // Frame
    input  wire         frame_active,
    input  wire [1:0]   frame_base,
    input  wire [1:0]   next_base,
    input  wire         frame_start,
    input  wire         frame_abort,
    input  wire         rows_ready,
    input  wire         wait_expired,

    // Positioned pixel
    input  wire         pixel_valid,
    input  wire         pixel_sof,
    input  wire         pixel_eol,
    input  wire [35:0]  pixel_target,
    input  wire [9:0]   pixel_x,

    // Line in progress and the next line
    input  wire [5:0]   line_fraction_y,
    input  wire [4:0]   line_row_top,
    input  wire [4:0]   line_row_bottom,
    input  wire [1:0]   line_slot_top,
    input  wire [1:0]   line_slot_bottom,
    input  wire         next_line_valid,
    input  wire [5:0]   next_fraction_y,
    input  wire [4:0]   next_row_top,
    input  wire [4:0]   next_row_bottom,
    input  wire [1:0]   next_slot_top,
    input  wire [1:0]   next_slot_bottom,

    // Edge links from the neighbors
    input  wire         west_in_valid,
    input  wire [4:0]   west_in_row,
    input  wire [59:0]  west_in_eff,
    input  wire         east_in_valid,
    input  wire [4:0]   east_in_row,
    input  wire [59:0]  east_in_eff,

    // Row-buffer reads
    output wire         read_request,
    output wire [5:0]   read_address,
    input  wire         read_grant,
    input  wire [59:0]  read_data,
    input  wire         read_data_valid,

    // Status
    output reg          primed,
    output wire         neighbors_ready,
    output wire         edge_miss,

    // Solver inputs
    output reg          solver_valid,
    output reg          solver_sof,
    output reg          solver_eol,
    output reg  [35:0]  solver_target,
    output wire [41:0]  solver_a,
    output wire [41:0]  solver_b
);

    localparam [2:0] SETUP_IDLE = 3'd0;
    localparam [2:0] SETUP_EDGE = 3'd1;
    localparam [2:0] SETUP_FIELDS = 3'd2;

    // Row-buffer word of a slot and column
    function [5:0] slot_address;
        input [1:0] slot;
        input [3:0] column;
        begin
            case (slot)
                2'd0: slot_address = {2'b00, column};
                2'd1: slot_address = 6'd15 + {2'b00, column};
                default: slot_address = 6'd30 + {2'b00, column};
            endcase
        end
    endfunction

    wire has_west = (lane_id != 2'd0);
    wire has_east = (lane_id != 2'd3);

    // Segment setup state
    reg [2:0] setup_state;
    reg [2:0] setup_field;
    reg [3:0] setup_segment;
    reg       setup_prime;
    reg [5:0] setup_fraction_y;
    reg [4:0] setup_row_top;
    reg [4:0] setup_row_bottom;
    reg [1:0] setup_slot_top;
    reg [1:0] setup_slot_bottom;
    reg       setup_lookup_next;
    reg       setup_follow_valid;
    reg [1:0] setup_follow_top;
    reg [1:0] setup_follow_bottom;
    reg       plan_valid;
    reg [3:0] plan_segment;
    reg       next_ready;

    // Neighbor buffers, read at the setup of the first and last segment of a line
    wire        west_top_hit;
    wire [59:0] west_top_eff;
    wire        west_bottom_hit;
    wire [59:0] west_bottom_eff;
    wire        west_present;
    wire        east_top_hit;
    wire [59:0] east_top_eff;
    wire        east_bottom_hit;
    wire [59:0] east_bottom_eff;
    wire        east_present;

    // Empty the edge stores on enable and early sof
    // A word stored in the cycle of the clear is kept, because it may be the
    // neighbor's new word, which is not sent again.
    reg  enable_seen;
    wire edge_clear = (enable & ~enable_seen) | frame_abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 1'b0;
        end else begin
            enable_seen <= enable;
        end
    end

    lane_edge_buffer u_west (
        .clk               (clk),
        .rst_n             (rst_n),
        .link_valid        (west_in_valid),
        .link_row          (west_in_row),
        .link_eff          (west_in_eff),
        .frame_active      (frame_active),
        .frame_base        (frame_base),
        .next_base         (next_base),
        .frame_start       (frame_start),
        .clear             (edge_clear),
        .lookup_next       (setup_lookup_next),
        .top_slot          (setup_slot_top),
        .top_row           (setup_row_top),
        .top_hit           (west_top_hit),
        .top_eff           (west_top_eff),
        .bottom_slot       (setup_slot_bottom),
        .bottom_row        (setup_row_bottom),
        .bottom_hit        (west_bottom_hit),
        .bottom_eff        (west_bottom_eff),
        .next_rows_present (west_present)
    );

    lane_edge_buffer u_east (
        .clk               (clk),
        .rst_n             (rst_n),
        .link_valid        (east_in_valid),
        .link_row          (east_in_row),
        .link_eff          (east_in_eff),
        .frame_active      (frame_active),
        .frame_base        (frame_base),
        .next_base         (next_base),
        .frame_start       (frame_start),
        .clear             (edge_clear),
        .lookup_next       (setup_lookup_next),
        .top_slot          (setup_slot_top),
        .top_row           (setup_row_top),
        .top_hit           (east_top_hit),
        .top_eff           (east_top_eff),
        .bottom_slot       (setup_slot_bottom),
        .bottom_row        (setup_row_bottom),
        .bottom_hit        (east_bottom_hit),
        .bottom_eff        (east_bottom_eff),
        .next_rows_present (east_present)
    );

    assign neighbors_ready = (~has_west | west_present) & (~has_east | east_present);

    // Pixel stage
    reg        stage_valid;
    reg        stage_sof;
    reg        stage_eol;
    reg [9:0]  stage_x;
    reg [35:0] stage_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_sof <= 1'b0;
            stage_eol <= 1'b0;
        end else begin
            stage_valid <= pixel_valid;
            stage_sof <= pixel_sof;
            stage_eol <= pixel_eol;
        end
    end

    always @(posedge clk) begin
        stage_x <= pixel_x;
        stage_target <= pixel_target;
    end

    // Segment starts of the pixel entering the sum stage
    // Segment 0 covers x 0..31 (fx 32..63), segment s covers 64s-32..64s+31, segment 15 ends the line.
    wire segment_start = stage_valid & ((stage_x == 10'd0) | (stage_x[5:0] == 6'd32));

    // Column words: left pair and right pair of the segment being set up
    reg [59:0] left_top;
    reg [59:0] left_bottom;
    reg [59:0] right_top;
    reg [59:0] right_bottom;
    reg        right_full;

    // Prefetch of one column, top row then bottom row
    reg       fetch_active;
    reg [1:0] fetch_issued;
    reg       fetch_returned;
    reg       fetch_discard;
    reg [3:0] fetch_column;
    reg [1:0] fetch_slot_top;
    reg [1:0] fetch_slot_bottom;

    wire [1:0] fetch_slot_now = fetch_issued[0] ? fetch_slot_bottom : fetch_slot_top;
    wire       fetch_done = read_data_valid & fetch_returned;

    assign read_request = fetch_active & ~fetch_issued[1];
    assign read_address = slot_address(fetch_slot_now, fetch_column);

    // Setup start conditions
    wire setup_idle = (setup_state == SETUP_IDLE);
    wire setup_finish = (setup_state == SETUP_FIELDS) & (setup_field == 3'd6);
    wire line_setup = setup_idle & plan_valid & ~next_ready & ~frame_abort & enable
                    & ((plan_segment == 4'd15) | right_full);
    wire prime_window = enable & ~frame_active & ~frame_abort & rows_ready & ~primed & ~plan_valid & setup_idle;
    wire prime_fetch = prime_window & ~right_full & ~fetch_active;
    wire prime_setup = prime_window & right_full & ~next_ready & (neighbors_ready | wait_expired);

    // Fetch after a setup: the next column of the line, or column 0 of the next line after segment 15
    wire follow_fetch = setup_finish & (setup_segment != 4'd14) & ((setup_segment != 4'd15) | setup_follow_valid);
    wire [3:0] follow_column = (setup_segment == 4'd15) ? 4'd0 : setup_segment + 4'd1;
    wire [1:0] follow_top = (setup_segment == 4'd15) ? setup_follow_top : setup_slot_top;
    wire [1:0] follow_bottom = (setup_segment == 4'd15) ? setup_follow_bottom : setup_slot_bottom;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_issued <= 2'd0;
            fetch_returned <= 1'b0;
            fetch_discard <= 1'b0;
            fetch_column <= 4'd0;
            fetch_slot_top <= 2'd0;
            fetch_slot_bottom <= 2'd0;
            right_full <= 1'b0;
        end else begin

            // Issue the two reads
            if (read_request & read_grant) begin
                fetch_issued <= fetch_issued + 2'd1;
            end

            // Collect the data
            if (read_data_valid) begin
                fetch_returned <= ~fetch_returned;
            end
            if (fetch_done) begin
                fetch_active <= 1'b0;
                right_full <= ~fetch_discard;
            end

            // The setup has used the right pair
            if (setup_finish) begin
                right_full <= 1'b0;
            end

            // New fetch
            if (follow_fetch | prime_fetch) begin
                fetch_active <= 1'b1;
                fetch_issued <= 2'd0;
                fetch_returned <= 1'b0;
                fetch_discard <= 1'b0;
                fetch_column <= prime_fetch ? 4'd0 : follow_column;
                fetch_slot_top <= prime_fetch ? next_base : follow_top;
                fetch_slot_bottom <= prime_fetch ? next_base : follow_bottom;
            end

            // Drop what an aborted frame had fetched
            if (frame_abort | ~enable) begin
                right_full <= 1'b0;
                if (fetch_active | follow_fetch) begin
                    fetch_discard <= 1'b1;
                end
            end
        end
    end

    // Left and right pairs
    wire edge_left = (setup_state == SETUP_EDGE) & (setup_segment == 4'd0);
    wire edge_right = (setup_state == SETUP_EDGE) & (setup_segment == 4'd15);
    wire west_top_use = has_west & west_top_hit;
    wire west_bottom_use = has_west & west_bottom_hit;
    wire east_top_use = has_east & east_top_hit;
    wire east_bottom_use = has_east & east_bottom_hit;

    assign edge_miss = (edge_left & has_west & ~(west_top_hit & west_bottom_hit))
                     | (edge_right & has_east & ~(east_top_hit & east_bottom_hit));

    always @(posedge clk) begin

        // Column -1 from the west neighbor, else the own column 0
        if (edge_left) begin
            left_top <= west_top_use ? west_top_eff : right_top;
            left_bottom <= west_bottom_use ? west_bottom_eff : right_bottom;
        end

        // Right pair becomes the next left pair
        if (setup_finish) begin
            left_top <= right_top;
            left_bottom <= right_bottom;
        end

        // Column 15 from the east neighbor, else the own column 14
        if (edge_right) begin
            right_top <= east_top_use ? east_top_eff : left_top;
            right_bottom <= east_bottom_use ? east_bottom_eff : left_bottom;
        end

        // Fetched column
        if (read_data_valid & ~fetch_returned & ~fetch_discard) begin
            right_top <= read_data;
        end
        if (read_data_valid & fetch_returned & ~fetch_discard) begin
            right_bottom <= read_data;
        end
    end

    // Setup sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_state <= SETUP_IDLE;
            setup_field <= 3'd0;
            setup_segment <= 4'd0;
            setup_prime <= 1'b0;
            setup_fraction_y <= 6'd0;
            setup_row_top <= 5'd0;
            setup_row_bottom <= 5'd0;
            setup_slot_top <= 2'd0;
            setup_slot_bottom <= 2'd0;
            setup_lookup_next <= 1'b0;
            setup_follow_valid <= 1'b0;
            setup_follow_top <= 2'd0;
            setup_follow_bottom <= 2'd0;
            plan_valid <= 1'b0;
            plan_segment <= 4'd0;
            next_ready <= 1'b0;
            primed <= 1'b0;
        end else begin
            case (setup_state)
                SETUP_IDLE: begin
                    if (prime_setup) begin

                        // Line 0 of the next frame, rows 0 and 0
                        setup_state <= SETUP_EDGE;
                        setup_segment <= 4'd0;
                        setup_prime <= 1'b1;
                        setup_fraction_y <= 6'd32;
                        setup_row_top <= 5'd0;
                        setup_row_bottom <= 5'd0;
                        setup_slot_top <= next_base;
                        setup_slot_bottom <= next_base;
                        setup_lookup_next <= 1'b1;
                    end else if (line_setup) begin
                        setup_state <= SETUP_EDGE;
                        setup_segment <= plan_segment;
                        setup_prime <= 1'b0;
                        setup_lookup_next <= 1'b0;
                        if (plan_segment == 4'd0) begin
                            setup_fraction_y <= next_fraction_y;
                            setup_row_top <= next_row_top;
                            setup_row_bottom <= next_row_bottom;
                            setup_slot_top <= next_slot_top;
                            setup_slot_bottom <= next_slot_bottom;
                        end else begin
                            setup_fraction_y <= line_fraction_y;
                            setup_row_top <= line_row_top;
                            setup_row_bottom <= line_row_bottom;
                            setup_slot_top <= line_slot_top;
                            setup_slot_bottom <= line_slot_bottom;
                        end
                        setup_follow_valid <= next_line_valid;
                        setup_follow_top <= next_slot_top;
                        setup_follow_bottom <= next_slot_bottom;
                    end
                end
                SETUP_EDGE: begin
                    setup_state <= SETUP_FIELDS;
                    setup_field <= 3'd0;
                end
                default: begin
                    setup_field <= setup_field + 3'd1;
                    if (setup_field == 3'd6) begin
                        setup_state <= SETUP_IDLE;
                    end
                end
            endcase

            // Plan the next segment
            if (setup_finish) begin
                next_ready <= 1'b1;
                if (setup_prime) begin
                    primed <= 1'b1;
                end
                if (setup_segment == 4'd15) begin
                    plan_valid <= setup_follow_valid;
                    plan_segment <= 4'd0;
                end else begin
                    plan_valid <= 1'b1;
                    plan_segment <= setup_segment + 4'd1;
                end
            end

            // Segment taken by a pixel
            if (segment_start) begin
                next_ready <= 1'b0;
                primed <= 1'b0;
            end

            // Early sof or disable
            if (frame_abort | ~enable) begin
                setup_state <= SETUP_IDLE;
                plan_valid <= 1'b0;
                next_ready <= 1'b0;
                primed <= 1'b0;
            end
        end
    end

    // Setup arithmetic, one field per cycle
    // Within a segment the blend is linear in fx: S(fx) = base + fx * slope, with
    // base = 64 * ((64 - fy) * TL + fy * BL) and slope = (64 - fy) * (TR - TL) + fy * (BR - BL).
    // The rearrangement is exact in integers, so each pixel needs one add per field.
    reg  [9:0] top_left;
    reg  [9:0] top_right;
    reg  [9:0] bottom_left;
    reg  [9:0] bottom_right;

    always @(*) begin
        case (setup_field)
            3'd0: begin
                top_left = left_top[9:0];
                top_right = right_top[9:0];
                bottom_left = left_bottom[9:0];
                bottom_right = right_bottom[9:0];
            end
            3'd1: begin
                top_left = left_top[19:10];
                top_right = right_top[19:10];
                bottom_left = left_bottom[19:10];
                bottom_right = right_bottom[19:10];
            end
            3'd2: begin
                top_left = left_top[29:20];
                top_right = right_top[29:20];
                bottom_left = left_bottom[29:20];
                bottom_right = right_bottom[29:20];
            end
            3'd3: begin
                top_left = left_top[39:30];
                top_right = right_top[39:30];
                bottom_left = left_bottom[39:30];
                bottom_right = right_bottom[39:30];
            end
            3'd4: begin
                top_left = left_top[49:40];
                top_right = right_top[49:40];
                bottom_left = left_bottom[49:40];
                bottom_right = right_bottom[49:40];
            end
            default: begin
                top_left = left_top[59:50];
                top_right = right_top[59:50];
                bottom_left = left_bottom[59:50];
                bottom_right = right_bottom[59:50];
            end
        endcase
    end

    wire signed [10:0] down_step = $signed({1'b0, bottom_left}) - $signed({1'b0, top_left});
    wire signed [10:0] top_step = $signed({1'b0, top_right}) - $signed({1'b0, top_left});
    wire signed [10:0] bottom_step = $signed({1'b0, bottom_right}) - $signed({1'b0, bottom_left});
    wire signed [11:0] twist = $signed({bottom_step[10], bottom_step}) - $signed({top_step[10], top_step});
    wire signed [16:0] down_product = $signed({1'b0, setup_fraction_y}) * down_step;
    wire signed [17:0] twist_product = $signed({1'b0, setup_fraction_y}) * twist;

    reg         [2:0]  product_field;
    reg                product_valid;
    reg         [9:0]  product_corner;
    reg  signed [10:0] product_step;
    reg  signed [16:0] product_down;
    reg  signed [17:0] product_twist;

    always @(posedge clk) begin
        product_field <= setup_field;
        product_valid <= (setup_state == SETUP_FIELDS) & (setup_field != 3'd6);
        product_corner <= top_left;
        product_step <= top_step;
        product_down <= down_product;
        product_twist <= twist_product;
    end

    // Base, slope and the value at the segment's first pixel (fx = 32 for segment 0)
    // The base lies in 0..4190208 and the slope in -65472..65472.
    wire [22:0]        setup_base = {1'b0, product_corner, 12'd0} + {product_down, 6'd0};
    wire signed [17:0] setup_slope = $signed({product_step[10], product_step, 6'd0}) + product_twist;
    wire [22:0]        setup_start = (setup_segment == 4'd0) ? setup_base + {setup_slope, 5'd0} : setup_base;

    reg [137:0] next_start;
    reg [107:0] next_slope;

    always @(posedge clk) begin
        if (product_valid) begin
            case (product_field)
                3'd0: begin
                    next_start[22:0] <= setup_start;
                    next_slope[17:0] <= setup_slope;
                end
                3'd1: begin
                    next_start[45:23] <= setup_start;
                    next_slope[35:18] <= setup_slope;
                end
                3'd2: begin
                    next_start[68:46] <= setup_start;
                    next_slope[53:36] <= setup_slope;
                end
                3'd3: begin
                    next_start[91:69] <= setup_start;
                    next_slope[71:54] <= setup_slope;
                end
                3'd4: begin
                    next_start[114:92] <= setup_start;
                    next_slope[89:72] <= setup_slope;
                end
                default: begin
                    next_start[137:115] <= setup_start;
                    next_slope[107:90] <= setup_slope;
                end
            endcase
        end
    end

    // Sum stage: take the prepared segment, else step by the slope
    reg [137:0] sum;
    reg [107:0] slope;
    reg         sum_valid;
    reg         sum_sof;
    reg         sum_eol;
    reg [35:0]  sum_target;

    genvar field;

    generate
        for (field = 0; field < 6; field = field + 1) begin : g_sum
            wire [22:0] stepped = sum[23*field +: 23] + {{5{slope[18*field+17]}}, slope[18*field +: 18]};

            always @(posedge clk) begin
                if (segment_start) begin
                    sum[23*field +: 23] <= next_start[23*field +: 23];
                    slope[18*field +: 18] <= next_slope[18*field +: 18];
                end else if (stage_valid) begin
                    sum[23*field +: 23] <= stepped;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_sof <= 1'b0;
            sum_eol <= 1'b0;
        end else begin
            sum_valid <= stage_valid;
            sum_sof <= stage_sof;
            sum_eol <= stage_eol;
        end
    end

    always @(posedge clk) begin
        sum_target <= stage_target;
    end

    // Rounding into the solver registers, (S + 128) >> 8
    wire [83:0] round_next;

    generate
        for (field = 0; field < 6; field = field + 1) begin : g_round

            // The sum stays below 2^22, so bit 22 and the low byte fall away
            /* verilator lint_off UNUSEDSIGNAL */
            wire [22:0] rounded = sum[23*field +: 23] + 23'd128;
            /* verilator lint_on UNUSEDSIGNAL */

            assign round_next[14*field +: 14] = rounded[21:8];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_valid <= 1'b0;
            solver_sof <= 1'b0;
            solver_eol <= 1'b0;
        end else begin
            solver_valid <= sum_valid;
            solver_sof <= sum_sof;
            solver_eol <= sum_eol;
        end
    end

    reg [83:0] blend;

    always @(posedge clk) begin
        blend <= round_next;
        solver_target <= sum_target;
    end

    // Fields {B_b, A_b, B_g, A_g, B_r, A_r} to A and B per color
    assign solver_a = {blend[69:56], blend[41:28], blend[13:0]};
    assign solver_b = {blend[83:70], blend[55:42], blend[27:14]};

endmodule

`default_nettype wire
