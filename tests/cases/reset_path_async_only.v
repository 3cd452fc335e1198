// Enable cleared only through an asynchronous pin

module reset_path_async_only (
    input  wire clk,
    input  wire rst_n,
    input  wire request
);

    wire reset_stage;
    wire enable;

    sg13g2_dfrbpq_1 u_reset_stage (
        .CLK     (clk),
        .D       (rst_n),
        .RESET_B (1'b1),
        .Q       (reset_stage)
    );

    sg13g2_dfrbpq_1 u_enable (
        .CLK     (clk),
        .D       (request),
        .RESET_B (reset_stage),
        .Q       (enable)
    );

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK (clk),
        .A_MEN (enable)
    );

endmodule
