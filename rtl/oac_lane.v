// Banjo-OAC lane partition

`default_nettype none

module oac_lane #(
    parameter NEWTON_ITERS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  lane_id,

    // Pixels in
    input  wire        pix_valid,
    output wire        pix_ready,
    input  wire        pix_sof,
    input  wire        pix_eol,
    input  wire [11:0] pix_r,
    input  wire [11:0] pix_g,
    input  wire [11:0] pix_b,

    // Codes out
    output reg         out_valid,
    output reg         out_sof,
    output reg         out_eol,
    output reg  [29:0] out_code,

    // Frame control
    input  wire        frame_commit,
    input  wire        update_en,
    output wire        update_idle,

    // Rate link
    output wire        rate_req_valid,
    output wire [14:0] rate_req_data,
    input  wire        rate_req_credit,
    input  wire        rate_rsp_valid,
    input  wire [47:0] rate_rsp_data,

    // Configuration link
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [13:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    // Edge links
    output wire        west_out_valid,
    output wire [4:0]  west_out_row,
    output wire [59:0] west_out_eff,
    input  wire        west_in_valid,
    input  wire [4:0]  west_in_row,
    input  wire [59:0] west_in_eff,
    output wire        east_out_valid,
    output wire [4:0]  east_out_row,
    output wire [59:0] east_out_eff,
    input  wire        east_in_valid,
    input  wire [4:0]  east_in_row,
    input  wire [59:0] east_in_eff,

    // Test
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan inputs stay open until the chains are stitched
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    localparam SOLVER_LATENCY = 5 + 7 * NEWTON_ITERS + 1;

    assign scan_out = 4'd0;

    // Core reset, asserted and released on clk
    wire core_rst_n;

    oac_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_reset_sync (
        .clk       (clk),
        .test_mode (test_mode),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    // Lane position
    reg [1:0] lane_number;

    always @(posedge clk) begin
        lane_number <= lane_id;
    end

    // Interconnect
    wire         enable;
    wire [4:0]   zone_rows;
    wire [23:0]  weight;
    wire [29:0]  eta_a;
    wire [29:0]  eta_b;
    wire [23:0]  k_a;
    wire [23:0]  k_b;
    wire [14:0]  exponent;
    wire         commit_pending;
    wire         commit_apply;
    wire         rows_ready;
    wire         primed;
    wire         neighbors_ready;
    wire         pixel_valid;
    wire         pixel_sof;
    wire         pixel_eol;
    wire [35:0]  pixel_target;
    wire [9:0]   pixel_x;
    wire [5:0]   line_fraction_y;
    wire [4:0]   line_row_top;
    wire [4:0]   line_row_bottom;
    wire [1:0]   line_slot_top;
    wire [1:0]   line_slot_bottom;
    wire         next_line_valid;
    wire [5:0]   next_fraction_y;
    wire [4:0]   next_row_top;
    wire [4:0]   next_row_bottom;
    wire [1:0]   next_slot_top;
    wire [1:0]   next_slot_bottom;
    wire         wait_expired;
    wire         frame_active;
    wire [1:0]   frame_base;
    wire [1:0]   next_base;
    wire [4:0]   frame_zone_rows;
    wire         frame_start;
    wire         frame_abort;
    wire         commit_point;
    wire         row_request;
    wire [4:0]   row_request_index;
    wire         sof_error;
    wire         line_error;
    wire         wait_timeout;
    wire         edge_miss;
    wire         solver_valid;
    wire         solver_sof;
    wire         solver_eol;
    wire [35:0]  solver_target;
    wire [41:0]  solver_a;
    wire [41:0]  solver_b;
    wire         interp_request;
    wire [5:0]   interp_address;
    wire         interp_grant;
    wire         interp_read_valid;
    wire         accum_request;
    wire         accum_write;
    wire [5:0]   accum_address;
    wire [63:0]  accum_write_data;
    wire         accum_grant;
    wire         accum_read_valid;
    wire [3:0]   bin_column;
    wire [11:0]  zone_bins;
    wire         row_done;
    wire [4:0]   row_done_index;
    wire [2:0]   engine_state_request;
    wire [2:0]   engine_state_write;
    wire [7:0]   engine_read_address;
    wire [7:0]   engine_write_address;
    wire [63:0]  engine_write_data;
    wire         engine_rowbuf_request;
    wire [5:0]   engine_rowbuf_address;
    wire [63:0]  engine_rowbuf_write_data;
    wire         engine_rowbuf_grant;
    wire         engine_busy;
    wire         pass_active;
    wire [31:0]  lfsr;
    wire         lfsr_write;
    wire [31:0]  lfsr_write_data;
    wire [2:0]   state_mem_enable;
    wire [2:0]   state_write_enable;
    wire [2:0]   state_read_enable;
    wire [23:0]  state_address;
    wire [191:0] state_write_data;
    wire [191:0] state_write_mask;
    wire [191:0] state_read_data;
    wire         rowbuf_mem_enable;
    wire         rowbuf_write_enable;
    wire         rowbuf_read_enable;
    wire [5:0]   rowbuf_address;
    wire [63:0]  rowbuf_write_data;
    wire [63:0]  rowbuf_write_mask;
    wire [63:0]  rowbuf_read_data;

    // Input and position
    lane_input u_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .pix_valid         (pix_valid),
        .pix_ready         (pix_ready),
        .pix_sof           (pix_sof),
        .pix_eol           (pix_eol),
        .pix_r             (pix_r),
        .pix_g             (pix_g),
        .pix_b             (pix_b),
        .enable            (enable),
        .zone_rows         (zone_rows),
        .rows_ready        (rows_ready),
        .primed            (primed),
        .neighbors_ready   (neighbors_ready),
        .pixel_valid       (pixel_valid),
        .pixel_sof         (pixel_sof),
        .pixel_eol         (pixel_eol),
        .pixel_target      (pixel_target),
        .pixel_x           (pixel_x),
        .line_fraction_y   (line_fraction_y),
        .line_row_top      (line_row_top),
        .line_row_bottom   (line_row_bottom),
        .line_slot_top     (line_slot_top),
        .line_slot_bottom  (line_slot_bottom),
        .next_line_valid   (next_line_valid),
        .next_fraction_y   (next_fraction_y),
        .next_row_top      (next_row_top),
        .next_row_bottom   (next_row_bottom),
        .next_slot_top     (next_slot_top),
        .next_slot_bottom  (next_slot_bottom),
        .frame_active      (frame_active),
        .frame_base        (frame_base),
        .next_base         (next_base),
        .frame_zone_rows   (frame_zone_rows),
        .frame_start       (frame_start),
        .frame_abort       (frame_abort),
        .commit_point      (commit_point),
        .row_request       (row_request),
        .row_request_index (row_request_index),
        .sof_error         (sof_error),
        .line_error        (line_error),
        .wait_timeout      (wait_timeout),
        .wait_expired      (wait_expired)
    );

    // Interpolation
    lane_interp u_interp (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_id           (lane_number),
        .enable            (enable),
        .frame_active      (frame_active),
        .frame_base        (frame_base),
        .next_base         (next_base),
        .frame_start       (frame_start),
        .frame_abort       (frame_abort),
        .rows_ready        (rows_ready),
        .wait_expired      (wait_expired),
        .pixel_valid       (pixel_valid),
        .pixel_sof         (pixel_sof),
        .pixel_eol         (pixel_eol),
        .pixel_target      (pixel_target),
        .pixel_x           (pixel_x),
        .line_fraction_y   (line_fraction_y),
        .line_row_top      (line_row_top),
        .line_row_bottom   (line_row_bottom),
        .line_slot_top     (line_slot_top),
        .line_slot_bottom  (line_slot_bottom),
        .next_line_valid   (next_line_valid),
        .next_fraction_y   (next_fraction_y),
        .next_row_top      (next_row_top),
        .next_row_bottom   (next_row_bottom),
        .next_slot_top     (next_slot_top),
        .next_slot_bottom  (next_slot_bottom),
        .west_in_valid     (west_in_valid),
        .west_in_row       (west_in_row),
        .west_in_eff       (west_in_eff),
        .east_in_valid     (east_in_valid),
        .east_in_row       (east_in_row),
        .east_in_eff       (east_in_eff),
        .read_request      (interp_request),
        .read_address      (interp_address),
        .read_grant        (interp_grant),
        .read_data         (rowbuf_read_data[59:0]),
        .read_data_valid   (interp_read_valid),
        .primed            (primed),
        .neighbors_ready   (neighbors_ready),
        .edge_miss         (edge_miss),
        .solver_valid      (solver_valid),
        .solver_sof        (solver_sof),
        .solver_eol        (solver_eol),
        .solver_target     (solver_target),
        .solver_a          (solver_a),
        .solver_b          (solver_b)
    );

    // Solvers
    wire [2:0]  solved_valid;
    wire [29:0] solved_code;

    lane_newton #(
        .NEWTON_ITERS (NEWTON_ITERS)
    ) u_newton_r (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (solver_valid),
        .in_target (solver_target[11:0]),
        .in_a      (solver_a[13:0]),
        .in_b      (solver_b[13:0]),
        .out_valid (solved_valid[0]),
        .out_code  (solved_code[9:0])
    );

    lane_newton #(
        .NEWTON_ITERS (NEWTON_ITERS)
    ) u_newton_g (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (solver_valid),
        .in_target (solver_target[23:12]),
        .in_a      (solver_a[27:14]),
        .in_b      (solver_b[27:14]),
        .out_valid (solved_valid[1]),
        .out_code  (solved_code[19:10])
    );

    lane_newton #(
        .NEWTON_ITERS (NEWTON_ITERS)
    ) u_newton_b (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (solver_valid),
        .in_target (solver_target[35:24]),
        .in_a      (solver_a[41:28]),
        .in_b      (solver_b[41:28]),
        .out_valid (solved_valid[2]),
        .out_code  (solved_code[29:20])
    );

    // Markers beside the solvers
    reg [SOLVER_LATENCY-1:0] marker_sof;
    reg [SOLVER_LATENCY-1:0] marker_eol;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            marker_sof <= {SOLVER_LATENCY{1'b0}};
            marker_eol <= {SOLVER_LATENCY{1'b0}};
        end else begin
            marker_sof <= {marker_sof[SOLVER_LATENCY-2:0], solver_sof};
            marker_eol <= {marker_eol[SOLVER_LATENCY-2:0], solver_eol};
        end
    end

    // Output register
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            out_valid <= 1'b0;
            out_sof <= 1'b0;
            out_eol <= 1'b0;
            out_code <= 30'd0;
        end else begin
            out_valid <= &solved_valid;
            out_sof <= (&solved_valid) & marker_sof[SOLVER_LATENCY-1];
            out_eol <= (&solved_valid) & marker_eol[SOLVER_LATENCY-1];
            if (&solved_valid) begin
                out_code <= solved_code;
            end
        end
    end

    // Accumulation
    lane_accum u_accum (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .code_valid        (out_valid),
        .code_sof          (out_sof),
        .code_halves       ({out_code[29:21], out_code[19:11], out_code[9:1]}),
        .zone_rows         (frame_zone_rows),
        .rowbuf_request    (accum_request),
        .rowbuf_write      (accum_write),
        .rowbuf_address    (accum_address),
        .rowbuf_write_data (accum_write_data),
        .rowbuf_grant      (accum_grant),
        .rowbuf_read_data  (rowbuf_read_data[62:0]),
        .rowbuf_read_valid (accum_read_valid),
        .bin_column        (bin_column),
        .zone_bins              (zone_bins),
        .row_done          (row_done),
        .row_done_index    (row_done_index)
    );

    // Update engine
    lane_update u_update (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .lane_id             (lane_number),
        .enable              (enable),
        .update_en           (update_en),
        .frame_start         (frame_start),
        .frame_abort         (frame_abort),
        .commit_point        (commit_point),
        .row_request         (row_request),
        .row_request_index   (row_request_index),
        .frame_base          (frame_base),
        .next_base           (next_base),
        .row_done            (row_done),
        .row_done_index      (row_done_index),
        .commit_pending      (commit_pending),
        .commit_apply        (commit_apply),
        .weight              (weight),
        .eta_a               (eta_a),
        .eta_b               (eta_b),
        .k_a                 (k_a),
        .k_b                 (k_b),
        .exponent            (exponent),
        .bin_column          (bin_column),
        .zone_bins                (zone_bins),
        .rate_req_valid      (rate_req_valid),
        .rate_req_data       (rate_req_data),
        .rate_req_credit     (rate_req_credit),
        .rate_rsp_valid      (rate_rsp_valid),
        .rate_rsp_data       (rate_rsp_data),
        .state_request       (engine_state_request),
        .state_write         (engine_state_write),
        .state_read_address  (engine_read_address),
        .state_write_address (engine_write_address),
        .state_write_data    (engine_write_data),
        .state_read_data     (state_read_data),
        .rowbuf_request      (engine_rowbuf_request),
        .rowbuf_address      (engine_rowbuf_address),
        .rowbuf_write_data   (engine_rowbuf_write_data),
        .rowbuf_grant        (engine_rowbuf_grant),
        .west_out_valid      (west_out_valid),
        .west_out_row        (west_out_row),
        .west_out_eff        (west_out_eff),
        .east_out_valid      (east_out_valid),
        .east_out_row        (east_out_row),
        .east_out_eff        (east_out_eff),
        .rows_ready          (rows_ready),
        .update_idle         (update_idle),
        .engine_busy         (engine_busy),
        .pass_active         (pass_active),
        .lfsr                (lfsr),
        .lfsr_write          (lfsr_write),
        .lfsr_write_data     (lfsr_write_data)
    );

    // Registers and memory window
    lane_cfg u_cfg (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .cfg_req                  (cfg_req),
        .cfg_write                (cfg_write),
        .cfg_addr                 (cfg_addr),
        .cfg_wdata                (cfg_wdata),
        .cfg_ack                  (cfg_ack),
        .cfg_rdata                (cfg_rdata),
        .frame_commit             (frame_commit),
        .sof_error                (sof_error),
        .line_error               (line_error),
        .edge_miss                (edge_miss),
        .wait_timeout             (wait_timeout),
        .update_idle              (update_idle),
        .frame_active             (frame_active),
        .enable                   (enable),
        .zone_rows                (zone_rows),
        .weight                   (weight),
        .eta_a                    (eta_a),
        .eta_b                    (eta_b),
        .k_a                      (k_a),
        .k_b                      (k_b),
        .exponent                 (exponent),
        .commit_pending           (commit_pending),
        .commit_apply             (commit_apply),
        .lfsr                     (lfsr),
        .lfsr_write               (lfsr_write),
        .lfsr_write_data          (lfsr_write_data),
        .pass_active              (pass_active),
        .engine_busy              (engine_busy),
        .engine_state_request     (engine_state_request),
        .engine_state_write       (engine_state_write),
        .engine_read_address      (engine_read_address),
        .engine_write_address     (engine_write_address),
        .engine_write_data        (engine_write_data),
        .state_mem_enable         (state_mem_enable),
        .state_write_enable       (state_write_enable),
        .state_read_enable        (state_read_enable),
        .state_address            (state_address),
        .state_write_data         (state_write_data),
        .state_write_mask         (state_write_mask),
        .state_read_data          (state_read_data),
        .interp_request           (interp_request),
        .interp_address           (interp_address),
        .interp_grant             (interp_grant),
        .interp_read_valid        (interp_read_valid),
        .accum_request            (accum_request),
        .accum_write              (accum_write),
        .accum_address            (accum_address),
        .accum_write_data         (accum_write_data),
        .accum_grant              (accum_grant),
        .accum_read_valid         (accum_read_valid),
        .engine_rowbuf_request    (engine_rowbuf_request),
        .engine_rowbuf_address    (engine_rowbuf_address),
        .engine_rowbuf_write_data (engine_rowbuf_write_data),
        .engine_rowbuf_grant      (engine_rowbuf_grant),
        .rowbuf_mem_enable        (rowbuf_mem_enable),
        .rowbuf_write_enable      (rowbuf_write_enable),
        .rowbuf_read_enable       (rowbuf_read_enable),
        .rowbuf_address           (rowbuf_address),
        .rowbuf_write_data        (rowbuf_write_data),
        .rowbuf_write_mask        (rowbuf_write_mask),
        .rowbuf_read_data         (rowbuf_read_data)
    );

    // Memories
    oac_sram_256x64 u_state_r (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .mem_enable   (state_mem_enable[0]),
        .write_enable (state_write_enable[0]),
        .read_enable  (state_read_enable[0]),
        .address      (state_address[7:0]),
        .write_data   (state_write_data[63:0]),
        .write_mask   (state_write_mask[63:0]),
        .read_data    (state_read_data[63:0])
    );

    oac_sram_256x64 u_state_g (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .mem_enable   (state_mem_enable[1]),
        .write_enable (state_write_enable[1]),
        .read_enable  (state_read_enable[1]),
        .address      (state_address[15:8]),
        .write_data   (state_write_data[127:64]),
        .write_mask   (state_write_mask[127:64]),
        .read_data    (state_read_data[127:64])
    );

    oac_sram_256x64 u_state_b (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .mem_enable   (state_mem_enable[2]),
        .write_enable (state_write_enable[2]),
        .read_enable  (state_read_enable[2]),
        .address      (state_address[23:16]),
        .write_data   (state_write_data[191:128]),
        .write_mask   (state_write_mask[191:128]),
        .read_data    (state_read_data[191:128])
    );

    oac_sram_64x64 u_rowbuf (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .mem_enable   (rowbuf_mem_enable),
        .write_enable (rowbuf_write_enable),
        .read_enable  (rowbuf_read_enable),
        .address      (rowbuf_address),
        .write_data   (rowbuf_write_data),
        .write_mask   (rowbuf_write_mask),
        .read_data    (rowbuf_read_data)
    );

endmodule

`default_nettype wire
