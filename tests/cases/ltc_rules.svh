// Rule tables

localparam logic [7:0] S_DETECT = 8'h01;
localparam logic [7:0] S_POLL_ACTIVE = 8'h02;
localparam logic [7:0] S_POLL_CONFIG = 8'h04;
localparam logic [7:0] S_CONFIG = 8'h08;
localparam logic [7:0] S_L0 = 8'h10;
localparam logic [7:0] S_RECOVERY = 8'h20;
localparam logic [7:0] S_REC_EQ = 8'h40;
localparam logic [7:0] S_IDLE = 8'h80;
localparam logic [7:0] S_ANY = 8'hFF;

localparam logic [6:0] T_TS1 = 7'h01;
localparam logic [6:0] T_TS2 = 7'h02;
localparam logic [6:0] T_EIEOS = 7'h04;
localparam logic [6:0] T_EIOS = 7'h08;
localparam logic [6:0] T_SKP = 7'h10;
localparam logic [6:0] T_DATA = 7'h20;
localparam logic [6:0] T_BAD = 7'h40;
localparam logic [6:0] T_ALL = 7'h7F;

function automatic rule_t rule(int field, logic [7:0] mask, int op, logic [7:0] value,
                               logic [6:0] type_mask, logic [7:0] state_mask);
  rule_t r;
  r.field = 4'(field);
  r.mask = mask;
  r.op = 3'(op);
  r.value = value;
  r.type_mask = type_mask;
  r.state_mask = state_mask;
  return r;
endfunction

// Training checks for the workload
function automatic void workload_rules(ref rule_t slot_rules[64]);
  slot_rules[0] = rule(1, 8'hFF, 1, 8'hF7, T_TS1, S_POLL_ACTIVE);
  slot_rules[1] = rule(2, 8'hFF, 1, 8'hF7, T_TS2, S_POLL_CONFIG);
  slot_rules[2] = rule(4, 8'h20, 1, 8'h20, T_TS1 | T_TS2, S_CONFIG);
  slot_rules[3] = rule(3, 8'hFF, 1, 8'h80, T_TS2, S_CONFIG);
  slot_rules[4] = rule(11, 8'h02, 1, 8'h02, T_TS1, S_REC_EQ);
  slot_rules[5] = rule(10, 8'hFF, 1, 8'd24, T_TS1, S_REC_EQ);
  slot_rules[6] = rule(13, 8'hFF, 1, 8'd4, T_DATA, S_L0);
  slot_rules[7] = rule(13, 8'hFF, 4, 8'd2, T_SKP, S_ANY);
  slot_rules[8] = rule(13, 8'hFF, 5, 8'd6, T_SKP, S_ANY);
  slot_rules[9] = rule(14, 8'hFF, 1, 8'd0, T_TS1 | T_TS2, S_RECOVERY);
  slot_rules[10] = rule(13, 8'hFF, 1, 8'd4, T_EIOS, S_IDLE);
  slot_rules[11] = rule(0, 8'hFF, 7, 8'd0, T_ALL, S_DETECT);
  slot_rules[12] = rule(0, 8'hFF, 7, 8'd0, T_BAD, S_ANY);
  slot_rules[13] = rule(12, 8'hFF, 5, 8'd64, T_TS1, S_POLL_ACTIVE);
  slot_rules[17] = rule(6, 8'h03, 2, 8'd0, T_TS1, S_REC_EQ);
  slot_rules[22] = rule(15, 8'hFF, 6, 8'h40, T_TS1 | T_TS2, S_CONFIG | S_RECOVERY);
  slot_rules[31] = rule(0, 8'hFF, 3, 8'd7, T_ALL, S_ANY);
  slot_rules[47] = rule(12, 8'hFF, 4, 8'd1, T_TS1 | T_TS2 | T_DATA | T_EIOS, S_ANY);
endfunction

// Coefficient legality against FS and LF
function automatic void eq_rules(ref rule_t slot_rules[64]);
  slot_rules[0] = rule(11, 8'h01, 1, 8'h01, T_TS1, S_REC_EQ);
  slot_rules[1] = rule(11, 8'h02, 1, 8'h02, T_TS1, S_REC_EQ);
  slot_rules[2] = rule(11, 8'h04, 2, 8'h00, T_TS1, S_REC_EQ);
  slot_rules[3] = rule(11, 8'h18, 1, 8'h00, T_TS1, S_REC_EQ);
  slot_rules[4] = rule(10, 8'hFF, 5, 8'd30, T_TS1, S_REC_EQ);
  slot_rules[5] = rule(10, 8'hFF, 6, 8'd20, T_TS1, S_REC_EQ);
  slot_rules[6] = rule(10, 8'hFF, 3, 8'd28, T_TS1, S_REC_EQ);
  slot_rules[7] = rule(10, 8'hFF, 4, 8'd22, T_TS1, S_REC_EQ);
  slot_rules[8] = rule(9, 8'h3F, 3, 8'd8, T_TS1, S_REC_EQ);
  slot_rules[9] = rule(7, 8'h3F, 5, 8'd6, T_TS1, S_REC_EQ);
  slot_rules[10] = rule(8, 8'h30, 2, 8'h00, T_TS1, S_REC_EQ);
  slot_rules[11] = rule(11, 8'hE0, 1, 8'h00, T_TS1 | T_TS2, S_ANY);

  // Qualifying state at the state changes around equalization
  slot_rules[12] = rule(0, 8'hFF, 7, 8'd0, T_TS2, S_RECOVERY);
  slot_rules[13] = rule(0, 8'hFF, 7, 8'd0, T_TS2, S_POLL_ACTIVE | S_REC_EQ);
  slot_rules[14] = rule(0, 8'hFF, 7, 8'd0, T_TS2, S_POLL_CONFIG);
  slot_rules[15] = rule(0, 8'hFF, 7, 8'd0, T_TS1, S_CONFIG);
  slot_rules[16] = rule(0, 8'hFF, 7, 8'd0, T_TS1, S_POLL_CONFIG);
  slot_rules[17] = rule(0, 8'hFF, 7, 8'd0, T_EIOS, S_IDLE);
  slot_rules[18] = rule(0, 8'hFF, 7, 8'd0, T_EIOS, S_L0);
endfunction

// Set type expected in each state, for the lagging-lane case
function automatic void state_rules(ref rule_t slot_rules[64]);
  slot_rules[0] = rule(0, 8'hFF, 1, 8'd1, T_TS1 | T_TS2 | T_DATA | T_EIOS, S_POLL_ACTIVE);
  slot_rules[1] = rule(0, 8'hFF, 1, 8'd2, T_TS1 | T_TS2 | T_DATA | T_EIOS, S_POLL_CONFIG);
  slot_rules[2] = rule(0, 8'hFF, 5, 8'd2, T_TS1 | T_TS2 | T_DATA | T_EIOS, S_CONFIG);
  slot_rules[3] = rule(0, 8'hFF, 1, 8'd6, T_TS1 | T_TS2 | T_DATA | T_EIOS, S_L0);
  slot_rules[4] = rule(0, 8'hFF, 7, 8'd0, T_TS1 | T_TS2 | T_DATA, S_DETECT);
endfunction
