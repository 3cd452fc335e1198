// Rate server

`default_nettype none

module oac_rate_server (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Lane rate links
    input  wire [3:0]   rate_req_valid,
    input  wire [59:0]  rate_req_data,
    output reg  [3:0]   rate_req_credit,
    output reg  [3:0]   rate_rsp_valid,
    output reg  [47:0]  rate_rsp_data,

    // Temperature lookup
    output reg  [5:0]   lookup_index,
    input  wire [3:0]   lookup_bin,

    // Software access
    input  wire         table_request,
    input  wire         table_write,
    input  wire [1:0]   table_color,
    input  wire [7:0]   table_entry,
    input  wire         table_half,
    input  wire [31:0]  table_wdata,
    output reg          table_done,
    output reg  [31:0]  table_rdata,

    // Rate table macros, red, green, blue
    output reg  [2:0]   memory_enable,
    output reg  [2:0]   memory_write,
    output reg  [2:0]   memory_read,
    output reg  [23:0]  memory_address,
    output wire [47:0]  memory_write_data,
    output wire [47:0]  memory_write_mask,
    input  wire [143:0] memory_read_data
);

    wire        gated_clk;

    reg  [3:0]  request_valid;
    reg  [59:0] request_data;
    wire [3:0]  queue_valid;
    wire [59:0] queue_head;
    wire [3:0]  queue_pop;

    reg  [1:0]  last_lane;
    reg         grant;
    reg  [1:0]  grant_lane;
    reg  [14:0] grant_request;

    reg         stage1_valid;
    reg  [1:0]  stage1_lane;
    // verilator lint_off UNUSEDSIGNAL
    // Zone row bits 1:0 select no grid row
    reg  [14:0] stage1_request;
    // verilator lint_on UNUSEDSIGNAL
    reg         stage2_valid;
    reg  [1:0]  stage2_lane;
    reg  [1:0]  stage2_color;
    reg  [3:0]  stage2_bin;
    reg         stage3_valid;
    reg  [1:0]  stage3_lane;
    reg  [1:0]  stage3_color;
    reg  [3:0]  stage3_bin;
    reg         stage4_valid;
    reg  [1:0]  stage4_lane;
    reg  [1:0]  stage4_color;
    reg         stage5_valid;
    reg  [1:0]  stage5_lane;
    reg  [1:0]  stage5_color;
    reg         stage6_valid;
    reg  [1:0]  stage6_lane;
    reg  [1:0]  stage6_color;

    reg         software_pending;
    reg         software_write;
    reg  [1:0]  software_color;
    reg  [7:0]  software_entry;
    reg         software_half;
    reg  [31:0] software_wdata;
    reg  [2:0]  software_read;
    reg  [31:0] write_word;
    reg         mask_high;
    reg         mask_low;

    // Gate the data registers while the server is idle
    wire lookup_active = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid;
    wire software_active = table_request | software_pending | (|software_read);
    wire active = (|request_valid) | (|queue_valid) | lookup_active | software_active;

    oac_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Register the lanes' requests at the top end
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_valid <= 4'd0;
        end else begin
            request_valid <= rate_req_valid;
        end
    end

    always @(posedge clk) begin
        request_data <= rate_req_data;
    end

    // One queue per lane
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_queue
            oac_rate_queue u_queue (
                .clk        (clk),
                .gated_clk  (gated_clk),
                .reset_n    (reset_n),
                .push       (request_valid[lane]),
                .push_data  (request_data[15*lane +: 15]),
                .pop        (queue_pop[lane]),
                .head_valid (queue_valid[lane]),
                .head_data  (queue_head[15*lane +: 15])
            );
        end
    endgenerate

    // Pick the next waiting lane after the last one served
    wire [1:0] lane_after1 = last_lane + 2'd1;
    wire [1:0] lane_after2 = last_lane + 2'd2;
    wire [1:0] lane_after3 = last_lane + 2'd3;

    always @(*) begin
        grant = 1'b1;
        if (queue_valid[lane_after1]) begin
            grant_lane = lane_after1;
        end else if (queue_valid[lane_after2]) begin
            grant_lane = lane_after2;
        end else if (queue_valid[lane_after3]) begin
            grant_lane = lane_after3;
        end else begin
            grant = queue_valid[last_lane];
            grant_lane = last_lane;
        end
    end

    assign queue_pop = grant ? (4'b0001 << grant_lane) : 4'd0;

    always @(*) begin
        case (grant_lane)
            2'd0: grant_request = queue_head[14:0];
            2'd1: grant_request = queue_head[29:15];
            2'd2: grant_request = queue_head[44:30];
            default: grant_request = queue_head[59:45];
        endcase
    end

    // Grid cell of the zone: column (15*lane + zone column)/5, row zone row/4
    wire [2:0] grid_row = stage1_request[14:12];
    wire [3:0] zone_column = stage1_request[9:6];
    wire [1:0] column_part = (zone_column >= 4'd10) ? 2'd2 : ((zone_column >= 4'd5) ? 2'd1 : 2'd0);
    wire [5:0] grid_row_base = {grid_row, 3'b000} + {1'b0, grid_row, 2'b00};
    wire [5:0] grid_column = {3'b000, stage1_lane, 1'b0} + {4'b0000, stage1_lane} + {4'b0000, column_part};

    // Lookup pipeline valids, credits and responses
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_lane <= 2'd0;
            rate_req_credit <= 4'd0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage6_valid <= 1'b0;
            rate_rsp_valid <= 4'd0;
        end else begin
            if (grant) begin
                last_lane <= grant_lane;
            end
            rate_req_credit <= queue_pop;
            stage1_valid <= grant;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage6_valid <= stage5_valid;
            rate_rsp_valid <= stage6_valid ? (4'b0001 << stage6_lane) : 4'd0;
        end
    end

    // Grid cell index
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_index <= 6'd0;
        end else if (stage1_valid) begin
            lookup_index <= grid_row_base + grid_column;
        end
    end

    // Lookup pipeline data
    always @(posedge gated_clk) begin
        if (grant) begin
            stage1_lane <= grant_lane;
            stage1_request <= grant_request;
        end
        if (stage1_valid) begin
            stage2_lane <= stage1_lane;
            stage2_color <= stage1_request[5:4];
            stage2_bin <= stage1_request[3:0];
        end
        if (stage2_valid) begin
            stage3_lane <= stage2_lane;
            stage3_color <= stage2_color;
            stage3_bin <= stage2_bin;
        end
        if (stage3_valid) begin
            stage4_lane <= stage3_lane;
            stage4_color <= stage3_color;
        end
        if (stage4_valid) begin
            stage5_lane <= stage4_lane;
            stage5_color <= stage4_color;
        end
        if (stage5_valid) begin
            stage6_lane <= stage5_lane;
            stage6_color <= stage5_color;
        end
    end

    // Table ports: lookups win, software takes a free table
    wire [2:0] engine_table;
    wire [2:0] software_table;

    assign engine_table[0] = stage3_valid & (stage3_color == 2'd0);
    assign engine_table[1] = stage3_valid & (stage3_color == 2'd1);
    assign engine_table[2] = stage3_valid & (stage3_color == 2'd2);

    wire [2:0] software_color_table = {software_color == 2'd2, software_color == 2'd1, software_color == 2'd0};
    wire       software_grant = software_pending & ~(|(engine_table & software_color_table));

    assign software_table = software_grant ? software_color_table : 3'b000;

    wire [7:0] engine_address = {lookup_bin, stage3_bin};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            memory_enable <= 3'b000;
            memory_write <= 3'b000;
            memory_read <= 3'b000;
            mask_high <= 1'b0;
            mask_low <= 1'b0;
        end else begin
            memory_enable <= engine_table | software_table;
            memory_write <= software_write ? software_table : 3'b000;
            memory_read <= engine_table | (software_write ? 3'b000 : software_table);
            if (software_grant && software_write) begin
                mask_high <= software_half;
                mask_low <= ~software_half;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (engine_table[0] || software_table[0]) begin
            memory_address[7:0] <= engine_table[0] ? engine_address : software_entry;
        end
        if (engine_table[1] || software_table[1]) begin
            memory_address[15:8] <= engine_table[1] ? engine_address : software_entry;
        end
        if (engine_table[2] || software_table[2]) begin
            memory_address[23:16] <= engine_table[2] ? engine_address : software_entry;
        end
        if (software_grant && software_write) begin
            write_word <= software_wdata;
        end
    end

    // Half 1 sits in bits 47:32, so one word serves both halves under the mask
    assign memory_write_data = {write_word[15:0], write_word};
    assign memory_write_mask = {{16{mask_high}}, {32{mask_low}}};

    // Responses in lookup order
    wire [47:0] red_data = memory_read_data[47:0];
    wire [47:0] green_data = memory_read_data[95:48];
    wire [47:0] blue_data = memory_read_data[143:96];

    wire [47:0] engine_data = ({48{stage6_color == 2'd0}} & red_data)
                            | ({48{stage6_color == 2'd1}} & green_data)
                            | ({48{stage6_color == 2'd2}} & blue_data);

    always @(posedge gated_clk) begin
        if (stage6_valid) begin
            rate_rsp_data <= engine_data;
        end
    end

    // Software request
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            software_pending <= 1'b0;
            software_read <= 3'b000;
            table_done <= 1'b0;
        end else begin
            software_pending <= table_request | (software_pending & ~software_grant);
            software_read <= {software_read[1:0], software_grant & ~software_write};
            table_done <= (software_grant & software_write) | software_read[2];
        end
    end

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            software_write <= 1'b0;
            software_color <= 2'd0;
            software_entry <= 8'd0;
            software_half <= 1'b0;
            software_wdata <= 32'd0;
        end else if (table_request) begin
            software_write <= table_write;
            software_color <= table_color;
            software_entry <= table_entry;
            software_half <= table_half;
            software_wdata <= table_wdata;
        end
    end

    wire [47:0] software_data = ({48{software_color == 2'd0}} & red_data)
                              | ({48{software_color == 2'd1}} & green_data)
                              | ({48{software_color == 2'd2}} & blue_data);

    always @(posedge gated_clk) begin
        if (software_read[2]) begin
            table_rdata <= software_half ? {16'd0, software_data[47:32]} : software_data[31:0];
        end
    end

endmodule

`default_nettype wire
