// Receive FIFO

module ltc_rx_fifo (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        write_hold,
    input  wire        write_armed,
    input  wire        write_valid,
    input  wire [34:0] write_word,
    input  wire        core_clk,
    input  wire        read_clk,
    input  wire        read_hold,
    output wire        read_pop,
    output wire [34:0] read_word,
    output wire        empty,
    output wire [7:0]  overflow_count
);

    reg  [34:0] fifo_word [0:7];

    reg  [3:0]  write_pointer;
    reg  [3:0]  write_gray;
    reg  [3:0]  read_pointer;
    reg  [3:0]  read_gray;
    reg  [7:0]  overflow_gray;

    wire [3:0]  read_gray_rx;
    wire [3:0]  write_gray_core;
    wire [7:0]  overflow_gray_core;
    wire [7:0]  overflow_binary;
    wire [7:0]  overflow_binary_next;
    wire [3:0]  write_pointer_next;
    wire [3:0]  read_pointer_next;
    wire        full;
    wire        write_offered;
    wire        write_accept;
    wire        overflow_saturated;

    genvar bit_index;

    // Bring the read pointer into the receive clock
    ltc_sync #(.WIDTH(4)) u_read_pointer_sync (
        .clk (rx_clk),
        .d   (read_gray),
        .q   (read_gray_rx)
    );

    // The synchronized read pointer is stale after a hold until the read
    // side's cleared pointer has crossed: a short receive reset clears the
    // write pointer before it. Full is judged only once the crossed read
    // pointer has read 0 since the hold.
    reg         read_cleared;

    always @(posedge rx_clk) begin
        if (write_hold)
            read_cleared <= 1'b0;
        else if (read_gray_rx == 4'd0)
            read_cleared <= 1'b1;
    end

    // Full when the pointers differ in the wrap bits only
    assign full = read_cleared & (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});
    assign write_offered = write_valid & write_armed & ~write_hold;
    assign write_accept = write_offered & ~full;
    assign write_pointer_next = write_pointer + 4'd1;

    // Advance the write pointer
    always @(posedge rx_clk) begin
        if (write_hold) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // Store the word
    always @(posedge rx_clk) begin
        if (write_accept)
            fifo_word[write_pointer[2:0]] <= write_word;
    end

    // Count words lost at a full FIFO
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_overflow_binary
            assign overflow_binary[bit_index] = ^overflow_gray[7:bit_index];
        end
    endgenerate

    assign overflow_binary_next = overflow_binary + 8'd1;
    assign overflow_saturated = (overflow_gray == 8'h80);

    always @(posedge rx_clk) begin
        if (rx_reset)
            overflow_gray <= 8'd0;
        else if (write_offered & full & ~overflow_saturated)
            overflow_gray <= overflow_binary_next ^ {1'b0, overflow_binary_next[7:1]};
    end

    // Bring the write pointer into the group clock
    ltc_sync #(.WIDTH(4)) u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    // Pop one word a cycle while not empty
    assign empty = (write_gray_core == read_gray);
    assign read_pop = ~empty & ~read_hold;
    assign read_pointer_next = read_pointer + 4'd1;

    // The word crosses as held data, read straight from storage
    assign read_word = fifo_word[read_pointer[2:0]];

    always @(posedge read_clk) begin
        if (read_hold) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

    // Overflow count on the ungated core clock, readable at any time
    ltc_sync #(.WIDTH(8)) u_overflow_sync (
        .clk (core_clk),
        .d   (overflow_gray),
        .q   (overflow_gray_core)
    );

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_overflow_count
            assign overflow_count[bit_index] = ^overflow_gray_core[7:bit_index];
        end
    endgenerate

endmodule
