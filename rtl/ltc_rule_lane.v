// Rule lane

module ltc_rule_lane #(
    parameter RULE_ENGINES = 12,
    parameter COUNT_BITS = 6
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire [1:0]                 phase,
    input  wire                       arm_start,
    input  wire [2:0]                 ltssm_state,
    input  wire [5:0]                 timestamp,

    input  wire [RULE_ENGINES*8-1:0]  rule_value,
    input  wire [RULE_ENGINES*8-1:0]  rule_mask,
    input  wire [RULE_ENGINES*16-1:0] rule_field,
    input  wire [RULE_ENGINES*3-1:0]  rule_fail,
    input  wire [RULE_ENGINES*8-1:0]  rule_state_mask,
    input  wire [RULE_ENGINES*7-1:0]  rule_type_mask,

    input  wire                       set_valid,
    input  wire [127:0]               set_fields,
    input  wire [23:0]                set_time,

    output reg  [RULE_ENGINES-1:0]    violation_q,
    output reg  [RULE_ENGINES*8-1:0]  value_q,
    output reg  [COUNT_BITS-1:0]      count_q,

    output reg                        taken_q,
    output reg  [5:0]                 taken_age,
    output reg  [23:0]                taken_time,

    output reg                        trigger_q,
    output reg  [2:0]                 target_q,

    output reg                        run_valid,
    output reg  [7:0]                 run_count,
    output reg  [7:0]                 run_link,
    output reg  [7:0]                 run_lane,

    output wire                       queued,
    output wire                       dropped
);

    localparam [2:0] DETECT          = 3'd0;
    localparam [2:0] POLLING_ACTIVE  = 3'd1;
    localparam [2:0] POLLING_CONFIG  = 3'd2;
    localparam [2:0] CONFIGURATION   = 3'd3;
    localparam [2:0] L0              = 3'd4;
    localparam [2:0] RECOVERY        = 3'd5;
    localparam [2:0] RECOVERY_EQ     = 3'd6;
    localparam [2:0] ELECTRICAL_IDLE = 3'd7;

    localparam [2:0] TYPE_TS1   = 3'd1;
    localparam [2:0] TYPE_TS2   = 3'd2;
    localparam [2:0] TYPE_EIEOS = 3'd3;
    localparam [2:0] TYPE_EIOS  = 3'd4;
    localparam [2:0] TYPE_SKP   = 3'd5;
    localparam [2:0] TYPE_DATA  = 3'd6;

    // State the LTSSM enters on one set, or its own state when the set moves nothing
    function [2:0] target_of;
        input [2:0] state;
        input [2:0] set_type;
        input [7:0] link;
        input [1:0] ec;
        reg         ts1;
        reg         ts2;
        reg         eieos;
        reg         eios;
        reg         data;
        reg         link_set;
        reg         ec_set;
        begin
            ts1 = (set_type == TYPE_TS1);
            ts2 = (set_type == TYPE_TS2);
            eieos = (set_type == TYPE_EIEOS);
            eios = (set_type == TYPE_EIOS);
            data = (set_type == TYPE_DATA);
            link_set = (link != 8'hF7);
            ec_set = (ec != 2'd0);
            target_of = state;
            case (state)
                DETECT: begin
                    if (ts1)
                        target_of = POLLING_ACTIVE;
                end
                POLLING_ACTIVE: begin
                    if (ts2)
                        target_of = POLLING_CONFIG;
                end
                POLLING_CONFIG: begin
                    if (ts1 & link_set)
                        target_of = CONFIGURATION;
                end
                CONFIGURATION: begin
                    if (data)
                        target_of = L0;
                end
                L0: begin
                    if (ts1)
                        target_of = RECOVERY;
                    else if (eios)
                        target_of = ELECTRICAL_IDLE;
                end
                RECOVERY: begin
                    if (ts1 & ec_set)
                        target_of = RECOVERY_EQ;
                    else if (data)
                        target_of = L0;
                    else if (eios)
                        target_of = ELECTRICAL_IDLE;
                end
                RECOVERY_EQ: begin
                    if ((ts1 & ~ec_set) | ts2)
                        target_of = RECOVERY;
                end
                default: begin
                    if (eieos | ts1)
                        target_of = RECOVERY;
                end
            endcase
        end
    endfunction

    // Whether a set type belongs to a state
    function own_type_of;
        input [2:0] state;
        input [2:0] set_type;
        begin
            case (state)
                POLLING_ACTIVE:  own_type_of = (set_type == TYPE_TS1);
                POLLING_CONFIG:  own_type_of = (set_type == TYPE_TS2);
                CONFIGURATION:   own_type_of = (set_type == TYPE_TS1) | (set_type == TYPE_TS2);
                L0:              own_type_of = (set_type == TYPE_DATA);
                RECOVERY:        own_type_of = (set_type == TYPE_TS1) | (set_type == TYPE_TS2);
                RECOVERY_EQ:     own_type_of = (set_type == TYPE_TS1);
                ELECTRICAL_IDLE: own_type_of = (set_type == TYPE_EIOS);
                default:         own_type_of = 1'b0;
            endcase
        end
    endfunction

    wire window_start = (phase == 2'd0);
    wire window_next = (phase == 2'd3);

    // Set queue, two entries besides the taken set
    reg  [1:0]   queue_count;
    reg  [127:0] head_fields;
    reg  [23:0]  head_time;
    reg  [127:0] tail_fields;
    reg  [23:0]  tail_time;

    wire queue_empty = (queue_count == 2'd0);
    wire queue_one = (queue_count == 2'd1);
    wire queue_full = (queue_count == 2'd2);

    assign queued = ~queue_empty;

    // Drop a set that would wait more than six cycles for its window, so that
    // every set taken meets the 16-cycle event bound. Only a burst of short
    // sets arrives while two sets wait, or in phase 1 while one waits.
    wire drop_arrival = queue_full | ((phase == 2'd1) & queue_one);
    wire accept = set_valid & ~drop_arrival;
    assign dropped = set_valid & drop_arrival;

    wire head_load = (window_start & queue_one & accept) | (window_start & queue_full) | (~window_start & queue_empty & accept);
    wire tail_load = ~window_start & queue_one & accept;

    always @(posedge clk) begin
        if (reset)
            queue_count <= 2'd0;
        else if (window_start)
            queue_count <= queue_empty ? 2'd0 : (queue_count - 2'd1 + {1'b0, accept});
        else if (accept)
            queue_count <= queue_count + 2'd1;
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_fields <= (window_start & queue_full) ? tail_fields : set_fields;
            head_time <= (window_start & queue_full) ? tail_time : set_time;
        end
    end

    always @(posedge clk) begin
        if (tail_load) begin
            tail_fields <= set_fields;
            tail_time <= set_time;
        end
    end

    // Choose the source of the next cycle's check one cycle ahead
    // A window start takes the arriving set when the queue will be empty, else the head.
    wire next_start = reset | window_next;
    wire next_empty = reset | (queue_empty & ~set_valid);

    reg select_set;
    reg select_head;
    reg select_taken;

    always @(posedge clk) begin
        select_set <= next_start & next_empty;
        select_head <= next_start & ~next_empty;
        select_taken <= ~next_start;
    end

    // Judge the next head a cycle early, from the state the window will start in
    // This runs every cycle, but only the result of phase 3 is used.
    reg  [2:0] qualify_state;
    wire [2:0] head_type = queue_empty ? set_fields[2:0] : head_fields[2:0];
    wire [7:0] head_link = queue_empty ? set_fields[15:8] : head_fields[15:8];
    wire [1:0] head_ec = queue_empty ? set_fields[49:48] : head_fields[49:48];
    wire [2:0] start_state = arm_start ? DETECT : ltssm_state;
    wire [2:0] start_qualify = arm_start ? DETECT : qualify_state;
    wire [2:0] head_target = target_of(start_state, head_type, head_link, head_ec);
    wire       head_own = own_type_of(head_target, head_type);

    reg [2:0] head_target_q;
    reg [2:0] head_qualify_q;
    reg       head_trigger_q;

    always @(posedge clk) begin
        head_target_q <= head_target;
        head_qualify_q <= head_own ? head_target : start_qualify;
        head_trigger_q <= (head_target != start_state);
    end

    // Judge the arriving set alongside the field select
    wire [2:0] set_target = target_of(ltssm_state, set_fields[2:0], set_fields[15:8], set_fields[49:48]);
    wire       set_own = set_valid & own_type_of(set_target, set_fields[2:0]);
    wire [2:0] set_qualify = set_own ? set_target : qualify_state;

    // Phase 0 checks the set being taken, later phases the taken register
    reg  [127:0] taken_fields;
    wire [127:0] check_fields = ({128{select_set}} & set_fields) | ({128{select_head}} & head_fields) | ({128{select_taken}} & taken_fields);
    wire         check_taken = (select_set & set_valid) | select_head | (select_taken & taken_q);
    wire [2:0]   check_state = select_set ? set_qualify : (select_head ? head_qualify_q : qualify_state);
    wire [2:0]   check_type = check_fields[2:0];
    wire         take = window_start & check_taken;
    wire [23:0]  take_time = select_set ? set_time : head_time;

    // Taken set, held for the four phases
    always @(posedge clk) begin
        if (reset)
            taken_q <= 1'b0;
        else if (window_start)
            taken_q <= take;
    end

    // Age of the taken set in core cycles, for the window timestamp
    always @(posedge clk) begin
        if (take) begin
            taken_fields <= check_fields;
            taken_time <= take_time;
            taken_age <= timestamp - take_time[5:0];
        end
    end

    always @(posedge clk) begin
        if (reset | arm_start) begin
            qualify_state <= DETECT;
            trigger_q <= 1'b0;
        end else if (window_start) begin
            qualify_state <= select_set ? set_qualify : head_qualify_q;
            trigger_q <= select_set ? (set_valid & (set_target != ltssm_state)) : head_trigger_q;
        end
    end

    always @(posedge clk) begin
        if (window_start)
            target_q <= select_set ? set_target : head_target_q;
    end

    // Rule engines
    wire [6:0]                type_hit;
    wire [7:0]                state_hit;
    wire [RULE_ENGINES-1:0]   violation;
    wire [RULE_ENGINES*8-1:0] value;

    genvar n;
    generate
        for (n = 0; n < 7; n = n + 1) begin : g_type
            assign type_hit[n] = (check_type == n + 1);
        end
        for (n = 0; n < 8; n = n + 1) begin : g_state
            assign state_hit[n] = (check_state == n);
        end
    endgenerate

    genvar e;
    generate
        for (e = 0; e < RULE_ENGINES; e = e + 1) begin : g_engine
            ltc_rule_engine u_engine (
                .fields          (check_fields),
                .taken           (check_taken),
                .type_hit        (type_hit),
                .state_hit       (state_hit),
                .rule_value      (rule_value[8*e +: 8]),
                .rule_mask       (rule_mask[8*e +: 8]),
                .rule_field      (rule_field[16*e +: 16]),
                .rule_fail       (rule_fail[3*e +: 3]),
                .rule_state_mask (rule_state_mask[8*e +: 8]),
                .rule_type_mask  (rule_type_mask[7*e +: 7]),
                .violation       (violation[e]),
                .value           (value[8*e +: 8])
            );
        end
    endgenerate

    // Register the outcome of the phase
    always @(posedge clk) begin
        if (reset)
            violation_q <= {RULE_ENGINES{1'b0}};
        else
            violation_q <= violation;
    end

    always @(posedge clk) begin
        value_q <= value;
    end

    // Count the window's violations, one phase behind the engines
    reg [COUNT_BITS-1:0] phase_count;
    integer k;

    always @(*) begin
        phase_count = {COUNT_BITS{1'b0}};
        for (k = 0; k < RULE_ENGINES; k = k + 1)
            phase_count = phase_count + {{(COUNT_BITS-1){1'b0}}, violation_q[k]};
    end

    always @(posedge clk) begin
        if (phase == 2'd1)
            count_q <= phase_count;
        else
            count_q <= count_q + phase_count;
    end

    // Track the latest TS1 or TS2 run; SKP and EIEOS neither extend nor end it
    wire [2:0] taken_type = taken_fields[2:0];
    wire       run_training = (taken_type == TYPE_TS1) | (taken_type == TYPE_TS2);
    wire       run_neutral = (taken_type == TYPE_SKP) | (taken_type == TYPE_EIEOS);
    wire       run_update = (phase == 2'd1) & taken_q;

    always @(posedge clk) begin
        if (reset | arm_start)
            run_valid <= 1'b0;
        else if (run_update & ~run_neutral)
            run_valid <= run_training;
    end

    always @(posedge clk) begin
        if (run_update & run_training) begin
            run_count <= taken_fields[103:96];
            run_link <= taken_fields[15:8];
            run_lane <= taken_fields[23:16];
        end
    end

endmodule
