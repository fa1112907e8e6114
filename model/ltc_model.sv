// Anatase-LTC reference model

`timescale 1ns/1ps

package ltc_model_pkg;

  localparam int LANES = 8;
  localparam logic [7:0] PAD = 8'hF7;

  localparam int TYPE_TS1 = 1;
  localparam int TYPE_TS2 = 2;
  localparam int TYPE_EIEOS = 3;
  localparam int TYPE_EIOS = 4;
  localparam int TYPE_SKP = 5;
  localparam int TYPE_DATA = 6;
  localparam int TYPE_BAD = 7;

  localparam int CODE_LINK = 64;
  localparam int CODE_ORDER = 65;
  localparam int CODE_LINK_AB = 66;
  localparam int CODE_TIMEOUT = 67;

  typedef struct {
    logic [15:0][7:0] field;
    logic [71:0] symbols;
    int direction;
    int lane;
    longint time_seen;
  } set_t;

  typedef struct {
    logic [127:0] record;
    longint time_seen;
    longint formed;
  } hist_t;

  // One violated check: a rule slot on one lane, a cross-lane check or a timeout
  typedef struct {
    int code;
    logic [7:0] lanes;
    logic [7:0] value;
    longint time_seen;
    int slack;
    bit in_detail;
  } viol_t;

  typedef struct {
    logic [7:0] value;
    logic [7:0] mask;
    logic [3:0] field;
    logic [2:0] op;
    logic [7:0] state_mask;
    logic [6:0] type_mask;
  } rule_t;

  function automatic bit is_training(int kind);
    return kind == TYPE_TS1 || kind == TYPE_TS2;
  endfunction

  function automatic int next_state(int state, set_t s);
    int kind;
    kind = s.field[0];
    case (state)
      0: if (kind == TYPE_TS1) return 1;
      1: if (kind == TYPE_TS2) return 2;
      2: if (kind == TYPE_TS1 && s.field[1] != PAD) return 3;
      3: if (kind == TYPE_DATA) return 4;
      4: begin
        if (kind == TYPE_TS1) return 5;
        if (kind == TYPE_EIOS) return 7;
      end
      5: begin
        if (kind == TYPE_TS1 && s.field[6][1:0] != 0) return 6;
        if (kind == TYPE_DATA) return 4;
        if (kind == TYPE_EIOS) return 7;
      end
      6: if ((kind == TYPE_TS1 && s.field[6][1:0] == 0) || kind == TYPE_TS2) return 5;
      7: if (kind == TYPE_EIEOS || kind == TYPE_TS1) return 5;
      default: ;
    endcase
    return state;
  endfunction

  function automatic bit own_type(int state, int kind);
    case (state)
      1: return kind == TYPE_TS1;
      2: return kind == TYPE_TS2;
      3: return is_training(kind);
      4: return kind == TYPE_DATA;
      5: return is_training(kind);
      6: return kind == TYPE_TS1;
      7: return kind == TYPE_EIOS;
      default: return 0;
    endcase
  endfunction

  function automatic bit rule_holds(rule_t r, logic [7:0] x);
    case (r.op)
      3'd1: return x == r.value;
      3'd2: return x != r.value;
      3'd3: return x < r.value;
      3'd4: return x >= r.value;
      3'd5: return x <= r.value;
      3'd6: return x > r.value;
      3'd7: return 0;
      default: return 1;
    endcase
  endfunction

  // Decoder and history former of one lane
  class ltc_lane;
    int direction;
    int lane;

    bit in_block;
    int kind;
    logic [31:0] words[6];
    int count;

    bit have_previous;
    int previous_kind;
    logic [71:0] previous_symbols;
    int identical;

    bit run_open;
    int run_kind;
    logic [71:0] run_symbols;
    int run_length;
    bit run_saturated;
    longint run_time;

    set_t sets[$];
    hist_t records[$];
    int records_formed;
    int sets_decoded;

    function new(int direction, int lane);
      this.direction = direction;
      this.lane = lane;
    endfunction

    function logic [7:0] symbol(int k);
      return words[k / 4][8 * (k % 4) +: 8];
    endfunction

    function void close_run(bit at_disarm, longint now);
      hist_t h;
      if (!run_open) return;
      h.record = '0;
      h.record[127:125] = run_kind[2:0];
      h.record[124] = direction[0];
      h.record[123:121] = lane[2:0];
      h.record[120] = at_disarm;
      h.record[119] = run_saturated;
      h.record[111:40] = is_training(run_kind) ? run_symbols : 72'd0;
      h.record[39:24] = run_length[15:0];
      h.time_seen = run_time;
      h.formed = now;
      records.push_back(h);
      records_formed++;
      run_open = 0;
    endfunction

    function void finish(int set_kind, longint now, int fs, int lf);
      set_t s;
      int c_pre, c_main, c_post, sum;
      bit same;
      s.field = '0;
      s.symbols = '0;
      s.direction = direction;
      s.lane = lane;
      s.time_seen = now;
      s.field[0] = set_kind[7:0];
      s.field[13] = count[7:0];
      if (is_training(set_kind)) begin
        for (int k = 1; k <= 9; k++) s.symbols[8 * (9 - k) +: 8] = symbol(k);
        for (int k = 1; k <= 6; k++) s.field[k] = symbol(k);
        c_pre = symbol(7) & 8'h3F;
        c_main = symbol(8) & 8'h3F;
        c_post = symbol(9) & 8'h3F;
        sum = c_pre + c_main + c_post;
        s.field[7] = c_pre[7:0];
        s.field[8] = c_main[7:0];
        s.field[9] = c_post[7:0];
        s.field[10] = sum[7:0];
        s.field[11][0] = sum == fs;
        s.field[11][1] = 4 * c_pre <= fs;
        s.field[11][2] = (c_main - c_pre - c_post) >= lf;
        s.field[11][3] = symbol(6)[7];
        s.field[11][4] = symbol(9)[6];
        s.field[14] = symbol(2) ^ lane[7:0];
        s.field[15] = symbol(10);
      end
      in_block = 0;

      // identical count, with SKP and EIEOS left out
      if (set_kind == TYPE_SKP || set_kind == TYPE_EIEOS) begin
        s.field[12] = 0;
      end else begin
        same = have_previous && previous_kind == set_kind &&
               (!is_training(set_kind) || previous_symbols == s.symbols);
        identical = same ? (identical < 255 ? identical + 1 : 255) : 1;
        s.field[12] = identical[7:0];
        have_previous = 1;
        previous_kind = set_kind;
        previous_symbols = s.symbols;

        // history run
        if (run_open && same) begin
          if (run_length < 65535) run_length++;
          else run_saturated = 1;
        end else begin
          close_run(0, now);
          run_open = 1;
          run_kind = set_kind;
          run_symbols = s.symbols;
          run_length = 1;
          run_saturated = 0;
          run_time = now;
        end
      end

      sets_decoded++;
      sets.push_back(s);
    endfunction

    function void word(logic [31:0] data, bit block_start, logic [1:0] header,
                       longint now, int fs, int lf);
      if (block_start) begin
        if (in_block) finish(TYPE_BAD, now, fs, lf);
        in_block = 1;
        count = 0;
        if (header == 2'b01) kind = TYPE_DATA;
        else if (header != 2'b10) kind = TYPE_BAD;
        else case (data[7:0])
          8'h1E: kind = TYPE_TS1;
          8'h2D: kind = TYPE_TS2;
          8'h66: kind = TYPE_EIOS;
          8'hAA: kind = TYPE_SKP;
          8'h00: kind = data[15:8] == 8'hFF ? TYPE_EIEOS : TYPE_BAD;
          default: kind = TYPE_BAD;
        endcase
      end else if (!in_block) begin
        return;
      end
      words[count] = data;
      count++;
      if (kind == TYPE_SKP) begin
        if (count >= 2 && data[7:0] == 8'hE1) finish(TYPE_SKP, now, fs, lf);
        else if (count == 6) finish(TYPE_BAD, now, fs, lf);
      end else if (count == 4) begin
        finish(kind, now, fs, lf);
      end
    endfunction

    function void arm();
      in_block = 0;
      have_previous = 0;
      identical = 0;
    endfunction

    function void disarm(longint now);
      in_block = 0;
      close_run(1, now);
    endfunction

    function void drop_partial();
      in_block = 0;
    endfunction
  endclass

  class ltc_model;
    int slots;
    rule_t rules[64];
    int fs[2];
    int lf[2];
    int cross_k;
    int timeout;

    ltc_lane lanes[2][LANES];

    int ltssm[2];
    int qualifying[2][LANES];
    longint state_since[2];
    bit timed_out[2];
    int states_seen[2][$];

    // current run of every lane, as the cross-lane checker sees it
    int run_kind[2][LANES];
    logic [7:0] run_link[2][LANES];
    logic [7:0] run_lane[2][LANES];
    int run_count[2][LANES];
    bit cross_ready[2];
    logic [7:0] cross_link_mask[2];
    bit failing[2][3];

    viol_t violations[2][$];
    logic [63:0] group_slots;
    int details_expected[2];
    int sets_checked[2];

    function new(int slots);
      this.slots = slots;
      cross_k = 4;
      timeout = 0;
      for (int d = 0; d < 2; d++) begin
        fs[d] = 24;
        lf[d] = 10;
        for (int l = 0; l < LANES; l++) lanes[d][l] = new(d, l);
      end
      foreach (rules[s]) rules[s] = '{default: '0};
      reset();
    endfunction

    // Core reset: counters, pointers and states restart
    function void reset();
      cross_k = 4;
      timeout = 0;
      foreach (rules[s]) rules[s] = '{default: '0};
      for (int d = 0; d < 2; d++) begin
        fs[d] = 24;
        lf[d] = 10;
        ltssm[d] = 0;
        timed_out[d] = 0;
        violations[d].delete();
        details_expected[d] = 0;
        for (int l = 0; l < LANES; l++) begin
          lanes[d][l].arm();
          lanes[d][l].run_open = 0;
          lanes[d][l].sets.delete();
          lanes[d][l].records.delete();
          lanes[d][l].records_formed = 0;
        end
      end
    endfunction

    function void arm(int d, longint now);
      ltssm[d] = 0;
      state_since[d] = now;
      timed_out[d] = 0;
      states_seen[d].push_back(0);
      cross_ready[d] = 0;
      cross_link_mask[d] = 0;
      for (int c = 0; c < 3; c++) failing[d][c] = 0;
      for (int l = 0; l < LANES; l++) begin
        qualifying[d][l] = 0;
        run_kind[d][l] = 0;
        run_count[d][l] = 0;
        lanes[d][l].arm();
      end
      if (d == 0) failing[0][2] = 0;
    endfunction

    function void disarm(int d, longint now);
      for (int l = 0; l < LANES; l++) lanes[d][l].disarm(now);
    endfunction

    function void rx_reset(int d);
      for (int l = 0; l < LANES; l++) lanes[d][l].drop_partial();
    endfunction

    function void add(int d, int code, logic [7:0] lane_mask, logic [7:0] value,
                      longint now, int slack);
      viol_t v;
      v.code = code;
      v.lanes = lane_mask;
      v.value = value;
      v.time_seen = now;
      v.slack = slack;
      v.in_detail = 0;
      violations[d].push_back(v);
    endfunction

    function void word(int d, int l, logic [31:0] data, bit block_start,
                       logic [1:0] header, longint now);
      lanes[d][l].word(data, block_start, header, now, fs[d], lf[d]);
    endfunction

    // Check the sets that ended in one driver step as one window
    function void step(int d, longint now, bit armed);
      int start;
      int moved;
      int lane_target[LANES];
      bit any;
      set_t s;
      int target;
      int kind;
      start = ltssm[d];
      moved = -1;
      any = 0;
      for (int l = 0; l < LANES; l++) if (lanes[d][l].sets.size() > 0) any = 1;
      foreach (lane_target[l]) lane_target[l] = start;
      group_slots = 0;
      for (int l = 0; l < LANES; l++) begin
        while (lanes[d][l].sets.size() > 0) begin
          s = lanes[d][l].sets.pop_front();
          target = next_state(start, s);
          kind = s.field[0];
          if (lane_target[l] == start) lane_target[l] = target;
          if (own_type(target, kind)) qualifying[d][l] = target;
          group_slots |= check_set(d, l, s);
          if (kind != TYPE_SKP && kind != TYPE_EIEOS) begin
            run_kind[d][l] = kind;
            run_link[d][l] = s.field[1];
            run_lane[d][l] = s.field[2];
            run_count[d][l] = s.field[12];
          end
        end
      end
      details_expected[d] += $countones(group_slots);

      // the lowest lane whose set moves the LTSSM
      for (int l = LANES - 1; l >= 0; l--) if (lane_target[l] != start) moved = lane_target[l];
      if (moved >= 0) begin
        ltssm[d] = moved;
        state_since[d] = now;
        timed_out[d] = 0;
        states_seen[d].push_back(moved);
      end
      if (any) cross_check(d, now);
      if (armed) check_timeout(d, now);
    endfunction

    function logic [63:0] check_set(int d, int l, set_t s);
      logic [63:0] violated;
      int kind;
      rule_t rule;
      logic [7:0] x;
      kind = s.field[0];
      violated = 0;
      sets_checked[d]++;
      for (int r = 0; r < slots; r++) begin
        rule = rules[r];
        if (rule.op == 0 || !rule.type_mask[kind - 1] || !rule.state_mask[qualifying[d][l]])
          continue;
        x = s.field[rule.field] & rule.mask;
        if (!rule_holds(rule, x)) begin
          add(d, r, 8'(1 << l), x, s.time_seen, 0);
          violated[r] = 1;
        end
      end
      return violated;
    endfunction

    function void cross_check(int d, longint now);
      int k;
      bit ready;
      logic [7:0] link_mask;
      logic [7:0] order_mask;
      bit reversed;
      k = cross_k == 0 ? 1 : cross_k;
      ready = 1;
      link_mask = 0;
      order_mask = 0;
      for (int l = 0; l < LANES; l++)
        if (!is_training(run_kind[d][l]) || run_count[d][l] < k) ready = 0;
      if (ready) begin
        reversed = run_lane[d][0] == 8'd7;
        for (int l = 0; l < LANES; l++) begin
          if (run_link[d][l] != run_link[d][0]) link_mask[l] = 1;
          if (run_lane[d][l] != PAD && run_lane[d][l] != 8'(reversed ? 7 - l : l))
            order_mask[l] = 1;
        end
        if (link_mask != 0 && !failing[d][0]) add(d, CODE_LINK, link_mask, 0, now, 12);
        if (order_mask != 0 && !failing[d][1]) add(d, CODE_ORDER, order_mask, 0, now, 12);
        failing[d][0] = link_mask != 0;
        failing[d][1] = order_mask != 0;
      end else begin
        failing[d][0] = 0;
        failing[d][1] = 0;
      end
      cross_ready[d] = ready;
      cross_link_mask[d] = link_mask;

      // link numbers of the two directions, reported by A
      if (cross_ready[0] && cross_ready[1] && cross_link_mask[0] == 0 &&
          cross_link_mask[1] == 0 && run_link[0][0] != PAD && run_link[1][0] != PAD) begin
        if (run_link[0][0] != run_link[1][0]) begin
          if (!failing[0][2]) add(0, CODE_LINK_AB, 0, 0, now, 12);
          failing[0][2] = 1;
        end else begin
          failing[0][2] = 0;
        end
      end else begin
        failing[0][2] = 0;
      end
    endfunction

    function void check_timeout(int d, longint now);
      int s;
      longint limit;
      s = ltssm[d];
      limit = longint'(timeout) * 256;
      if (timeout == 0 || timed_out[d] || !(s inside {1, 2, 3, 5, 6})) return;
      if (now - state_since[d] >= limit) begin
        add(d, CODE_TIMEOUT, 0, 0, state_since[d] + limit, 24);
        timed_out[d] = 1;
      end
    endfunction

    // Records written to one bank since the core reset
    function int bank_total(int b);
      int d = b / 4;
      int p = b % 4;
      return lanes[d][2 * p].records_formed + lanes[d][2 * p + 1].records_formed;
    endfunction

    function int violation_count(int d);
      return violations[d].size();
    endfunction
  endclass

endpackage
