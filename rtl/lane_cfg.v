// Lane registers and memory window

`default_nettype none

module lane_cfg (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Configuration link
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [13:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg  [31:0]  cfg_rdata,
    input  wire         frame_commit,

    // Status events and levels
    input  wire         sof_error,
    input  wire         line_error,
    input  wire         edge_miss,
    input  wire         wait_timeout,
    input  wire         update_idle,
    input  wire         frame_active,

    // Registers in force, per color {blue, green, red}
    output reg          enable,
    output wire [4:0]   zone_rows,
    output wire [23:0]  weight,
    output wire [29:0]  eta_a,
    output wire [29:0]  eta_b,
    output wire [23:0]  k_a,
    output wire [23:0]  k_b,
    output wire [14:0]  exponent,
    output reg          commit_pending,
    input  wire         commit_apply,

    // LFSR
    input  wire [31:0]  lfsr,
    output wire         lfsr_write,
    output wire [31:0]  lfsr_write_data,
    input  wire         pass_active,

    // Update engine state accesses {blue, green, red}
    input  wire         engine_busy,
    input  wire [2:0]   engine_state_request,
    input  wire [2:0]   engine_state_write,
    input  wire [7:0]   engine_read_address,
    input  wire [7:0]   engine_write_address,
    input  wire [63:0]  engine_write_data,

    // State memory pins {blue, green, red}
    output reg  [2:0]   state_mem_enable,
    output reg  [2:0]   state_write_enable,
    output reg  [2:0]   state_read_enable,
    output reg  [23:0]  state_address,
    output reg  [191:0] state_write_data,
    output wire [191:0] state_write_mask,
    input  wire [191:0] state_read_data,

    // Row-buffer users
    input  wire         interp_request,
    input  wire [5:0]   interp_address,
    output wire         interp_grant,
    output wire         interp_read_valid,
    input  wire         accum_request,
    input  wire         accum_write,
    input  wire [5:0]   accum_address,
    input  wire [63:0]  accum_write_data,
    output wire         accum_grant,
    output wire         accum_read_valid,
    input  wire         engine_rowbuf_request,
    input  wire [5:0]   engine_rowbuf_address,
    input  wire [63:0]  engine_rowbuf_write_data,
    output wire         engine_rowbuf_grant,

    // Row-buffer pins
    output wire         rowbuf_mem_enable,
    output wire         rowbuf_write_enable,
    output wire         rowbuf_read_enable,
    output wire [5:0]   rowbuf_address,
    output wire [63:0]  rowbuf_write_data,
    output wire [63:0]  rowbuf_write_mask,
    input  wire [63:0]  rowbuf_read_data
);

    localparam [2:0] ACCESS_IDLE = 3'd0;
    localparam [2:0] ACCESS_RUN = 3'd1;
    localparam [2:0] ACCESS_ROWBUF_DATA = 3'd2;
    localparam [2:0] ACCESS_STATE_DATA = 3'd3;

    // Port registers
    reg        port_request;
    reg        port_write;
    reg [13:0] port_address;
    reg [31:0] port_data;
    reg        port_commit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_request <= 1'b0;
            port_commit <= 1'b0;
        end else begin
            port_request <= cfg_req;
            port_commit <= frame_commit;
        end
    end

    always @(posedge clk) begin
        port_write <= cfg_write;
        port_address <= cfg_addr;
        port_data <= cfg_wdata;
    end

    // Access in progress
    reg [2:0]  access_state;
    reg        access_write;
    reg [13:0] access_address;
    reg [31:0] access_data;
    reg [1:0]  access_wait;

    always @(posedge clk) begin
        if ((access_state == ACCESS_IDLE) & port_request) begin
            access_write <= port_write;
            access_address <= port_address;
            access_data <= port_data;
        end
    end

    // Decode
    wire [10:0] word = access_address[10:0];
    wire        mapped = (access_address[13:11] == 3'd0);
    wire        is_control = mapped & (word == 11'h000);
    wire        is_status = mapped & (word == 11'h001);
    wire        is_lfsr = mapped & (word == 11'h002);
    wire        is_rows = mapped & (word == 11'h003);
    wire        is_param = mapped & (word[10:4] == 7'h01) & (word[3:2] != 2'd3);
    wire        is_rowbuf = mapped & (word[10:7] == 4'h1);
    wire        is_state = mapped & (word[10:9] != 2'd0);
    wire [1:0]  param_color = word[3:2];
    wire [1:0]  param_index = word[1:0];
    wire [1:0]  state_color = word[10:9] - 2'd1;
    wire        half = word[0];

    wire running = (access_state == ACCESS_RUN);
    wire [2:0]  state_select = {state_color == 2'd2, state_color == 2'd1, state_color == 2'd0};
    wire software_state_grant = running & is_state & ~engine_busy & ~|(engine_state_request & state_select);
    wire lfsr_ready = ~pass_active;
    wire software_rowbuf_request = running & is_rowbuf;
    wire software_rowbuf_grant;
    wire software_rowbuf_valid;
    wire register_done = running & ~is_rowbuf & ~is_state & (~is_lfsr | lfsr_ready);
    wire staging_write = register_done & access_write & (is_param | is_rows);

    assign lfsr_write = register_done & access_write & is_lfsr;
    assign lfsr_write_data = access_data;

    // Staging bank
    wire staging_clk;

    oac_clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (staging_write),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    reg [23:0] staging_weight;
    reg [29:0] staging_eta_a;
    reg [29:0] staging_eta_b;
    reg [23:0] staging_k_a;
    reg [23:0] staging_k_b;
    reg [14:0] staging_exponent;
    reg [4:0]  staging_rows;

    wire [4:0] written_rows = access_data[4:0];
    wire       rows_in_range = (written_rows >= 5'd3) & (written_rows <= 5'd17);

    always @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_weight <= {3{8'd128}};
            staging_eta_a <= {3{10'd256}};
            staging_eta_b <= {3{10'd256}};
            staging_k_a <= 24'd0;
            staging_k_b <= 24'd0;
            staging_exponent <= {3{5'd24}};
            staging_rows <= 5'd17;
        end else if (staging_write) begin
            if (is_rows) begin
                staging_rows <= rows_in_range ? written_rows : 5'd17;
            end
            // Write fixed slices per color, since Verilator misreads the shift Yosys makes of a
            // variable part-select on the left
            if (is_param) begin
                case (param_index)
                    2'd0: begin
                        case (param_color)
                            2'd0: staging_weight[7:0] <= access_data[7:0];
                            2'd1: staging_weight[15:8] <= access_data[7:0];
                            default: staging_weight[23:16] <= access_data[7:0];
                        endcase
                    end
                    2'd1: begin
                        case (param_color)
                            2'd0: begin
                                staging_eta_a[9:0] <= access_data[9:0];
                                staging_eta_b[9:0] <= access_data[25:16];
                            end
                            2'd1: begin
                                staging_eta_a[19:10] <= access_data[9:0];
                                staging_eta_b[19:10] <= access_data[25:16];
                            end
                            default: begin
                                staging_eta_a[29:20] <= access_data[9:0];
                                staging_eta_b[29:20] <= access_data[25:16];
                            end
                        endcase
                    end
                    2'd2: begin
                        case (param_color)
                            2'd0: begin
                                staging_k_a[7:0] <= access_data[7:0];
                                staging_k_b[7:0] <= access_data[15:8];
                            end
                            2'd1: begin
                                staging_k_a[15:8] <= access_data[7:0];
                                staging_k_b[15:8] <= access_data[15:8];
                            end
                            default: begin
                                staging_k_a[23:16] <= access_data[7:0];
                                staging_k_b[23:16] <= access_data[15:8];
                            end
                        endcase
                    end
                    default: begin
                        case (param_color)
                            2'd0: staging_exponent[4:0] <= access_data[4:0];
                            2'd1: staging_exponent[9:5] <= access_data[4:0];
                            default: staging_exponent[14:10] <= access_data[4:0];
                        endcase
                    end
                endcase
            end
        end
    end

    // Active bank
    wire active_clk;

    oac_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (commit_apply),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    reg [23:0] active_weight;
    reg [29:0] active_eta_a;
    reg [29:0] active_eta_b;
    reg [23:0] active_k_a;
    reg [23:0] active_k_b;
    reg [14:0] active_exponent;
    reg [4:0]  active_rows;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_weight <= {3{8'd128}};
            active_eta_a <= {3{10'd256}};
            active_eta_b <= {3{10'd256}};
            active_k_a <= 24'd0;
            active_k_b <= 24'd0;
            active_exponent <= {3{5'd24}};
            active_rows <= 5'd17;
        end else if (commit_apply) begin
            active_weight <= staging_weight;
            active_eta_a <= staging_eta_a;
            active_eta_b <= staging_eta_b;
            active_k_a <= staging_k_a;
            active_k_b <= staging_k_b;
            active_exponent <= staging_exponent;
            active_rows <= staging_rows;
        end
    end

    assign zone_rows = active_rows;
    assign weight = active_weight;
    assign eta_a = active_eta_a;
    assign eta_b = active_eta_b;
    assign k_a = active_k_a;
    assign k_b = active_k_b;
    assign exponent = active_exponent;

    // Control, sticky status and commit request
    reg sticky_sof;
    reg sticky_line;
    reg sticky_edge;

    wire control_write = register_done & access_write & is_control;
    wire status_write = register_done & access_write & is_status;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            sticky_sof <= 1'b0;
            sticky_line <= 1'b0;
            sticky_edge <= 1'b0;
            commit_pending <= 1'b0;
        end else begin
            if (control_write) begin
                enable <= access_data[0];
            end

            // Write 1 to clear, a new event in the same cycle wins
            sticky_sof <= (sticky_sof & ~(status_write & access_data[0])) | sof_error;
            sticky_line <= (sticky_line & ~(status_write & access_data[1])) | line_error;
            sticky_edge <= (sticky_edge & ~(status_write & access_data[2])) | edge_miss | wait_timeout;

            commit_pending <= (commit_pending & ~commit_apply) | port_commit;
        end
    end

    // Staging values of the addressed color
    reg [7:0] color_weight;
    reg [9:0] color_eta_a;
    reg [9:0] color_eta_b;
    reg [7:0] color_k_a;
    reg [7:0] color_k_b;
    reg [4:0] color_exponent;

    always @(*) begin
        case (param_color)
            2'd0: begin
                color_weight = staging_weight[7:0];
                color_eta_a = staging_eta_a[9:0];
                color_eta_b = staging_eta_b[9:0];
                color_k_a = staging_k_a[7:0];
                color_k_b = staging_k_b[7:0];
                color_exponent = staging_exponent[4:0];
            end
            2'd1: begin
                color_weight = staging_weight[15:8];
                color_eta_a = staging_eta_a[19:10];
                color_eta_b = staging_eta_b[19:10];
                color_k_a = staging_k_a[15:8];
                color_k_b = staging_k_b[15:8];
                color_exponent = staging_exponent[9:5];
            end
            default: begin
                color_weight = staging_weight[23:16];
                color_eta_a = staging_eta_a[29:20];
                color_eta_b = staging_eta_b[29:20];
                color_k_a = staging_k_a[23:16];
                color_k_b = staging_k_b[23:16];
                color_exponent = staging_exponent[14:10];
            end
        endcase
    end

    // Register read data
    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        if (is_control) begin
            register_value = {31'd0, enable};
        end else if (is_status) begin
            register_value = {22'd0, frame_active, update_idle, 5'd0, sticky_edge, sticky_line, sticky_sof};
        end else if (is_lfsr) begin
            register_value = lfsr;
        end else if (is_rows) begin
            register_value = {27'd0, staging_rows};
        end else if (is_param) begin
            case (param_index)
                2'd0: register_value = {24'd0, color_weight};
                2'd1: register_value = {6'd0, color_eta_b, 6'd0, color_eta_a};
                2'd2: register_value = {16'd0, color_k_b, color_k_a};
                default: register_value = {27'd0, color_exponent};
            endcase
        end
    end

    // Access sequence
    wire state_read_done = (access_state == ACCESS_STATE_DATA) & (access_wait == 2'd2);
    wire rowbuf_read_done = (access_state == ACCESS_ROWBUF_DATA) & software_rowbuf_valid;
    wire rowbuf_write_done = running & is_rowbuf & software_rowbuf_grant & access_write;
    wire state_write_done = software_state_grant & access_write;
    wire access_done = register_done | rowbuf_write_done | rowbuf_read_done | state_write_done | state_read_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            access_wait <= 2'd0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (port_request) begin
                        access_state <= ACCESS_RUN;
                    end
                end
                ACCESS_RUN: begin
                    if (access_done) begin
                        access_state <= ACCESS_IDLE;
                    end else if (is_rowbuf & software_rowbuf_grant) begin
                        access_state <= ACCESS_ROWBUF_DATA;
                    end else if (software_state_grant) begin
                        access_state <= ACCESS_STATE_DATA;
                        access_wait <= 2'd0;
                    end
                end
                ACCESS_ROWBUF_DATA: begin
                    if (software_rowbuf_valid) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
                ACCESS_STATE_DATA: begin
                    access_wait <= access_wait + 2'd1;
                    if (access_wait == 2'd2) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Answer
    reg [63:0] state_word;

    always @(*) begin
        case (state_color)
            2'd0: state_word = state_read_data[63:0];
            2'd1: state_word = state_read_data[127:64];
            default: state_word = state_read_data[191:128];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= access_done;
            if (register_done) begin
                cfg_rdata <= access_write ? 32'd0 : register_value;
            end else if (rowbuf_read_done) begin
                cfg_rdata <= half ? rowbuf_read_data[63:32] : rowbuf_read_data[31:0];
            end else if (state_read_done) begin
                cfg_rdata <= half ? state_word[63:32] : state_word[31:0];
            end else if (access_done) begin
                cfg_rdata <= 32'd0;
            end
        end
    end

    // State memory pins, engine first
    reg  [5:0] state_mask;
    wire [2:0] software_state_hit;

    genvar color;

    generate
        for (color = 0; color < 3; color = color + 1) begin : g_state
            assign software_state_hit[color] = software_state_grant & (state_color == color);

            wire engine_hit = engine_state_request[color];
            wire any_hit = engine_hit | software_state_hit[color];
            wire write_hit = engine_hit ? engine_state_write[color] : access_write;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state_mem_enable[color] <= 1'b0;
                    state_write_enable[color] <= 1'b0;
                    state_read_enable[color] <= 1'b0;
                end else begin
                    state_mem_enable[color] <= any_hit;
                    state_write_enable[color] <= any_hit & write_hit;
                    state_read_enable[color] <= any_hit & ~write_hit;
                end
            end

            always @(posedge clk) begin
                if (engine_hit) begin
                    if (engine_state_write[color]) begin
                        state_address[8*color +: 8] <= engine_write_address;
                    end else begin
                        state_address[8*color +: 8] <= engine_read_address;
                    end
                    state_write_data[64*color +: 64] <= engine_write_data;
                    state_mask[2*color +: 2] <= 2'b11;
                end else if (software_state_hit[color]) begin
                    state_address[8*color +: 8] <= word[8:1];
                    state_write_data[64*color +: 64] <= {access_data, access_data};
                    state_mask[2*color +: 2] <= {half, ~half};
                end
            end

            assign state_write_mask[64*color +: 64] = {{32{state_mask[2*color+1]}}, {32{state_mask[2*color]}}};
        end
    endgenerate

    // Row buffer
    lane_rowbuf_arbiter u_arbiter (
        .clk                 (clk),
        .rst_n               (rst_n),
        .interp_request      (interp_request),
        .interp_address      (interp_address),
        .interp_grant        (interp_grant),
        .interp_read_valid   (interp_read_valid),
        .accum_request       (accum_request),
        .accum_write         (accum_write),
        .accum_address       (accum_address),
        .accum_write_data    (accum_write_data),
        .accum_grant         (accum_grant),
        .accum_read_valid    (accum_read_valid),
        .engine_request      (engine_rowbuf_request),
        .engine_address      (engine_rowbuf_address),
        .engine_write_data   (engine_rowbuf_write_data),
        .engine_grant        (engine_rowbuf_grant),
        .software_request    (software_rowbuf_request),
        .software_write      (access_write),
        .software_address    (word[6:1]),
        .software_write_data (access_data),
        .software_half       (half),
        .software_grant      (software_rowbuf_grant),
        .software_read_valid (software_rowbuf_valid),
        .mem_enable          (rowbuf_mem_enable),
        .write_enable        (rowbuf_write_enable),
        .read_enable         (rowbuf_read_enable),
        .address             (rowbuf_address),
        .write_data          (rowbuf_write_data),
        .write_mask          (rowbuf_write_mask)
    );

endmodule

`default_nettype wire
