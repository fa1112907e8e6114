// Ordered-set builders

// TS1 or TS2: symbol k in bits 8k+7 to 8k
function automatic logic [127:0] ts_set(int kind, logic [7:0] link, logic [7:0] lane_number,
                                        logic [7:0] nfts = 8'h80, logic [7:0] eq = 8'h00,
                                        logic [7:0] pre = 8'h00, logic [7:0] main = 8'h00,
                                        logic [7:0] post = 8'h00);
  logic [127:0] s;
  s[7:0] = kind == 1 ? 8'h1E : 8'h2D;
  s[15:8] = link;
  s[23:16] = lane_number;
  s[31:24] = nfts;
  s[39:32] = 8'h3E;
  s[47:40] = 8'h00;
  s[55:48] = eq;
  s[63:56] = pre;
  s[71:64] = main;
  s[79:72] = post;
  s[87:80] = kind == 1 ? 8'h4A : 8'h45;
  for (int k = 11; k < 16; k++) s[8 * k +: 8] = kind == 1 ? 8'h4A : 8'h45;
  return s;
endfunction

function automatic logic [127:0] eieos_set();
  logic [127:0] s;
  for (int k = 0; k < 16; k++) s[8 * k +: 8] = k[0] ? 8'hFF : 8'h00;
  return s;
endfunction

function automatic logic [127:0] eios_set();
  return {16{8'h66}};
endfunction

// SKP of 8 to 24 symbols, ending with E1 and three LFSR symbols
function automatic logic [191:0] skp_set(int symbols);
  logic [191:0] s = '0;
  int last = symbols - 4;
  for (int k = 0; k < last; k++) s[8 * k +: 8] = 8'hAA;
  s[8 * last +: 8] = 8'hE1;
  s[8 * (last + 1) +: 24] = 24'h5A3C81 ^ 24'(symbols);
  return s;
endfunction

function automatic logic [7:0] lane_number(int mode, int lane);
  case (mode)
    1: return 8'(lane);
    2: return 8'(7 - lane);
    default: return 8'hF7;
  endcase
endfunction
