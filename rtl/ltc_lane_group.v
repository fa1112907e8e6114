// Lane group

module ltc_lane_group #(
    parameter DIRECTION = 0,
    parameter FIRST_LANE = 0
) (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         core_gate_force,
    input  wire         scan_en,
    input  wire         rx_clk,
    input  wire         rx_reset,
    input  wire         rx_reset_early,
    input  wire [127:0] rx_data,
    input  wire [3:0]   rx_block_start,
    input  wire [7:0]   rx_sync_header,
    input  wire [3:0]   rx_valid,
    input  wire         armed,
    input  wire [5:0]   eq_fs,
    input  wire [5:0]   eq_lf,
    input  wire [23:0]  timestamp,
    output wire [3:0]   set_valid,
    output wire [511:0] set_fields,
    output wire [95:0]  set_time,
    output wire [3:0]   record_flag,
    output wire [511:0] record_data,
    input  wire [3:0]   record_taken,
    output wire [3:0]   record_wake,
    output wire [31:0]  overflow_count,
    output reg          active
);

    wire       group_clk;
    wire       armed_rx;
    wire       core_reset_rx;
    wire       write_hold;
    wire       rx_reset_core;
    wire       hold_request;
    wire       read_hold;
    wire       arm_start;
    wire       disarm;
    wire       flush_done;
    wire       all_empty;
    wire [3:0] lane_empty;
    wire [3:0] lane_busy;

    reg        armed_local;
    reg        armed_previous;
    reg        flushing;
    reg        closing;
    reg        close_runs;
    reg  [3:0] empty_cycles;
    reg  [2:0] settle_count;
    reg  [23:0] pop_time;

    genvar lane;

    // Arming and core reset into the receive clock
    ltc_sync #(.WIDTH(2)) u_rx_control_sync (
        .clk (rx_clk),
        .d   ({core_reset, armed}),
        .q   ({core_reset_rx, armed_rx})
    );

    assign write_hold = rx_reset | core_reset_rx;

    // Receive reset into the core clock. The early copy leaves an edge ahead
    // of the reset, no later than the last words written before it, so none
    // of those words reaches a decoder ahead of the hold.
    ltc_sync #(.WIDTH(1)) u_rx_reset_sync (
        .clk (core_clk),
        .d   (rx_reset_early),
        .q   (rx_reset_core)
    );

    // Hold the read sides through either reset and a few cycles more
    // The write side clears its pointer only after the core reset has crossed to
    // it, so the read side waits until that cleared pointer has crossed back.
    // After the receive reset the write side takes words at once, so the read
    // side settles for two cycles only, or the FIFO would fill.
    assign hold_request = core_reset | rx_reset_core;

    always @(posedge core_clk) begin
        if (core_reset)
            settle_count <= 3'd7;
        else if (rx_reset_core)
            settle_count <= 3'd2;
        else if (settle_count != 3'd0)
            settle_count <= settle_count - 3'd1;
    end

    assign read_hold = hold_request | (settle_count != 3'd0);

    // Arm, flush and close
    // The group acts on its own copy of the arm bit, a cycle behind the
    // register block, so that the gate enable register sees each arm edge a
    // cycle before the group's registers need a clock for it.
    assign all_empty = &lane_empty;
    assign arm_start = armed_local & ~armed_previous;
    assign disarm = ~armed_local & armed_previous;
    assign flush_done = flushing & ~armed_local & all_empty & (empty_cycles == 4'd15);

    always @(posedge core_clk) begin
        if (core_reset) begin
            armed_local <= 1'b0;
            armed_previous <= 1'b0;
            flushing <= 1'b0;
            closing <= 1'b0;
            close_runs <= 1'b0;
        end else begin
            armed_local <= armed;
            armed_previous <= armed_local;
            closing <= flush_done;
            close_runs <= arm_start | closing;
            if (arm_start | flush_done)
                flushing <= 1'b0;
            else if (disarm)
                flushing <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (~flushing | ~all_empty)
            empty_cycles <= 4'd0;
        else
            empty_cycles <= empty_cycles + 4'd1;
    end

    // Regional clock gate
    // The previous arm bit covers the cycle before the flush starts, so that
    // the group never closes between disarm and flush. The receive reset opens
    // the gate so that the read pointers follow the write pointers to 0 even
    // while the group is closed.
    wire busy = armed_local | armed_previous | flushing | closing | close_runs | rx_reset_core | ~all_empty | (|record_flag) | (|lane_busy);

    // Register the enable a cycle ahead of the group's need
    // The register block's arm bit leads the group's copy. Every other busy
    // term rises only on an edge that the gate passes, except the receive
    // reset, which opens a closed group a cycle late; that only delays the
    // pointer clear of an idle group.
    always @(posedge core_clk) begin
        if (core_reset)
            active <= 1'b0;
        else
            active <= armed | busy;
    end

    ltc_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (active | core_gate_force),
        .test_enable (scan_en),
        .gclk        (group_clk)
    );

    // Timestamp of the pop one cycle back
    always @(posedge group_clk) begin
        pop_time <= timestamp;
    end

    // Lanes
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        pop;
            wire [34:0] word;
            wire [5:0]  coefficient_top;

            ltc_rx_fifo u_fifo (
                .rx_clk         (rx_clk),
                .rx_reset       (rx_reset),
                .write_hold     (write_hold),
                .write_armed    (armed_rx),
                .write_valid    (rx_valid[lane]),
                .write_word     ({rx_sync_header[2*lane +: 2], rx_block_start[lane], rx_data[32*lane +: 32]}),
                .core_clk       (core_clk),
                .read_clk       (group_clk),
                .read_hold      (read_hold),
                .read_pop       (pop),
                .read_word      (word),
                .empty          (lane_empty[lane]),
                .overflow_count (overflow_count[8*lane +: 8])
            );

            ltc_os_decoder #(.LANE(FIRST_LANE + lane)) u_decoder (
                .clk                 (group_clk),
                .reset               (core_reset),
                .drop                (read_hold | closing),
                .clear_identity      (arm_start),
                .eq_fs               (eq_fs),
                .eq_lf               (eq_lf),
                .word_pop            (pop),
                .read_word           (word),
                .pop_time            (pop_time),
                .set_valid           (set_valid[lane]),
                .set_fields          (set_fields[128*lane +: 128]),
                .set_coefficient_top (coefficient_top),
                .set_time            (set_time[24*lane +: 24]),
                .busy                (lane_busy[lane])
            );

            ltc_history_former #(.DIRECTION(DIRECTION), .LANE(FIRST_LANE + lane)) u_former (
                .clk          (group_clk),
                .reset        (core_reset),
                .close        (close_runs),
                .set_valid    (set_valid[lane]),
                .set_type     (set_fields[128*lane +: 3]),
                .set_count    (set_fields[128*lane + 96 +: 8]),
                .set_symbols  ({set_fields[128*lane + 8 +: 8],
                                set_fields[128*lane + 16 +: 8],
                                set_fields[128*lane + 24 +: 8],
                                set_fields[128*lane + 32 +: 8],
                                set_fields[128*lane + 40 +: 8],
                                set_fields[128*lane + 48 +: 8],
                                coefficient_top[1:0], set_fields[128*lane + 56 +: 6],
                                coefficient_top[3:2], set_fields[128*lane + 64 +: 6],
                                coefficient_top[5:4], set_fields[128*lane + 72 +: 6]}),
                .set_time     (set_time[24*lane +: 24]),
                .record_flag  (record_flag[lane]),
                .record_data  (record_data[128*lane +: 128]),
                .record_taken (record_taken[lane]),
                .record_wake  (record_wake[lane])
            );
        end
    endgenerate

endmodule
