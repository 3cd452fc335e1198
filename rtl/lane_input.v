// Lane pixel input and frame position

`default_nettype none

module lane_input (
    input  wire        clk,
    input  wire        rst_n,

    // Pixel port
    input  wire        pix_valid,
    output reg         pix_ready,
    input  wire        pix_sof,
    input  wire        pix_eol,
    input  wire [11:0] pix_r,
    input  wire [11:0] pix_g,
    input  wire [11:0] pix_b,

    // Lane state
    input  wire        enable,
    input  wire [4:0]  zone_rows,
    input  wire        rows_ready,
    input  wire        primed,
    input  wire        neighbors_ready,

    // Positioned pixel
    output reg         pixel_valid,
    output reg         pixel_sof,
    output reg         pixel_eol,
    output reg  [35:0] pixel_target,
    output reg  [9:0]  pixel_x,

    // Line in progress and the next line of the frame
    output wire [5:0]  line_fraction_y,
    output wire [4:0]  line_row_top,
    output wire [4:0]  line_row_bottom,
    output wire [1:0]  line_slot_top,
    output wire [1:0]  line_slot_bottom,
    output wire        next_line_valid,
    output wire [5:0]  next_fraction_y,
    output wire [4:0]  next_row_top,
    output wire [4:0]  next_row_bottom,
    output wire [1:0]  next_slot_top,
    output wire [1:0]  next_slot_bottom,

    // Frame
    output reg         frame_active,
    output reg  [1:0]  frame_base,
    output reg  [1:0]  next_base,
    output reg  [4:0]  frame_zone_rows,
    output wire        frame_start,
    output wire        frame_abort,
    output wire        commit_point,
    output wire        row_request,
    output wire [4:0]  row_request_index,

    // Sticky flag events
    output wire        sof_error,
    output wire        line_error,
    output wire        wait_timeout,
    output reg         wait_expired
);

    localparam [9:0]  LAST_X = 10'd959;
    localparam [10:0] WAIT_LIMIT = 11'd2047;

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

    // Upper and lower zone rows of a line, clamped at the frame edges
    function [9:0] line_rows;
        input [4:0] zone_row;
        input       lower_half;
        input [4:0] rows;
        reg   [4:0] top;
        reg   [4:0] bottom;
        begin
            if (!lower_half) begin
                top = (zone_row == 5'd0) ? 5'd0 : zone_row - 5'd1;
                bottom = zone_row;
            end else begin
                top = zone_row;
                bottom = (zone_row == rows - 5'd1) ? zone_row : zone_row + 5'd1;
            end
            line_rows = {bottom, top};
        end
    endfunction

    // Port registers
    reg        port_valid;
    reg        port_taken;
    reg        port_sof;
    reg        port_eol;
    reg [35:0] port_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_taken <= 1'b0;
            port_sof <= 1'b0;
            port_eol <= 1'b0;
        end else begin
            port_valid <= pix_valid;
            port_taken <= pix_ready;
            port_sof <= pix_sof;
            port_eol <= pix_eol;
        end
    end

    always @(posedge clk) begin
        port_data <= {pix_b, pix_g, pix_r};
    end

    wire accepted = port_valid & port_taken;

    // Two-entry queue behind the port
    // A pixel accepted while pix_ready falls still arrives, so the queue
    // holds the pixels that come in while the lane pads or waits.
    reg  [1:0]  queue_count;
    reg  [37:0] queue_first;
    reg  [37:0] queue_second;

    wire [37:0] port_entry = {port_eol, port_sof, port_data};
    wire        head_valid = (queue_count != 2'd0) | accepted;
    wire [37:0] head_entry = (queue_count != 2'd0) ? queue_first : port_entry;
    wire        head_eol = head_entry[37];
    wire        head_sof = head_entry[36];
    wire [35:0] head_data = head_entry[35:0];

    // Frame and line state
    reg        pad_active;
    reg        discard_active;
    reg        seen_sof;
    reg [9:0]  position_x;
    reg [5:0]  line_offset;
    reg [4:0]  zone_row;
    reg [35:0] last_data;
    reg [10:0] wait_count;

    // The interpolator primes the first segment only once the neighbors' rows
    // are in or the wait has expired
    wire start_allowed = rows_ready & primed;

    // Decide the action on the head pixel
    reg consume;
    reg emit;
    reg start_now;
    reg abort_now;
    reg discard_end;
    reg missing_sof;

    always @(*) begin
        consume = 1'b0;
        emit = 1'b0;
        start_now = 1'b0;
        abort_now = 1'b0;
        discard_end = 1'b0;
        missing_sof = 1'b0;
        if (enable) begin
            if (pad_active) begin
                emit = 1'b1;
            end else if (head_valid) begin
                if (discard_active) begin
                    if (head_sof) begin
                        discard_end = 1'b1;
                    end else begin
                        consume = 1'b1;
                        discard_end = head_eol;
                    end
                end else if (frame_active) begin
                    if (head_sof) begin
                        abort_now = 1'b1;
                    end else begin
                        consume = 1'b1;
                        emit = 1'b1;
                    end
                end else if (head_sof) begin
                    if (start_allowed) begin
                        consume = 1'b1;
                        emit = 1'b1;
                        start_now = 1'b1;
                    end
                end else begin
                    consume = 1'b1;
                    missing_sof = seen_sof;
                end
            end
        end
    end

    // Position of the emitted pixel
    wire [9:0]  emit_x = start_now ? 10'd0 : position_x;
    wire [5:0]  emit_offset = start_now ? 6'd0 : line_offset;
    wire [4:0]  emit_row = start_now ? 5'd0 : zone_row;
    wire [4:0]  emit_rows = start_now ? zone_rows : frame_zone_rows;
    wire [35:0] emit_data = pad_active ? last_data : head_data;
    wire        emit_line_end = (emit_x == LAST_X);
    wire        emit_frame_end = (emit_row == emit_rows - 5'd1) & (emit_offset == 6'd55);
    wire        short_line = emit & ~pad_active & head_eol & ~emit_line_end;
    wire        long_line = emit & ~pad_active & ~head_eol & emit_line_end;

    // Base of the frame after this one
    wire [1:0]  following_base = ring_slot(next_base, zone_rows);

    // Frame events
    assign frame_start = start_now;
    assign frame_abort = abort_now;
    assign commit_point = emit & (emit_x == 10'd0) & (emit_row == emit_rows - 5'd1) & (emit_offset == 6'd32);
    assign row_request = emit & (emit_x == 10'd0) & (emit_offset == 6'd0) & (emit_row != 5'd0)
                         & (emit_row + 5'd1 < emit_rows);
    assign row_request_index = emit_row + 5'd1;
    assign sof_error = abort_now | missing_sof;
    assign line_error = short_line | long_line;

    // Line in progress
    wire [9:0] current_pair = line_rows(zone_row, line_offset[5], frame_zone_rows);

    assign line_fraction_y = {~line_offset[5], line_offset[4:0]};
    assign line_row_top = current_pair[4:0];
    assign line_row_bottom = current_pair[9:5];
    assign line_slot_top = ring_slot(frame_base, current_pair[4:0]);
    assign line_slot_bottom = ring_slot(frame_base, current_pair[9:5]);

    // Next line of the frame
    wire       current_last_line = (zone_row == frame_zone_rows - 5'd1) & (line_offset == 6'd55);
    wire [5:0] following_offset = (line_offset == 6'd63) ? 6'd0 : line_offset + 6'd1;
    wire [4:0] following_row = (line_offset == 6'd63) ? zone_row + 5'd1 : zone_row;
    wire [9:0] following_pair = line_rows(following_row, following_offset[5], frame_zone_rows);

    assign next_line_valid = frame_active & ~current_last_line;
    assign next_fraction_y = {~following_offset[5], following_offset[4:0]};
    assign next_row_top = following_pair[4:0];
    assign next_row_bottom = following_pair[9:5];
    assign next_slot_top = ring_slot(frame_base, following_pair[4:0]);
    assign next_slot_bottom = ring_slot(frame_base, following_pair[9:5]);

    // Queue
    wire [1:0] count_next = queue_count + {1'b0, accepted} - {1'b0, consume};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else if (!enable) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= count_next;
        end
    end

    always @(posedge clk) begin
        case (queue_count)
            2'd0: begin
                if (accepted & ~consume) begin
                    queue_first <= port_entry;
                end
            end
            2'd1: begin
                if (consume & accepted) begin
                    queue_first <= port_entry;
                end else if (accepted) begin
                    queue_second <= port_entry;
                end
            end
            default: begin
                if (consume) begin
                    queue_first <= queue_second;
                end
                if (accepted) begin
                    queue_second <= port_entry;
                end
            end
        endcase
    end

    // Frame and line counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            pad_active <= 1'b0;
            discard_active <= 1'b0;
            seen_sof <= 1'b0;
            position_x <= 10'd0;
            line_offset <= 6'd0;
            zone_row <= 5'd0;
            frame_zone_rows <= 5'd17;
            frame_base <= 2'd0;
            next_base <= 2'd0;
        end else if (!enable) begin
            frame_active <= 1'b0;
            pad_active <= 1'b0;
            discard_active <= 1'b0;
            seen_sof <= 1'b0;
        end else begin

            // Start a frame
            if (start_now) begin
                frame_active <= 1'b1;
                seen_sof <= 1'b1;
                frame_zone_rows <= zone_rows;
                frame_base <= next_base;
                next_base <= following_base;
            end

            // Abort on an early sof
            if (abort_now) begin
                frame_active <= 1'b0;
            end

            // Leave a long line's excess
            if (discard_end) begin
                discard_active <= 1'b0;
            end

            // Advance the position
            if (emit) begin
                if (emit_line_end) begin
                    position_x <= 10'd0;
                    pad_active <= 1'b0;
                    if (emit_frame_end) begin
                        frame_active <= 1'b0;
                    end else if (emit_offset == 6'd63) begin
                        line_offset <= 6'd0;
                        zone_row <= emit_row + 5'd1;
                    end else begin
                        line_offset <= emit_offset + 6'd1;
                        zone_row <= emit_row;
                    end
                end else begin
                    position_x <= emit_x + 10'd1;
                    line_offset <= emit_offset;
                    zone_row <= emit_row;
                end
            end

            // Pad a short line, drop the rest of a long one
            if (short_line) begin
                pad_active <= 1'b1;
            end
            if (long_line) begin
                discard_active <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (emit & ~pad_active) begin
            last_data <= head_data;
        end
    end

    // Bounded wait for the neighbors' edge words
    wire waiting = enable & ~frame_active & ~discard_active & rows_ready & ~neighbors_ready & ~wait_expired;

    assign wait_timeout = waiting & (wait_count == WAIT_LIMIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 11'd0;
            wait_expired <= 1'b0;
        end else if (!enable | start_now | abort_now) begin
            wait_count <= 11'd0;
            wait_expired <= 1'b0;
        end else if (waiting) begin
            wait_count <= wait_count + 11'd1;
            if (wait_count == WAIT_LIMIT) begin
                wait_expired <= 1'b1;
            end
        end
    end

    // Ready for the next cycle
    // The queue must absorb the pixel that may still arrive after pix_ready
    // falls, so pix_ready stays high only while one entry is free for it.
    wire frame_active_next = (frame_active | start_now) & ~abort_now
                             & ~(emit & emit_line_end & emit_frame_end);
    wire pad_next = (pad_active & ~(emit & emit_line_end)) | short_line;
    wire discard_next = (discard_active & ~discard_end) | long_line;
    wire mode_ready = (frame_active_next | discard_next) ? ~pad_next : start_allowed;
    wire room = ({1'b0, count_next} + {2'b00, pix_ready}) <= 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= enable & mode_ready & room;
        end
    end

    // Positioned pixel register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_sof <= 1'b0;
            pixel_eol <= 1'b0;
        end else begin
            pixel_valid <= emit;
            pixel_sof <= start_now;
            pixel_eol <= emit & emit_line_end;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            pixel_target <= emit_data;
            pixel_x <= emit_x;
        end
    end

endmodule

`default_nettype wire
