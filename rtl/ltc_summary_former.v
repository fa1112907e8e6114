// Summary and detail former

module ltc_summary_former #(
    parameter RULE_ENGINES = 12,
    parameter COUNT_BITS = 6
) (
    input  wire                        clk,
    input  wire                        reset,
    input  wire [1:0]                  phase,
    input  wire [23:0]                 timestamp,

    input  wire [8*RULE_ENGINES-1:0]   violation_q,
    input  wire [64*RULE_ENGINES-1:0]  value_q,
    input  wire [8*COUNT_BITS-1:0]     count_q,

    input  wire [7:0]                  taken,
    input  wire [8*6-1:0]              taken_age,
    input  wire [8*24-1:0]             taken_time,

    input  wire                        report_link,
    input  wire [7:0]                  link_mask,
    input  wire                        report_order,
    input  wire [7:0]                  order_mask,
    input  wire                        report_pair,
    input  wire                        report_timeout,
    input  wire [2:0]                  ltssm_state,
    input  wire [7:0]                  dropped,

    output reg                         summary_valid,
    output reg  [7:0]                  summary_lane_mask,
    output reg  [6:0]                  summary_rule,
    output reg  [9:0]                  summary_count,
    output reg  [2:0]                  summary_state,
    output reg  [23:0]                 summary_time,

    output reg  [RULE_ENGINES-1:0]     detail_valid,
    output reg  [8*RULE_ENGINES-1:0]   detail_lane_mask,
    output reg  [8*RULE_ENGINES-1:0]   detail_value,
    output reg  [23:0]                 detail_time,

    output reg                         set_dropped,
    output reg  [15:0]                 set_drop_count
);

    localparam E = RULE_ENGINES;

    genvar e;
    genvar l;

    // Regroup the registered violations by engine and by lane
    wire [E-1:0]   engine_hit;
    wire [8*E-1:0] engine_lanes;
    wire [7:0]     lane_hit;

    generate
        for (e = 0; e < E; e = e + 1) begin : g_engine
            for (l = 0; l < 8; l = l + 1) begin : g_lane
                assign engine_lanes[8*e + l] = violation_q[l*E + e];
            end
            assign engine_hit[e] = |engine_lanes[8*e +: 8];
        end
        for (l = 0; l < 8; l = l + 1) begin : g_lane_hit
            assign lane_hit[l] = |violation_q[l*E +: E];
        end
    endgenerate

    // Detail candidates: lane mask and the value of the lowest violating lane
    always @(posedge clk) begin
        if (reset)
            detail_valid <= {E{1'b0}};
        else
            detail_valid <= engine_hit;
    end

    generate
        for (e = 0; e < E; e = e + 1) begin : g_detail
            wire [7:0] hit = engine_lanes[8*e +: 8];
            wire [7:0] first;
            reg  [7:0] merged;
            integer    lane;

            for (l = 0; l < 8; l = l + 1) begin : g_first
                if (l == 0) begin : g_lowest
                    assign first[l] = hit[l];
                end else begin : g_higher
                    assign first[l] = hit[l] & ~(|hit[l-1:0]);
                end
            end

            always @(*) begin
                merged = 8'd0;
                for (lane = 0; lane < 8; lane = lane + 1)
                    merged = merged | (value_q[lane*8*E + 8*e +: 8] & {8{first[lane]}});
            end

            always @(posedge clk) begin
                if (engine_hit[e]) begin
                    detail_lane_mask[8*e +: 8] <= hit;
                    detail_value[8*e +: 8] <= merged;
                end
            end
        end
    endgenerate

    // Window timestamp: the oldest taken set, by age, or the current time
    // Levels of 8, 4, 2 and 1 nodes are packed from index 0, 8, 12 and 14, and the root needs no age
    wire [14:0]      tree_valid;
    wire [14*6-1:0]  tree_age;
    wire [15*24-1:0] tree_time;

    assign tree_valid[7:0] = taken;
    assign tree_age[47:0] = taken_age;
    assign tree_time[191:0] = taken_time;

    genvar level;
    genvar j;
    generate
        for (level = 1; level < 4; level = level + 1) begin : g_level
            for (j = 0; j < (8 >> level); j = j + 1) begin : g_node
                localparam LOW = 16 - (32 >> level) + 2*j;
                localparam NODE = 16 - (16 >> level) + j;

                wire        low_valid = tree_valid[LOW];
                wire        high_valid = tree_valid[LOW + 1];
                wire [5:0]  low_age = tree_age[6*LOW +: 6];
                wire [5:0]  high_age = tree_age[6*(LOW + 1) +: 6];
                wire [23:0] low_time = tree_time[24*LOW +: 24];
                wire [23:0] high_time = tree_time[24*(LOW + 1) +: 24];
                wire        pick_high = high_valid & (~low_valid | (high_age > low_age));

                assign tree_valid[NODE] = low_valid | high_valid;
                assign tree_time[24*NODE +: 24] = pick_high ? high_time : low_time;

                if (level < 3) begin : g_age
                    assign tree_age[6*NODE +: 6] = pick_high ? high_age : low_age;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (phase == 2'd1)
            detail_time <= tree_valid[14] ? tree_time[24*14 +: 24] : timestamp;
    end

    // Lowest violating engine of the phase
    reg [3:0] first_engine;
    integer   index;

    always @(*) begin
        first_engine = 4'd0;
        for (index = E - 1; index >= 0; index = index - 1) begin
            if (engine_hit[index])
                first_engine = index[3:0];
        end
    end

    // Accumulate the four phases, each one cycle after its evaluation
    reg       slot_any;
    reg [3:0] slot_engine;
    reg [1:0] slot_phase;
    reg [7:0] slot_lanes;

    wire any_hit = |engine_hit;
    wire first_phase = (phase == 2'd1);
    wire lower_slot = any_hit & (~slot_any | (first_engine < slot_engine));

    always @(posedge clk) begin
        if (reset) begin
            slot_any <= 1'b0;
            slot_lanes <= 8'd0;
        end else if (first_phase) begin
            slot_any <= any_hit;
            slot_lanes <= lane_hit;
        end else begin
            slot_any <= slot_any | any_hit;
            slot_lanes <= slot_lanes | lane_hit;
        end
    end

    always @(posedge clk) begin
        if (first_phase | lower_slot) begin
            slot_engine <= first_engine;
            slot_phase <= phase - 2'd1;
        end
    end

    // Take the cross-lane checks, the timeout and the state at the end of the window
    reg       special_link;
    reg       special_order;
    reg       special_pair;
    reg       special_timeout;
    reg [2:0] window_state;

    always @(posedge clk) begin
        if (reset) begin
            special_link <= 1'b0;
            special_order <= 1'b0;
            special_pair <= 1'b0;
            special_timeout <= 1'b0;
        end else if (phase == 2'd0) begin
            special_link <= report_link;
            special_order <= report_order;
            special_pair <= report_pair;
            special_timeout <= report_timeout;
        end
    end

    always @(posedge clk) begin
        if (phase == 2'd0)
            window_state <= ltssm_state;
    end

    // Form the summary one cycle after the last phase is accumulated
    wire special_violated = special_link | special_order | special_pair | special_timeout;
    wire form = first_phase & (slot_any | special_violated);

    reg [6:0] rule_code;

    always @(*) begin
        if (slot_any)
            rule_code = {1'b0, slot_engine, slot_phase};
        else if (special_link)
            rule_code = 7'd64;
        else if (special_order)
            rule_code = 7'd65;
        else if (special_pair)
            rule_code = 7'd66;
        else
            rule_code = 7'd67;
    end

    reg [9:0] total_count;
    integer   lane;

    always @(*) begin
        total_count = {9'd0, special_link} + {9'd0, special_order} + {9'd0, special_pair} + {9'd0, special_timeout};
        for (lane = 0; lane < 8; lane = lane + 1)
            total_count = total_count + {{(10-COUNT_BITS){1'b0}}, count_q[COUNT_BITS*lane +: COUNT_BITS]};
    end

    wire [7:0] special_lanes = (special_link ? link_mask : 8'd0) | (special_order ? order_mask : 8'd0);

    always @(posedge clk) begin
        if (reset)
            summary_valid <= 1'b0;
        else
            summary_valid <= form;
    end

    always @(posedge clk) begin
        if (form) begin
            summary_lane_mask <= slot_lanes | special_lanes;
            summary_rule <= rule_code;
            summary_count <= total_count;
            summary_state <= window_state;
            summary_time <= detail_time;
        end
    end

    // Dropped sets, registered before they are counted
    reg [7:0] dropped_q;
    reg [3:0] drop_sum;

    always @(posedge clk) begin
        if (reset)
            dropped_q <= 8'd0;
        else
            dropped_q <= dropped;
    end

    always @(*) begin
        drop_sum = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            drop_sum = drop_sum + {3'd0, dropped_q[lane]};
    end

    wire [16:0] drop_total = {1'b0, set_drop_count} + {13'd0, drop_sum};

    always @(posedge clk) begin
        if (reset) begin
            set_dropped <= 1'b0;
            set_drop_count <= 16'd0;
        end else begin
            set_dropped <= |dropped_q;
            if (|dropped_q)
                set_drop_count <= drop_total[16] ? 16'hFFFF : drop_total[15:0];
        end
    end

endmodule
