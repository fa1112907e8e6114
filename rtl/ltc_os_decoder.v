// Ordered-set decoder

module ltc_os_decoder #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         drop,
    input  wire         clear_identity,
    input  wire [5:0]   eq_fs,
    input  wire [5:0]   eq_lf,
    input  wire         word_pop,
    input  wire [34:0]  read_word,
    input  wire [23:0]  pop_time,
    output reg          set_valid,
    output reg  [127:0] set_fields,
    output reg  [5:0]   set_coefficient_top,
    output reg  [23:0]  set_time,
    output wire         busy
);

    localparam [2:0] TYPE_NONE      = 3'd0;
    localparam [2:0] TYPE_TS1       = 3'd1;
    localparam [2:0] TYPE_TS2       = 3'd2;
    localparam [2:0] TYPE_EIEOS     = 3'd3;
    localparam [2:0] TYPE_EIOS      = 3'd4;
    localparam [2:0] TYPE_SKP       = 3'd5;
    localparam [2:0] TYPE_DATA      = 3'd6;
    localparam [2:0] TYPE_MALFORMED = 3'd7;

    localparam [7:0] LANE_NUMBER = LANE[7:0];

    // Input register
    reg        word_valid;
    reg [34:0] word;

    always @(posedge clk) begin
        if (reset)
            word_valid <= 1'b0;
        else
            word_valid <= word_pop;
    end

    always @(posedge clk) begin
        if (word_pop)
            word <= read_word;
    end

    wire [1:0] sync_header = word[34:33];
    wire       block_start = word[32];
    wire [7:0] byte0 = word[7:0];
    wire [7:0] byte1 = word[15:8];
    wire [7:0] byte2 = word[23:16];
    wire [7:0] byte3 = word[31:24];

    // Classify a first word
    reg [2:0] first_type;

    always @(*) begin
        if (sync_header == 2'b01)
            first_type = TYPE_DATA;
        else if (sync_header != 2'b10)
            first_type = TYPE_MALFORMED;
        else if (byte0 == 8'h1E)
            first_type = TYPE_TS1;
        else if (byte0 == 8'h2D)
            first_type = TYPE_TS2;
        else if ((byte0 == 8'h00) && (byte1 == 8'hFF))
            first_type = TYPE_EIEOS;
        else if (byte0 == 8'h66)
            first_type = TYPE_EIOS;
        else if (byte0 == 8'hAA)
            first_type = TYPE_SKP;
        else
            first_type = TYPE_MALFORMED;
    end

    // Framing
    reg        in_block;
    reg [2:0]  word_index;
    reg [2:0]  block_type;

    wire       starting = word_valid & block_start;
    wire       continuing = word_valid & ~block_start & in_block;
    // A block start during a drop must not report the dropped block
    wire       cut_short = starting & in_block & ~drop;
    wire       skp_block = (block_type == TYPE_SKP);
    wire       skp_end = continuing & skp_block & (byte0 == 8'hE1);
    wire       skp_overrun = continuing & skp_block & (byte0 != 8'hE1) & (word_index == 3'd5);
    wire       fixed_end = continuing & ~skp_block & (word_index == 3'd3);
    wire       block_end = skp_end | skp_overrun | fixed_end;
    wire       second_word = continuing & (word_index == 3'd1);
    wire       third_word = continuing & (word_index == 3'd2);

    always @(posedge clk) begin
        if (reset | drop)
            in_block <= 1'b0;
        else if (starting)
            in_block <= 1'b1;
        else if (block_end)
            in_block <= 1'b0;
    end

    always @(posedge clk) begin
        if (starting) begin
            word_index <= 3'd1;
            block_type <= first_type;
        end else if (continuing) begin
            word_index <= word_index + 3'd1;
        end
    end

    // Collect symbols 1 to 10
    reg [7:0] symbol1;
    reg [7:0] symbol2;
    reg [7:0] symbol3;
    reg [7:0] symbol4;
    reg [7:0] symbol5;
    reg [7:0] symbol6;
    reg [7:0] symbol7;
    reg [7:0] symbol8;
    reg [7:0] symbol9;
    reg [7:0] symbol10;

    always @(posedge clk) begin
        if (starting) begin
            symbol1 <= byte1;
            symbol2 <= byte2;
            symbol3 <= byte3;
        end
        if (second_word) begin
            symbol4 <= byte0;
            symbol5 <= byte1;
            symbol6 <= byte2;
            symbol7 <= byte3;
        end
        if (third_word) begin
            symbol8 <= byte0;
            symbol9 <= byte1;
            symbol10 <= byte2;
        end
    end

    // Precompute the coefficient checks as the coefficients arrive
    reg [6:0] lf_plus_precursor;
    reg       precursor_ok;
    reg [7:0] coefficient_sum;
    reg       cursor_ok;

    always @(posedge clk) begin
        if (second_word) begin
            lf_plus_precursor <= {1'b0, eq_lf} + {1'b0, byte3[5:0]};
            precursor_ok <= ({byte3[5:0], 2'b00} <= {2'b00, eq_fs});
        end
        if (third_word) begin
            coefficient_sum <= {2'b00, symbol7[5:0]} + {2'b00, byte0[5:0]} + {2'b00, byte1[5:0]};
            cursor_ok <= ({2'b00, byte0[5:0]} >= ({1'b0, lf_plus_precursor} + {2'b00, byte1[5:0]}));
        end
    end

    wire sum_ok = (coefficient_sum == {2'b00, eq_fs});

    // Compare with the previous set while the third word is in
    reg  [2:0]  last_type;
    reg  [71:0] last_symbols;
    reg  [7:0]  identical_count;
    reg         symbols_match;

    wire [71:0] current_symbols = {symbol1, symbol2, symbol3, symbol4, symbol5, symbol6, symbol7, symbol8, symbol9};

    always @(posedge clk) begin
        if (third_word)
            symbols_match <= ({symbol1, symbol2, symbol3, symbol4, symbol5, symbol6, symbol7, byte0, byte1} == last_symbols);
    end

    // Finish a set
    wire       emit = cut_short | block_end;
    wire       malformed_end = cut_short | skp_overrun;
    wire [2:0] emit_type = malformed_end ? TYPE_MALFORMED : block_type;
    wire [2:0] emit_length = cut_short ? word_index : word_index + 3'd1;
    wire       training_set = fixed_end & ((block_type == TYPE_TS1) | (block_type == TYPE_TS2));
    wire       counted = (emit_type != TYPE_SKP) & (emit_type != TYPE_EIEOS);

    // Arming clears the memory before this set is compared
    wire       identical = ~clear_identity & (emit_type == last_type) & (~training_set | symbols_match);
    wire [7:0] count_next = ~identical ? 8'd1 : (identical_count == 8'hFF) ? 8'hFF : identical_count + 8'd1;

    always @(posedge clk) begin
        if (reset)
            last_type <= TYPE_NONE;
        else if (emit & counted)
            last_type <= emit_type;
        else if (clear_identity)
            last_type <= TYPE_NONE;
    end

    always @(posedge clk) begin
        if (emit & counted) begin
            identical_count <= count_next;
            last_symbols <= current_symbols;
        end
    end

    // Build the set record
    wire [7:0]   mask = {8{training_set}};
    wire [127:0] fields_next;

    assign fields_next[7:0]     = {5'd0, emit_type};
    assign fields_next[15:8]    = symbol1 & mask;
    assign fields_next[23:16]   = symbol2 & mask;
    assign fields_next[31:24]   = symbol3 & mask;
    assign fields_next[39:32]   = symbol4 & mask;
    assign fields_next[47:40]   = symbol5 & mask;
    assign fields_next[55:48]   = symbol6 & mask;
    assign fields_next[63:56]   = {2'b00, symbol7[5:0]} & mask;
    assign fields_next[71:64]   = {2'b00, symbol8[5:0]} & mask;
    assign fields_next[79:72]   = {2'b00, symbol9[5:0]} & mask;
    assign fields_next[87:80]   = coefficient_sum & mask;
    assign fields_next[95:88]   = {3'd0, symbol9[6], symbol6[7], cursor_ok, precursor_ok, sum_ok} & mask;
    assign fields_next[103:96]  = counted ? count_next : 8'd0;
    assign fields_next[111:104] = {5'd0, emit_length};
    assign fields_next[119:112] = (symbol2 ^ LANE_NUMBER) & mask;
    assign fields_next[127:120] = symbol10 & mask;

    always @(posedge clk) begin
        if (reset)
            set_valid <= 1'b0;
        else
            set_valid <= emit;
    end

    always @(posedge clk) begin
        if (emit) begin
            set_fields <= fields_next;
            set_coefficient_top <= {symbol9[7:6], symbol8[7:6], symbol7[7:6]} & mask[5:0];
            set_time <= pop_time;
        end
    end

    assign busy = word_valid | set_valid;

endmodule
