// Two-entry rate request queue

`default_nettype none

module oac_rate_queue (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        reset_n,
    input  wire        push,
    input  wire [14:0] push_data,
    input  wire        pop,
    output wire        head_valid,
    output wire [14:0] head_data
);

    reg [1:0]  count;
    reg [14:0] first_entry;
    reg [14:0] second_entry;

    // Occupancy; the lane's two credits keep it at two or below
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 2'd0;
        end else if (push && !pop) begin
            count <= count + 2'd1;
        end else if (pop && !push) begin
            count <= count - 2'd1;
        end
    end

    // Shift entries toward the head
    always @(posedge gated_clk) begin
        if (pop && (count == 2'd2)) begin
            first_entry <= second_entry;
        end else if (push && ((count == 2'd0) || pop)) begin
            first_entry <= push_data;
        end

        if (push && (count == (pop ? 2'd2 : 2'd1))) begin
            second_entry <= push_data;
        end
    end

    assign head_valid = (count != 2'd0);
    assign head_data = first_entry;

endmodule

`default_nettype wire
