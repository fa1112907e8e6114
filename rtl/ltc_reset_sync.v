// Reset synchronizer

module ltc_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire reset,
    output wire reset_early,
    output wire gate_force
);

    reg reset_stage1;
    reg reset_stage2;
    reg reset_retime1;
    reg reset_retime2;
    reg [2:0] release_count;

    // Assert at once, release through two stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_stage1 <= 1'b0;
            reset_stage2 <= 1'b0;
        end else begin
            reset_stage1 <= 1'b1;
            reset_stage2 <= reset_stage1;
        end
    end

    // Retime so that assertion is also synchronous
    always @(posedge clk) begin
        reset_retime1 <= reset_stage2;
        reset_retime2 <= reset_retime1;
    end

    // Scan mode takes the raw pin
    assign reset = scan_mode ? ~rst_n : ~reset_retime2;

    // Announce the reset one edge ahead, for a crossing that must not trail
    // the words written on the edge before the reset
    assign reset_early = scan_mode ? ~rst_n : ~reset_retime1;

    // Hold gates open for four cycles after release
    always @(posedge clk) begin
        if (reset)
            release_count <= 3'd4;
        else if (release_count != 3'd0)
            release_count <= release_count - 3'd1;
    end

    assign gate_force = reset | (release_count != 3'd0);

endmodule
