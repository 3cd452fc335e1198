// Source-driver link transmitter, ports only

module sd_link_tx (
    // verilator lint_off UNUSEDSIGNAL
    input  wire         clk,
    input  wire         valid,
    input  wire [119:0] data,
    // verilator lint_on UNUSEDSIGNAL
    output wire [11:0]  sd_p,
    output wire [11:0]  sd_n
);

    assign sd_p = 12'd0;
    assign sd_n = 12'd0;

endmodule
