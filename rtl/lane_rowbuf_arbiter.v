// Lane row-buffer arbiter

`default_nettype none

module lane_rowbuf_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    // Interpolator reads
    input  wire        interp_request,
    input  wire [5:0]  interp_address,
    output wire        interp_grant,
    output wire        interp_read_valid,

    // Accumulator reads and writes
    input  wire        accum_request,
    input  wire        accum_write,
    input  wire [5:0]  accum_address,
    input  wire [63:0] accum_write_data,
    output wire        accum_grant,
    output wire        accum_read_valid,

    // Update engine writes
    input  wire        engine_request,
    input  wire [5:0]  engine_address,
    input  wire [63:0] engine_write_data,
    output wire        engine_grant,

    // Software half-word access
    input  wire        software_request,
    input  wire        software_write,
    input  wire [5:0]  software_address,
    input  wire [31:0] software_write_data,
    input  wire        software_half,
    output wire        software_grant,
    output wire        software_read_valid,

    // Memory pins
    output reg         mem_enable,
    output reg         write_enable,
    output reg         read_enable,
    output reg  [5:0]  address,
    output reg  [63:0] write_data,
    output wire [63:0] write_mask
);

    // Fixed priority
    assign interp_grant = interp_request;
    assign accum_grant = accum_request & ~interp_request;
    assign engine_grant = engine_request & ~interp_request & ~accum_request;
    assign software_grant = software_request & ~interp_request & ~accum_request & ~engine_request;

    wire any_grant = interp_request | accum_request | engine_request | software_request;

    // Winner's access
    reg        chosen_write;
    reg [5:0]  chosen_address;
    reg [63:0] chosen_data;
    reg        chosen_high;
    reg        chosen_low;

    always @(*) begin
        chosen_write = 1'b0;
        chosen_address = interp_address;
        chosen_data = accum_write_data;
        chosen_high = 1'b1;
        chosen_low = 1'b1;
        if (accum_grant) begin
            chosen_write = accum_write;
            chosen_address = accum_address;
        end else if (engine_grant) begin
            chosen_write = 1'b1;
            chosen_address = engine_address;
            chosen_data = engine_write_data;
        end else if (software_grant) begin
            chosen_write = software_write;
            chosen_address = software_address;
            chosen_data = {software_write_data, software_write_data};
            chosen_high = software_half;
            chosen_low = ~software_half;
        end
    end

    // Pin registers
    reg mask_high;
    reg mask_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            mem_enable <= any_grant;
            write_enable <= any_grant & chosen_write;
            read_enable <= any_grant & ~chosen_write;
        end
    end

    always @(posedge clk) begin
        if (any_grant) begin
            address <= chosen_address;
            write_data <= chosen_data;
            mask_high <= chosen_high;
            mask_low <= chosen_low;
        end
    end

    assign write_mask = {{32{mask_high}}, {32{mask_low}}};

    // Owner of each read, three cycles to the read data
    reg [2:0] read_owner_first;
    reg [2:0] read_owner_second;
    reg [2:0] read_owner_third;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_owner_first <= 3'd0;
            read_owner_second <= 3'd0;
            read_owner_third <= 3'd0;
        end else begin
            read_owner_first <= {software_grant & ~software_write, accum_grant & ~accum_write, interp_grant};
            read_owner_second <= read_owner_first;
            read_owner_third <= read_owner_second;
        end
    end

    assign interp_read_valid = read_owner_third[0];
    assign accum_read_valid = read_owner_third[1];
    assign software_read_valid = read_owner_third[2];

endmodule

`default_nettype wire
