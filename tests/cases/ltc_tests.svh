// Test scenarios

task automatic load_table(string which);
  rule_t slot_rules[64];
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  case (which)
    "workload": workload_rules(slot_rules);
    "eq": eq_rules(slot_rules);
    "state": state_rules(slot_rules);
    default: ;
  endcase
  load_rules(slot_rules);
endtask

// Workload: both directions train at line rate with a configured rule slot_rules
task automatic test_workload();
  $display("[%0t] workload: configuring", $realtime);
  load_table("workload");
  arm(0);
  arm(1);
  $display("[%0t] workload: training both directions", $realtime);
  stim.push_training(0, 1, 8'h05, 240);
  stim.push_training(1, 2, 8'h05, 240);
  wait_rx();
  check_events("workload");
  read_overflow();
  $display("FIGURE overflow_words %0d", overflow_total());
  if (overflow_total() != 0) fail($sformatf("%0d words lost at full receive FIFOs", overflow_total()));
  disarm(0);
  disarm(1);
  check_banks();
endtask

function automatic int overflow_byte_sum(logic [31:0] value);
  return value[7:0] + value[15:8] + value[23:16] + value[31:24];
endfunction

int overflow_lanes[16];

task automatic read_overflow();
  logic [31:0] value;
  for (int r = 0; r < 4; r++) begin
    apb_read(A_OVERFLOW + 16'(4 * r), value);
    for (int k = 0; k < 4; k++) overflow_lanes[4 * r + k] = value[8 * k +: 8];
  end
endtask

task automatic overflow_total_task(output int total);
  read_overflow();
  total = 0;
  foreach (overflow_lanes[i]) total += overflow_lanes[i];
endtask

function automatic int overflow_total();
  int total = 0;
  foreach (overflow_lanes[i]) total += overflow_lanes[i];
  return total;
endfunction

// Saturation: the receive clocks run at the core period
task automatic test_saturation();
  rule_t slot_rules[64];
  int overflow;
  longint cycles[2];
  real accepted;
  real rate = 0;
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_TS2, S_POLL_CONFIG);
  load_rules(slot_rules);
  arm(0);
  arm(1);
  words_offered = '{0, 0};
  $display("[%0t] saturation: receive period %0.6f ns, core period %0.6f ns", $realtime, rx_period[0], core_period);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'hF7, 0, 200);
    stim.all_ts(d, 2, 8'hF7, 0, 40);
    stim.all_ts(d, 1, 8'h02, 1, 100);
    stim.all_skp(d, 16);
    stim.all_ts(d, 2, 8'h02, 1, 100);
    stim.all_data(d, 560);
  end
  wait_rx();
  overflow_total_task(overflow);
  for (int d = 0; d < 2; d++) begin
    cycles[d] = last_edge[d] - first_edge[d] + 1;
    accepted = real'(words_offered[d]) - real'(overflow_total_dir(d));
    rate += accepted / real'(cycles[d]);
    $display("[%0t] saturation: direction %0d offered %0d words in %0d core cycles", $realtime, d, words_offered[d], cycles[d]);
  end
  $display("FIGURE lane_words_per_cycle %0.3f", rate);
  $display("FIGURE overflow_words %0d", overflow);
  if (overflow != 0) fail($sformatf("%0d words lost at full receive FIFOs at line rate", overflow));
  check_events("saturation");
  disarm(0);
  disarm(1);
  check_banks();
endtask

function automatic int overflow_total_dir(int d);
  int total = 0;
  for (int i = 8 * d; i < 8 * d + 8; i++) total += overflow_lanes[i];
  return total;
endfunction

// Core reset alone, in mid-traffic with an event held
task automatic test_reset_core();
  logic [31:0] reset_read_data;
  bit reset_read_error;
  bit reset_read_done;
  rule_t slot_rules[64];
  logic [31:0] data;
  bit error;
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(1, 8'hFF, 7, 8'd0, T_TS1, S_ANY);
  slot_rules[9] = rule(12, 8'hFF, 3, 8'd3, T_TS2, S_ANY);
  load_rules(slot_rules);
  apb_write(A_CROSS_K, 32'd6);
  model.cross_k = 6;
  arm(0);
  arm(1);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'hF7, 0, 12);
    stim.all_ts(d, 2, 8'hF7, 0, 8);
  end
  wait_rx();
  check_events("before core reset");

  $display("[%0t] reset_core: holding events, then core reset in mid-traffic", $realtime);
  ready_level = 0;
  for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h07, 1, 80);
  core_cycles(150);
  if (!evt_valid) fail("no event presented while evt_ready is low");
  monitor_on = 0;
  @(negedge core_clk);
  core_rst_n = 0;
  armed = '{0, 0};
  for (int d = 0; d < 2; d++)
    for (int l = 0; l < 8; l++)
      foreach (stim.rx_queue[d][l][i]) stim.rx_queue[d][l][i][36] = 0;
  model.reset();
  model.slots = slots;
  sb.events.delete();
  core_cycles(5);
  fork
    repeat (110) begin
      @(negedge core_clk);
      if (evt_valid !== 1'b0) fail("evt_valid is not 0 while the core is in reset");
    end
    begin
      // Start a read during the reset; it must wait until the core is back
      repeat (4) @(negedge apb_clk);
      reset_read_done = 0;
      fork
        begin
          apb_transfer(0, A_CROSS_K, 0, reset_read_data, reset_read_error);
          reset_read_done = 1;
        end
      join_none
    end
  join
  if (reset_read_done) fail("APB read completed while the core was in reset");
  ready_level = 1;
  @(negedge core_clk);
  core_rst_n = 1;
  repeat (4) @(posedge core_clk);
  wait (reset_read_done);
  if (reset_read_error || reset_read_data !== 32'd4)
    fail($sformatf("APB read held over the core reset: pslverr %b data %h, expected 4", reset_read_error, reset_read_data));
  apb_transfer(0, A_CROSS_K, 0, data, error);
  if (error || data !== 32'd4) fail($sformatf("first APB read after core reset: pslverr %b data %h, expected 4", error, data));
  fork
    repeat (40) begin
      @(negedge core_clk);
      if (evt_valid !== 1'b0) fail("an event from before the core reset appeared");
    end
  join_none
  monitor_on = 1;
  set_drops_seen = '{0, 0};
  detail_drops_seen = 0;
  foreach (sb.bank_read[b]) sb.bank_read[b] = 0;
  foreach (sb.last_record_ts[d, l]) sb.last_record_ts[d][l] = 0;
  control = 0;
  expect_read(A_CONTROL, 0, "CONTROL after core reset");
  expect_read(A_EQ_LIMITS, 32'h00000A18, "EQ_LIMITS_A after core reset");
  expect_read(A_TIMEOUT, 0, "TIMEOUT after core reset");
  expect_read(A_SET_DROPS, 0, "SET_DROPS after core reset");
  expect_read(A_DETAIL_DROPS, 0, "DETAIL_DROPS after core reset");
  expect_read(A_HIST_POINTER, 0, "HIST_POINTER0 after core reset");
  expect_read(A_HIST_POINTER + 16'd28, 0, "HIST_POINTER7 after core reset");
  expect_read(A_RULE, 0, "RULE_WORD0 of slot 0 after core reset");
  expect_read(A_RULE + 16'd76, 0, "RULE_WORD1 of slot 9 after core reset");
  wait_rx();

  $display("[%0t] reset_core: traffic after the reset", $realtime);
  slot_rules[0] = rule(2, 8'hFF, 2, 8'hF7, T_TS1, S_POLL_ACTIVE);
  load_rules(slot_rules);
  arm(0);
  arm(1);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'hF7, 0, 10);
    stim.all_ts(d, 2, 8'hF7, 0, 6);
  end
  wait_rx();
  check_events("after core reset");
  disarm(0);
  disarm(1);
  check_banks();
endtask

// Lanes of a direction take the same words at the same edges, so they lose the same number
task automatic check_overflow_lanes(string name, string when);
  for (int i = 0; i < 16; i++)
    if (overflow_lanes[i] != overflow_lanes[i & 8])
      fail($sformatf("overflow counter of %s lane %0d is %0d after %s, lane 0 of the direction %0d", i < 8 ? "A" : "B",
                     i % 8, overflow_lanes[i], when, overflow_lanes[i & 8]));
  $display("[%0t] %s: %0d and %0d words lost on each lane of A and B after %s", $realtime, name,
           overflow_lanes[0], overflow_lanes[8], when);
endtask

// Receive reset of one direction alone
task automatic test_reset_rx(int d);
  rule_t slot_rules[64];
  int counts_before[16];
  string name = d ? "reset_rxb" : "reset_rxa";
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[2] = rule(0, 8'hFF, 7, 8'd0, T_TS2, S_ANY);
  slot_rules[3] = rule(12, 8'hFF, 5, 8'd20, T_TS1, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);
  for (int e = 0; e < 2; e++) stim.all_ts(e, 1, 8'hF7, 0, 10);
  wait_rx();

  // fill the FIFOs with words outside blocks
  $display("[%0t] %s: overflowing the receive FIFOs", $realtime, name);
  rx_period = '{0.6, 0.6};
  for (int e = 0; e < 2; e++)
    for (int l = 0; l < 8; l++)
      repeat (96) stim.rx_queue[e][l].push_back(ltc_stimulus::make_word(1, 0, 2'b00, $urandom, 1));
  wait_rx(20);
  rx_period = '{1.0, 1.0};
  core_cycles(20);
  read_overflow();
  foreach (overflow_lanes[i])
    if (overflow_lanes[i] == 0) fail($sformatf("overflow counter of %s lane %0d is 0 after the burst", i < 8 ? "A" : "B", i % 8));
  check_overflow_lanes(name, "the long burst");

  // Drain, then end short bursts at every fill level near full
  $display("[%0t] %s: short bursts of 9 to 24 words", $realtime, name);
  for (int n = 9; n <= 24; n++) begin
    rx_period = '{0.6, 0.6};
    for (int e = 0; e < 2; e++)
      for (int l = 0; l < 8; l++)
        repeat (n) stim.rx_queue[e][l].push_back(ltc_stimulus::make_word(1, 0, 2'b00, $urandom, 1));
    wait_rx(20);
    rx_period = '{1.0, 1.0};
    core_cycles(20);
  end
  read_overflow();
  check_overflow_lanes(name, "the short bursts");
  foreach (overflow_lanes[i]) counts_before[i] = overflow_lanes[i];

  // partial block, then the reset
  $display("[%0t] %s: receive reset with a partial block", $realtime, name);
  stim.all_ts(d, 1, 8'h03, 1, 6);
  for (int l = 0; l < 8; l++) begin
    stim.push_block(d, l, {64'd0, ts_set(1, 8'h03, lane_number(1, l))}, 2, 2'b10);
    stim.push_idle(d, l, 12);
  end
  stim.all_ts(1 - d, 1, 8'h03, 1, 60);
  while (stim.busy(d)) core_cycles(4);
  if (d == 0) @(negedge rxa_clk); else @(negedge rxb_clk);
  if (d == 0) rxa_rst_n = 0; else rxb_rst_n = 0;
  rx_in_reset[d] = 1;
  model.rx_reset(d);
  for (int l = 0; l < 8; l++) stim.push_ts(d, l, ts_set(1, 8'h0C, 8'h00), 0);
  repeat (14) if (d == 0) @(negedge rxa_clk); else @(negedge rxb_clk);
  if (d == 0) rxa_rst_n = 1; else rxb_rst_n = 1;
  repeat (4) if (d == 0) @(posedge rxa_clk); else @(posedge rxb_clk);
  rx_in_reset[d] = 0;
  stim.all_ts(d, 1, 8'h03, 1, 6);
  stim.all_ts(d, 2, 8'h03, 1, 4);
  wait_rx();
  read_overflow();
  for (int i = 0; i < 16; i++) begin
    if (i / 8 == d && overflow_lanes[i] != 0)
      fail($sformatf("overflow counter of lane %0d is %0d after its receive reset", i % 8, overflow_lanes[i]));
    if (i / 8 != d && overflow_lanes[i] != counts_before[i])
      fail($sformatf("overflow counter of the other direction's lane %0d changed from %0d to %0d", i % 8, counts_before[i], overflow_lanes[i]));
  end
  check_events(name);
  disarm(0);
  disarm(1);
  check_banks();
endtask

// APB reset alone, with a transfer in flight and traffic running
task automatic test_reset_apb();
  rule_t slot_rules[64];
  logic [31:0] data;
  bit error;
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[5] = rule(0, 8'hFF, 7, 8'd0, T_TS1, S_POLL_ACTIVE);
  load_rules(slot_rules);
  set_eq_limits(1, 26, 12);
  arm(0);
  arm(1);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'hF7, 0, 60);
    stim.all_ts(d, 2, 8'hF7, 0, 60);
  end
  core_cycles(100);

  $display("[%0t] reset_apb: APB reset during a read", $realtime);
  @(negedge apb_clk);
  apb_psel = 1;
  apb_pwrite = 0;
  apb_paddr = A_ID;
  @(negedge apb_clk);
  apb_penable = 1;
  @(negedge apb_clk);
  apb_presetn = 0;
  apb_psel = 0;
  apb_penable = 0;
  repeat (8) begin
    @(negedge apb_clk);
    if (apb_pready !== 1'b0) fail("apb_pready is not 0 while the APB domain is in reset");
  end
  apb_presetn = 1;
  repeat (4) @(posedge apb_clk);
  apb_free_at = -1;
  apb_transfer(0, A_EQ_LIMITS + 16'd4, 0, data, error);
  if (error || data !== 32'h00000C1A)
    fail($sformatf("first APB read after the APB reset: pslverr %b data %h, expected 00000c1a", error, data));
  expect_read(A_CONTROL, 32'd3, "CONTROL after the APB reset");
  wait_rx();
  check_events("reset_apb");
  disarm(0);
  disarm(1);
  check_banks();
endtask

// Coefficient legality against FS and LF, and the rule slot_rules access rules
task automatic test_equalization();
  rule_t slot_rules[64];
  rule_t filler;
  logic [31:0] data;
  bit error;

  // Link 77 differs from PAD (F7) in bit 7 only
  logic [7:0] link = 8'h77;
  $display("[%0t] equalization: writing every rule slot", $realtime);
  for (int s = 0; s < slots; s++) begin
    filler = rule(s % 16, 8'(255 - s), 1 + s % 7, 8'(3 * s), 7'h00, 8'(s * 37));
    write_rule(s, filler);
  end
  for (int s = 0; s < slots; s++) begin
    expect_read(A_RULE + 16'(8 * s), rule_word0(model.rules[s]), $sformatf("RULE_WORD0 of slot %0d", s));
    expect_read(A_RULE + 16'(8 * s + 4), {25'd0, model.rules[s].type_mask}, $sformatf("RULE_WORD1 of slot %0d", s));
  end
  apb_transfer(0, A_RULE + 16'(8 * slots), 0, data, error);
  if (!error || data !== 0) fail($sformatf("read of slot %0d beyond the slot_rules: pslverr %b data %h", slots, error, data));
  apb_transfer(1, A_ID, 32'h1234, data, error);
  if (!error) fail("write to ID not refused");
  apb_transfer(0, 16'h0100, 0, data, error);
  if (!error || data !== 0) fail($sformatf("read of unmapped 0100: pslverr %b data %h", error, data));

  foreach (slot_rules[s]) slot_rules[s] = model.rules[s];
  eq_rules(slot_rules);
  load_rules(slot_rules);
  set_eq_limits(0, 30, 8);
  set_eq_limits(1, 24, 10);
  apb_write(A_CROSS_K, 32'd0);
  model.cross_k = 0;
  arm(0);
  arm(1);
  apb_transfer(1, A_RULE + 16'd160, 32'hFFFF_FFFF, data, error);
  if (!error) fail("descriptor write while armed not refused");
  expect_read(A_RULE + 16'd160, rule_word0(model.rules[20]), "RULE_WORD0 of slot 20 after a refused write");

  $display("[%0t] equalization: coefficient sweep", $realtime);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'hF7, 0, 4);
    stim.all_ts(d, 2, 8'hF7, 0, 4);
    stim.all_ts(d, 1, link, 1, 4);
    stim.all_ts(d, 2, link, 1, 4);
    stim.all_data(d, 4);
    stim.all_ts(d, 1, link, 1, 4);
    stim.all_ts(d, 1, link, 1, 3, 8'h01, 6, 18, 6);
    for (int pre = 0; pre <= 10; pre += 2)
      for (int post = 0; post <= 12; post += 4) begin
        int main = 30 - pre - post - (pre % 4);
        stim.all_ts(d, 1, link, 1, 2, 8'h02, 8'(pre), 8'(main), 8'(post));
      end
    stim.all_ts(d, 1, link, 1, 2, 8'h02, 8'd7, 8'd17, 8'd0);
    stim.all_ts(d, 1, link, 1, 2, 8'h02, 8'd6, 8'd12, 8'd6);
    stim.all_ts(d, 1, link, 1, 2, 8'h03, 8'd3, 8'd21, 8'd0);
    stim.all_ts(d, 1, link, 1, 2, 8'h03, 8'd8, 8'd20, 8'd2);
    stim.all_ts(d, 1, link, 1, 2, 8'h03, 8'd10, 8'd6, 8'd12);
    stim.all_ts(d, 1, link, 1, 2, 8'h83, 8'hC4, 8'hD0, 8'h44);
    stim.all_ts(d, 1, link, 1, 2, 8'hAB, 8'd2, 8'd63, 8'd63);
    stim.all_ts(d, 1, link, 1, 4);
    stim.all_ts(d, 2, link, 1, 4);
    stim.all_data(d, 6);
  end
  wait_rx();
  check_events("equalization", 0, 1);

  // A loop of five sets moves the first TS2 through every window phase
  $display("[%0t] equalization: sixteen exits from Recovery.Equalization on TS2", $realtime);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, link, 1, 2);
    for (int i = 0; i < 16; i++) begin
      stim.all_ts(d, 1, link, 1, 3, 8'h01, 6, 18, 6);
      stim.all_ts(d, 2, link, 1, 2);
    end
    stim.all_data(d, 4);
  end
  wait_rx();
  check_events("equalization exits", 0, 1);
  disarm(0);
  disarm(1);
  test_entry_phases(link);

  // Many short runs here: two banks in full keep the readout short
  for (int b = 0; b < 8; b++) check_bank(b, b == 0 || b == 7);
endtask

// Short trainings, each a word later, until the first sets of Configuration and of Electrical
// Idle have met every window phase. A set's summary latency is its wait for the window plus a
// fixed part, so four different latencies mean four different arrival phases.
task automatic test_entry_phases(logic [7:0] link);
  int latencies[2][2][$];
  int trials = 0;
  bit covered = 0;
  $display("[%0t] equalization: entries to Configuration and Electrical Idle at every window phase", $realtime);
  while (!covered && trials < 24) begin
    arm(0);
    arm(1);

    // Direction B trails by 40 words, so that no summary of A waits behind one of B
    for (int d = 0; d < 2; d++) begin
      stim.all_idle(d, trials % 9 + 40 * d);
      stim.all_ts(d, 1, 8'hF7, 0, 1);
      stim.all_ts(d, 2, 8'hF7, 0, 1);
      stim.all_ts(d, 1, link, 1, 1);
      stim.all_data(d, 1);
      for (int l = 0; l < 8; l++) stim.push_ts(d, l, eios_set());
    end
    wait_rx();

    // Record the latency of the summaries of the two entries
    foreach (sb.events[i]) begin
      logic [63:0] e = sb.events[i].data;
      int latency = int'(sb.events[i].shown - sb.events[i].ts);
      int target = e[50:44] == 7'd15 ? 0 : e[50:44] == 7'd17 ? 1 : -1;
      if (e[63:62] != 2'b10 || target < 0) continue;
      if (!(latency inside {latencies[e[61]][target]})) latencies[e[61]][target].push_back(latency);
    end
    check_events($sformatf("entry phases %0d", trials));
    disarm(0);
    disarm(1);
    trials++;
    covered = 1;
    for (int d = 0; d < 2; d++)
      for (int t = 0; t < 2; t++)
        if (latencies[d][t].size() < 4) covered = 0;
  end
  for (int d = 0; d < 2; d++)
    for (int t = 0; t < 2; t++) begin
      $display("  entry phases: first %s set of direction %s seen in %0d window phases",
               t ? "Electrical Idle" : "Configuration", d ? "B" : "A", latencies[d][t].size());
      if (latencies[d][t].size() < 4)
        fail($sformatf("the first %s set of direction %0d reached only %0d window phases in %0d trials",
                       t ? "Electrical Idle" : "Configuration", d, latencies[d][t].size(), trials));
    end
  $display("[%0t] equalization: entry phases covered in %0d trials", $realtime, trials);
endtask

// Skewed lanes, one lagging lane, and real disagreements
task automatic test_cross_lane();
  int skew[8] = '{0, 1, 2, 3, 4, 6, 7, 8};
  logic [31:0] data;
  load_table("state");
  expect_read(A_CROSS_K, 32'd4, "CROSS_K reset value");
  arm(0);
  arm(1);

  $display("[%0t] cross_lane: skewed training, direction B lane 6 three sets behind", $realtime);
  for (int l = 0; l < 8; l++) begin
    stim.push_idle(0, l, skew[l]);
    stim.push_idle(1, l, l == 6 ? 12 : 0);
  end
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'hF7, 0, 12);
    stim.all_ts(d, 2, 8'hF7, 0, 12);
    stim.all_ts(d, 1, 8'h09, 0, 10);
    stim.all_ts(d, 1, 8'h09, 1, 10);
    stim.all_ts(d, 2, 8'h09, 1, 10);
    stim.all_data(d, 20);
  end
  for (int l = 0; l < 8; l++) begin
    stim.push_idle(0, l, 8 - skew[l]);
    stim.push_idle(1, l, l == 6 ? 0 : 12);
  end
  wait_rx();
  for (int d = 0; d < 2; d++)
    if (model.violation_count(d) != 0) fail("cross_lane: the skewed training should not violate any check");
  check_events("skewed training");

  $display("[%0t] cross_lane: link number and lane order disagreements", $realtime);
  for (int i = 0; i < 16; i++)
    for (int l = 0; l < 8; l++) begin
      stim.push_ts(0, l, ts_set(1, l == 3 ? 8'h0A : 8'h09, lane_number(1, l)));
      stim.push_ts(1, l, ts_set(1, 8'h09, lane_number(1, l)));
    end
  for (int i = 0; i < 16; i++)
    for (int l = 0; l < 8; l++) begin
      stim.push_ts(0, l, ts_set(2, 8'h09, l == 5 ? 8'd2 : lane_number(1, l)));
      stim.push_ts(1, l, ts_set(2, 8'h09, lane_number(1, l)));
    end
  for (int d = 0; d < 2; d++) stim.all_data(d, 10);
  wait_rx();
  check_events("lane disagreements");

  $display("[%0t] cross_lane: link numbers of A and B disagree", $realtime);
  stim.all_ts(0, 1, 8'h09, 1, 16);
  stim.all_ts(1, 1, 8'h0B, 2, 16);
  stim.all_ts(0, 2, 8'h09, 1, 16);
  stim.all_ts(1, 2, 8'h0B, 2, 16);
  for (int d = 0; d < 2; d++) stim.all_data(d, 10);
  wait_rx();
  check_events("direction disagreement");
  disarm(0);
  disarm(1);
  check_banks();
  test_window_times();
endtask

// Separated bursts of one TS1 a lane, some lanes two words ahead of the rest
task automatic test_window_times();
  rule_t slot_rules[64];
  logic [7:0] leads[14] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                            8'h0F, 8'hF0, 8'h55, 8'hAA, 8'h33, 8'hCC};
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_TS1, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);
  $display("[%0t] cross_lane: window timestamps with leading lanes", $realtime);
  for (int r = 0; r < 2; r++)
    foreach (leads[k])
      for (int d = 0; d < 2; d++)
        for (int l = 0; l < 8; l++) begin
          stim.push_idle(d, l, leads[k][l] ? 0 : 2);
          stim.push_ts(d, l, ts_set(1, 8'hF7, 8'hF7));
          stim.push_idle(d, l, leads[k][l] ? 30 : 28);
        end
  wait_rx();
  sb.score_window_times("window times", WINDOW_EARLY, WINDOW_LATE);

  // A skewed burst spans one window or two, as the design's phase falls; every window with a
  // violation gives one summary and one detail event of slot 0
  for (int d = 0; d < 2; d++) begin
    model.details_expected[d] = 0;
    foreach (sb.events[i]) if (sb.events[i].data[63:61] == {2'b10, d[0]}) model.details_expected[d]++;
  end
  check_events("window times");
  disarm(0);
  disarm(1);
endtask

// Check that the scenario itself gives the intended timeouts
task automatic expect_timeouts(int expected);
  for (int d = 0; d < 2; d++) begin
    int timeouts = 0;
    foreach (model.violations[d][i]) if (model.violations[d][i].code == CODE_TIMEOUT) timeouts++;
    if (timeouts != expected) fail($sformatf("timeouts: scenario gives %0d timeouts in direction %0d", timeouts, d));
  end
endtask

// LTSSM timeouts
task automatic test_timeouts();
  rule_t slot_rules[64];
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[6] = rule(12, 8'hFF, 2, 8'd200, T_TS2, S_CONFIG);
  load_rules(slot_rules);
  apb_write(A_TIMEOUT, 32'd4);
  model.timeout = 4;
  arm(0);
  arm(1);
  $display("[%0t] timeouts: A held in Configuration, B in Electrical Idle then Recovery", $realtime);
  stim.all_ts(0, 1, 8'hF7, 0, 8);
  stim.all_ts(0, 2, 8'hF7, 0, 8);
  stim.all_ts(0, 1, 8'h04, 1, 8);
  stim.all_ts(0, 2, 8'h04, 1, 300);
  stim.all_data(0, 10);
  stim.all_ts(1, 1, 8'hF7, 0, 8);
  stim.all_ts(1, 2, 8'hF7, 0, 8);
  stim.all_ts(1, 1, 8'h04, 1, 8);
  stim.all_ts(1, 2, 8'h04, 1, 8);
  stim.all_data(1, 8);
  for (int l = 0; l < 8; l++) stim.push_ts(1, l, eios_set());
  stim.all_idle(1, 1250);
  stim.all_block(1, eieos_set());
  stim.all_idle(1, 1300);
  stim.all_ts(1, 1, 8'h04, 1, 4);
  stim.all_ts(1, 2, 8'h04, 1, 4);
  stim.all_data(1, 4);
  wait_rx();
  apb_write(A_TIMEOUT, 32'd0);
  model.timeout = 0;
  expect_timeouts(1);
  check_events("timeouts");

  // A TIMEOUT above 255 takes the upper bits of the field
  $display("[%0t] timeouts: TIMEOUT 256, both directions left in Recovery", $realtime);
  apb_write(A_TIMEOUT, 32'd256);
  model.timeout = 256;
  for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h04, 1, 2);
  wait_rx(256 * 256 + 100);
  apb_write(A_TIMEOUT, 32'd0);
  model.timeout = 0;
  expect_timeouts(1);
  for (int d = 0; d < 2; d++) stim.all_data(d, 4);
  wait_rx();
  check_events("long timeout");
  disarm(0);
  disarm(1);
  check_banks();
endtask

// History readout against record writes, and disarm corner cases
task automatic test_history();
  logic [31:0] pointer;
  logic [31:0] first;
  logic [127:0] record;
  int reads = 0;
  arm(0);
  $display("[%0t] history: a record a set on every lane, read while armed", $realtime);
  for (int i = 0; i < 160; i++)
    for (int l = 0; l < 8; l++)
      stim.push_ts(0, l, ts_set(1, 8'(i), lane_number(1, l), 8'(i >> 8)));
  while (stim.busy(0)) begin
    int b = reads % 4;
    int total = model.bank_total(b);
    apb_read(A_HIST_POINTER + 16'(4 * b), pointer);
    if (total > 2) begin
      int entry = (int'(pointer[7:0]) + 256 - (reads % 3)) % 256;
      if (!pointer[8] && entry >= pointer[7:0]) entry = 0;
      read_entry(b, entry % 256, record);
      sb.time_now = now();
      if (!sb.formed_record(b, record))
        fail($sformatf("history read of bank %0d entry %0d while armed returned %h, which is no single record", b, entry % 256, record));
    end
    reads++;
  end
  $display("[%0t] history: %0d reads while armed", $realtime, reads);

  $display("[%0t] history: disarm while a run is open", $realtime);
  for (int l = 0; l < 8; l++) begin
    repeat (120) stim.push_ts(0, l, ts_set(1, 8'h21, lane_number(1, l)));
    sb.length_slack[0][l] = 24;
  end
  core_cycles(200);
  for (int l = 0; l < 8; l++) foreach (stim.rx_queue[0][l][i]) stim.rx_queue[0][l][i][36] = 0;
  control[0] = 0;
  apb_write(A_CONTROL, control);
  armed[0] = 0;
  model.disarm(0, now());
  wait_rx(400);
  for (int b = 0; b < 4; b++) begin
    sb.time_now = now();
    sb.drop_overwritten(b);
    check_bank(b, 1);
    for (int l = 2 * b; l < 2 * b + 2; l++) sb.length_slack[0][l] = 24;
  end

  $display("[%0t] history: the last set before the disarm ends a run", $realtime);
  arm(0);
  for (int l = 0; l < 8; l++) begin
    repeat (6) stim.push_ts(0, l, ts_set(1, 8'h22, lane_number(1, l)));
    stim.push_ts(0, l, ts_set(2, 8'h22, lane_number(1, l)));
  end
  while (stim.busy(0)) core_cycles(1);
  control[0] = 0;
  apb_write(A_CONTROL, control);
  armed[0] = 0;
  model.disarm(0, now());
  core_cycles(60);
  apb_read(A_HIST_POINTER, first);
  repeat (8) begin
    core_cycles(50);
    apb_read(A_HIST_POINTER, pointer);
    if (pointer != first) fail($sformatf("HIST_POINTER0 moved from %h to %h after the disarm", first, pointer));
  end
  for (int b = 0; b < 4; b++) begin
    for (int l = 2 * b; l < 2 * b + 2; l++) sb.length_slack[0][l] = 0;
    sb.time_now = now();
    sb.drop_overwritten(b);
    check_bank(b, 1);
  end
  check_events("history");
endtask

int turn_checks = 0;
int stalls = 0;

// Stall the stream on the next summary presented, so that the held event is a summary
task automatic stall_on_summary(int cycles);
  int waited = 0;
  hold_next_summary = 1;
  while (ready_level && waited < 400) begin
    core_cycles(1);
    waited++;
  end
  hold_next_summary = 0;
  ready_level = 0;
  stalls++;
  core_cycles(cycles);
endtask

// Release evt_ready after a stall. With both directions pending, the held summary went last,
// so the next summary is the other direction's and the one after it the held one's.
task automatic release_ready();
  int held_index = sb.events.size();
  bit held = evt_valid && presented && presented_data[63:62] == 2'b10;
  logic [63:0] held_data = presented_data;
  longint held_at = presented_at;
  longint release_at = now();
  bit pending[2] = '{0, 0};
  int x;
  ready_level = 1;
  if (!held) return;

  // Find the directions with a violation summarized after the held summary and before the release
  for (int d = 0; d < 2; d++)
    foreach (model.violations[d][i])
      if (model.violations[d][i].time_seen >= held_at && model.violations[d][i].time_seen <= release_at - 20)
        pending[d] = 1;
  if (!(pending[0] && pending[1])) return;
  core_cycles(40);
  x = held_data[61];
  if (sb.events.size() < held_index + 3) begin
    fail($sformatf("only %0d events in 40 cycles after a stall with both directions pending", sb.events.size() - held_index));
    return;
  end
  if (sb.events[held_index].data !== held_data)
    fail($sformatf("event %h taken after the stall, but %h was held", sb.events[held_index].data, held_data));
  for (int k = 1; k <= 2; k++) begin
    logic [63:0] e = sb.events[held_index + k].data;
    int expected = k == 1 ? 1 - x : x;
    if (e[63:62] != 2'b10 || e[61] != expected[0])
      fail($sformatf("event %0d after a held summary of direction %s is %h, expected a summary of direction %s (both pending)",
                     k, x ? "B" : "A", e, expected ? "B" : "A"));
  end
  turn_checks++;
endtask

// Event stream backpressure, merging and queue overflow
task automatic test_backpressure();
  rule_t slot_rules[64];
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  for (int e = 0; e < 6; e++)
    slot_rules[4 * e + 1] = rule(e + 1, 8'hFF, 7, 8'd0, T_TS1, S_ANY);
  slot_rules[30] = rule(12, 8'hFF, 1, 8'd9, T_TS2, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);

  $display("[%0t] backpressure: six slots on sixteen lanes, evt_ready high", $realtime);
  for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h05, 1, 50);
  wait_rx();
  check_events("six slots");

  $display("[%0t] backpressure: evt_ready low for 30 to 100 cycles from a summary", $realtime);
  for (int d = 0; d < 2; d++) begin
    stim.all_ts(d, 1, 8'h06, 1, 250);
    stim.all_ts(d, 2, 8'h06, 1, 20);
  end
  while (stim.busy(0) || stim.busy(1)) begin
    stall_on_summary($urandom_range(30, 100));
    release_ready();
    $display("[%0t] backpressure: stall %0d released, %0d turn orders checked", $realtime, stalls, turn_checks);
    core_cycles($urandom_range(150, 300) - 40);
  end
  wait_rx();
  check_events("short stalls", 0, 1);

  $display("[%0t] backpressure: random evt_ready", $realtime);
  ready_random = 1;
  for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h07, 1, 40);
  wait_rx();
  check_events("random ready", 0, 1);

  // Bursts of one set a lane let the queue run empty, so that entries arrive behind a held detail
  $display("[%0t] backpressure: random evt_ready, queue running empty between bursts", $realtime);
  for (int i = 0; i < 40; i++)
    for (int d = 0; d < 2; d++) begin
      stim.all_ts(d, 1, 8'(8'h40 + i), 1, 1);
      stim.all_idle(d, 8 + i % 16);
    end
  wait_rx();
  ready_random = 0;
  check_events("random ready, short bursts", 0, 1);

  $display("[%0t] backpressure: evt_ready low for 1000 cycles", $realtime);
  for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h08, 1, 260);
  stall_on_summary(1000);
  release_ready();
  wait_rx();
  $display("[%0t] backpressure: turn order checked after %0d of %0d stalls", $realtime, turn_checks, stalls);
  if (turn_checks < 4) fail($sformatf("turn order checked after only %0d of %0d stalls", turn_checks, stalls));
  check_events("long stall", 0, 1);
  disarm(0);
  disarm(1);
  check_banks();
endtask

// SKP lengths, short sets and the rule lane queue
task automatic test_skp();
  rule_t slot_rules[64];
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_SKP, S_ANY);
  slot_rules[1] = rule(0, 8'hFF, 7, 8'd0, T_BAD, S_ANY);
  slot_rules[2] = rule(13, 8'hFF, 1, 8'd2, T_SKP, S_ANY);
  slot_rules[3] = rule(13, 8'hFF, 3, 8'd6, T_SKP, S_ANY);
  slot_rules[4] = rule(13, 8'hFF, 1, 8'd4, T_BAD, S_ANY);
  slot_rules[5] = rule(12, 8'hFF, 1, 8'd0, T_SKP | T_EIEOS, S_ANY);
  slot_rules[6] = rule(1, 8'hFF, 1, 8'd0, T_SKP | T_BAD | T_DATA, S_ANY);
  slot_rules[7] = rule(11, 8'hFF, 1, 8'd0, T_BAD | T_SKP, S_ANY);
  slot_rules[8] = rule(12, 8'hFF, 5, 8'd2, T_BAD, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);

  $display("[%0t] skp: short and long SKPs after malformed sets", $realtime);

  // A cut-short block followed by two short SKPs is a burst beyond the latency bound's conditions
  burst_on = 1;
  for (int d = 0; d < 2; d++)
    for (int r = 0; r < 6; r++) begin
      stim.all_ts(d, 1, 8'hF7, 0, 3);
      for (int l = 0; l < 8; l++) stim.push_block(d, l, {64'd0, ts_set(1, 8'hF7, 8'hF7)}, 3, 2'b10);
      stim.all_skp(d, 8);
      stim.all_skp(d, 12);
      stim.all_ts(d, 1, 8'hF7, 0, 3);
      for (int l = 0; l < 8; l++) stim.push_block(d, l, {64'd0, ts_set(1, 8'hF7, 8'hF7)}, 4, r[0] ? 2'b11 : 2'b00);
      stim.all_skp(d, 8);
      stim.all_skp(d, 12);
      stim.all_ts(d, 2, 8'hF7, 0, 3);
      stim.all_skp(d, 16 + 4 * (r % 3));
      stim.all_ts(d, 2, 8'hF7, 0, 2);
      for (int l = 0; l < 8; l++) stim.push_block(d, l, {{12{16'hAAAA}}}, 6, 2'b10);
      stim.all_ts(d, 2, 8'hF7, 0, 3);
      stim.all_block(d, ts_set(1, 8'hF7, 8'hF7) ^ 128'h55);
      stim.all_ts(d, 2, 8'hF7, 0, 2);
    end
  wait_rx();
  check_events("skp lengths");
  burst_on = 0;

  $display("[%0t] skp: long SKPs between training sets", $realtime);
  for (int d = 0; d < 2; d++)
    for (int r = 0; r < 4; r++) begin
      stim.all_ts(d, 1, 8'hF7, 0, 3);
      stim.all_skp(d, 16 + 4 * (r % 3));
    end
  wait_rx();
  check_events("skp in training");

  $display("[%0t] skp: back-to-back two-word SKPs overfill the rule lane queues", $realtime);

  // Sets wait behind a full queue here, outside the conditions of the latency bound
  latency_on = 0;
  for (int d = 0; d < 2; d++) begin
    repeat (40) stim.all_skp(d, 8);
    stim.all_ts(d, 2, 8'hF7, 0, 4);
  end
  wait_rx();
  check_events("skp overfill", 1, 0);
  latency_on = 1;
  disarm(0);
  disarm(1);
  check_banks();
endtask
