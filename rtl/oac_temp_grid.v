// Temperature grid

`default_nettype none

module oac_temp_grid (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       scan_en,
    input  wire       write_enable,
    input  wire [5:0] write_index,
    input  wire [7:0] write_data,
    input  wire [5:0] read_index,
    output wire [7:0] read_data,
    input  wire [5:0] lookup_index,
    output reg  [3:0] lookup_bin
);

    localparam CELLS = 60;

    wire         gated_clk;
    wire [511:0] cell_values;
    wire [CELLS-1:0] write_select = {{(CELLS-1){1'b0}}, 1'b1} << write_index;

    // Gate the cells by the write strobe
    oac_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Cells 0 to 59, grid row major
    genvar index;
    generate
        for (index = 0; index < CELLS; index = index + 1) begin : g_cell
            reg [7:0] value;

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n) begin
                    value <= 8'd0;
                end else if (write_enable && write_select[index]) begin
                    value <= write_data;
                end
            end

            assign cell_values[8*index +: 8] = value;
        end
    endgenerate

    // Pad to 64 cells so that every index selects a defined value
    assign cell_values[511:8*CELLS] = {(512 - 8*CELLS){1'b0}};

    // Software read
    assign read_data = cell_values[8*read_index +: 8];

    // Temperature bin for the rate server
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_bin <= 4'd0;
        end else begin
            lookup_bin <= cell_values[8*lookup_index + 4 +: 4];
        end
    end

endmodule

`default_nettype wire
