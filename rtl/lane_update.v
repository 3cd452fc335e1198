// Lane update engine

`default_nettype none

module lane_update (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   lane_id,
    input  wire         enable,
    input  wire         update_en,

    // Frame events
    input  wire         frame_start,
    input  wire         frame_abort,
    input  wire         commit_point,
    input  wire         row_request,
    input  wire [4:0]   row_request_index,
    input  wire [1:0]   frame_base,
    input  wire [1:0]   next_base,
    input  wire         row_done,
    input  wire [4:0]   row_done_index,

    // Parameters in force, per color {blue, green, red}
    input  wire         commit_pending,
    output reg          commit_apply,
    input  wire [23:0]  weight,
    input  wire [29:0]  eta_a,
    input  wire [29:0]  eta_b,
    input  wire [23:0]  k_a,
    input  wire [23:0]  k_b,
    input  wire [14:0]  exponent,

    // Bin store
    output wire [3:0]   bin_column,
    input  wire [11:0]  zone_bins,

    // Rate link
    output reg          rate_req_valid,
    output reg  [14:0]  rate_req_data,
    input  wire         rate_req_credit,
    input  wire         rate_rsp_valid,
    input  wire [47:0]  rate_rsp_data,

    // State memories {blue, green, red}
    output wire [2:0]   state_request,
    output wire [2:0]   state_write,
    output wire [7:0]   state_read_address,
    output wire [7:0]   state_write_address,
    output wire [63:0]  state_write_data,
    input  wire [191:0] state_read_data,

    // Row-buffer writes
    output wire         rowbuf_request,
    output wire [5:0]   rowbuf_address,
    output wire [63:0]  rowbuf_write_data,
    input  wire         rowbuf_grant,

    // Edge links to the neighbors
    output reg          west_out_valid,
    output reg  [4:0]   west_out_row,
    output reg  [59:0]  west_out_eff,
    output reg          east_out_valid,
    output reg  [4:0]   east_out_row,
    output reg  [59:0]  east_out_eff,

    // Status
    output reg          rows_ready,
    output reg          update_idle,
    output wire         engine_busy,
    output wire         pass_active,

    // LFSR
    output reg  [31:0]  lfsr,
    input  wire         lfsr_write,
    input  wire [31:0]  lfsr_write_data
);

    localparam [31:0] LFSR_RESET = 32'h1D872B41;
    localparam [31:0] LFSR_TAPS = 32'h80200003;

    localparam [1:0] TASK_IDLE = 2'd0;
    localparam [1:0] TASK_ROW = 2'd1;
    localparam [1:0] TASK_PASS = 2'd2;

    localparam [2:0] PASS_READ = 3'd0;
    localparam [2:0] PASS_WAIT_FIRST = 3'd1;
    localparam [2:0] PASS_WAIT_SECOND = 3'd2;
    localparam [2:0] PASS_OPERATE = 3'd3;
    localparam [2:0] PASS_DRAIN = 3'd4;

    // Slot of a row in a three-slot ring starting at base
    function [1:0] ring_slot;
        input [1:0] base;
        input [4:0] row;
        reg   [6:0] sum;
        begin
            sum = {5'd0, base} + {2'd0, row};
            if (sum >= 7'd18) begin
                sum = sum - 7'd18;
            end
            if (sum >= 7'd9) begin
                sum = sum - 7'd9;
            end
            if (sum >= 7'd6) begin
                sum = sum - 7'd6;
            end
            if (sum >= 7'd3) begin
                sum = sum - 7'd3;
            end
            ring_slot = sum[1:0];
        end
    endfunction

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

    // State word of a zone row and column
    function [7:0] zone_address;
        input [4:0] row;
        input [3:0] column;
        begin
            zone_address = {row, 3'b000} + {row, 3'b000} - {3'b000, row} + {4'd0, column};
        end
    endfunction

    function [31:0] lfsr_step;
        input [31:0] value;
        begin
            lfsr_step = {1'b0, value[31:1]} ^ (value[0] ? LFSR_TAPS : 32'd0);
        end
    endfunction

    // Port registers
    reg        update_enabled;
    reg        credit_return;
    reg        response_valid;
    reg [47:0] response_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_enabled <= 1'b0;
            credit_return <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            update_enabled <= update_en;
            credit_return <= rate_req_credit;
            response_valid <= rate_rsp_valid;
        end
    end

    always @(posedge clk) begin
        response_data <= rate_rsp_data;
    end

    // Task control
    reg [1:0] task_kind;
    reg [4:0] task_row;
    reg [1:0] task_slot;
    reg       task_load;
    reg       enable_seen;
    reg       load_pending;
    reg       load_force;
    reg       load_if_pending;
    reg       row_pending;
    reg [4:0] row_pending_index;
    reg       pass_pending;
    reg [4:0] pass_pending_index;
    reg       pass_block;

    // Slots of the next row task and of row 1 of the next frame
    wire [1:0] pending_row_slot = ring_slot(frame_base, row_pending_index);
    wire [1:0] next_second_slot = ring_slot(next_base, 5'd1);

    wire task_idle = (task_kind == TASK_IDLE);
    wire start_load = task_idle & enable & load_pending;
    wire start_row = task_idle & enable & ~load_pending & row_pending;
    wire start_pass = task_idle & enable & ~load_pending & ~row_pending & pass_pending;
    wire row_finished;
    wire pass_finished;

    assign engine_busy = ~task_idle;
    assign pass_active = (task_kind == TASK_PASS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            task_kind <= TASK_IDLE;
            task_row <= 5'd0;
            task_slot <= 2'd0;
            task_load <= 1'b0;
            enable_seen <= 1'b0;
            load_pending <= 1'b0;
            load_force <= 1'b0;
            load_if_pending <= 1'b0;
            row_pending <= 1'b0;
            row_pending_index <= 5'd0;
            pass_pending <= 1'b0;
            pass_pending_index <= 5'd0;
            pass_block <= 1'b1;
            rows_ready <= 1'b0;
            commit_apply <= 1'b0;
            update_idle <= 1'b1;
        end else begin
            enable_seen <= enable;
            commit_apply <= 1'b0;
            update_idle <= ~pass_active;

            // Requests
            if (frame_start) begin
                rows_ready <= 1'b0;
                pass_block <= 1'b0;
            end
            if (commit_point) begin
                load_pending <= 1'b1;
                load_if_pending <= 1'b1;
            end
            if (row_request) begin
                row_pending <= 1'b1;
                row_pending_index <= row_request_index;
            end
            if (row_done & ~pass_block) begin
                pass_pending <= 1'b1;
                pass_pending_index <= row_done_index;
            end

            // Task start
            if (start_load) begin
                task_kind <= TASK_ROW;
                task_row <= 5'd0;
                task_slot <= next_base;
                task_load <= 1'b1;
                load_pending <= 1'b0;
                load_force <= 1'b0;
                load_if_pending <= 1'b0;
                commit_apply <= load_force | (load_if_pending & commit_pending);
            end else if (start_row) begin
                task_kind <= TASK_ROW;
                task_row <= row_pending_index;
                task_slot <= pending_row_slot;
                task_load <= 1'b0;
                row_pending <= 1'b0;
            end else if (start_pass) begin
                pass_pending <= 1'b0;
                if (update_enabled) begin
                    task_kind <= TASK_PASS;
                    task_row <= pass_pending_index;
                end
            end

            // Task end, rows 0 and 1 as one task
            if (row_finished) begin
                if (task_load & (task_row == 5'd0)) begin
                    task_row <= 5'd1;
                    task_slot <= next_second_slot;
                end else begin
                    task_kind <= TASK_IDLE;
                    if (task_load) begin
                        rows_ready <= ~load_pending;
                    end
                end
            end
            if (pass_finished) begin
                task_kind <= TASK_IDLE;
            end

            // Enable, early sof and disable
            if (enable & ~enable_seen) begin
                load_pending <= 1'b1;
                load_force <= 1'b1;
                rows_ready <= 1'b0;
            end
            if (frame_abort) begin
                load_pending <= 1'b1;
                row_pending <= 1'b0;
                pass_pending <= 1'b0;
                pass_block <= 1'b1;
                rows_ready <= 1'b0;
            end
            if (!enable) begin
                load_pending <= 1'b0;
                load_force <= 1'b0;
                load_if_pending <= 1'b0;
                row_pending <= 1'b0;
                pass_pending <= 1'b0;
                pass_block <= 1'b1;
                rows_ready <= 1'b0;
            end
        end
    end

    // Row sequencer
    // Each zone column takes 18 cycles: six multiplies per color. The states of
    // column c + 1 are read at step 15 of column c, after the last use of the
    // previous read data, and arrive at step 0. The word of column c is complete
    // at step 2 of column c + 2's slot, so the walk runs over index 0 (reads
    // only) to 16 (drain only), where index i multiplies column i - 1.
    reg       row_running;
    reg [4:0] row_index;
    reg [1:0] row_color;
    reg [2:0] row_phase;
    reg       write_pending;
    reg [5:0] write_address;
    reg [59:0] write_word;

    wire row_start = (start_load | start_row) | (row_finished & task_load & (task_row == 5'd0));
    wire latch_point = row_running & (row_color == 2'd0) & (row_phase == 3'd2) & (row_index >= 5'd2);
    wire stall = latch_point & write_pending & ~rowbuf_grant;
    wire read_point = row_running & (row_color == 2'd2) & (row_phase == 3'd3) & (row_index <= 5'd14);
    wire row_issue = row_running & ~stall & (row_index >= 5'd1) & (row_index <= 5'd15);
    wire [3:0] latch_column = row_index[3:0] - 4'd2;
    wire [3:0] read_column = row_index[3:0];

    assign row_finished = (task_kind == TASK_ROW) & ~row_running & ~write_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_running <= 1'b0;
            row_index <= 5'd0;
            row_color <= 2'd0;
            row_phase <= 3'd0;
        end else if (row_start) begin
            row_running <= 1'b1;
            row_index <= 5'd0;
            row_color <= 2'd2;
            row_phase <= 3'd3;
        end else if (row_running & ~stall) begin
            if (latch_point & (row_index == 5'd16)) begin
                row_running <= 1'b0;
            end
            if (row_phase == 3'd5) begin
                row_phase <= 3'd0;
                if (row_color == 2'd2) begin
                    row_color <= 2'd0;
                    row_index <= row_index + 5'd1;
                end else begin
                    row_color <= row_color + 2'd1;
                end
            end else begin
                row_phase <= row_phase + 3'd1;
            end
        end
    end

    // Pass control
    reg [3:0]  request_column;
    reg [1:0]  request_color;
    reg        request_done;
    reg [1:0]  credits;
    reg [1:0]  in_flight;
    reg [1:0]  queue_count;
    reg [47:0] queue_first;
    reg [47:0] queue_second;
    reg [2:0]  pass_state;
    reg [1:0]  pass_field;
    reg [3:0]  pass_column;
    reg [1:0]  pass_color;
    wire       pipeline_empty;

    wire pass_begin = start_pass & update_enabled;
    wire send_request = pass_active & ~request_done & (credits != 2'd0) & (in_flight != 2'd2);
    wire pass_read = pass_active & (pass_state == PASS_READ) & (queue_count != 2'd0);
    wire pass_issue = pass_active & (pass_state == PASS_OPERATE);
    wire pass_pop = pass_issue & (pass_field == 2'd3);
    wire pass_last = (pass_column == 4'd14) & (pass_color == 2'd2);

    assign pass_finished = pass_active & (pass_state == PASS_DRAIN) & pipeline_empty;
    assign bin_column = request_column;

    // Rate requests
    reg [3:0] request_bin;

    always @(*) begin
        case (request_color)
            2'd0: request_bin = zone_bins[3:0];
            2'd1: request_bin = zone_bins[7:4];
            default: request_bin = zone_bins[11:8];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_req_valid <= 1'b0;
            rate_req_data <= 15'd0;
            request_column <= 4'd0;
            request_color <= 2'd0;
            request_done <= 1'b1;
            credits <= 2'd2;
            in_flight <= 2'd0;
        end else begin
            rate_req_valid <= send_request;
            if (send_request) begin
                rate_req_data <= {task_row, request_column, request_color, request_bin};
                if (request_color == 2'd2) begin
                    request_color <= 2'd0;
                    request_column <= request_column + 4'd1;
                    if (request_column == 4'd14) begin
                        request_done <= 1'b1;
                    end
                end else begin
                    request_color <= request_color + 2'd1;
                end
            end
            if (pass_begin) begin
                request_column <= 4'd0;
                request_color <= 2'd0;
                request_done <= 1'b0;
            end

            // Credits come back one per pulse, at most two held
            if (send_request & ~credit_return) begin
                credits <= credits - 2'd1;
            end else if (~send_request & credit_return & (credits != 2'd2)) begin
                credits <= credits + 2'd1;
            end

            // Requests sent and not yet used
            if (send_request & ~pass_pop) begin
                in_flight <= in_flight + 2'd1;
            end else if (~send_request & pass_pop & (in_flight != 2'd0)) begin
                in_flight <= in_flight - 2'd1;
            end
        end
    end

    // Response queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else if (response_valid & ~pass_pop & (queue_count != 2'd2)) begin
            queue_count <= queue_count + 2'd1;
        end else if (~response_valid & pass_pop & (queue_count != 2'd0)) begin
            queue_count <= queue_count - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (pass_pop) begin
            queue_first <= (queue_count == 2'd2) ? queue_second : response_data;
            if (response_valid) begin
                queue_second <= response_data;
            end
        end else if (response_valid) begin
            if (queue_count == 2'd0) begin
                queue_first <= response_data;
            end else if (queue_count == 2'd1) begin
                queue_second <= response_data;
            end
        end
    end

    // Pass item walk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_state <= PASS_READ;
            pass_field <= 2'd0;
            pass_column <= 4'd0;
            pass_color <= 2'd0;
        end else if (pass_begin) begin
            pass_state <= PASS_READ;
            pass_field <= 2'd0;
            pass_column <= 4'd0;
            pass_color <= 2'd0;
        end else if (pass_active) begin
            case (pass_state)
                PASS_READ: begin
                    if (queue_count != 2'd0) begin
                        pass_state <= PASS_WAIT_FIRST;
                    end
                end
                PASS_WAIT_FIRST: begin
                    pass_state <= PASS_WAIT_SECOND;
                end
                PASS_WAIT_SECOND: begin
                    pass_state <= PASS_OPERATE;
                    pass_field <= 2'd0;
                end
                PASS_OPERATE: begin
                    pass_field <= pass_field + 2'd1;
                    if (pass_field == 2'd3) begin
                        if (pass_last) begin
                            pass_state <= PASS_DRAIN;
                        end else begin
                            pass_state <= PASS_READ;
                        end
                        if (pass_color == 2'd2) begin
                            pass_color <= 2'd0;
                            pass_column <= pass_column + 4'd1;
                        end else begin
                            pass_color <= pass_color + 2'd1;
                        end
                    end
                end
                default: begin
                    pass_state <= PASS_DRAIN;
                end
            endcase
        end
    end

    // Clock gate of the datapath
    wire engine_clk;
    wire engine_enable = ~task_idle & ~stall;

    oac_clock_gate u_gate (
        .clk       (clk),
        .enable    (engine_enable),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    // Parameters of the issuing color
    wire [1:0]  issue_color = pass_active ? pass_color : row_color;
    reg  [7:0]  color_weight;
    reg  [9:0]  color_eta_a;
    reg  [9:0]  color_eta_b;
    reg  [7:0]  color_k_a;
    reg  [7:0]  color_k_b;
    reg  [63:0] color_state;

    always @(*) begin
        case (issue_color)
            2'd0: begin
                color_weight = weight[7:0];
                color_eta_a = eta_a[9:0];
                color_eta_b = eta_b[9:0];
                color_k_a = k_a[7:0];
                color_k_b = k_b[7:0];
                color_state = state_read_data[63:0];
            end
            2'd1: begin
                color_weight = weight[15:8];
                color_eta_a = eta_a[19:10];
                color_eta_b = eta_b[19:10];
                color_k_a = k_a[15:8];
                color_k_b = k_b[15:8];
                color_state = state_read_data[127:64];
            end
            default: begin
                color_weight = weight[23:16];
                color_eta_a = eta_a[29:20];
                color_eta_b = eta_b[29:20];
                color_k_a = k_a[23:16];
                color_k_b = k_b[23:16];
                color_state = state_read_data[191:128];
            end
        endcase
    end

    // Multiplier, 12-bit unsigned by 27-bit signed, two stages
    reg  [11:0]        multiply_a;
    reg  signed [26:0] multiply_b;
    reg  signed [35:0] product;
    wire signed [35:0] product_full = $signed({1'b0, multiply_a}) * multiply_b;

    // Efficiency (256 * s + w * (f - s)) >> 8 = s + floor(w * (f - s) / 256), within 0..65535
    wire [15:0]        slow_a = color_state[31:16];
    wire [15:0]        slow_b = color_state[63:48];
    wire [15:0]        efficiency_a = slow_a + product[23:8];
    wire [15:0]        efficiency_b = slow_b + product[23:8];
    wire signed [16:0] step_a = $signed({1'b0, color_state[15:0]}) - $signed({1'b0, slow_a});
    wire signed [16:0] step_b = $signed({1'b0, color_state[47:32]}) - $signed({1'b0, slow_b});

    // Operands of this cycle
    reg  [11:0]        issue_a;
    reg  signed [26:0] issue_b;
    reg                issue_valid;
    reg  [2:0]         issue_kind;
    reg  [15:0]        issue_state;

    always @(*) begin
        issue_a = 12'd0;
        issue_b = 27'sd0;
        issue_valid = 1'b0;
        issue_kind = 3'd0;
        issue_state = 16'd0;
        if (row_issue) begin
            issue_valid = 1'b1;
            issue_kind = row_phase;
            case (row_phase)
                3'd0: begin
                    issue_a = {4'd0, color_weight};
                    issue_b = {{10{step_a[16]}}, step_a};
                end
                3'd1: begin
                    issue_a = {4'd0, color_weight};
                    issue_b = {{10{step_b[16]}}, step_b};
                end
                3'd2: begin
                    issue_a = {2'd0, color_eta_a};
                    issue_b = {11'd0, efficiency_a};
                end
                3'd3: begin
                    issue_a = {2'd0, color_eta_b};
                    issue_b = {11'd0, efficiency_b};
                end
                3'd4: begin
                    issue_a = {4'd0, color_k_a};
                    issue_b = {1'b0, product[25:0]};
                end
                default: begin
                    issue_a = {4'd0, color_k_b};
                    issue_b = {1'b0, product[25:0]};
                end
            endcase
        end else if (pass_issue) begin
            issue_valid = 1'b1;
            issue_kind = {1'b0, pass_field};
            issue_a = queue_first[12*pass_field +: 12];
            issue_state = color_state[16*pass_field +: 16];
            issue_b = {11'd0, issue_state};
        end
    end

    // Tags beside the multiplier
    reg        tag_one_valid;
    reg        tag_one_pass;
    reg [2:0]  tag_one_kind;
    reg [1:0]  tag_one_color;
    reg [15:0] tag_one_state;
    reg [7:0]  tag_one_address;
    reg        tag_two_valid;
    reg        tag_two_pass;
    reg [2:0]  tag_two_kind;
    reg [1:0]  tag_two_color;
    reg [15:0] tag_two_state;
    reg [7:0]  tag_two_address;
    reg        tag_three_valid;
    reg [1:0]  tag_three_kind;
    reg [1:0]  tag_three_color;
    reg [15:0] tag_three_state;
    reg [7:0]  tag_three_address;

    assign pipeline_empty = ~tag_one_valid & ~tag_two_valid & ~tag_three_valid;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_one_valid <= 1'b0;
            tag_two_valid <= 1'b0;
            tag_three_valid <= 1'b0;
        end else begin
            tag_one_valid <= issue_valid;
            tag_two_valid <= tag_one_valid;
            tag_three_valid <= tag_two_valid & tag_two_pass;
        end
    end

    always @(posedge engine_clk) begin
        multiply_a <= issue_a;
        multiply_b <= issue_b;
        product <= product_full;
        tag_one_pass <= pass_issue;
        tag_one_kind <= issue_kind;
        tag_one_color <= issue_color;
        tag_one_state <= issue_state;
        tag_one_address <= zone_address(task_row, pass_column);
        tag_two_pass <= tag_one_pass;
        tag_two_kind <= tag_one_kind;
        tag_two_color <= tag_one_color;
        tag_two_state <= tag_one_state;
        tag_two_address <= tag_one_address;
        tag_three_kind <= tag_two_kind[1:0];
        tag_three_color <= tag_two_color;
        tag_three_state <= tag_two_state;
        tag_three_address <= tag_two_address;
    end

    // Zone A10 and B10
    reg  [35:0] held;
    reg  [59:0] zone_word;
    // Low bits fall away in the rounding shifts
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] sum_a = {1'b0, held[27:0]} + {1'b0, product[27:0]} + 29'd32768;
    wire [36:0] sum_b = {1'b0, held} + {1'b0, product[35:0]} + 37'd4194304;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]  value_a = (sum_a[28:16] > 13'd1023) ? 10'd1023 : sum_a[25:16];
    wire [9:0]  value_b = (sum_b[36:23] > 14'd1023) ? 10'd1023 : sum_b[32:23];
    wire        row_product = tag_two_valid & ~tag_two_pass;

    always @(posedge engine_clk) begin
        if (row_product & ((tag_two_kind == 3'd2) | (tag_two_kind == 3'd4))) begin
            held <= product[35:0];
        end
        // Write fixed slices per color, since Verilator misreads the shift Yosys makes of a variable one
        if (row_product & (tag_two_kind == 3'd3)) begin
            case (tag_two_color)
                2'd0: zone_word[9:0] <= value_a;
                2'd1: zone_word[29:20] <= value_a;
                default: zone_word[49:40] <= value_a;
            endcase
        end
        if (row_product & (tag_two_kind == 3'd5)) begin
            case (tag_two_color)
                2'd0: zone_word[19:10] <= value_b;
                2'd1: zone_word[39:30] <= value_b;
                default: zone_word[59:50] <= value_b;
            endcase
        end
    end

    // Decay with stochastic rounding, LFSR stepped once per state in issue order
    reg  [4:0]  product_exponent;
    reg  [4:0]  final_exponent;
    reg  [31:0] decay_sum;
    reg  [47:0] decay_word;
    wire        pass_product = engine_enable & tag_two_valid & tag_two_pass;
    wire [31:0] lfsr_next = lfsr_step(lfsr);
    wire [31:0] round_mask = ~(32'hFFFFFFFF << product_exponent);
    wire [31:0] decrement = decay_sum >> final_exponent;
    wire [15:0] decayed = (decrement >= {16'd0, tag_three_state}) ? 16'd0 : tag_three_state - decrement[15:0];

    always @(*) begin
        case (tag_two_color)
            2'd0: product_exponent = exponent[4:0];
            2'd1: product_exponent = exponent[9:5];
            default: product_exponent = exponent[14:10];
        endcase
    end

    always @(posedge engine_clk) begin
        decay_sum <= {4'd0, product[27:0]} + (lfsr_next & round_mask);
        final_exponent <= product_exponent;
        if (tag_three_valid) begin
            case (tag_three_kind)
                2'd0: decay_word[15:0] <= decayed;
                2'd1: decay_word[31:16] <= decayed;
                2'd2: decay_word[47:32] <= decayed;
                default: ;
            endcase
        end
    end

    // LFSR
    reg lfsr_seeded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= LFSR_RESET;
            lfsr_seeded <= 1'b0;
        end else if (!lfsr_seeded) begin
            lfsr <= LFSR_RESET ^ {30'd0, lane_id};
            lfsr_seeded <= 1'b1;
        end else if (pass_product) begin
            lfsr <= lfsr_next;
        end else if (lfsr_write) begin
            lfsr <= (lfsr_write_data == 32'd0) ? 32'd1 : lfsr_write_data;
        end
    end

    // State memory requests
    wire write_back = engine_enable & tag_three_valid & (tag_three_kind == 2'd3);

    assign state_request[0] = (read_point & ~stall) | (pass_read & (pass_color == 2'd0))
                            | (write_back & (tag_three_color == 2'd0));
    assign state_request[1] = (read_point & ~stall) | (pass_read & (pass_color == 2'd1))
                            | (write_back & (tag_three_color == 2'd1));
    assign state_request[2] = (read_point & ~stall) | (pass_read & (pass_color == 2'd2))
                            | (write_back & (tag_three_color == 2'd2));
    assign state_write[0] = write_back & (tag_three_color == 2'd0);
    assign state_write[1] = write_back & (tag_three_color == 2'd1);
    assign state_write[2] = write_back & (tag_three_color == 2'd2);
    assign state_read_address = pass_active ? zone_address(task_row, pass_column) : zone_address(task_row, read_column);
    assign state_write_address = tag_three_address;
    assign state_write_data = {decayed, decay_word};

    // Row-buffer word and edge words
    wire latch_word = latch_point & ~stall;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            west_out_valid <= 1'b0;
            east_out_valid <= 1'b0;
            west_out_row <= 5'd0;
            east_out_row <= 5'd0;
        end else begin
            if (rowbuf_grant) begin
                write_pending <= 1'b0;
            end
            if (latch_word) begin
                write_pending <= 1'b1;
            end
            west_out_valid <= latch_word & (latch_column == 4'd0);
            east_out_valid <= latch_word & (latch_column == 4'd14);
            if (latch_word & (latch_column == 4'd0)) begin
                west_out_row <= task_row;
            end
            if (latch_word & (latch_column == 4'd14)) begin
                east_out_row <= task_row;
            end
        end
    end

    always @(posedge clk) begin
        if (latch_word) begin
            write_address <= slot_address(task_slot, latch_column);
            write_word <= zone_word;
        end
        if (latch_word & (latch_column == 4'd0)) begin
            west_out_eff <= zone_word;
        end
        if (latch_word & (latch_column == 4'd14)) begin
            east_out_eff <= zone_word;
        end
    end

    assign rowbuf_request = write_pending;
    assign rowbuf_address = write_address;
    assign rowbuf_write_data = {4'd0, write_word};

endmodule

`default_nettype wire
