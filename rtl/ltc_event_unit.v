// Event unit

module ltc_event_unit #(
    parameter RULE_ENGINES = 12
) (
    input  wire                        core_clk,
    input  wire                        core_reset,

    input  wire [1:0]                  summary_valid,
    input  wire [2*8-1:0]              summary_lane_mask,
    input  wire [2*7-1:0]              summary_rule,
    input  wire [2*10-1:0]             summary_count,
    input  wire [2*3-1:0]              summary_state,
    input  wire [2*24-1:0]             summary_time,

    input  wire [2*RULE_ENGINES-1:0]   detail_valid,
    input  wire [2*RULE_ENGINES*8-1:0] detail_lane_mask,
    input  wire [2*RULE_ENGINES*8-1:0] detail_value,
    input  wire [1:0]                  detail_phase,
    input  wire [2*24-1:0]             detail_time,

    input  wire [1:0]                  set_dropped,

    output reg                         evt_valid,
    output reg  [63:0]                 evt_data,
    input  wire                        evt_ready,

    output reg  [15:0]                 detail_drop_count
);

    localparam HOLDERS = 2 * RULE_ENGINES;
    localparam HOLDER_BITS = 42;
    localparam ENTRY_BITS = 47;
    localparam DROP_SOURCES = HOLDERS + 4;
    localparam SCAN_LEVELS = (HOLDERS > 16) ? 6 : 5;

    integer i;

    // Add two counts that saturate at four, bit k of each meaning at least k + 1
    function [3:0] count_sum;
        input [3:0] a;
        input [3:0] b;
        begin
            count_sum[0] = a[0] | b[0];
            count_sum[1] = a[1] | b[1] | (a[0] & b[0]);
            count_sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
            count_sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        end
    endfunction

    // A holder keeps {phase, mask, value, time}, and a queue entry puts the
    // direction and engine above it

    // Detail holders

    wire [HOLDERS-1:0]             holder_valid;
    wire [HOLDERS*ENTRY_BITS-1:0]  holder_entry;
    reg  [HOLDERS-1:0]             holder_grant;
    reg  [3:0]                     port_request;
    reg  [HOLDERS-1:0]             holder_drop;

    genvar h;
    generate
        for (h = 0; h < HOLDERS; h = h + 1) begin : g_holder
            localparam D = h / RULE_ENGINES;
            localparam ENGINE = h % RULE_ENGINES;

            reg                   valid;
            reg [HOLDER_BITS-1:0] data;

            // Take a candidate when empty or draining now
            wire accept = detail_valid[h] & (~valid | holder_grant[h]);

            always @(posedge core_clk) begin
                if (core_reset)
                    valid <= 1'b0;
                else
                    valid <= accept | (valid & ~holder_grant[h]);
            end

            always @(posedge core_clk) begin
                if (accept)
                    data <= {detail_phase, detail_lane_mask[h*8 +: 8], detail_value[h*8 +: 8], detail_time[D*24 +: 24]};
            end

            assign holder_valid[h] = valid;
            assign holder_entry[h*ENTRY_BITS +: ENTRY_BITS] = {D[0], ENGINE[3:0], data};
        end
    endgenerate

    // Order the full holders for the drain
    // Any holder may take any queue port. The order is round-robin, holders
    // from the pointer up and then those below it, so that neither direction
    // is served first by rule.
    reg  [HOLDERS-1:0] priority_mask;

    wire [2*HOLDERS-1:0] order_valid = {holder_valid & ~priority_mask, holder_valid & priority_mask};

    // Count the full holders up to each place, saturating at four
    // The total over the whole order is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4*2*HOLDERS*(SCAN_LEVELS+1)-1:0] order_count;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar level;
    genvar n;
    generate
        for (n = 0; n < 2*HOLDERS; n = n + 1) begin : g_order_leaf
            assign order_count[4*n +: 4] = {3'd0, order_valid[n]};
        end
        for (level = 1; level <= SCAN_LEVELS; level = level + 1) begin : g_scan
            localparam SPAN = 1 << (level - 1);
            localparam BELOW = 4*2*HOLDERS*(level - 1);
            localparam HERE = 4*2*HOLDERS*level;

            for (n = 0; n < 2*HOLDERS; n = n + 1) begin : g_node
                if (n >= SPAN) begin : g_sum
                    assign order_count[HERE + 4*n +: 4] = count_sum(order_count[BELOW + 4*n +: 4], order_count[BELOW + 4*(n - SPAN) +: 4]);
                end else begin : g_copy
                    assign order_count[HERE + 4*n +: 4] = order_count[BELOW + 4*n +: 4];
                end
            end
        end
    endgenerate

    // Rank each holder by the full holders ahead of it, and give rank k port k
    wire [4*2*HOLDERS-1:0] order_ahead = {order_count[4*2*HOLDERS*SCAN_LEVELS +: 4*(2*HOLDERS-1)], 4'd0};

    reg [4*HOLDERS-1:0] holder_port;
    reg [HOLDERS-1:0]   last_grant;
    reg [HOLDERS-1:0]   mask_next;
    reg [3:0]           ahead;
    reg                 beyond;

    always @(*) begin
        for (i = 0; i < HOLDERS; i = i + 1) begin
            ahead = priority_mask[i] ? order_ahead[4*i +: 4] : order_ahead[4*(HOLDERS + i) +: 4];
            holder_grant[i] = holder_valid[i] & ~ahead[3];
            holder_port[4*i +: 4] = {4{holder_valid[i]}} & {ahead[2] & ~ahead[3], ahead[1] & ~ahead[2], ahead[0] & ~ahead[1], ~ahead[0]};
            last_grant[i] = holder_port[4*i + 3];
        end
    end

    // Move the pointer past the fourth grant; with fewer, every full holder drained
    always @(*) begin
        beyond = 1'b0;
        for (i = 0; i < HOLDERS; i = i + 1) begin
            mask_next[i] = beyond;
            beyond = beyond | last_grant[i];
        end
    end

    always @(posedge core_clk) begin
        if (core_reset)
            priority_mask <= {HOLDERS{1'b0}};
        else if (|last_grant)
            priority_mask <= mask_next;
    end

    always @(*) begin
        for (i = 0; i < HOLDERS; i = i + 1)
            holder_drop[i] = detail_valid[i] & holder_valid[i] & ~holder_grant[i];
    end

    // Collect each port's entry
    reg [4*ENTRY_BITS-1:0] port_select;

    integer                port;

    always @(*) begin
        port_select = {4*ENTRY_BITS{1'b0}};
        port_request = 4'd0;
        for (i = 0; i < HOLDERS; i = i + 1) begin
            for (port = 0; port < 4; port = port + 1) begin
                port_request[port] = port_request[port] | holder_port[4*i + port];
                port_select[port*ENTRY_BITS +: ENTRY_BITS] = port_select[port*ENTRY_BITS +: ENTRY_BITS] |
                    ({ENTRY_BITS{holder_port[4*i + port]}} & holder_entry[i*ENTRY_BITS +: ENTRY_BITS]);
            end
        end
    end

    // Stage the granted entries, one register a port, to keep the packing
    // logic and the queue count update off the holder grant path
    reg [3:0]              port_valid;
    reg [4*ENTRY_BITS-1:0] port_entry;

    always @(posedge core_clk) begin
        if (core_reset)
            port_valid <= 4'd0;
        else
            port_valid <= port_request;
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            always @(posedge core_clk) begin
                if (port_request[p])
                    port_entry[p*ENTRY_BITS +: ENTRY_BITS] <= port_select[p*ENTRY_BITS +: ENTRY_BITS];
            end
        end
    endgenerate

    // Queue write side

    reg  [8:0] queue_head;
    reg  [8:0] queue_tail;
    reg  [9:0] queue_count;
    wire       queue_read;

    // Free entries, counted up to four
    wire [2:0] queue_room = (queue_count <= 10'd508) ? 3'd4 : 3'd0 - queue_count[2:0];

    reg  [3:0] port_write;
    reg  [3:0] queue_drop;

    // Ports fill from port 0 up, so port i is entry i past the tail
    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            port_write[i] = port_valid[i] & (i < queue_room);
            queue_drop[i] = port_valid[i] & ~port_write[i];
        end
    end

    // Count writes from the port flags to keep the count update short
    wire [2:0] port_total = {port_valid[3], port_valid[1] & ~port_valid[3], (port_valid[0] & ~port_valid[1]) | (port_valid[2] & ~port_valid[3])};
    wire [2:0] write_count = (port_total < queue_room) ? port_total : queue_room;

    // Route each entry to its macro
    reg  [3:0]    ram_write;
    reg  [4*64-1:0] ram_write_data;
    wire [4*64-1:0] ram_read_data;
    reg  [1:0]    port_macro;
    integer q;

    always @(*) begin
        ram_write = 4'd0;
        ram_write_data = {4*64{1'b0}};
        for (i = 0; i < 4; i = i + 1) begin
            port_macro = queue_tail[1:0] + i[1:0];
            for (q = 0; q < 4; q = q + 1) begin
                if (port_macro == q[1:0]) begin
                    ram_write[q] = ram_write[q] | port_write[i];
                    ram_write_data[q*64 +: ENTRY_BITS] = ram_write_data[q*64 +: ENTRY_BITS] |
                        ({ENTRY_BITS{port_write[i]}} & port_entry[i*ENTRY_BITS +: ENTRY_BITS]);
                end
            end
        end
    end

    // Queue macros

    // Macros below the tail's macro take the next row
    wire [3:0] row_advance = {1'b0, &queue_tail[1:0], queue_tail[1], |queue_tail[1:0]};

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_queue
            wire [6:0] write_row = queue_tail[8:2] + {6'd0, row_advance[r]};

            ltc_regfile_128x64 u_queue_ram (
                .clk           (core_clk),
                .write_enable  (ram_write[r]),
                .write_address (write_row),
                .write_data    (ram_write_data[r*64 +: 64]),
                .read_enable   (queue_read & (queue_head[1:0] == r)),
                .read_address  (queue_head[8:2]),
                .read_data     (ram_read_data[r*64 +: 64])
            );
        end
    endgenerate

    // Queue read side

    // The macro output register is the prefetch stage
    reg       prefetch_valid;
    reg [1:0] prefetch_macro;
    wire      take_detail;

    assign queue_read = (queue_count != 10'd0) & (~prefetch_valid | take_detail);

    wire [3:0] queue_change = {1'b0, write_count} - {3'd0, queue_read};

    always @(posedge core_clk) begin
        if (core_reset) begin
            queue_head <= 9'd0;
            queue_tail <= 9'd0;
            queue_count <= 10'd0;
            prefetch_valid <= 1'b0;
        end else begin
            queue_head <= queue_head + {8'd0, queue_read};
            queue_tail <= queue_tail + {6'd0, write_count};
            queue_count <= queue_count + {{6{queue_change[3]}}, queue_change};
            prefetch_valid <= queue_read | (prefetch_valid & ~take_detail);
        end
    end

    always @(posedge core_clk) begin
        if (queue_read)
            prefetch_macro <= queue_head[1:0];
    end

    // Macro bits above the entry are written as zero and never read back
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] prefetch_word = ram_read_data[prefetch_macro*64 +: 64];
    /* verilator lint_on UNUSEDSIGNAL */

    // Drop flags and counter

    reg detail_drop_flag;
    reg set_drop_flag;
    wire stream_load;

    wire [DROP_SOURCES-1:0] drop_now = {queue_drop, holder_drop};

    always @(posedge core_clk) begin
        if (core_reset) begin
            detail_drop_flag <= 1'b0;
            set_drop_flag <= 1'b0;
        end else begin
            detail_drop_flag <= (detail_drop_flag & ~stream_load) | (|drop_now);
            set_drop_flag <= (set_drop_flag & ~stream_load) | (|set_dropped);
        end
    end

    // Count drops over three stages to keep the adders short
    reg [DROP_SOURCES-1:0] drop_seen;
    reg [5:0]              drop_total;
    reg [5:0]              drop_sum;

    always @(*) begin
        drop_sum = 6'd0;
        for (i = 0; i < DROP_SOURCES; i = i + 1)
            drop_sum = drop_sum + {5'd0, drop_seen[i]};
    end

    wire [16:0] drop_count_next = {1'b0, detail_drop_count} + {11'd0, drop_total};

    always @(posedge core_clk) begin
        if (core_reset) begin
            drop_seen <= {DROP_SOURCES{1'b0}};
            drop_total <= 6'd0;
            detail_drop_count <= 16'd0;
        end else begin
            drop_seen <= drop_now;
            drop_total <= drop_sum;
            detail_drop_count <= drop_count_next[16] ? 16'hFFFF : drop_count_next[15:0];
        end
    end

    // Summaries

    reg  [1:0] pending_valid;
    reg  [1:0] pending_leave;
    reg  [1:0] summary_bypass;
    reg        last_direction;

    wire [1:0] summary_ready = pending_valid | summary_valid;
    wire       summary_any = summary_ready[0] | summary_ready[1];

    // Alternate when both directions are ready
    wire       summary_direction = (summary_ready[0] & summary_ready[1]) ? ~last_direction : summary_ready[1];

    wire       stream_free = ~evt_valid | evt_ready;
    wire       summary_load = stream_free & summary_any;

    assign take_detail = stream_free & ~summary_any & prefetch_valid;
    assign stream_load = summary_load | take_detail;

    always @(posedge core_clk) begin
        if (core_reset)
            last_direction <= 1'b1;
        else if (summary_load)
            last_direction <= summary_direction;
    end

    // Pending summary of each direction, {mask, rule, count, state, time}
    reg [2*52-1:0] pending_data;
    reg [2*52-1:0] summary_source;

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : g_pending
            wire [7:0]  in_mask  = summary_lane_mask[d*8 +: 8];
            wire [6:0]  in_rule  = summary_rule[d*7 +: 7];
            wire [9:0]  in_count = summary_count[d*10 +: 10];
            wire [2:0]  in_state = summary_state[d*3 +: 3];
            wire [23:0] in_time  = summary_time[d*24 +: 24];

            wire [7:0]  held_mask  = pending_data[d*52 + 44 +: 8];
            wire [6:0]  held_rule  = pending_data[d*52 + 37 +: 7];
            wire [9:0]  held_count = pending_data[d*52 + 27 +: 10];
            wire [23:0] held_time  = pending_data[d*52 +: 24];

            wire        chosen = summary_load & (summary_direction == d);
            wire        keep = pending_valid[d] & ~pending_leave[d];
            wire        store = summary_valid[d] & ~summary_bypass[d];

            // Merge into a pending summary that stays
            wire [10:0] merged_count = {1'b0, held_count} + {1'b0, in_count};
            wire [9:0]  saturated_count = merged_count[10] ? 10'd1023 : merged_count[9:0];
            wire [6:0]  lowest_rule = (in_rule < held_rule) ? in_rule : held_rule;

            // Keep the earlier timestamp, compared modulo 2^24 since the counter wraps
            wire [23:0] time_ahead = in_time - held_time;
            wire [23:0] earliest_time = time_ahead[23] ? in_time : held_time;

            wire [51:0] incoming = {in_mask, in_rule, in_count, in_state, in_time};
            wire [51:0] merged = {held_mask | in_mask, lowest_rule, saturated_count, in_state, earliest_time};

            always @(*) begin
                pending_leave[d] = chosen & pending_valid[d];
                summary_bypass[d] = chosen & ~pending_valid[d];
                summary_source[d*52 +: 52] = pending_valid[d] ? pending_data[d*52 +: 52] : incoming;
            end

            always @(posedge core_clk) begin
                if (core_reset)
                    pending_valid[d] <= 1'b0;
                else
                    pending_valid[d] <= keep | store;
            end

            always @(posedge core_clk) begin
                if (store)
                    pending_data[d*52 +: 52] <= keep ? merged : incoming;
            end
        end
    endgenerate

    // Stream register

    wire [51:0] chosen_summary = summary_source[summary_direction*52 +: 52];

    wire [63:0] summary_event = {2'b10, summary_direction, detail_drop_flag, set_drop_flag,
                                 chosen_summary[51:24], 7'd0, chosen_summary[23:0]};

    wire [63:0] detail_event = {2'b01, prefetch_word[46], detail_drop_flag, set_drop_flag,
                                prefetch_word[39:32], 1'b0, prefetch_word[45:40],
                                prefetch_word[31:24], 12'd0, prefetch_word[23:0]};

    always @(posedge core_clk) begin
        if (core_reset)
            evt_valid <= 1'b0;
        else
            evt_valid <= stream_load | (evt_valid & ~evt_ready);
    end

    always @(posedge core_clk) begin
        if (stream_load)
            evt_data <= summary_any ? summary_event : detail_event;
    end

endmodule
