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

// Earlier of two timestamps, modulo 2^24
function automatic logic [23:0] earlier_timestamp(logic [23:0] a, logic [23:0] b);
  logic [23:0] ahead = b - a;
  return ahead[23] ? b : a;
endfunction

// Timestamp of the newest record of lane A0 whose TS1 carries the given N_FTS
task automatic lane0_record_time(logic [7:0] nfts, output longint ts, output bit found);
  logic [127:0] record;
  found = 0;
  for (int e = sb.bank_read[0]; e < model.bank_total(0); e++) begin
    read_entry(0, e % 256, record);
    if (record[127:125] == 3'd1 && record[123:121] == 3'd0 && record[95:88] == nfts) begin
      ts = sb.full_ts(record[23:0], now());
      found = 1;
    end
  end
endtask

// One trial on direction A. A TS1 on every lane enters Polling.Active, and the stream stalls on
// its summary, so that later summaries of A collect in the pending summary until the release.
// A TS1 with its own N_FTS goes on lane 0 set_after cycles after that summary was presented, or
// after the release when set_after is negative.
task automatic merge_trial(string name, int set_after, int release_after, logic [7:0] nfts,
                           output event_t held, output event_t later[$], output event_t set_detail,
                           output longint queued_at, output longint set_ts, output bit ran);
  int waited = 0;
  bit found;
  ran = 0;
  later.delete();
  set_detail.data = '0;
  arm(0);

  // Entry window, held in the stream register
  hold_next_summary = 1;
  stim.all_ts(0, 1, 8'hF7, 0, 1);
  while (ready_level && waited < 200) begin
    core_cycles(1);
    waited++;
  end
  hold_next_summary = 0;
  if (ready_level) begin
    fail($sformatf("%s: no summary presented within 200 cycles of the TS1 on every lane", name));
    wait_rx();
    check_events(name);
    disarm(0);
    return;
  end
  held.data = presented_data;
  held.shown = presented_at;
  held.ts = sb.full_ts(presented_data[23:0], presented_at);

  if (set_after >= 0) begin
    if (now() > held.shown + set_after)
      fail($sformatf("%s: lane-0 TS1 due at %0d, already %0d", name, held.shown + set_after, now()));
    while (now() < held.shown + set_after) core_cycles(1);
    queued_at = now();
    stim.push_ts(0, 0, ts_set(1, 8'hF7, 8'hF7, nfts));
  end
  while (now() < held.shown + release_after) core_cycles(1);
  ready_level = 1;
  wait_events_drained();
  if (set_after < 0) begin
    queued_at = now();
    stim.push_ts(0, 0, ts_set(1, 8'hF7, 8'hF7, nfts));
    wait_rx();
  end

  // Events of A after the held one
  if (sb.events.size() == 0 || sb.events[0].data !== held.data)
    fail($sformatf("%s: first event taken is not the held summary %h", name, held.data));
  for (int i = 1; i < sb.events.size(); i++) begin
    event_t e = sb.events[i];
    if (e.data[63:61] == 3'b100) later.push_back(e);
    if (e.data[63:61] == 3'b010 && e.data[58:51] == 8'h01) set_detail = e;
  end

  check_events(name);
  disarm(0);
  lane0_record_time(nfts, set_ts, found);
  if (!found) begin
    fail($sformatf("%s: no history record of the lane-0 TS1 with N_FTS %h", name, nfts));
    set_ts = -1;
  end
  for (int b = 0; b < 4; b++) check_bank(b, 1);
  ran = found;
endtask

// A summary that merges into a pending timeout summary keeps the earlier of the two timestamps
task automatic test_summary_merge();
  rule_t slot_rules[64];
  int errors_before = sb.errors;
  event_t held;
  event_t later[$];
  event_t set_detail;
  longint queued_at;
  longint set_ts;
  bit ran;
  longint to_timeout;
  longint set_delay;
  int offsets[$] = '{-5, -4, -3, -2, -1, 0, 1, 2, 3};
  int retry_offsets[4] = '{-1, -2, 0, -1};
  int retries = 0;
  int lowest = 1000;
  int highest = -1000;
  bit one_before = 0;

  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_TS1, S_ANY);
  load_rules(slot_rules);
  apb_write(A_TIMEOUT, 32'd1);
  model.timeout = 1;

  // Reference trial: no set near the timeout window. The entry summary is presented a fixed
  // number of cycles after its window and the timeout falls a fixed number of cycles after the
  // entry, so the distance between the two holds at any window alignment.
  $display("[%0t] summary_merge: reference trial, TIMEOUT 1, lane-0 TS1 after the release", $realtime);
  merge_trial("summary_merge reference", -1, 256 + 80, 8'h20, held, later, set_detail, queued_at, set_ts, ran);
  if (!ran) begin
    report_test("summary_merge", errors_before);
    return;
  end
  if (later.size() < 1 || later[0].data[50:44] != CODE_TIMEOUT || later[0].data[43:34] != 1) begin
    fail($sformatf("summary_merge: reference trial gave no lone timeout summary after the held one (%0d summaries)", later.size()));
    report_test("summary_merge", errors_before);
    return;
  end
  to_timeout = later[0].ts - held.shown;
  set_delay = set_ts - queued_at;
  $display("[%0t] summary_merge: timeout window timestamp %0d cycles after the entry summary, a queued TS1 ends %0d cycles later",
           $realtime, to_timeout, set_delay);
  if (to_timeout < 200 || to_timeout > 300 || set_delay < 2 || set_delay > 16) begin
    fail($sformatf("summary_merge: reference distances %0d and %0d out of range", to_timeout, set_delay));
    report_test("summary_merge", errors_before);
    return;
  end

  // Sweep the lane-0 TS1 from five cycles before the timeout window's timestamp to three after.
  // The clock phases move the set a cycle either way, so aim near one cycle before again until
  // a set lands there.
  while (offsets.size() > 0 || (!one_before && retries < 4)) begin
    int offset;
    string name;
    longint timeout_ts;
    logic [23:0] expected;
    logic [63:0] merged;
    int lead;
    if (offsets.size() > 0) begin
      offset = offsets.pop_front();
    end else begin
      offset = retry_offsets[retries];
      retries++;
    end
    name = $sformatf("summary_merge offset %0d", offset);
    merge_trial(name, int'(to_timeout + offset - set_delay), int'(to_timeout + 40), 8'(8'h21 + offset + 5),
                held, later, set_detail, queued_at, set_ts, ran);
    if (!ran) continue;
    timeout_ts = held.shown + to_timeout;
    lead = int'(set_ts - timeout_ts);
    if (lead < lowest) lowest = lead;
    if (lead > highest) highest = lead;
    if (lead == -1) one_before = 1;
    if (later.size() != 1) begin
      fail($sformatf("%s: %0d summaries of A after the held one, expected one merged summary", name, later.size()));
      continue;
    end
    merged = later[0].data;
    expected = earlier_timestamp(timeout_ts[23:0], set_ts[23:0]);
    $display("[%0t] %s: set timestamp %0d, timeout window %0d, merged summary %h", $realtime, name,
             set_ts, timeout_ts, merged);
    if (set_detail.data[63:62] != 2'b01 || set_detail.ts != set_ts)
      fail($sformatf("%s: detail event %h of the lane-0 TS1, expected window timestamp %0d", name, set_detail.data, set_ts));
    if (merged[58:51] != 8'h01 || merged[50:44] != 0 || merged[43:34] != 2 || merged[33:31] != 1)
      fail($sformatf("%s: merged summary %h has lanes %b, rule %0d, count %0d, state %0d; expected 00000001, 0, 2, 1",
                     name, merged, merged[58:51], merged[50:44], merged[43:34], merged[33:31]));
    if (merged[23:0] != expected)
      fail($sformatf("%s: merged summary %h carries timestamp %h; the set's is %h and the timeout window's %h, expected the earlier %h",
                     name, merged, merged[23:0], set_ts[23:0], timeout_ts[23:0], expected));
  end

  // A set one cycle before the timeout window's timestamp reaches its rule lane after that
  // window has started, so its summary is the one that merges with the earlier timestamp
  $display("[%0t] summary_merge: lane-0 TS1 ended %0d to %0d cycles from the timeout window's timestamp", $realtime, lowest, highest);
  if (!one_before)
    fail($sformatf("summary_merge: the sweep never ended the lane-0 TS1 one cycle before the timeout window (%0d to %0d)", lowest, highest));
  apb_write(A_TIMEOUT, 32'd0);
  model.timeout = 0;
  load_table("none");
  report_test("summary_merge", errors_before);
endtask

task automatic rx_edge(int d, bit rising);
  if (d == 0) begin
    if (rising) @(posedge rxa_clk); else @(negedge rxa_clk);
  end else begin
    if (rising) @(posedge rxb_clk); else @(negedge rxb_clk);
  end
endtask

task automatic drive_rx_reset(int d, logic level);
  if (d == 0) rxa_rst_n = level; else rxb_rst_n = level;
  rx_in_reset[d] = !level;
endtask

// Receive reset pulses that fall and rise between two receive clock edges
task automatic test_reset_rx_short();
  real falls[4] = '{0.15, 0.35, 0.25, 0.15};
  real widths[4] = '{0.1, 0.6, 0.35, 0.6};
  rule_t slot_rules[64];
  int errors_before = sb.errors;
  foreach (slot_rules[s]) slot_rules[s] = '{default: '0};
  slot_rules[0] = rule(0, 8'hFF, 7, 8'd0, T_TS1, S_ANY);
  load_rules(slot_rules);
  for (int d = 0; d < 2; d++) begin
    string pin = d ? "rxb_rst_n" : "rxa_rst_n";
    arm(d);
    foreach (falls[p]) begin
      string name = $sformatf("reset_rx_short %s %0.0f ps after an edge for %0.0f ps", pin, 1000 * falls[p], 1000 * widths[p]);
      logic [7:0] link = 8'(8'h10 + 8 * d + 2 * p);
      if (falls[p] + widths[p] >= rx_period[d])
        fail($sformatf("%s: the pulse does not end within the %0.3f ns receive period", name, rx_period[d]));
      $display("[%0t] %s", $realtime, name);

      // Long reset, then two TS1 sets on every lane, read out, so that both pointers stand at 8
      rx_edge(d, 0);
      drive_rx_reset(d, 0);
      model.rx_reset(d);
      repeat (8) rx_edge(d, 0);
      drive_rx_reset(d, 1);
      repeat (6) rx_edge(d, 1);
      stim.all_ts(d, 1, link, 1, 2);
      wait_rx(30);

      // Pulse after edge e0; words queued at e0 go out from the next falling edge, so the lanes
      // are idle at e1 to e4 and the TS1 is taken at e5 to e8
      rx_edge(d, 1);
      for (int l = 0; l < 8; l++) begin
        stim.push_idle(d, l, 4);
        stim.push_ts(d, l, ts_set(1, link + 8'd1, lane_number(1, l)));
      end
      #(falls[p]);
      drive_rx_reset(d, 0);
      model.rx_reset(d);
      #(widths[p]);
      drive_rx_reset(d, 1);
      wait_rx(30);

      for (int r = 2 * d; r < 2 * d + 2; r++)
        expect_read(A_OVERFLOW + 16'(4 * r), 32'd0, $sformatf("%s: OVERFLOW%0d", name, r));
      check_events(name);
    end
    disarm(d);
    for (int b = 4 * d; b < 4 * d + 4; b++) check_bank(b, 1);
  end
  load_table("none");
  report_test("reset_rx_short", errors_before);
endtask
