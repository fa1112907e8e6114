// Reset X check bench

`timescale 1ns/1fs

module reset_xcheck_tb;

    localparam real CORE_PERIOD = 0.888889;
    localparam real RX_PERIOD = 1.0;
    localparam real APB_PERIOD = 10.0;
    localparam real RESET_END = 100.0;
    localparam real RUN_END = 400.0;
    localparam SETTLE_EDGES = 8;

    // Run the clocks at their functional periods, out of phase
    reg core_clk = 1'b0;
    reg rxa_clk = 1'b0;
    reg rxb_clk = 1'b0;
    reg apb_clk = 1'b0;

    initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    initial #0.13 forever #(RX_PERIOD / 2) rxa_clk = ~rxa_clk;
    initial #0.37 forever #(RX_PERIOD / 2) rxb_clk = ~rxb_clk;
    initial #1.7 forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;

    // Hold the resets from the start and release them between clock edges
    reg core_rst_n = 1'b0;
    reg rxa_rst_n = 1'b0;
    reg rxb_rst_n = 1'b0;
    reg apb_presetn = 1'b0;

    initial begin
        #(RESET_END + 0.21) core_rst_n = 1'b1;
        #0.3 rxa_rst_n = 1'b1;
        #0.3 rxb_rst_n = 1'b1;
        #0.3 apb_presetn = 1'b1;
    end

    // Hold functional mode with every other input idle
    wire         evt_valid;
    wire [63:0]  evt_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [16:0]  scan_out;

    anatase_ltc dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .rxa_clk         (rxa_clk),
        .rxa_rst_n       (rxa_rst_n),
        .rxb_clk         (rxb_clk),
        .rxb_rst_n       (rxb_rst_n),
        .apb_clk         (apb_clk),
        .apb_presetn     (apb_presetn),
        .rxa_data        (256'd0),
        .rxa_block_start (8'd0),
        .rxa_sync_header (16'd0),
        .rxa_valid       (8'd0),
        .rxb_data        (256'd0),
        .rxb_block_start (8'd0),
        .rxb_sync_header (16'd0),
        .rxb_valid       (8'd0),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .evt_ready       (1'b1),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       (16'd0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (17'd0),
        .scan_out        (scan_out)
    );

    // Count each clock's rising edges
    integer core_edges = 0;
    integer rx_edges = 0;
    integer apb_edges = 0;

    always @(posedge core_clk) core_edges = core_edges + 1;
    always @(posedge rxa_clk) rx_edges = rx_edges + 1;
    always @(posedge apb_clk) apb_edges = apb_edges + 1;

    // Sample mid-cycle once the reset has reached every register of the domain
    integer evt_valid_unknown = 0;
    integer apb_pready_unknown = 0;
    integer apb_pslverr_unknown = 0;
    integer core_samples = 0;
    integer apb_samples = 0;
    real evt_valid_first = -1.0;
    real apb_pready_first = -1.0;
    real apb_pslverr_first = -1.0;
    real evt_data_known = -1.0;
    real apb_prdata_known = -1.0;
    real scan_out_known [0:16];
    integer chain;
    integer sample_chain;

    initial for (chain = 0; chain < 17; chain = chain + 1) scan_out_known[chain] = -1.0;

    always @(negedge core_clk) if (core_edges >= SETTLE_EDGES) begin
        core_samples = core_samples + 1;
        if (^evt_valid === 1'bx) begin
            if (evt_valid_unknown == 0) evt_valid_first = $realtime;
            evt_valid_unknown = evt_valid_unknown + 1;
        end
        if (^evt_data === 1'bx) evt_data_known = -1.0;
        else if (evt_data_known < 0.0) evt_data_known = $realtime;
    end

    always @(negedge apb_clk) if (apb_edges >= SETTLE_EDGES) begin
        apb_samples = apb_samples + 1;
        if (^apb_pready === 1'bx) begin
            if (apb_pready_unknown == 0) apb_pready_first = $realtime;
            apb_pready_unknown = apb_pready_unknown + 1;
        end
        if (^apb_pslverr === 1'bx) begin
            if (apb_pslverr_unknown == 0) apb_pslverr_first = $realtime;
            apb_pslverr_unknown = apb_pslverr_unknown + 1;
        end
        if (^apb_prdata === 1'bx) apb_prdata_known = -1.0;
        else if (apb_prdata_known < 0.0) apb_prdata_known = $realtime;
    end

    always @(negedge core_clk)
        for (sample_chain = 0; sample_chain < 17; sample_chain = sample_chain + 1)
            if (scan_out[sample_chain] === 1'bx || scan_out[sample_chain] === 1'bz)
                scan_out_known[sample_chain] = -1.0;
            else if (scan_out_known[sample_chain] < 0.0)
                scan_out_known[sample_chain] = $realtime;

    // Report a checked output
    integer failures = 0;

    task check;
        input [8*12-1:0] name;
        input integer unknown;
        input integer samples;
        input real first;
        input final_value;
        begin
            if (unknown == 0)
                $display("reset_xcheck: %0s known in all %0d samples, %b at the end", name, samples, final_value);
            else begin
                $display("FAIL %0s unknown in %0d of %0d samples, first at %.3f ns", name, unknown, samples, first);
                failures = failures + 1;
            end
        end
    endtask

    // Report an output that may stay unknown
    task note;
        input [8*12-1:0] name;
        input real known;
        input integer unknown_bits;
        begin
            if (known >= 0.0)
                $display("reset_xcheck: %0s known from %.3f ns to the end (reported only)", name, known);
            else
                $display("reset_xcheck: %0s has %0d unknown bits at the end (reported only)", name, unknown_bits);
        end
    endtask

    function integer unknown_bits;
        input [63:0] value;
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) unknown_bits = unknown_bits + 1;
        end
    endfunction

    initial begin
        $display("reset_xcheck: resets held to %.1f ns, run to %.1f ns; checks start at rising edge %0d of each clock",
                 RESET_END, RUN_END, SETTLE_EDGES);
        $display("reset_xcheck: checking evt_valid at every core_clk cycle, apb_pready and apb_pslverr at every apb_clk cycle");
        $display("reset_xcheck: reporting evt_data, apb_prdata and scan_out, which are data");
        #(RUN_END);
        $display("reset_xcheck: %0d core_clk, %0d rxa_clk and %0d apb_clk cycles", core_edges, rx_edges, apb_edges);
        check("evt_valid", evt_valid_unknown, core_samples, evt_valid_first, evt_valid);
        check("apb_pready", apb_pready_unknown, apb_samples, apb_pready_first, apb_pready);
        check("apb_pslverr", apb_pslverr_unknown, apb_samples, apb_pslverr_first, apb_pslverr);
        note("evt_data", evt_data_known, unknown_bits(evt_data));
        note("apb_prdata", apb_prdata_known, unknown_bits({32'd0, apb_prdata}));
        for (chain = 0; chain < 17; chain = chain + 1)
            if (scan_out_known[chain] >= 0.0)
                $display("reset_xcheck: scan_out[%0d] known from %.3f ns (reported only)", chain, scan_out_known[chain]);
            else
                $display("reset_xcheck: scan_out[%0d] unknown at the end (reported only)", chain);
        $display("reset_xcheck: %0d of 3 control outputs unknown", failures);
        $finish;
    end

endmodule
