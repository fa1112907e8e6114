// History bank

module ltc_history_bank (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         core_gate_force,
    input  wire         scan_en,
    input  wire [1:0]   record_flag,
    input  wire [255:0] record_data,
    output wire [1:0]   record_taken,
    input  wire [1:0]   record_wake,
    input  wire         read_request,
    input  wire         read_wake,
    input  wire [7:0]   read_entry,
    output reg          read_ack,
    output wire [127:0] read_data,
    output wire [8:0]   pointer
);

    // Regional clock gate
    // The enable register takes each former's ending run or held flag and the
    // read request's next value, so it is up in every cycle with a flag or a
    // request, and for one cycle after a record leaves.
    wire bank_clk;
    reg  clock_open;

    always @(posedge core_clk) begin
        if (core_reset)
            clock_open <= 1'b0;
        else
            clock_open <= record_wake[0] | record_wake[1] | read_wake;
    end

    ltc_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (clock_open | core_gate_force),
        .test_enable (scan_en),
        .gclk        (bank_clk)
    );

    // Pick one record, lower lane first
    wire write = (record_flag[0] | record_flag[1]) & ~core_reset;

    assign record_taken[0] = record_flag[0] & ~core_reset;
    assign record_taken[1] = record_flag[1] & ~record_flag[0] & ~core_reset;

    wire [127:0] write_record = record_flag[0] ? record_data[127:0] : record_data[255:128];

    // Read only in a cycle without a write, once a request
    wire read_issue = read_request & ~write & ~read_ack;

    always @(posedge bank_clk) begin
        if (core_reset)
            read_ack <= 1'b0;
        else
            read_ack <= read_issue;
    end

    // Write pointer and wrap flag
    reg [7:0] next_entry;
    reg       wrapped;

    always @(posedge bank_clk) begin
        if (core_reset) begin
            next_entry <= 8'd0;
            wrapped <= 1'b0;
        end else if (write) begin
            next_entry <= next_entry + 8'd1;
            if (next_entry == 8'd255)
                wrapped <= 1'b1;
        end
    end

    assign pointer = {wrapped, next_entry};

    // Record SRAM
    ltc_sram_256x128 u_ram (
        .clk        (bank_clk),
        .enable     (write | read_issue),
        .write      (write),
        .address    (write ? next_entry : read_entry),
        .write_data (write_record),
        .read_data  (read_data)
    );

endmodule
