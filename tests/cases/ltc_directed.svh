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
  check_events("cut_short");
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
