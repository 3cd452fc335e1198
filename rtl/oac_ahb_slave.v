// AHB-Lite register slave

`default_nettype none

module oac_ahb_slave (
    input  wire        hclk,
    input  wire        bus_reset_n,
    input  wire        core_reset_bus_n,
    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    output reg         hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,
    output wire        launch,
    output reg         launch_write,
    output reg  [13:0] launch_address,
    input  wire        bridge_idle,
    input  wire        bridge_error,
    input  wire [31:0] bridge_rdata,
    input  wire        interrupt_core,
    output reg         irq
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_BUSY = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    reg  [1:0] state;
    wire       interrupt_synced;

    // Address phase checks
    wire accept = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
    wire size_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    wire core_in_reset = ~core_reset_bus_n;

    // Pass the transfer on once the core half is idle
    assign launch = (state == STATE_WAIT) & bridge_idle & core_reset_bus_n;

    // Transfer sequence
    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            launch_write <= 1'b0;
            launch_address <= 14'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept && (!size_ok || core_in_reset)) begin
                        hresp <= 1'b1;
                        hreadyout <= 1'b0;
                        state <= STATE_ERROR;
                    end else if (accept) begin
                        hresp <= 1'b0;
                        hreadyout <= 1'b0;
                        launch_write <= hwrite;
                        launch_address <= haddr[15:2];
                        state <= STATE_WAIT;
                    end else begin
                        hresp <= 1'b0;
                        hreadyout <= 1'b1;
                    end
                end

                // Hold the data phase while the core half drains an access from before a bus reset
                STATE_WAIT: begin
                    if (core_in_reset) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (bridge_idle) begin
                        state <= STATE_BUSY;
                    end
                end

                STATE_BUSY: begin
                    if (core_in_reset || (bridge_idle && bridge_error)) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (bridge_idle) begin
                        hreadyout <= 1'b1;
                        hrdata <= launch_write ? 32'd0 : bridge_rdata;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    hreadyout <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Interrupt register
    oac_sync #(
        .WIDTH (1)
    ) u_interrupt_sync (
        .clk      (hclk),
        .rst_n    (bus_reset_n),
        .data_in  (interrupt_core),
        .data_out (interrupt_synced)
    );

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            irq <= 1'b0;
        end else begin
            irq <= interrupt_synced;
        end
    end

endmodule

`default_nettype wire
