// Rule and LTSSM region

module ltc_rule_region #(
    parameter RULE_ENGINES = 12
) (
    input  wire                                core_clk,
    input  wire                                core_reset,
    input  wire                                core_gate_force,
    input  wire                                scan_en,
    input  wire [3:0]                          group_active,
    input  wire [1:0]                          armed,
    input  wire [3:0]                          cross_k,
    input  wire [23:0]                         timeout_limit,
    input  wire [4*RULE_ENGINES*38-1:0]        rule_table,
    input  wire [23:0]                         timestamp,

    input  wire [15:0]                         set_valid,
    input  wire [16*128-1:0]                   set_fields,
    input  wire [16*24-1:0]                    set_time,

    output wire [1:0]                          summary_valid,
    output wire [2*8-1:0]                      summary_lane_mask,
    output wire [2*7-1:0]                      summary_rule,
    output wire [2*10-1:0]                     summary_count,
    output wire [2*3-1:0]                      summary_state,
    output wire [2*24-1:0]                     summary_time,
    output wire [2*RULE_ENGINES-1:0]           detail_valid,
    output wire [2*RULE_ENGINES*8-1:0]         detail_lane_mask,
    output wire [2*RULE_ENGINES*8-1:0]         detail_value,
    output reg  [1:0]                          detail_phase,
    output wire [2*24-1:0]                     detail_time,
    output wire [1:0]                          set_dropped,
    output wire [2*16-1:0]                     set_drop_count,
    output wire [2*3-1:0]                      ltssm_state,
    output reg                                 active
);

    localparam E = RULE_ENGINES;
    localparam DESCRIPTOR_BITS = 38;
    localparam COUNT_BITS = (E > 15) ? 7 : ((E > 7) ? 6 : 5);    // holds 4 * E

    // Regional clock gate
    wire       clk;
    reg  [2:0] linger;
    wire [15:0] queued;
    wire [1:0] timeout_pending;
    wire [1:0] timer_running;

    ltc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (active | core_gate_force),
        .test_enable (scan_en),
        .gclk        (clk)
    );

    // Keep the clock for six cycles after the last set arrives or waits, so that its window completes and the output pulses return to 0
    wire work = (|set_valid) | (|queued) | (|timeout_pending) | (|timer_running);

    always @(posedge clk) begin
        if (core_reset)
            linger <= 3'd0;
        else if (work)
            linger <= 3'd6;
        else if (linger != 3'd0)
            linger <= linger - 3'd1;
    end

    // Register the enable a cycle ahead of the region's need
    // A set arrives at least a cycle after its group's enable register rises,
    // so the group enables need no lookahead here. The linger terms are up
    // exactly when the count will be nonzero in the next cycle.
    always @(posedge core_clk) begin
        if (core_reset)
            active <= 1'b0;
        else
            active <= (|group_active) | work | linger[2] | linger[1];
    end

    // Window phase
    reg  [1:0] phase;
    wire [1:0] phase_next = core_reset ? 2'd0 : phase + 2'd1;

    always @(posedge clk) begin
        if (core_reset)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    always @(posedge clk) begin
        if (core_reset)
            detail_phase <= 2'd0;
        else
            detail_phase <= phase - 2'd1;
    end

    // Arming edges
    reg  [1:0] armed_q;
    wire [1:0] arm_start = armed & ~armed_q;

    always @(posedge clk) begin
        if (core_reset)
            armed_q <= 2'd0;
        else
            armed_q <= armed;
    end

    // Descriptor of each engine for the next phase; the table is static while armed
    reg [E*8-1:0]  rule_value;
    reg [E*8-1:0]  rule_mask;
    reg [E*16-1:0] rule_field;
    reg [E*3-1:0]  rule_fail;
    reg [E*8-1:0]  rule_state_mask;
    reg [E*7-1:0]  rule_type_mask;

    genvar e;
    generate
        for (e = 0; e < E; e = e + 1) begin : g_descriptor
            wire [5:0]  slot = {e[3:0], phase_next};
            wire [37:0] descriptor = rule_table[slot*DESCRIPTOR_BITS +: DESCRIPTOR_BITS];
            reg  [2:0]  fail;
            reg  [15:0] field;
            integer     f;

            // Outcomes that violate, as {greater, equal, less}
            always @(*) begin
                case (descriptor[22:20])
                    3'd1: fail = 3'b101;
                    3'd2: fail = 3'b010;
                    3'd3: fail = 3'b110;
                    3'd4: fail = 3'b001;
                    3'd5: fail = 3'b100;
                    3'd6: fail = 3'b011;
                    3'd7: fail = 3'b111;
                    default: fail = 3'b000;
                endcase
            end

            // Field number as one-hot
            always @(*) begin
                for (f = 0; f < 16; f = f + 1)
                    field[f] = (descriptor[19:16] == f[3:0]);
            end

            always @(posedge clk) begin
                rule_value[8*e +: 8] <= descriptor[7:0];
                rule_mask[8*e +: 8] <= descriptor[15:8];
                rule_field[16*e +: 16] <= field;
                rule_fail[3*e +: 3] <= fail;
                rule_state_mask[8*e +: 8] <= descriptor[30:23];
                rule_type_mask[7*e +: 7] <= descriptor[37:31];
            end
        end
    endgenerate

    // Rule lanes
    wire [16*E-1:0]          violation_q;
    wire [16*8*E-1:0]        value_q;
    wire [16*COUNT_BITS-1:0] count_q;
    wire [15:0]       taken;
    wire [16*6-1:0]   taken_age;
    wire [16*24-1:0]  taken_time;
    wire [15:0]       trigger;
    wire [16*3-1:0]   target;
    wire [15:0]       run_valid;
    wire [16*8-1:0]   run_count;
    wire [16*8-1:0]   run_link;
    wire [16*8-1:0]   run_lane;
    wire [15:0]       dropped;

    genvar l;
    generate
        for (l = 0; l < 16; l = l + 1) begin : g_lane
            ltc_rule_lane #(.RULE_ENGINES(E), .COUNT_BITS(COUNT_BITS)) u_lane (
                .clk             (clk),
                .reset           (core_reset),
                .phase           (phase),
                .arm_start       (arm_start[l/8]),
                .ltssm_state     (ltssm_state[3*(l/8) +: 3]),
                .timestamp       (timestamp[5:0]),
                .rule_value      (rule_value),
                .rule_mask       (rule_mask),
                .rule_field      (rule_field),
                .rule_fail       (rule_fail),
                .rule_state_mask (rule_state_mask),
                .rule_type_mask  (rule_type_mask),
                .set_valid       (set_valid[l]),
                .set_fields      (set_fields[128*l +: 128]),
                .set_time        (set_time[24*l +: 24]),
                .violation_q     (violation_q[E*l +: E]),
                .value_q         (value_q[8*E*l +: 8*E]),
                .count_q         (count_q[COUNT_BITS*l +: COUNT_BITS]),
                .taken_q         (taken[l]),
                .taken_age       (taken_age[6*l +: 6]),
                .taken_time      (taken_time[24*l +: 24]),
                .trigger_q       (trigger[l]),
                .target_q        (target[3*l +: 3]),
                .run_valid       (run_valid[l]),
                .run_count       (run_count[8*l +: 8]),
                .run_link        (run_link[8*l +: 8]),
                .run_lane        (run_lane[8*l +: 8]),
                .queued          (queued[l]),
                .dropped         (dropped[l])
            );
        end
    endgenerate

    // Per direction: LTSSM, cross-lane checker, summary former
    wire [1:0]  link_good;
    wire [15:0] link;
    wire [1:0]  report_link;
    wire [15:0] link_mask;
    wire [1:0]  report_order;
    wire [15:0] order_mask;
    wire [1:0]  report_pair;
    wire        evaluate_pair = (phase == 2'd3);

    // Link agreement between the two directions, reported by direction A
    reg pair_failed;
    reg pair_report;

    wire pair_fails = (&link_good) & (link[7:0] != 8'hF7) & (link[15:8] != 8'hF7) & (link[7:0] != link[15:8]);

    always @(posedge clk) begin
        if (core_reset | (|arm_start)) begin
            pair_failed <= 1'b0;
            pair_report <= 1'b0;
        end else if (evaluate_pair) begin
            pair_failed <= pair_fails;
            pair_report <= pair_fails & ~pair_failed;
        end
    end

    assign report_pair = {1'b0, pair_report};

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : g_direction
            ltc_ltssm u_ltssm (
                .clk             (clk),
                .reset           (core_reset),
                .phase           (phase),
                .armed           (armed[d]),
                .arm_start       (arm_start[d]),
                .trigger         (trigger[8*d +: 8]),
                .target          (target[24*d +: 24]),
                .timeout_limit   (timeout_limit),
                .state           (ltssm_state[3*d +: 3]),
                .timeout_pending (timeout_pending[d]),
                .timer_running   (timer_running[d])
            );

            ltc_cross_lane u_cross (
                .clk             (clk),
                .reset           (core_reset),
                .phase           (phase),
                .arm_start       (arm_start[d]),
                .cross_k         (cross_k),
                .run_valid       (run_valid[8*d +: 8]),
                .run_count       (run_count[64*d +: 64]),
                .run_link        (run_link[64*d +: 64]),
                .run_lane        (run_lane[64*d +: 64]),
                .link_good       (link_good[d]),
                .link            (link[8*d +: 8]),
                .report_link     (report_link[d]),
                .link_mask       (link_mask[8*d +: 8]),
                .report_order    (report_order[d]),
                .order_mask      (order_mask[8*d +: 8])
            );

            ltc_summary_former #(.RULE_ENGINES(E), .COUNT_BITS(COUNT_BITS)) u_former (
                .clk               (clk),
                .reset             (core_reset),
                .phase             (phase),
                .timestamp         (timestamp),
                .violation_q       (violation_q[8*E*d +: 8*E]),
                .value_q           (value_q[64*E*d +: 64*E]),
                .count_q           (count_q[8*COUNT_BITS*d +: 8*COUNT_BITS]),
                .taken             (taken[8*d +: 8]),
                .taken_age         (taken_age[48*d +: 48]),
                .taken_time        (taken_time[192*d +: 192]),
                .report_link       (report_link[d]),
                .link_mask         (link_mask[8*d +: 8]),
                .report_order      (report_order[d]),
                .order_mask        (order_mask[8*d +: 8]),
                .report_pair       (report_pair[d]),
                .report_timeout    (timeout_pending[d]),
                .ltssm_state       (ltssm_state[3*d +: 3]),
                .dropped           (dropped[8*d +: 8]),
                .summary_valid     (summary_valid[d]),
                .summary_lane_mask (summary_lane_mask[8*d +: 8]),
                .summary_rule      (summary_rule[7*d +: 7]),
                .summary_count     (summary_count[10*d +: 10]),
                .summary_state     (summary_state[3*d +: 3]),
                .summary_time      (summary_time[24*d +: 24]),
                .detail_valid      (detail_valid[E*d +: E]),
                .detail_lane_mask  (detail_lane_mask[8*E*d +: 8*E]),
                .detail_value      (detail_value[8*E*d +: 8*E]),
                .detail_time       (detail_time[24*d +: 24]),
                .set_dropped       (set_dropped[d]),
                .set_drop_count    (set_drop_count[16*d +: 16])
            );
        end
    endgenerate

endmodule
