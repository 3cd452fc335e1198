// Lane alignment FIFO

`default_nettype none

module oac_align_fifo #(
    parameter AGE_LIMIT = 10
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [31:0] write_word,
    input  wire        pop,
    output wire        head_valid,
    output reg  [31:0] head_word,
    output wire        head_aged
);

    // The head sits in its own register and the other 15 words in a ring,
    // so the alignment decision never waits for a read multiplexer.
    localparam RING = 15;

    reg  [31:0]        ring_word [0:RING-1];
    reg  [3:0]         write_pointer;
    reg  [3:0]         read_pointer;
    reg  [4:0]         count;
    reg  [AGE_LIMIT:0] write_history;
    reg  [4:0]         recent_writes;
    wire               gated_clk;

    // Route the incoming word and refill the head.
    // The ring takes every word that finds the head occupied, so its write enables never
    // wait for the late pop. A word that meets the pop of a lone head also passes straight
    // into the head, and the ring drops its copy.
    wire ring_write = write & (count != 5'd0);
    wire head_from_ring = pop & (count >= 5'd2);
    wire head_from_write = write & ((count == 5'd0) | (pop & (count == 5'd1)));
    wire ring_read = pop & ((count >= 5'd2) | write);

    wire [3:0] write_pointer_next = (write_pointer == RING - 1) ? 4'd0 : write_pointer + 4'd1;
    wire [3:0] read_pointer_next = (read_pointer == RING - 1) ? 4'd0 : read_pointer + 4'd1;

    // Gate the ring by its write strobe
    oac_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ring_write),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (ring_write) begin
            ring_word[write_pointer] <= write_word;
        end
    end

    // Head register
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            head_word <= 32'd0;
        end else if (head_from_ring) begin
            head_word <= ring_word[read_pointer];
        end else if (head_from_write) begin
            head_word <= write_word;
        end
    end

    // Pointers and occupancy.
    // No overflow check: the skew limit drops every head before the FIFO can fill.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (ring_write) begin
                write_pointer <= write_pointer_next;
            end
            if (ring_read) begin
                read_pointer <= read_pointer_next;
            end
            if (write && !pop) begin
                count <= count + 5'd1;
            end else if (pop && !write) begin
                count <= count - 5'd1;
            end
        end
    end

    // Count the writes of the last AGE_LIMIT + 1 cycles
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_history <= {(AGE_LIMIT + 1){1'b0}};
            recent_writes <= 5'd0;
        end else begin
            write_history <= {write_history[AGE_LIMIT-1:0], write};
            recent_writes <= recent_writes + {4'd0, write} - {4'd0, write_history[AGE_LIMIT]};
        end
    end

    // The FIFO holds the newest words, so the head waited past the limit
    // exactly when more words are held than were written within the limit.
    assign head_valid = (count != 5'd0);
    assign head_aged = (count > recent_writes);

endmodule

`default_nettype wire
