// Reset synchronizer

module oac_reset_sync #(
    parameter ASYNC_ASSERT = 1
) (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg first_stage;
    reg second_stage;

    generate
        if (ASYNC_ASSERT != 0) begin : g_async_assert

            // Clear at once, release through the chain
            always @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    first_stage <= 1'b0;
                    second_stage <= 1'b0;
                end else begin
                    first_stage <= 1'b1;
                    second_stage <= first_stage;
                end
            end

        end else begin : g_sync_assert

            // Sample reset on both edges
            always @(posedge clk) begin
                first_stage <= rst_n_in;
                second_stage <= first_stage;
            end

        end
    endgenerate

    // Bypass in test mode so that scan controls the reset
    assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
