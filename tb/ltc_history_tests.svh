// History record tests

// Run length at its limit: one run per lane past 65,535 sets, ended by a TS2
task automatic test_run_length_limit(int sets = 65540);
  int sent = 0;
  arm(0);
  arm(1);
  $display("[%0t] run_length: %0d identical TS1 sets on every lane", $realtime, sets);

  // Feed the queues in chunks so that they stay short
  while (sent < sets) begin
    int chunk = sets - sent < 64 ? sets - sent : 64;
    while (stim.rx_queue[0][0].size() > 512 || stim.rx_queue[1][0].size() > 512) core_cycles(64);
    for (int d = 0; d < 2; d++) stim.all_ts(d, 1, 8'h02, 1, chunk);
    sent += chunk;
    if (sent % 16384 == 0) $display("[%0t] run_length: %0d sets queued", $realtime, sent);
  end
  for (int d = 0; d < 2; d++) stim.all_ts(d, 2, 8'h02, 1, 1);
  wait_rx();
  check_events("run length");
  disarm(0);
  disarm(1);

  // Every bank holds the saturated run and the TS2 run closed at disarm
  check_banks();
endtask
