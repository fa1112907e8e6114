// History former

module ltc_history_former #(
    parameter DIRECTION = 0,
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         close,
    input  wire         set_valid,
    input  wire [2:0]   set_type,
    input  wire [7:0]   set_count,
    input  wire [71:0]  set_symbols,
    input  wire [23:0]  set_time,
    output reg          record_flag,
    output wire [127:0] record_data,
    input  wire         record_taken,
    output wire         record_wake
);

    localparam [0:0] DIRECTION_BIT = DIRECTION[0];
    localparam [2:0] LANE_NUMBER = LANE[2:0];

    // Sort the set into the run
    wire counted = set_valid & (set_count != 8'd0);
    wire run_continues;
    wire run_starts;
    wire run_ends;

    reg         run_open;
    reg  [2:0]  run_type;
    reg  [71:0] run_symbols;
    reg  [15:0] run_length;
    reg         run_saturated;
    reg  [23:0] run_time;

    assign run_continues = counted & run_open & ~close & (set_count != 8'd1);
    assign run_starts = counted & ~run_continues;
    assign run_ends = run_open & (close | run_starts);

    always @(posedge clk) begin
        if (reset)
            run_open <= 1'b0;
        else if (run_starts)
            run_open <= 1'b1;
        else if (close)
            run_open <= 1'b0;
    end

    always @(posedge clk) begin
        if (run_starts) begin
            run_type <= set_type;
            run_symbols <= set_symbols;
            run_length <= 16'd1;
            run_saturated <= 1'b0;
            run_time <= set_time;
        end else if (run_continues) begin
            if (run_length == 16'hFFFF)
                run_saturated <= 1'b1;
            else
                run_length <= run_length + 16'd1;
        end
    end

    // Hold ended runs until the bank takes them
    wire [116:0] ended_record = {run_type, close, run_saturated, run_symbols, run_length, run_time};
    wire         take_second;
    wire         load_first;
    wire         load_second;

    reg  [116:0] first_record;
    reg  [116:0] second_record;
    reg          second_valid;

    assign take_second = record_flag & record_taken & second_valid;
    assign load_first = run_ends & (~record_flag | (record_taken & ~second_valid));
    assign load_second = run_ends & record_flag & (record_taken == second_valid);

    always @(posedge clk) begin
        if (reset) begin
            record_flag <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            record_flag <= run_ends | (record_flag & (~record_taken | second_valid));
            second_valid <= load_second | (second_valid & ~record_taken);
        end
    end

    always @(posedge clk) begin
        if (take_second)
            first_record <= second_record;
        else if (load_first)
            first_record <= ended_record;
    end

    always @(posedge clk) begin
        if (load_second)
            second_record <= ended_record;
    end

    // Tell the bank a cycle ahead that a record may wait
    assign record_wake = run_ends | record_flag;

    // Insert the fixed fields
    assign record_data = {first_record[116:114], DIRECTION_BIT, LANE_NUMBER, first_record[113:112], 7'd0, first_record[111:0]};

endmodule
