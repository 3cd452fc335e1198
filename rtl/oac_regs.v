// Top registers and address map

`default_nettype none

module oac_regs (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Access from the bridge
    input  wire         request,
    input  wire         request_write,
    input  wire [13:0]  request_address,
    input  wire [31:0]  request_wdata,
    output reg          reply,
    output reg          reply_error,
    output reg  [31:0]  reply_rdata,

    // Temperature lookup
    input  wire [5:0]   lookup_index,
    output wire [3:0]   lookup_bin,

    // Rate table access
    output reg          table_request,
    output wire         table_write,
    output wire [1:0]   table_color,
    output wire [7:0]   table_entry,
    output wire         table_half,
    output wire [31:0]  table_wdata,
    input  wire         table_done,
    input  wire [31:0]  table_rdata,

    // Lane configuration links
    output wire [3:0]   cfg_req,
    output wire         cfg_write,
    output wire [13:0]  cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [127:0] cfg_rdata,

    // Lane control
    input  wire [3:0]   update_idle,
    output reg          update_en,
    output reg          frame_commit,

    // Output path events
    input  wire         align_error,
    input  wire         skew_error,
    input  wire         sof_emitted,
    output reg          interrupt
);

    localparam [31:0] IDENTIFIER = 32'h0AC0_0100;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_EXECUTE = 2'd1;
    localparam [1:0] STATE_TABLE = 2'd2;
    localparam [1:0] STATE_LANE = 2'd3;

    reg  [1:0]  state;
    reg         select_register;
    reg         select_temperature;
    reg         select_table;
    reg         select_lane;
    reg         select_error;

    reg         commit_pending;
    reg         align_sticky;
    reg         skew_sticky;
    reg  [1:0]  irq_enable;
    reg  [3:0]  lane_idle;

    wire [7:0]  temperature_rdata;
    wire        lane_done;
    wire [31:0] lane_rdata;

    // Decode the word address
    wire [2:0]  region = request_address[13:11];
    wire [10:0] offset = request_address[10:0];
    wire        in_lane = request_address[13];
    wire        in_broadcast = (region == 3'b011);
    wire        in_table = (region == 3'b001) & (offset[10:9] != 2'b11);
    wire        in_register = (region == 3'b000) & (offset[10:2] == 9'd0);
    wire        in_temperature = (region == 3'b000) & (offset[10:6] == 5'd1) & (offset[5:0] < 6'd60);
    wire        in_state_memory = (offset[10:9] != 2'b00);
    wire        lane_allowed = ~(in_state_memory & update_en) & (in_lane | (in_broadcast & request_write));
    wire        decode_error = ~(in_register | in_temperature | in_table | lane_allowed);

    // Strobes of the execute step
    wire        execute = (state == STATE_EXECUTE);
    wire        register_write = execute & select_register & request_write;
    wire        temperature_write = execute & select_temperature & request_write;
    wire        lane_start = execute & select_lane;
    wire        control_write = register_write & (request_address[1:0] == 2'd1);
    wire        status_write = register_write & (request_address[1:0] == 2'd2);
    wire        irq_enable_write = register_write & (request_address[1:0] == 2'd3);

    // Register read data
    reg  [31:0] register_rdata;

    always @(*) begin
        case (request_address[1:0])
            2'd0: register_rdata = IDENTIFIER;
            2'd1: register_rdata = {30'd0, commit_pending, update_en};
            2'd2: register_rdata = {26'd0, commit_pending, &lane_idle, 2'b00, skew_sticky, align_sticky};
            default: register_rdata = {30'd0, irq_enable};
        endcase
    end

    // Access sequence
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            select_register <= 1'b0;
            select_temperature <= 1'b0;
            select_table <= 1'b0;
            select_lane <= 1'b0;
            select_error <= 1'b0;
            table_request <= 1'b0;
            reply <= 1'b0;
            reply_error <= 1'b0;
            reply_rdata <= 32'd0;
        end else begin
            reply <= 1'b0;
            table_request <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (request) begin
                        select_register <= in_register;
                        select_temperature <= in_temperature;
                        select_table <= in_table;
                        select_lane <= lane_allowed & ~decode_error;
                        select_error <= decode_error;
                        state <= STATE_EXECUTE;
                    end
                end

                STATE_EXECUTE: begin
                    if (select_error) begin
                        reply <= 1'b1;
                        reply_error <= 1'b1;
                        reply_rdata <= 32'd0;
                        state <= STATE_IDLE;
                    end else if (select_register) begin
                        reply <= 1'b1;
                        reply_error <= 1'b0;
                        reply_rdata <= request_write ? 32'd0 : register_rdata;
                        state <= STATE_IDLE;
                    end else if (select_temperature) begin
                        reply <= 1'b1;
                        reply_error <= 1'b0;
                        reply_rdata <= request_write ? 32'd0 : {24'd0, temperature_rdata};
                        state <= STATE_IDLE;
                    end else if (select_table) begin
                        table_request <= 1'b1;
                        state <= STATE_TABLE;
                    end else begin
                        state <= STATE_LANE;
                    end
                end

                STATE_TABLE: begin
                    if (table_done) begin
                        reply <= 1'b1;
                        reply_error <= 1'b0;
                        reply_rdata <= request_write ? 32'd0 : table_rdata;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    if (lane_done) begin
                        reply <= 1'b1;
                        reply_error <= 1'b0;
                        reply_rdata <= request_write ? 32'd0 : lane_rdata;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Control, status and interrupt registers
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            update_en <= 1'b0;
            commit_pending <= 1'b0;
            frame_commit <= 1'b0;
            align_sticky <= 1'b0;
            skew_sticky <= 1'b0;
            irq_enable <= 2'd0;
            interrupt <= 1'b0;
            lane_idle <= 4'd0;
        end else begin
            if (control_write) begin
                update_en <= request_wdata[0];
            end

            // A commit request in the cycle of a sof word stays pending for the next one
            commit_pending <= (commit_pending & ~sof_emitted) | (control_write & request_wdata[1]);
            frame_commit <= commit_pending & sof_emitted;

            align_sticky <= (align_sticky & ~(status_write & request_wdata[0])) | align_error;
            skew_sticky <= (skew_sticky & ~(status_write & request_wdata[1])) | skew_error;

            if (irq_enable_write) begin
                irq_enable <= request_wdata[1:0];
            end

            interrupt <= |({skew_sticky, align_sticky} & irq_enable);
            lane_idle <= update_idle;
        end
    end

    // Temperature grid
    oac_temp_grid u_temp_grid (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .write_enable       (temperature_write),
        .write_index        (request_address[5:0]),
        .write_data         (request_wdata[7:0]),
        .read_index         (request_address[5:0]),
        .read_data          (temperature_rdata),
        .lookup_index       (lookup_index),
        .lookup_bin         (lookup_bin)
    );

    // Rate table fields
    assign table_write = request_write;
    assign table_color = request_address[10:9];
    assign table_entry = request_address[8:1];
    assign table_half = request_address[0];
    assign table_wdata = request_wdata;

    // Lane configuration master
    oac_cfg_master u_cfg_master (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .start     (lane_start),
        .broadcast (in_broadcast),
        .lane      (request_address[12:11]),
        .write     (request_write),
        .address   (offset),
        .wdata     (request_wdata),
        .done      (lane_done),
        .rdata     (lane_rdata),
        .cfg_req   (cfg_req),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata)
    );

endmodule

`default_nettype wire
