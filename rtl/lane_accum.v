// Lane zone current accumulation

`default_nettype none

module lane_accum (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Codes leaving the lane
    input  wire        code_valid,
    input  wire        code_sof,
    input  wire [26:0] code_halves,
    input  wire [4:0]  zone_rows,

    // Row-buffer access
    output wire        rowbuf_request,
    output wire        rowbuf_write,
    output wire [5:0]  rowbuf_address,
    output wire [63:0] rowbuf_write_data,
    input  wire        rowbuf_grant,
    input  wire [62:0] rowbuf_read_data,
    input  wire        rowbuf_read_valid,

    // Bin store
    input  wire [3:0]  bin_column,
    output wire [11:0] zone_bins,

    // Zone row complete
    output wire        row_done,
    output wire [4:0]  row_done_index
);

    localparam [9:0] LAST_X = 10'd959;
    localparam [5:0] SUM_BASE = 6'd45;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] READ = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] TOTAL = 3'd3;
    localparam [2:0] WRITE = 3'd4;

    // Bin of the last zone row, min(15, (8 * sum) / (7 * 2^17)) = min(15, (sum >> 14) / 7)
    function [3:0] last_row_bin;
        input [6:0] scaled;
        integer     step;
        reg   [4:0] count;
        begin
            count = 5'd0;
            for (step = 1; step <= 15; step = step + 1) begin
                if ({1'b0, scaled} >= 8'd7 * step[7:0]) begin
                    count = count + 5'd1;
                end
            end
            last_row_bin = count[3:0];
        end
    endfunction

    reg  [2:0] state;
    reg        segment_pending;

    // Clock gate
    wire accum_clk;
    wire accum_enable = code_valid | segment_pending | (state != IDLE);

    oac_clock_gate u_gate (
        .clk       (clk),
        .enable    (accum_enable),
        .scan_en   (scan_en),
        .gated_clk (accum_clk)
    );

    // Position of the arriving code
    reg [9:0] position_x;
    reg [5:0] line_offset;
    reg [4:0] zone_row;
    reg [4:0] frame_rows;

    wire [9:0] code_x = code_sof ? 10'd0 : position_x;
    wire [5:0] code_offset = code_sof ? 6'd0 : line_offset;
    wire [4:0] code_row = code_sof ? 5'd0 : zone_row;
    wire [4:0] code_rows = code_sof ? zone_rows : frame_rows;
    wire       code_last_row = (code_row == code_rows - 5'd1);
    wire       code_last_line = code_last_row ? (code_offset == 6'd55) : (code_offset == 6'd63);
    wire       segment_end = (code_x[5:0] == 6'd63);

    always @(posedge accum_clk or negedge rst_n) begin
        if (!rst_n) begin
            position_x <= 10'd0;
            line_offset <= 6'd0;
            zone_row <= 5'd0;
            frame_rows <= 5'd17;
        end else if (code_valid) begin
            frame_rows <= code_rows;
            if (code_x == LAST_X) begin
                position_x <= 10'd0;
                if (code_last_line) begin
                    line_offset <= 6'd0;
                    zone_row <= code_row + 5'd1;
                end else begin
                    line_offset <= code_offset + 6'd1;
                    zone_row <= code_row;
                end
            end else begin
                position_x <= code_x + 10'd1;
                line_offset <= code_offset;
                zone_row <= code_row;
            end
        end
    end

    // Segment sums of code / 2
    reg  [14:0] segment_red;
    reg  [14:0] segment_green;
    reg  [14:0] segment_blue;

    wire [14:0] add_red = (code_x[5:0] == 6'd0) ? 15'd0 : segment_red;
    wire [14:0] add_green = (code_x[5:0] == 6'd0) ? 15'd0 : segment_green;
    wire [14:0] add_blue = (code_x[5:0] == 6'd0) ? 15'd0 : segment_blue;
    wire [14:0] sum_red = add_red + {6'd0, code_halves[8:0]};
    wire [14:0] sum_green = add_green + {6'd0, code_halves[17:9]};
    wire [14:0] sum_blue = add_blue + {6'd0, code_halves[26:18]};

    always @(posedge accum_clk) begin
        if (code_valid) begin
            segment_red <= sum_red;
            segment_green <= sum_green;
            segment_blue <= sum_blue;
        end
    end

    // Finished segment
    reg [44:0] pending_sums;
    reg [3:0]  pending_column;
    reg        pending_first;
    reg        pending_last;
    reg        pending_last_row;
    reg [4:0]  pending_row;

    wire take_segment = (state == IDLE) & segment_pending;

    always @(posedge accum_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_pending <= 1'b0;
        end else if (code_valid & segment_end) begin
            segment_pending <= 1'b1;
        end else if (take_segment) begin
            segment_pending <= 1'b0;
        end
    end

    always @(posedge accum_clk) begin
        if (code_valid & segment_end) begin
            pending_sums <= {sum_blue, sum_green, sum_red};
            pending_column <= code_x[9:6];
            pending_first <= (code_offset == 6'd0);
            pending_last <= code_last_line;
            pending_last_row <= code_last_row;
            pending_row <= code_row;
        end
    end

    // Read, add and write the zone word
    reg [44:0] job_sums;
    reg [3:0]  job_column;
    reg        job_last;
    reg        job_last_row;
    reg [4:0]  job_row;
    reg [62:0] job_total;

    always @(posedge accum_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (segment_pending) begin
                        state <= pending_first ? WRITE : READ;
                    end
                end
                READ: begin
                    if (rowbuf_grant) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (rowbuf_read_valid) begin
                        state <= TOTAL;
                    end
                end
                TOTAL: begin
                    state <= job_last ? IDLE : WRITE;
                end
                WRITE: begin
                    if (rowbuf_grant) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge accum_clk) begin
        if (take_segment) begin
            job_sums <= pending_sums;
            job_column <= pending_column;
            job_last <= pending_last;
            job_last_row <= pending_last_row;
            job_row <= pending_row;
            job_total <= {6'd0, pending_sums[44:30], 6'd0, pending_sums[29:15], 6'd0, pending_sums[14:0]};
        end
        if ((state == WAIT) & rowbuf_read_valid) begin
            job_total[20:0] <= rowbuf_read_data[20:0] + {6'd0, job_sums[14:0]};
            job_total[41:21] <= rowbuf_read_data[41:21] + {6'd0, job_sums[29:15]};
            job_total[62:42] <= rowbuf_read_data[62:42] + {6'd0, job_sums[44:30]};
        end
    end

    assign rowbuf_request = (state == READ) | (state == WRITE);
    assign rowbuf_write = (state == WRITE);
    assign rowbuf_address = SUM_BASE + {2'b00, job_column};
    assign rowbuf_write_data = {1'b0, job_total};

    // Bins of the finished zone
    wire [3:0] bin_red = job_last_row ? last_row_bin(job_total[20:14]) : job_total[20:17];
    wire [3:0] bin_green = job_last_row ? last_row_bin(job_total[41:35]) : job_total[41:38];
    wire [3:0] bin_blue = job_last_row ? last_row_bin(job_total[62:56]) : job_total[62:59];
    wire       store_bins = (state == TOTAL) & job_last;

    // Sixteen entries keep every read inside the store, column 15 is never written
    reg [11:0] bin_store [0:15];

    always @(posedge accum_clk) begin
        if (store_bins) begin
            bin_store[job_column] <= {bin_blue, bin_green, bin_red};
        end
    end

    assign zone_bins = bin_store[bin_column];

    // Zone row complete after its last column's bins
    assign row_done = store_bins & (job_column == 4'd14);
    assign row_done_index = job_row;

endmodule

`default_nettype wire
