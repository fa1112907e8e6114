// Cross-lane checker

module ltc_cross_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire [1:0]  phase,
    input  wire        arm_start,
    input  wire [3:0]  cross_k,
    input  wire [7:0]  run_valid,
    input  wire [63:0] run_count,
    input  wire [63:0] run_link,
    input  wire [63:0] run_lane,
    output wire        link_good,
    output wire [7:0]  link,
    output reg         report_link,
    output reg  [7:0]  link_mask,
    output reg         report_order,
    output reg  [7:0]  order_mask
);

    wire [7:0] run_k = (cross_k == 4'd0) ? 8'd1 : {4'd0, cross_k};
    wire       evaluate = (phase == 2'd3);

    // The checks are made only when every lane is deep enough in a training run
    wire [7:0] deep_count;
    reg  [7:0] run_deep;
    wire [7:0] link_differs;
    wire [7:0] order_breaks;
    wire       reversed = (run_lane[7:0] == 8'd7);

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_lane
            localparam [7:0] NORMAL = i;
            localparam [7:0] REVERSE = 7 - i;

            assign deep_count[i] = (run_count[8*i +: 8] >= run_k);
            assign link_differs[i] = (run_link[8*i +: 8] != run_link[7:0]);
            assign order_breaks[i] = (run_lane[8*i +: 8] != 8'hF7) & (run_lane[8*i +: 8] != (reversed ? REVERSE : NORMAL));
        end
    endgenerate

    // Register the depth test so that the checks run one phase after the runs update
    always @(posedge clk) begin
        if (reset | arm_start)
            run_deep <= 8'd0;
        else
            run_deep <= run_valid & deep_count;
    end

    wire made = &run_deep;
    wire link_fails = made & (|link_differs);
    wire order_fails = made & (|order_breaks);

    assign link = run_link[7:0];
    assign link_good = made & ~(|link_differs);

    // Report a failure only in the window in which it starts
    reg link_failed;
    reg order_failed;

    always @(posedge clk) begin
        if (reset | arm_start) begin
            link_failed <= 1'b0;
            order_failed <= 1'b0;
            report_link <= 1'b0;
            report_order <= 1'b0;
        end else if (evaluate) begin
            link_failed <= link_fails;
            order_failed <= order_fails;
            report_link <= link_fails & ~link_failed;
            report_order <= order_fails & ~order_failed;
        end
    end

    always @(posedge clk) begin
        if (evaluate) begin
            link_mask <= link_differs;
            order_mask <= order_breaks;
        end
    end

endmodule
