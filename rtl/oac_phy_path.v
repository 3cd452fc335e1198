// Lane alignment and PHY register

`default_nettype none

module oac_phy_path #(
    parameter SKEW_LIMIT = 10
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [3:0]   lane_valid,
    input  wire [3:0]   lane_sof,
    input  wire [3:0]   lane_eol,
    input  wire [119:0] lane_code,
    output reg          phy_valid,
    output reg  [119:0] phy_data,
    output reg          align_error,
    output reg          skew_error,
    output reg          sof_emitted
);

    reg  [3:0]   capture_valid;
    reg  [127:0] capture_word;
    reg          dropping;

    wire [3:0]   head_valid;
    wire [127:0] head_word;
    wire [3:0]   aged;
    wire [3:0]   pop;

    // Capture lane outputs beside the PHY
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_valid <= 4'd0;
        end else begin
            capture_valid <= lane_valid;
        end
    end

    always @(posedge clk) begin
        capture_word[31:0] <= {lane_sof[0], lane_eol[0], lane_code[29:0]};
        capture_word[63:32] <= {lane_sof[1], lane_eol[1], lane_code[59:30]};
        capture_word[95:64] <= {lane_sof[2], lane_eol[2], lane_code[89:60]};
        capture_word[127:96] <= {lane_sof[3], lane_eol[3], lane_code[119:90]};
    end

    // One FIFO per lane
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_fifo
            oac_align_fifo #(
                .AGE_LIMIT (SKEW_LIMIT)
            ) u_fifo (
                .clk        (clk),
                .reset_n    (reset_n),
                .scan_en    (scan_en),
                .write      (capture_valid[lane]),
                .write_word (capture_word[32*lane +: 32]),
                .pop        (pop[lane]),
                .head_valid (head_valid[lane]),
                .head_word  (head_word[32*lane +: 32]),
                .head_aged  (aged[lane])
            );
        end
    endgenerate

    // Head markers
    wire [3:0] head_sof = {head_word[127], head_word[95], head_word[63], head_word[31]};
    wire [1:0] marker0 = head_word[31:30];
    wire [1:0] marker1 = head_word[63:62];
    wire [1:0] marker2 = head_word[95:94];
    wire [1:0] marker3 = head_word[127:126];

    // Compare the markers of every pair of present heads
    wire mismatch = (head_valid[0] & head_valid[1] & (marker0 != marker1))
                  | (head_valid[0] & head_valid[2] & (marker0 != marker2))
                  | (head_valid[0] & head_valid[3] & (marker0 != marker3))
                  | (head_valid[1] & head_valid[2] & (marker1 != marker2))
                  | (head_valid[1] & head_valid[3] & (marker1 != marker3))
                  | (head_valid[2] & head_valid[3] & (marker2 != marker3));

    wire [3:0] sof_waiting = head_valid & head_sof & ~aged;

    // Emit aligned words, or drop heads until all four show sof
    wire aligned_emit = (&head_valid) & ~mismatch & ~(|aged);
    wire realign_emit = (&sof_waiting) & ~mismatch;
    wire emit = dropping ? realign_emit : aligned_emit;
    wire [3:0] drop = dropping ? (head_valid & (~head_sof | aged)) : 4'd0;

    assign pop = emit ? 4'b1111 : drop;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dropping <= 1'b1;
            phy_valid <= 1'b0;
            align_error <= 1'b0;
            skew_error <= 1'b0;
            sof_emitted <= 1'b0;
        end else begin
            dropping <= dropping ? ~realign_emit : (mismatch | (|aged));
            phy_valid <= emit;
            align_error <= ~dropping & mismatch;
            skew_error <= dropping ? (|(head_valid & head_sof & aged)) : (|aged);
            sof_emitted <= emit & head_sof[0];
        end
    end

    // PHY register, lane 0 in the low bits.
    // Loaded whenever all four heads are present rather than on emit, to keep the late
    // emit decision off its 120 enables; the PHY takes data only with valid.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phy_data <= 120'd0;
        end else if (&head_valid) begin
            phy_data <= {head_word[125:96], head_word[93:64], head_word[61:32], head_word[29:0]};
        end
    end

endmodule

`default_nettype wire
