// Anatase-LTC top-level testbench

`timescale 1ns/1ps

`include "tb/ltc_bench.svh"

module anatase_ltc_tb;

  `include "ltc_rules.svh"

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_CROSS_K = 16'h000C;
  localparam logic [15:0] A_EQ_LIMITS = 16'h0010;
  localparam logic [15:0] A_TIMEOUT = 16'h0018;
  localparam logic [15:0] A_SET_DROPS = 16'h0020;
  localparam logic [15:0] A_DETAIL_DROPS = 16'h0024;
  localparam logic [15:0] A_OVERFLOW = 16'h0030;
  localparam logic [15:0] A_HIST_POINTER = 16'h0040;
  localparam logic [15:0] A_RULE = 16'h0400;
  localparam logic [15:0] A_HISTORY = 16'h8000;

  // Summary timestamp after the earliest set's last word is driven: FIFO crossing
  localparam int WINDOW_EARLY = FIFO_CROSSING;
  localparam int WINDOW_LATE = 4;

  // Clocks and resets
  logic core_clk = 0;
  logic rxa_clk = 0;
  logic rxb_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic rxa_rst_n = 0;
  logic rxb_rst_n = 0;
  logic apb_presetn = 0;

  real core_period = 0.888889;
  real rx_period[2] = '{1.0, 1.0};
  real apb_period = 10.0;

  // Ports
  logic [255:0] rx_data[2];
  logic [7:0] rx_block_start[2];
  logic [15:0] rx_sync_header[2];
  logic [7:0] rx_valid[2];

  logic evt_valid;
  logic [63:0] evt_data;
  logic evt_ready = 0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [16:0] scan_out;

  anatase_ltc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (rxa_clk),
    .rxa_rst_n       (rxa_rst_n),
    .rxb_clk         (rxb_clk),
    .rxb_rst_n       (rxb_rst_n),
    .apb_clk         (apb_clk),
    .apb_presetn     (apb_presetn),
    .rxa_data        (rx_data[0]),
    .rxa_block_start (rx_block_start[0]),
    .rxa_sync_header (rx_sync_header[0]),
    .rxa_valid       (rx_valid[0]),
    .rxb_data        (rx_data[1]),
    .rxb_block_start (rx_block_start[1]),
    .rxb_sync_header (rx_sync_header[1]),
    .rxb_valid       (rx_valid[1]),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (evt_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  string test_name = "workload";
  ltc_model model;
  ltc_stimulus stim = new;
  ltc_scoreboard sb = new;

  function automatic void fail(string message);
    sb.fail(message);
  endfunction
  int slots = 48;
  int engines = 12;

  // Clock generators
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("apb_ns=%f", value)) apb_period = value;
    if ($value$plusargs("rx_ns=%f", value)) rx_period = '{value, value};
    if ($test$plusargs("saturate")) rx_period = '{core_period, core_period};
    void'($value$plusargs("test=%s", test_name));
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin #0.13; forever #(rx_period[0] / 2) rxa_clk = ~rxa_clk; end
      begin #0.37; forever #(rx_period[1] / 2) rxb_clk = ~rxb_clk; end
      begin #1.1; forever #(apb_period / 2) apb_clk = ~apb_clk; end
    join_none
  end

  // Core timestamp: k - 4 in the cycle after rising edge k of the reset release
  longint core_edges = 0;
  always @(posedge core_clk) core_edges <= core_rst_n ? core_edges + 1 : 0;

  function automatic longint now();
    return core_edges - 4;
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  bit armed[2] = '{0, 0};
  bit rx_in_reset[2] = '{1, 1};
  longint words_offered[2] = '{0, 0};
  longint first_edge[2];
  longint last_edge[2];
  bit idle_noise = 0;

  // Drive one word a lane on every receive clock, and feed the model
  task automatic drive_rx(int d);
    logic [255:0] data = '0;
    logic [7:0] block_start = '0;
    logic [15:0] header = '0;
    logic [7:0] valid = '0;
    for (int l = 0; l < 8; l++) begin
      word_t w = ltc_stimulus::make_word(0, 0, 2'b00, idle_noise ? $urandom : 32'd0, 0);
      if (stim.rx_queue[d][l].size() > 0) w = stim.rx_queue[d][l].pop_front();
      data[32 * l +: 32] = w[31:0];
      header[2 * l +: 2] = w[33:32];
      block_start[l] = w[34];
      valid[l] = w[35];
      if (w[35] && w[36]) begin
        model.word(d, l, w[31:0], w[34], w[33:32], now());
        if (words_offered[d] == 0) first_edge[d] = core_edges;
        last_edge[d] = core_edges;
        words_offered[d]++;
      end
    end
    model.step(d, now(), armed[d]);
    rx_data[d] = data;
    rx_block_start[d] = block_start;
    rx_sync_header[d] = header;
    rx_valid[d] = valid;
  endtask

  initial begin
    for (int d = 0; d < 2; d++) begin
      rx_data[d] = '0;
      rx_block_start[d] = '0;
      rx_sync_header[d] = '0;
      rx_valid[d] = '0;
    end
  end

  always @(negedge rxa_clk) if (model != null) drive_rx(0);
  always @(negedge rxb_clk) if (model != null) drive_rx(1);

  task automatic wait_rx(int settle = 60);
    while (stim.busy(0) || stim.busy(1)) core_cycles(8);
    core_cycles(settle);
  endtask

  // Event stream monitor
  bit monitor_on = 0;
  bit ready_level = 1;
  bit ready_random = 0;
  bit hold_next_summary = 0;
  longint ready_low_at = -1000;
  bit presented = 0;
  logic [63:0] presented_data;
  longint presented_at;
  bit stalled = 0;
  int worst_latency = -1;
  int worst_burst_latency = -1;
  int burst_sets = 0;
  int burst_sets_dropped = 0;
  bit latency_on = 1;
  bit burst_on = 0;
  int events_taken = 0;

  always @(negedge core_clk) begin : monitor
    logic ready;
    longint ts;
    event_t e;

    // Stall on a summary, so that the turn order after the stall is known
    if (hold_next_summary && monitor_on && evt_valid && evt_data[63:62] == 2'b10) begin
      ready_level = 0;
      hold_next_summary = 0;
    end
    ready = ready_level && (!ready_random || $urandom_range(3) != 0);

    // Change evt_ready late in the cycle, after the falling edge, which the interface allows
    evt_ready <= #(core_period / 4) ready;
    if (!ready) ready_low_at = now();
    if (!monitor_on) begin
      presented = 0;
      stalled = 0;
    end else begin
      if ($isunknown(evt_valid) || (evt_valid && $isunknown(evt_data)))
        fail("evt_valid or evt_data unknown after reset");
      if (stalled && (!evt_valid || evt_data !== presented_data))
        fail($sformatf("event changed while stalled: %h then valid %b data %h",
                       presented_data, evt_valid, evt_data));
      if (evt_valid && !presented) begin
        presented = 1;
        presented_data = evt_data;
        presented_at = now();
        if (evt_data[63:62] == 2'b10) begin
          ts = sb.full_ts(evt_data[23:0], presented_at);
          if (latency_on && burst_on && ts > ready_low_at + 1 && int'(presented_at - ts) > worst_burst_latency) begin
            worst_burst_latency = int'(presented_at - ts);
            if (worst_burst_latency > 16) $display("[%0t] burst summary %h presented at %0d, latency %0d", $realtime, evt_data, presented_at, worst_burst_latency);
          end
          if (latency_on && !burst_on && ts > ready_low_at + 1 && int'(presented_at - ts) > worst_latency) begin
            worst_latency = int'(presented_at - ts);
            if (worst_latency > 16) $display("[%0t] summary %h presented at %0d, latency %0d", $realtime, evt_data, presented_at, worst_latency);
          end
        end
      end
      if (evt_valid && ready) begin
        e.data = evt_data;
        e.shown = presented_at;
        e.ts = sb.full_ts(evt_data[23:0], presented_at);
        sb.events.push_back(e);
        events_taken++;
        presented = 0;
        stalled = 0;
      end else begin
        stalled = evt_valid;
      end
    end
  end

  task automatic wait_events_drained(int quiet = 120);
    int idle = 0;
    while (idle < quiet) begin
      core_cycles(1);
      idle = evt_valid ? 0 : idle + 1;
    end
  endtask

  // APB master: drive on the falling edge, sample in the same cycle
  realtime apb_free_at = -1;
  int apb_waits = 0;

  // Requests are served by one process so that callers stay small
  bit apb_go = 0;
  bit apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result;
  bit apb_result_error;
  event apb_done;

  initial forever begin
    int waits;
    wait (apb_go);
    waits = 0;
    if ($realtime != apb_free_at) @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(negedge apb_clk);
    apb_penable = 1;
    #0.01;
    while (apb_pready !== 1'b1 && waits <= 400) begin
      @(negedge apb_clk);
      #0.01;
      waits++;
    end
    if (waits > 400) begin
      fail($sformatf("APB transfer to %h never completed", apb_request_address));
      $display("BENCH FAIL");
      $finish;
    end
    apb_result = apb_prdata;
    apb_result_error = apb_pslverr;
    apb_waits = waits;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_free_at = $realtime;
    apb_go = 0;
    ->apb_done;
  end

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_go = 1;
    @(apb_done);
    rdata = apb_result;
    error = apb_result_error;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error);
    if (error) fail($sformatf("APB write %h to %h refused", data, address));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(0, address, 32'd0, data, error);
    if (error) fail($sformatf("APB read of %h refused", address));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s (%h): read %h, expected %h", what, address, data, expected));
  endtask

  // Configuration
  logic [31:0] control = 0;

  function automatic logic [31:0] rule_word0(rule_t r);
    return {r.state_mask, 1'b0, r.op, r.field, r.mask, r.value};
  endfunction

  task automatic write_rule(int slot, rule_t r);
    apb_write(A_RULE + 16'(8 * slot), rule_word0(r));
    apb_write(A_RULE + 16'(8 * slot + 4), {25'd0, r.type_mask});
    model.rules[slot] = r;
  endtask

  task automatic load_rules(rule_t slot_rules[64], bit all_slots = 0);
    for (int s = 0; s < slots; s++)
      if (all_slots || slot_rules[s].op != 0 || model.rules[s].op != 0) write_rule(s, slot_rules[s]);
  endtask

  task automatic set_eq_limits(int d, int fs, int lf);
    apb_write(A_EQ_LIMITS + 16'(4 * d), {18'd0, 6'(lf), 2'd0, 6'(fs)});
    model.fs[d] = fs;
    model.lf[d] = lf;
  endtask

  task automatic arm(int d);
    control[d] = 1;
    apb_write(A_CONTROL, control);
    model.arm(d, now());
    armed[d] = 1;
    core_cycles(40);
  endtask

  // Disarm after the traffic has drained, then wait for the gates to close
  task automatic disarm(int d);
    logic [31:0] status;
    int polls = 0;
    control[d] = 0;
    apb_write(A_CONTROL, control);
    armed[d] = 0;
    model.disarm(d, now());
    do begin
      core_cycles(40);
      apb_read(A_STATUS, status);
      polls++;
    end while (status[2 * d +: 2] != 0 && polls < 40);
    if (status[2 * d +: 2] != 0) fail($sformatf("lane group clocks of direction %0d still open after disarm", d));
  endtask

  task automatic check_ltssm();
    logic [31:0] status;
    apb_read(A_STATUS, status);
    for (int d = 0; d < 2; d++)
      if (status[8 + 4 * d +: 3] != 3'(model.ltssm[d]))
        fail($sformatf("STATUS LTSSM %s is %0d, expected %0d", d ? "B" : "A",
                       status[8 + 4 * d +: 3], model.ltssm[d]));
  endtask

  // Scoreboard
  logic [15:0] set_drops_seen[2] = '{0, 0};
  logic [15:0] detail_drops_seen = 0;
  int detail_lane_hits[2];


  task automatic check_events(string phase, bit expect_set_drops = 0, bit expect_detail_drops = 0,
                              bit drops_carry_violations = 1);
    logic [31:0] value;
    int set_drops[2];
    int detail_drops;
    wait_events_drained();
    apb_read(A_SET_DROPS, value);
    for (int d = 0; d < 2; d++) begin
      set_drops[d] = int'(value[16 * d +: 16]) - int'(set_drops_seen[d]);
      set_drops_seen[d] = value[16 * d +: 16];
    end
    apb_read(A_DETAIL_DROPS, value);
    detail_drops = int'(value[15:0]) - int'(detail_drops_seen);
    detail_drops_seen = value[15:0];
    sb.time_now = now();
    sb.score_events(phase, expect_set_drops, expect_detail_drops, set_drops, detail_drops, drops_carry_violations);
    check_ltssm();
    $display("[%0t] %s: events checked", $realtime, phase);
  endtask

  // History readout

  task automatic read_entry(int b, int entry, output logic [127:0] record);
    for (int w = 0; w < 4; w++)
      apb_read(A_HISTORY + 16'(32'h1000 * b + 16 * entry + 4 * w), record[32 * w +: 32]);
  endtask

  // Compare a bank against the model, all of it or only its pointer and last entry
  task automatic check_bank(int b, bit all_entries);
    int total = model.bank_total(b);
    logic [31:0] pointer;
    logic [127:0] record;
    apb_read(A_HIST_POINTER + 16'(4 * b), pointer);
    if (pointer[7:0] != 8'(total) || pointer[8] != (total >= 256))
      fail($sformatf("HIST_POINTER%0d is %h, expected %0d records", b, pointer, total));
    if (total - sb.bank_read[b] > 256) sb.drop_overwritten(b);
    for (int e = all_entries ? sb.bank_read[b] : total - 1; e < total; e++) begin
      read_entry(b, e % 256, record);
      sb.time_now = now();
      sb.score_entry(b, e, record, all_entries);
    end
    sb.finish_bank(b, all_entries);
    $display("[%0t] bank %0d: %0d records, %s", $realtime, b, total, all_entries ? "all entries compared" : "pointer and last entry compared");
  endtask

  // Every bank in full
  task automatic check_banks();
    for (int b = 0; b < 8; b++) check_bank(b, 1);
  endtask

  // Reset and start-up
  task automatic start_up();
    logic [31:0] id;
    core_rst_n = 0;
    rxa_rst_n = 0;
    rxb_rst_n = 0;
    apb_presetn = 0;
    #60;
    @(negedge core_clk) core_rst_n = 1;
    @(negedge rxa_clk) rxa_rst_n = 1;
    @(negedge rxb_clk) rxb_rst_n = 1;
    @(negedge apb_clk) apb_presetn = 1;
    repeat (4) @(posedge apb_clk);
    repeat (4) @(posedge rxa_clk);
    repeat (4) @(posedge rxb_clk);
    rx_in_reset = '{0, 0};
    core_cycles(8);
    monitor_on = 1;
    apb_read(A_ID, id);
    engines = id[7:0];
    slots = 4 * engines;
    if (id[31:8] != 24'h4C5443 || engines < 8 || engines > 16) fail($sformatf("ID reads %h", id));
    model.slots = slots;
    sb.slots = slots;
    $display("[%0t] reset done, %0d rule engines, %0d rule slots", $realtime, engines, slots);
  endtask

  `include "ltc_tests.svh"
  `include "tb/ltc_history_tests.svh"
  `include "ltc_directed.svh"

  // Tests of this run, separated by commas
  string test_list[$];

  function automatic void split_tests();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Simulated time each test may take; a run past 65,535 sets is about 240 us at line rate
  function automatic longint test_budget_ns(string name);
    case (name)
      "saturation": return 400000;
      "run_exact": return 300000;
      "summary_merge": return 60000;
      "reset_rx_short": return 80000;
      default: return 150000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "saturation": begin
        test_saturation();
        test_run_length_limit();
      end
      "reset_core": test_reset_core();
      "reset_rxa": test_reset_rx(0);
      "reset_rxb": test_reset_rx(1);
      "reset_apb": test_reset_apb();
      "equalization": test_equalization();
      "cross_lane": test_cross_lane();
      "timeouts": test_timeouts();
      "history": test_history();
      "backpressure": test_backpressure();
      "skp": test_skp();
      "reset_short": test_reset_short();
      "record_pair": test_record_pair();
      "cut_short": test_cut_short();
      "run_exact": test_run_exact();
      "rearm_flush": test_rearm_flush();
      "record_skew": test_record_skew();
      "burst": test_burst();
      "summary_merge": test_summary_merge();
      "reset_rx_short": test_reset_rx_short();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    longint budget = 0;
    #0.5;
    foreach (test_list[i]) budget += test_budget_ns(test_list[i]);
    #(budget - 1);
    $display("ERROR  watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new(48);
    sb.model = model;
    void'($value$plusargs("test=%s", test_name));
    split_tests();
    start_up();
    foreach (test_list[i]) begin
      $display("[%0t] test %s starting", $realtime, test_list[i]);
      run_test(test_list[i]);
    end
    if (worst_latency >= 0) begin
      $display("FIGURE event_latency_cycles %0d", worst_latency);
      if (worst_latency > 16) fail($sformatf("summary latency %0d exceeds 16 cycles", worst_latency));
    end
    // A dropped set never gets an event, so the burst figure takes 65535, the
    // bench's value for no event, whenever a set of the bursts was dropped
    if (worst_burst_latency >= 0) begin
      if (worst_burst_latency > 16) fail($sformatf("burst latency %0d exceeds 16 cycles", worst_burst_latency));
      $display("FIGURE burst_set_drops %0d", burst_sets_dropped);
      $display("FIGURE burst_latency_cycles %0d", burst_sets_dropped > 0 ? 65535 : worst_burst_latency);
    end
    $display("[%0t] test %s finished after %0d core cycles, %0d events", $realtime, test_name, core_edges, events_taken);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", sb.errors);
    $finish;
  end

endmodule
