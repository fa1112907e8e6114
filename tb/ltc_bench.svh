// Stimulus queues and scoreboard

import ltc_model_pkg::*;

`include "ltc_sets.svh"

typedef logic [36:0] word_t;

// A word is driven half a receive cycle before the edge that stores it, and is read after
// two synchronizer edges, so its timestamp is at least two after the cycle it was driven in
localparam int FIFO_CROSSING = 2;

typedef struct {
  logic [63:0] data;
  longint shown;
  longint ts;
} event_t;

// Receive words of every lane: {expected, valid, block start, header, data}
class ltc_stimulus;
  word_t rx_queue[2][8][$];

    static function word_t make_word(bit valid, bit block_start, logic [1:0] header,
                                        logic [31:0] data, bit expected = 1);
      return {expected, valid, block_start, header, data};
    endfunction

    function void push_block(int d, int l, logic [191:0] symbols, int words,
                                       logic [1:0] header, bit expected = 1);
      for (int w = 0; w < words; w++)
        rx_queue[d][l].push_back(make_word(1, w == 0, header, symbols[32 * w +: 32], expected));
    endfunction

    function void push_idle(int d, int l, int words);
      repeat (words) rx_queue[d][l].push_back(make_word(0, 0, 2'b00, 32'd0, 0));
    endfunction

    function void push_ts(int d, int l, logic [127:0] symbols, bit expected = 1);
      push_block(d, l, {64'd0, symbols}, 4, 2'b10, expected);
    endfunction

    function void push_data(int d, int l, bit expected = 1);
      logic [127:0] payload = {$urandom, $urandom, $urandom, $urandom};
      push_block(d, l, {64'd0, payload}, 4, 2'b01, expected);
    endfunction

    function void push_skp(int d, int l, int symbols, bit expected = 1);
      push_block(d, l, skp_set(symbols), symbols / 4, 2'b10, expected);
    endfunction

    function bit busy(int d);
      for (int l = 0; l < 8; l++) if (rx_queue[d][l].size() > 0) return 1;
      return 0;
    endfunction

    function void all_ts(int d, int kind, logic [7:0] link, int mode, int count,
                          logic [7:0] eq = 8'h00, logic [7:0] pre = 0, logic [7:0] main = 0,
                          logic [7:0] post = 0, int odd_lane = -1, logic [7:0] odd_nfts = 8'h80);
      repeat (count)
        for (int l = 0; l < 8; l++)
          push_ts(d, l, ts_set(kind, link, lane_number(mode, l), l == odd_lane ? odd_nfts : 8'h80,
                               eq, pre, main, post));
    endfunction

    function void all_data(int d, int count, int skp_every = 0);
      for (int i = 0; i < count; i++) begin
        for (int l = 0; l < 8; l++) push_data(d, l);
        if (skp_every != 0 && i % skp_every == skp_every - 1)
          for (int l = 0; l < 8; l++) push_skp(d, l, 8 + 4 * ((i / skp_every) % 5));
      end
    endfunction

    function void all_skp(int d, int symbols);
      for (int l = 0; l < 8; l++) push_skp(d, l, symbols);
    endfunction

    function void all_block(int d, logic [127:0] symbols);
      for (int l = 0; l < 8; l++) push_ts(d, l, symbols);
    endfunction

    function void all_idle(int d, int words);
      for (int l = 0; l < 8; l++) push_idle(d, l, words);
    endfunction

    function void push_training(int d, int mode, logic [7:0] link, int l0_blocks);
      all_idle(d, 8);
      for (int i = 0; i < 20; i++) begin
        all_ts(d, 1, 8'hF7, 0, 1);
        if (i % 8 == 7) all_block(d, eieos_set());
        if (i == 12) all_skp(d, 16);
      end
      for (int i = 0; i < 12; i++) begin
        all_ts(d, 2, 8'hF7, 0, 1);
        if (i == 6) all_skp(d, 20);
      end
      all_ts(d, 1, link, 0, 6);
      all_ts(d, 1, link, mode, 8);
      all_ts(d, 2, link, mode, 8, 0, 0, 0, 0, 5, 8'h40);
      all_data(d, l0_blocks, 24);

      // Recovery and equalization phases 1 to 3
      all_ts(d, 1, link, mode, 6);
      all_ts(d, 1, link, mode, 6, 8'h01, 4, 16, 4);
      all_ts(d, 1, link, mode, 5, 8'h02, 4, 16, 4);
      all_block(d, eieos_set());
      all_ts(d, 1, link, mode, 5, 8'h02, 7, 14, 3);
      all_ts(d, 1, link, mode, 5, 8'h02, 2, 18, 4);
      all_skp(d, 12);
      all_ts(d, 1, link, mode, 5, 8'h02, 0, 20, 4);
      all_ts(d, 1, link, mode, 5, 8'h03, 3, 18, 3);
      all_ts(d, 1, link, mode, 3, 8'h03, 3, 19, 3);
      all_ts(d, 1, link, mode, 6);
      all_ts(d, 2, link, mode, 8);
      all_data(d, l0_blocks, 30);

      // Electrical Idle and back through Recovery
      for (int l = 0; l < 8; l++) repeat (2) push_ts(d, l, eios_set());
      all_idle(d, 16);
      all_block(d, eieos_set());
      all_ts(d, 1, link, mode, 8);
      all_ts(d, 2, link, mode, 8);
      all_data(d, l0_blocks / 2, 20);
    endfunction


endclass

class ltc_scoreboard;
  ltc_model model;
  event_t events[$];
  int slots = 48;
  int errors = 0;
  longint time_now;
  int summary_total[2];
  bit summary_saturated[2];
  int detail_lane_hits[2];
  longint last_record_ts[2][8];
  int length_slack[2][8];
  int bank_read[8];

  function void fail(string message);
    errors++;
    $display("ERROR  [%0t] %s", $realtime, message);
  endfunction

    function longint full_ts(logic [23:0] ts, longint at);
      return at - longint'(24'(at[23:0] - ts));
    endfunction

    function bit near(longint a, longint b, int early, int late);
      return a >= b - early && a <= b + late;
    endfunction

    function void score_events(string phase, bit expect_set_drops, bit expect_detail_drops,
                                         int set_drops[2], int detail_drops, bit drops_carry_violations = 1);
      int summaries[2] = '{0, 0};
      int details[2] = '{0, 0};
      bit flag_detail = 0;
      bit flag_set = 0;
      bit detail_seen[string];
      for (int d = 0; d < 2; d++) begin
        summary_total[d] = 0;
        summary_saturated[d] = 0;
        detail_lane_hits[d] = 0;
      end

      foreach (events[i]) begin
        event_t e = events[i];
        int d = e.data[61];
        logic [7:0] lanes = e.data[58:51];
        int code = e.data[50:44];
        if (e.data[60]) flag_detail = 1;
        if (e.data[59]) flag_set = 1;
        if (e.data[63:62] == 2'b10) begin
          int count = e.data[43:34];
          bit code_found = 0;
          bit ts_found = 0;
          logic [7:0] lanes_found = 0;
          summaries[d]++;
          summary_total[d] += count;
          if (count == 1023) summary_saturated[d] = 1;
          if (e.data[30:24] != 0) fail($sformatf("%s: summary %h has nonzero reserved bits", phase, e.data));
          if (count == 0) fail($sformatf("%s: summary %h counts no check", phase, e.data));
          foreach (model.violations[d][j]) begin
            viol_t v = model.violations[d][j];
            bit in_range = v.time_seen >= e.ts - 16 - v.slack && v.time_seen <= e.shown;
            if (in_range && v.code == code) code_found = 1;
            if (in_range) lanes_found |= v.lanes;
            if (near(e.ts, v.time_seen, 3 + v.slack, 16 + v.slack)) ts_found = 1;
          end
          if (!code_found) fail($sformatf("%s: summary %h (dir %0d ts %0d) names rule %0d, which no check violated then",
                                          phase, e.data, d, e.ts, code));
          if ((lanes & ~lanes_found) != 0)
            fail($sformatf("%s: summary %h lane mask %b beyond the violating lanes %b", phase, e.data, lanes, lanes_found));
          if (!ts_found) fail($sformatf("%s: summary %h timestamp %0d matches no violated set", phase, e.data, e.ts));

          // A timeout window starts no earlier than TIMEOUT x 256 cycles into the stay
          if (code == CODE_TIMEOUT) begin
            bit timely = 0;
            foreach (model.violations[d][j])
              if (model.violations[d][j].code == CODE_TIMEOUT && e.ts >= model.violations[d][j].time_seen &&
                  e.ts <= model.violations[d][j].time_seen + 40)
                timely = 1;
            if (!timely) fail($sformatf("%s: timeout summary %h at %0d, not within 40 cycles after the stay reached TIMEOUT x 256",
                                        phase, e.data, e.ts));
          end
          if (!(e.data[33:31] inside {model.states_seen[d]}))
            fail($sformatf("%s: summary %h LTSSM state %0d never reached", phase, e.data, e.data[33:31]));
        end else if (e.data[63:62] == 2'b01) begin
          int lowest = -1;
          string key = $sformatf("%0d %0d %0d", d, code, e.ts);
          details[d]++;

          // Window timestamps of one direction rise from window to window, so a slot's detail
          // event never repeats a timestamp
          if (detail_seen.exists(key))
            fail($sformatf("%s: detail %h repeats slot %0d of direction %0d at window timestamp %0d", phase, e.data, code, d, e.ts));
          detail_seen[key] = 1;
          if (e.data[35:24] != 0) fail($sformatf("%s: detail %h has nonzero reserved bits", phase, e.data));
          if (code >= slots) fail($sformatf("%s: detail %h names slot %0d", phase, e.data, code));
          if (lanes == 0) fail($sformatf("%s: detail %h has an empty lane mask", phase, e.data));
          for (int l = 0; l < 8; l++) begin
            bit found = 0;
            if (!lanes[l]) continue;
            if (lowest < 0) lowest = l;
            foreach (model.violations[d][j]) begin
              viol_t v = model.violations[d][j];
              if (v.in_detail || v.code != code || !v.lanes[l]) continue;
              if (l == lowest && v.value != e.data[43:36]) continue;
              if (!near(v.time_seen, e.ts, 12, 16)) continue;
              model.violations[d][j].in_detail = 1;
              found = 1;
              detail_lane_hits[d]++;
              break;
            end
            if (!found)
              fail($sformatf("%s: detail %h (dir %0d slot %0d ts %0d) lane %0d%s matches no violation",
                             phase, e.data, d, code, e.ts, l, l == lowest ? $sformatf(" value %h", e.data[43:36]) : ""));
          end
        end else begin
          fail($sformatf("%s: event %h of unknown kind", phase, e.data));
        end
      end

      for (int d = 0; d < 2; d++) begin
        int expected = model.violation_count(d);
        $display("  %s dir %s: %0d summaries counting %0d checks, %0d details, model %0d checks, %0d detail events, set drops %0d",
                 phase, d ? "B" : "A", summaries[d], summary_total[d], details[d], expected,
                 model.details_expected[d], set_drops[d]);
        if (set_drops[d] != 0 && !expect_set_drops)
          fail($sformatf("%s: %0d sets of direction %0d dropped at the rule lane queue", phase, set_drops[d], d));
        if (set_drops[d] == 0 && !summary_saturated[d] && summary_total[d] != expected)
          fail($sformatf("%s: summaries of direction %0d count %0d checks, expected %0d", phase, d, summary_total[d], expected));
        if (set_drops[d] != 0 && expect_set_drops) begin
          // Each dropped set carries one violation, unless the test drops sets that carry none
          if (expected - summary_total[d] != (drops_carry_violations ? set_drops[d] : 0))
            fail($sformatf("%s: direction %0d checked %0d of the model's %0d violations, but SET_DROPS rose by %0d",
                           phase, d, summary_total[d], expected, set_drops[d]));
          if (detail_lane_hits[d] != summary_total[d])
            fail($sformatf("%s: detail lane masks of direction %0d cover %0d violations, summaries %0d",
                           phase, d, detail_lane_hits[d], summary_total[d]));
        end
        if (set_drops[d] == 0 && detail_drops == 0) begin
          if (details[d] != model.details_expected[d])
            fail($sformatf("%s: %0d detail events in direction %0d, expected %0d", phase, details[d], d, model.details_expected[d]));
          foreach (model.violations[d][j]) begin
            viol_t v = model.violations[d][j];
            if (v.code < 64 && !v.in_detail)
              fail($sformatf("%s: violation of slot %0d on lane %0d%s at %0d (value %h) in no detail event",
                             phase, v.code, $clog2(v.lanes), d ? "B" : "A", v.time_seen, v.value));
          end
        end
      end
      if (detail_drops != 0 && set_drops[0] + set_drops[1] == 0 && detail_drops < 65535 &&
          details[0] + details[1] + detail_drops != model.details_expected[0] + model.details_expected[1])
        fail($sformatf("%s: %0d detail events and %0d drops, expected %0d detail events", phase,
                       details[0] + details[1], detail_drops, model.details_expected[0] + model.details_expected[1]));
      if (detail_drops != 0 && !expect_detail_drops)
        fail($sformatf("%s: %0d detail events dropped", phase, detail_drops));
      if ((detail_drops != 0) != flag_detail)
        fail($sformatf("%s: DETAIL_DROPS rose by %0d but the drop flag was %s", phase, detail_drops, flag_detail ? "seen" : "not seen"));
      // The drop flag rides on the next event, so it can only be seen where one followed
      if ((set_drops[0] + set_drops[1] != 0) != flag_set && events.size() > 0)
        fail($sformatf("%s: SET_DROPS rose by %0d but the drop flag was %s", phase, set_drops[0] + set_drops[1], flag_set ? "seen" : "not seen"));

      events.delete();
      for (int d = 0; d < 2; d++) begin
        model.violations[d].delete();
        model.details_expected[d] = 0;
        model.states_seen[d].delete();
        model.states_seen[d].push_back(model.ltssm[d]);
      end
    endfunction

    // Summaries of separated bursts: the timestamp is the earliest set of the lanes in the mask
    function void score_window_times(string phase, int early, int late);
      int lowest = 1000;
      int highest = -1000;
      foreach (events[i]) begin
        event_t e = events[i];
        int d = e.data[61];
        logic [7:0] lanes = e.data[58:51];
        longint earliest = -1;
        int offset;
        if (e.data[63:62] != 2'b10) continue;
        foreach (model.violations[d][j]) begin
          viol_t v = model.violations[d][j];
          if ((v.lanes & lanes) != 0 && v.time_seen >= e.shown - 24 && v.time_seen <= e.shown &&
              (earliest < 0 || v.time_seen < earliest))
            earliest = v.time_seen;
        end
        if (earliest < 0) begin
          fail($sformatf("%s: summary %h shown at %0d has no violated set of its lanes", phase, e.data, e.shown));
          continue;
        end
        offset = int'(e.ts - earliest);
        if (offset < lowest) lowest = offset;
        if (offset > highest) highest = offset;
        if (offset < early || offset > late)
          fail($sformatf("%s: summary %h (dir %0d lanes %b) timestamp %0d, earliest set of its lanes driven at %0d",
                         phase, e.data, d, lanes, e.ts, earliest));
      end
      $display("  %s: summary timestamps %0d to %0d cycles after the earliest set's last word", phase, lowest, highest);
    endfunction

    function bit record_matches(logic [127:0] seen, hist_t expected, int slack);
      logic [127:0] a = seen;
      logic [127:0] b = expected.record;
      int length_seen = a[39:24];
      int length_expected = b[39:24];
      a[39:0] = 0;
      b[39:0] = 0;
      return a == b && length_seen >= length_expected && length_seen <= length_expected + slack;
    endfunction

    function void score_entry(int b, int e, logic [127:0] record, bit all_entries);
      int d = b / 4;
      int lane = record[123:121];
      bit matched = 0;
      longint ts;
      if (record[124] != d[0] || lane / 2 != b % 4) begin
        fail($sformatf("bank %0d entry %0d holds record %h of another lane", b, e % 256, record));
        return;
      end
      if (all_entries) begin
        ltc_lane even = model.lanes[d][lane & 6];
        ltc_lane odd = model.lanes[d][lane | 1];
        if (even.records.size() > 0 && odd.records.size() > 0) begin
          int first = even.records[0].formed <= odd.records[0].formed ? (lane & 6) : (lane | 1);
          if (first != lane)
            fail($sformatf("bank %0d entry %0d: record of lane %0d written before the older record of lane %0d",
                           b, e % 256, lane, first));
        end
      end

      // The last entry holds its lane's newest record
      if (!all_entries)
        while (model.lanes[d][lane].records.size() > 1) void'(model.lanes[d][lane].records.pop_front());
      while (model.lanes[d][lane].records.size() > 0) begin
        hist_t h = model.lanes[d][lane].records.pop_front();
        if (record_matches(record, h, h.record[120] ? length_slack[d][lane] : 0)) begin
          matched = 1;
          ts = full_ts(record[23:0], time_now);
          if (ts < last_record_ts[d][lane])
            fail($sformatf("bank %0d entry %0d: timestamp %0d earlier than the lane's previous %0d", b, e % 256, ts, last_record_ts[d][lane]));
          if (ts < h.time_seen + FIFO_CROSSING || ts > h.time_seen + 16)
            fail($sformatf("bank %0d entry %0d: timestamp %0d, first set's last word driven at %0d", b, e % 256, ts, h.time_seen));
          last_record_ts[d][lane] = ts;
          break;
        end
        if (all_entries) begin
          fail($sformatf("bank %0d entry %0d: record %h, expected %h (timestamp aside)", b, e % 256, record, h.record));
          matched = 1;
          break;
        end
      end
      if (!matched) fail($sformatf("bank %0d entry %0d: record %h matches no expected record of lane %0d", b, e % 256, record, lane));
    endfunction

    function void finish_bank(int b, bit all_entries);
      int d = b / 4;
      for (int l = 2 * (b % 4); l < 2 * (b % 4) + 2; l++) begin
        if (all_entries && model.lanes[d][l].records.size() > 0)
          fail($sformatf("bank %0d: %0d records of lane %s%0d were never written, first %h", b,
                         model.lanes[d][l].records.size(), d ? "B" : "A", l, model.lanes[d][l].records[0].record));
        model.lanes[d][l].records.delete();
        length_slack[d][l] = 0;
      end
      bank_read[b] = model.bank_total(b);
    endfunction

  function bit formed_record(int b, logic [127:0] record);
    int d = b / 4;
    for (int l = 2 * (b % 4); l < 2 * (b % 4) + 2; l++)
      foreach (model.lanes[d][l].records[i]) begin
        hist_t h = model.lanes[d][l].records[i];
        if (record[127:24] == h.record[127:24] && near(full_ts(record[23:0], time_now), h.time_seen, 3, 16))
          return 1;
      end
    return 0;
  endfunction

  function void drop_overwritten(int b);
    int d = b / 4;
    int p = b % 4;
    int lost = model.bank_total(b) - bank_read[b] - 256;
    while (lost > 0) begin
      ltc_lane even = model.lanes[d][2 * p];
      ltc_lane odd = model.lanes[d][2 * p + 1];
      if (odd.records.size() == 0 ||
          (even.records.size() > 0 && even.records[0].formed <= odd.records[0].formed))
        void'(even.records.pop_front());
      else
        void'(odd.records.pop_front());
      lost--;
      bank_read[b]++;
    end
  endfunction


endclass
