// Neighbor edge-zone buffer

`default_nettype none

module lane_edge_buffer (
    input  wire        clk,
    input  wire        rst_n,

    // Edge link from the neighbor
    input  wire        link_valid,
    input  wire [4:0]  link_row,
    input  wire [59:0] link_eff,

    // Frame
    input  wire        frame_active,
    input  wire [1:0]  frame_base,
    input  wire [1:0]  next_base,
    input  wire        frame_start,
    input  wire        clear,

    // Lookups, of the current frame or of the next one before it starts
    input  wire        lookup_next,
    input  wire [1:0]  top_slot,
    input  wire [4:0]  top_row,
    output wire        top_hit,
    output wire [59:0] top_eff,
    input  wire [1:0]  bottom_slot,
    input  wire [4:0]  bottom_row,
    output wire        bottom_hit,
    output wire [59:0] bottom_eff,

    // Rows 0 and 1 of the next frame present
    output wire        next_rows_present
);

    // Slot of a row in a three-slot ring starting at base
    function [1:0] ring_slot;
        input [1:0] base;
        input [4:0] row;
        reg   [6:0] sum;
        begin
            sum = {5'd0, base} + {2'd0, row};
            if (sum >= 7'd18) begin
                sum = sum - 7'd18;
            end
            if (sum >= 7'd9) begin
                sum = sum - 7'd9;
            end
            if (sum >= 7'd6) begin
                sum = sum - 7'd6;
            end
            if (sum >= 7'd3) begin
                sum = sum - 7'd3;
            end
            ring_slot = sum[1:0];
        end
    endfunction

    // Port registers
    reg        port_valid;
    reg [4:0]  port_row;
    reg [59:0] port_eff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_row <= 5'd0;
        end else begin
            port_valid <= link_valid;
            port_row <= link_row;
        end
    end

    always @(posedge clk) begin
        port_eff <= link_eff;
    end

    // Slot of an arriving word
    // Rows 0 and 1 always belong to the next frame and go into its ring, so
    // they never overwrite the last zone row that the current frame still reads.
    wire       early_row = (port_row <= 5'd1);
    wire       store = port_valid & (early_row | frame_active);
    wire [1:0] store_slot = early_row ? ring_slot(next_base, port_row) : ring_slot(frame_base, port_row);

    // Slots
    wire [2:0]   slot_valid;
    wire [2:0]   slot_next;
    wire [14:0]  slot_tag;
    wire [179:0] slot_eff;

    genvar slot;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire       write_here = store & (store_slot == slot);
            reg        valid;
            reg        next;
            reg [4:0]  tag;
            reg [59:0] eff;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    next <= 1'b0;
                    tag <= 5'd0;
                end else if (write_here) begin
                    valid <= 1'b1;
                    next <= early_row;
                    tag <= port_row;
                end else if (clear) begin
                    valid <= 1'b0;
                end else if (frame_start) begin

                    // Promote the next frame's rows, drop the old frame's
                    if (next) begin
                        next <= 1'b0;
                    end else begin
                        valid <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (write_here) begin
                    eff <= port_eff;
                end
            end

            assign slot_valid[slot] = valid;
            assign slot_next[slot] = next;
            assign slot_tag[5*slot +: 5] = tag;
            assign slot_eff[60*slot +: 60] = eff;
        end
    endgenerate

    // Match of one slot against a row, as current or as next-frame word
    function slot_match;
        input [2:0]  valid;
        input [2:0]  next;
        input [14:0] tags;
        input [1:0]  index;
        input [4:0]  row;
        input        want_next;
        begin
            case (index)
                2'd0: slot_match = valid[0] & (next[0] == want_next) & (tags[4:0] == row);
                2'd1: slot_match = valid[1] & (next[1] == want_next) & (tags[9:5] == row);
                2'd2: slot_match = valid[2] & (next[2] == want_next) & (tags[14:10] == row);
                default: slot_match = 1'b0;
            endcase
        end
    endfunction

    function [59:0] slot_word;
        input [179:0] words;
        input [1:0]   index;
        begin
            case (index)
                2'd0: slot_word = words[59:0];
                2'd1: slot_word = words[119:60];
                default: slot_word = words[179:120];
            endcase
        end
    endfunction

    // Lookups
    assign top_hit = slot_match(slot_valid, slot_next, slot_tag, top_slot, top_row, lookup_next);
    assign top_eff = slot_word(slot_eff, top_slot);
    assign bottom_hit = slot_match(slot_valid, slot_next, slot_tag, bottom_slot, bottom_row, lookup_next);
    assign bottom_eff = slot_word(slot_eff, bottom_slot);

    // Presence of rows 0 and 1 for the next frame
    wire [1:0] second_slot = ring_slot(next_base, 5'd1);

    assign next_rows_present = slot_match(slot_valid, slot_next, slot_tag, next_base, 5'd0, 1'b1)
                             & slot_match(slot_valid, slot_next, slot_tag, second_slot, 5'd1, 1'b1);

endmodule

`default_nettype wire
