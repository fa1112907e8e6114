// Shadow LTSSM

module ltc_ltssm (
    input  wire        clk,
    input  wire        reset,
    input  wire [1:0]  phase,
    input  wire        armed,
    input  wire        arm_start,
    input  wire [7:0]  trigger,
    input  wire [23:0] target,
    input  wire [23:0] timeout_limit,
    output reg  [2:0]  state,
    output reg         timeout_pending,
    output wire        timer_running
);

    // Pick the lowest lane that moves the state
    reg [2:0] next_state;
    reg       move;
    integer   lane;

    always @(*) begin
        next_state = state;
        move = 1'b0;
        for (lane = 7; lane >= 0; lane = lane - 1) begin
            if (trigger[lane]) begin
                next_state = target[3*lane +: 3];
                move = 1'b1;
            end
        end
    end

    // Move once a window, after the lanes have registered their targets
    wire step = (phase == 2'd1) & move;

    always @(posedge clk) begin
        if (reset | arm_start)
            state <= 3'd0;
        else if (step)
            state <= next_state;
    end

    // Time the stay in each training state
    reg [7:0]  cycle_count;
    reg [23:0] unit_count;
    reg        fired;

    reg  limit_set;
    wire timed_state = (state == 3'd1) | (state == 3'd2) | (state == 3'd3) | (state == 3'd5) | (state == 3'd6);
    wire expire = (unit_count == timeout_limit) & (cycle_count == 8'd0);

    // Register the limit test, so that the wide zero test stays off the count enable.
    // A TIMEOUT write therefore takes effect one cycle later.
    always @(posedge clk) begin
        limit_set <= (timeout_limit != 24'd0);
    end

    assign timer_running = armed & timed_state & limit_set & ~fired;

    // Register the carries out of the low and middle bytes to keep the increment short
    // They are always current when used, because the unit count moves at most once in 256 cycles.
    reg low_full;
    reg middle_full;

    always @(posedge clk) begin
        low_full <= &unit_count[7:0];
        middle_full <= &unit_count[15:8];
    end

    wire [7:0] low_next = unit_count[7:0] + 8'd1;
    wire [7:0] middle_next = unit_count[15:8] + {7'd0, low_full};
    wire [7:0] high_next = unit_count[23:16] + {7'd0, low_full & middle_full};

    always @(posedge clk) begin
        if (reset | arm_start | step) begin
            cycle_count <= 8'd0;
            unit_count <= 24'd0;
        end else if (timer_running) begin
            cycle_count <= cycle_count + 8'd1;
            if (cycle_count == 8'hFF)
                unit_count <= {high_next, middle_next, low_next};
        end
    end

    wire fire = timer_running & expire;

    always @(posedge clk) begin
        if (reset | arm_start | step)
            fired <= 1'b0;
        else if (fire)
            fired <= 1'b1;
    end

    // Hold the timeout until the next summary takes it
    always @(posedge clk) begin
        if (reset | arm_start)
            timeout_pending <= 1'b0;
        else if (fire)
            timeout_pending <= 1'b1;
        else if (phase == 2'd0)
            timeout_pending <= 1'b0;
    end

endmodule
