// Directed corner cases

// Print a test's verdict from the errors it added
task automatic report_test(string name, int errors_before);
  int found = sb.errors - errors_before;
  if (found == 0) $display("[%0t] TEST %s PASS", $realtime, name);
  else $display("[%0t] TEST %s FAIL (%0d errors)", $realtime, name, found);
endtask

// One APB transfer with a core reset pulse placed around it; the pulse starts offset ns after psel
task automatic short_reset_trial(real width, real offset, bit write, logic [31:0] wdata,
                                 output bit done, output logic [31:0] rdata, output bit error);
  int waits = 0;
  done = 0;
  @(negedge apb_clk);
  fork
    begin
      #(4 * apb_period + offset);
      core_rst_n = 0;
      #(width);
      core_rst_n = 1;
    end
    begin
      repeat (4) @(negedge apb_clk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = write ? A_CROSS_K : A_ID;
      apb_pwdata = wdata;
      @(negedge apb_clk);
      apb_penable = 1;
      #0.01;
      while (apb_pready !== 1'b1 && waits < 200) begin
        @(negedge apb_clk);
        #0.01;
        waits++;
      end
      done = apb_pready === 1'b1;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge apb_clk);
      apb_psel = 0;
      apb_penable = 0;
    end
  join
endtask

// Core reset pulses of one apb_clk cycle or less around an APB transfer
task automatic test_reset_short();
  real widths[3] = '{0.4, 3.0, 10.0};
  int errors_before = sb.errors;
  int trials = 0;
  int hung = 0;
  logic [31:0] data;
  bit error;
  bit done;
  $display("[%0t] reset_short: core reset pulses around APB transfers", $realtime);
  monitor_on = 0;
  foreach (widths[w])
    for (int step = 0; step < 19; step++) begin
      real offset = -24.0 + 4.3 * step;
      bit write = trials % 3 == 2;
      short_reset_trial(widths[w], offset, write, 32'd5, done, data, error);
      trials++;
      if (!done) begin
        hung++;
        fail($sformatf("reset_short: %s with a %0.1f ns core reset %0.1f ns after psel never completed (apb_pready 0 for 200 cycles)",
                       write ? "write of CROSS_K" : "read of ID", widths[w], offset));

        // Free the bus with an APB reset, so that the next trials can run
        apb_psel = 0;
        apb_penable = 0;
        @(negedge apb_clk) apb_presetn = 0;
        repeat (4) @(negedge apb_clk);
        apb_presetn = 1;
        repeat (6) @(posedge apb_clk);
      end else if (error) begin
        fail($sformatf("reset_short: %s with a %0.1f ns core reset %0.1f ns after psel refused",
                       write ? "write of CROSS_K" : "read of ID", widths[w], offset));
      end else if (!write && data !== {24'h4C5443, 8'(engines)}) begin
        fail($sformatf("reset_short: read of ID with a %0.1f ns core reset %0.1f ns after psel returned %h",
                       widths[w], offset, data));
      end

      // The next transfer after the reset completes normally
      repeat (2) @(negedge apb_clk);
      apb_free_at = -1;
      apb_transfer(0, A_CROSS_K, 0, data, error);
      if (error || !(data inside {32'd4, 32'd5}))
        fail($sformatf("reset_short: read of CROSS_K after a %0.1f ns core reset %0.1f ns after psel: pslverr %b data %h",
                       widths[w], offset, error, data));
    end
  $display("[%0t] reset_short: %0d transfers, %0d never completed", $realtime, trials, hung);

  // Start again from a clean core
  @(negedge core_clk) core_rst_n = 0;
  core_cycles(8);
  @(negedge core_clk) core_rst_n = 1;
  core_cycles(8);
  model.reset();
  model.slots = slots;
  armed = '{0, 0};
  control = 0;
  sb.events.delete();
  set_drops_seen = '{0, 0};
  detail_drops_seen = 0;
  foreach (sb.bank_read[b]) sb.bank_read[b] = 0;
  foreach (sb.last_record_ts[d, l]) sb.last_record_ts[d][l] = 0;
  monitor_on = 1;
  report_test("reset_short", errors_before);
endtask

// Runs ending in close succession on both lanes of every pair, with the pair's lanes skewed
task automatic test_record_pair();
  int skew[8] = '{0, 1, 2, 3, 4, 5, 7, 9};
  rule_t slot_rules[64];
  int errors_before = sb.errors;
  $display("[%0t] record_pair: one-word blocks between single TS1 sets, lanes of a pair 0 to 9 words apart", $realtime);

  // Every set violates slot 0, so that the sets dropped at the full rule lane queues are counted
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_ALL, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);

  // A one-word block ends one cycle later at the next block start, so a run ends every 2 or 3 cycles
  latency_on = 0;
  for (int d = 0; d < 2; d++)
    for (int l = 0; l < 8; l++) begin
      int p = l / 2;
      int lag = d == 0 ? skew[p] : skew[p + 4];
      bit late = l % 2 == d;
      stim.push_idle(d, l, late ? lag : 0);
      for (int i = 0; i < 16; i++) begin
        stim.push_block(d, l, {160'd0, 32'h0000_F71E}, 1, 2'b10);
        stim.push_ts(d, l, ts_set(1, 8'(i), lane_number(1, l)));
      end
      stim.push_ts(d, l, ts_set(2, 8'h11, lane_number(1, l)));
      stim.push_idle(d, l, late ? 0 : lag);
    end
  wait_rx();
  check_events("record_pair", 1, 0);
  latency_on = 1;
  disarm(0);
  disarm(1);
  check_banks();
  load_table("none");
  report_test("record_pair", errors_before);
endtask

// A one-word block cut short by the next block start ends the run of the set before it
task automatic test_cut_short();
  int errors_before = sb.errors;
  $display("[%0t] cut_short: TS2 run, one TS1, a one-word block, on A lanes and on even B lanes", $realtime);
  arm(0);
  arm(1);
  for (int d = 0; d < 2; d++)
    for (int l = 0; l < 8; l++) begin
      if (d == 1 && l % 2 == 1) continue;
      for (int i = 0; i < 8; i++) begin
        repeat (2) stim.push_ts(d, l, ts_set(2, 8'h0C, lane_number(1, l)));
        stim.push_ts(d, l, ts_set(1, 8'(8'h20 + i), lane_number(1, l)));
        stim.push_block(d, l, {160'd0, 32'h0000_F71E}, 1, 2'b10);
        if (i % 4 == 3) stim.push_idle(d, l, 6);
      end
      stim.push_ts(d, l, ts_set(2, 8'h0C, lane_number(1, l)));
    end
  wait_rx();
  // A one-word block one cycle behind a set is a burst of short sets, which
  // the rule lane may drop and count
  check_events("cut_short", 1, 0, 0);
  disarm(0);
  disarm(1);
  check_banks();
  report_test("cut_short", errors_before);
endtask

// A run of exactly 65,535 sets: full length, saturation bit clear
task automatic test_run_exact();
  int errors_before = sb.errors;
  logic [127:0] record;
  arm(0);
  arm(1);
  $display("[%0t] run_exact: 65535 identical TS1 sets on every lane", $realtime);
  for (int sent = 0; sent < 65535; ) begin
    int chunk = 65535 - sent < 64 ? 65535 - sent : 64;
    while (stim.rx_queue[0][0].size() > 512 || stim.rx_queue[1][0].size() > 512) core_cycles(64);
    for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h03, 1, chunk);
    sent += chunk;
  end
  for (int d = 0; d < 2; d++) stim.all_ts(d, 2, 8'h03, 1, 1);
  wait_rx();
  check_events("run exact");
  disarm(0);
  disarm(1);
  for (int b = 0; b < 8; b++) begin
    read_entry(b, sb.bank_read[b] % 256, record);
    $display("[%0t] run_exact: bank %0d entry %0d length %0d, saturation bit %b", $realtime, b,
             sb.bank_read[b] % 256, record[39:24], record[119]);
    if (record[39:24] != 16'd65535 || record[119] != 1'b0)
      fail($sformatf("run_exact: bank %0d record %h has length %0d and saturation bit %b, expected 65535 and 0",
                     b, record, record[39:24], record[119]));
  end
  check_banks();
  report_test("run_exact", errors_before);
endtask

// Arm again a short time after a disarm, while the direction flushes or closes or has closed
task automatic test_rearm_flush();
  int errors_before = sb.errors;
  real saved_period = apb_period;
  logic [31:0] status;
  arm(0);
  $display("[%0t] rearm_flush: disarm with TS1 runs open, arm again 0 to 7 APB cycles later", $realtime);

  // A fast APB clock lets the second CONTROL write land inside the 16-cycle flush
  for (int k = 0; k < 8; k++) begin
    stim.all_ts(0, 1, 8'(8'h30 + k), 1, 6);
    wait_rx(40);
    apb_period = 2.0;
    core_cycles(4);
    control[0] = 0;
    apb_write(A_CONTROL, control);
    armed[0] = 0;
    model.disarm(0, now());
    repeat (k) @(negedge apb_clk);
    control[0] = 1;
    apb_write(A_CONTROL, control);
    model.arm(0, now());
    armed[0] = 1;
    apb_period = saved_period;
    core_cycles(40);
    apb_read(A_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("rearm_flush: STATUS %h after arming again %0d APB cycles after the disarm, lane groups of A closed", status, k));

    // The same TS1 after the arm starts a new run; a TS2 ends it
    stim.all_ts(0, 1, 8'(8'h30 + k), 1, 5);
    stim.all_ts(0, 2, 8'(8'h30 + k), 1, 2);
    wait_rx(40);
    check_events($sformatf("rearm %0d", k));
  end
  disarm(0);
  for (int b = 0; b < 4; b++) check_bank(b, 1);
  report_test("rearm_flush", errors_before);
endtask

// Runs ending in the same cycle or one to two cycles apart on the lanes of every pair, read while armed
task automatic test_record_skew();
  rule_t slot_rules[64];
  int errors_before = sb.errors;
  int reads = 0;
  int read_bank[$];
  int read_index[$];
  logic [127:0] read_record[$];
  $display("[%0t] record_skew: one-word blocks between single TS1 sets, lanes of a pair 0 to 2 words apart", $realtime);

  // Every set violates slot 0, so that the sets dropped at the full rule lane queues are counted
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_ALL, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);

  // Each round gives every pair of both directions another skew and swaps the late lane
  latency_on = 0;
  for (int round = 0; round < 3; round++)
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < 8; l++) begin
        int skew = (l / 2 + round + d) % 3;
        bit late = l % 2 == (round + d) % 2;
        stim.push_idle(d, l, late ? skew : 0);
        for (int i = 0; i < 12; i++) begin
          stim.push_block(d, l, {160'd0, 32'h0000_F71E}, 1, 2'b10);
          stim.push_ts(d, l, ts_set(1, 8'(16 * round + i), lane_number(1, l)));
        end
        stim.push_ts(d, l, ts_set(2, 8'(16 * round), lane_number(1, l)));
        stim.push_idle(d, l, late ? 0 : skew);
      end

  // Read the newest entry of each bank in turn while the runs end
  while (stim.busy(0) || stim.busy(1)) begin
    int b = reads % 8;
    logic [31:0] pointer;
    logic [127:0] record;
    apb_read(A_HIST_POINTER + 16'(4 * b), pointer);
    if (pointer[8] || pointer[7:0] != 0) begin
      int entry = (int'(pointer[7:0]) + 255) % 256;
      read_entry(b, entry, record);
      read_bank.push_back(b);
      read_index.push_back(entry);
      read_record.push_back(record);
    end
    reads++;
  end
  $display("[%0t] record_skew: %0d history reads while the runs ended", $realtime, read_record.size());
  wait_rx();
  check_events("record_skew", 1, 0);
  latency_on = 1;
  disarm(0);
  disarm(1);
  check_banks();

  // Entries read while armed still hold the same records
  foreach (read_record[i]) begin
    logic [127:0] record;
    read_entry(read_bank[i], read_index[i], record);
    if (record !== read_record[i])
      fail($sformatf("record_skew: bank %0d entry %0d read %h while armed, %h after the disarm",
                     read_bank[i], read_index[i], read_record[i], record));
  end
  load_table("none");
  report_test("record_skew", errors_before);
endtask

// Bursts of three short sets on one A lane, at every window alignment, with a B set in the third set's window
task automatic test_burst();
  rule_t slot_rules[64];
  int errors_before = sb.errors;
  int saved_worst = worst_burst_latency;
  int test_worst = -1;
  int drops_before;
  int drops_now;
  real saved_rx[2] = rx_period;
  string kinds[2] = '{"two-word SKP", "one-word cut-short block"};
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_ALL, S_ANY);
  load_rules(slot_rules);
  arm(0);
  arm(1);

  // The second pass drives the receive clocks at the core period, so that the sets end exactly
  // one or two core cycles apart with no crossing slip
  for (int pass = 0; pass < 2; pass++) begin
    if (pass == 1) begin
      wait_rx();
      rx_period = '{core_period, core_period};
      core_cycles(40);
    end
    foreach (kinds[k]) begin
      $display("[%0t] burst: three %ss on lane A3, B5 ending a TS1 in the third set's window, receive clock %0.3f ns",
               $realtime, kinds[k], rx_period[0]);
      worst_burst_latency = -1;
      drops_before = int'(set_drops_seen[0]) + int'(set_drops_seen[1]);
      burst_on = 1;
      for (int align = 0; align < 4; align++)
        for (int offset = 5; offset <= 12; offset++)
          for (int again = 0; again < 2; again++) begin
            burst_sets += (k == 0 ? 3 : 4) + 1;

            // Lane A3: the burst, started 0 to 3 words into the trial
            stim.push_idle(0, 3, align);
            if (k == 0) begin
              repeat (3) stim.push_skp(0, 3, 8);
            end else begin
              repeat (3) stim.push_block(0, 3, {160'd0, 32'h0000_F71E}, 1, 2'b10);
              stim.push_skp(0, 3, 24);
            end
            stim.push_idle(0, 3, 44 - align - (k == 0 ? 6 : 9));

            // Lane B5: a TS1 whose last word goes offset words after the first word of the burst
            stim.push_idle(1, 5, align + offset - 3);
            stim.push_ts(1, 5, ts_set(1, 8'h01, 8'h05));
            stim.push_idle(1, 5, 44 - align - offset - 1);
          end
      wait_rx();
      burst_on = 0;
      check_events($sformatf("burst %s", kinds[k]), 1, 0);
      drops_now = int'(set_drops_seen[0]) + int'(set_drops_seen[1]) - drops_before;
      burst_sets_dropped += drops_now;
      $display("[%0t] burst: worst latency %0d cycles for %ss at a receive clock of %0.3f ns, %0d sets dropped with no event",
               $realtime, worst_burst_latency, kinds[k], rx_period[0], drops_now);
      if (worst_burst_latency > 16)
        fail($sformatf("burst: a set in a burst of three %ss waited %0d cycles for its summary, above 16",
                       kinds[k], worst_burst_latency));
      if (worst_burst_latency > test_worst) test_worst = worst_burst_latency;
    end
  end
  rx_period = saved_rx;
  core_cycles(40);
  worst_burst_latency = saved_worst > test_worst ? saved_worst : test_worst;
  $display("[%0t] burst: worst latency %0d cycles over the sets presented, %0d of %0d sets dropped with no event",
           $realtime, test_worst, burst_sets_dropped, burst_sets);
  disarm(0);
  disarm(1);
  check_banks();
  load_table("none");
  report_test("burst", errors_before);
endtask
