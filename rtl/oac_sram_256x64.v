// Single-port SRAM wrapper, 256 x 64

module oac_sram_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mem_enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    // Block the macro as soon as the core reset takes effect
    // rst_n comes straight from the reset synchronizer, so this gate is an ordinary
    // timed path, while the registers behind the other pins are cleared later
    // through their asynchronous pins and may change at any time in that cycle.
    wire macro_enable;

    assign macro_enable = mem_enable & rst_n;

    // Macro with BIST port tied off
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // Register read data beside the pins
    always @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
