// Register bridge from hclk to clk

`default_nettype none

module oac_reg_bridge (
    // Bus side, on hclk
    input  wire        hclk,
    input  wire        core_reset_bus_n,
    input  wire        bus_launch,
    input  wire        bus_write,
    input  wire [13:0] bus_address,
    input  wire [31:0] bus_wdata,
    output wire        bus_idle,
    output wire        bus_error,
    output wire [31:0] bus_rdata,

    // Core side, on clk
    input  wire        clk,
    input  wire        core_reset_n,
    output reg         core_request,
    output reg         core_write,
    output reg  [13:0] core_address,
    output reg  [31:0] core_wdata,
    input  wire        core_done,
    input  wire        core_error,
    input  wire [31:0] core_rdata
);

    reg         request_toggle;
    reg         held_write;
    reg  [13:0] held_address;
    reg  [31:0] held_wdata;
    wire        acknowledge_synced;

    reg         acknowledge_toggle;
    reg         busy;
    reg         reply_error;
    reg  [31:0] reply_rdata;
    wire        request_synced;

    // Hold the request while its toggle crosses.
    // These registers follow the core reset, not hresetn, so that a bus reset never
    // flips the toggle or changes an address that the core half has yet to take.
    always @(posedge hclk or negedge core_reset_bus_n) begin
        if (!core_reset_bus_n) begin
            request_toggle <= 1'b0;
            held_write <= 1'b0;
            held_address <= 14'd0;
            held_wdata <= 32'd0;
        end else if (bus_launch) begin
            request_toggle <= ~request_toggle;
            held_write <= bus_write;
            held_address <= bus_address;
            held_wdata <= bus_wdata;
        end
    end

    oac_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (core_reset_bus_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    // Reply is stable from the acknowledge toggle on
    assign bus_idle = (request_toggle == acknowledge_synced);
    assign bus_error = reply_error;
    assign bus_rdata = reply_rdata;

    // Detect a new request
    oac_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (core_reset_n),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    wire start = ~busy & (request_synced != acknowledge_toggle);

    // Take the request, then acknowledge its reply
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_request <= 1'b0;
            core_write <= 1'b0;
            core_address <= 14'd0;
            core_wdata <= 32'd0;
            busy <= 1'b0;
            acknowledge_toggle <= 1'b0;
            reply_error <= 1'b0;
            reply_rdata <= 32'd0;
        end else begin
            core_request <= start;
            if (start) begin
                busy <= 1'b1;
                core_write <= held_write;
                core_address <= held_address;
                core_wdata <= held_wdata;
            end
            if (core_done) begin
                busy <= 1'b0;
                acknowledge_toggle <= ~acknowledge_toggle;
                reply_error <= core_error;
                reply_rdata <= core_rdata;
            end
        end
    end

endmodule

`default_nettype wire
