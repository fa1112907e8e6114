// Register block

module ltc_registers #(
    parameter RULE_ENGINES = 12
) (
    input  wire                         core_clk,
    input  wire                         core_reset,
    input  wire                         request,
    input  wire                         request_write,
    input  wire [15:0]                  request_address,
    input  wire [31:0]                  request_wdata,
    output reg                          ack,
    output reg                          reset_notice,
    output reg  [31:0]                  rdata,
    output reg                          error,
    output reg  [1:0]                   armed,
    output reg  [3:0]                   cross_k,
    output reg  [5:0]                   eq_fs_a,
    output reg  [5:0]                   eq_lf_a,
    output reg  [5:0]                   eq_fs_b,
    output reg  [5:0]                   eq_lf_b,
    output reg  [23:0]                  timeout_limit,
    output wire [4*RULE_ENGINES*38-1:0] rule_table,
    input  wire [3:0]                   group_active,
    input  wire                         rules_active,
    input  wire [5:0]                   ltssm_state,
    input  wire [31:0]                  set_drop_count,
    input  wire [15:0]                  detail_drop_count,
    input  wire [127:0]                 overflow_count,
    output reg  [7:0]                   bank_read_request,
    output reg  [7:0]                   bank_read_next,
    output wire [7:0]                   bank_read_entry,
    input  wire [7:0]                   bank_read_ack,
    input  wire [1023:0]                bank_read_data,
    input  wire [71:0]                  bank_pointer
);

    localparam SLOTS = 4 * RULE_ENGINES;
    localparam [31:0] ID_VALUE = 32'h4C544300 + RULE_ENGINES;

    // Detect a new request
    wire request_sync;

    ltc_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_sync)
    );

    // Start high so that a request left up across a core reset is ignored
    // until it falls and rises again.
    reg request_previous;

    always @(posedge core_clk) begin
        if (core_reset)
            request_previous <= 1'b1;
        else
            request_previous <= request_sync;
    end

    wire start = request_sync & ~request_previous;

    // Tell the APB side of a core reset until its request is down. A reset
    // shorter than an apb_clk cycle is otherwise missed there, and a request
    // raised across it waits for good on a core that ignores it.
    always @(posedge core_clk) begin
        if (core_reset)
            reset_notice <= 1'b1;
        else if (~request_sync)
            reset_notice <= 1'b0;
    end

    // Capture the access
    reg        access_write;
    reg [15:2] address;

    // Byte offset bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] byte_offset = request_address[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk) begin
        if (start) begin
            access_write <= request_write;
            address <= request_address[15:2];
        end
    end

    // Step through decode, execute and the bank read
    reg  decode_step;
    reg  execute_step;
    reg  finish_step;
    wire bank_capture = |(bank_read_ack & bank_read_request);

    always @(posedge core_clk) begin
        if (core_reset) begin
            decode_step <= 1'b0;
            execute_step <= 1'b0;
            finish_step <= 1'b0;
        end else begin
            decode_step <= start;
            execute_step <= decode_step;
            finish_step <= bank_capture;
        end
    end

    // Decode regions
    wire simple_region = address[15:10] == 6'd0;
    wire rule_region = (address[15:9] == 7'b0000010) & ({26'd0, address[8:3]} < SLOTS);

    // Select a control or status register
    reg [31:0] simple_word;
    reg        simple_mapped;
    reg        simple_writable;

    always @(*) begin
        simple_word = 32'd0;
        simple_mapped = 1'b1;
        simple_writable = 1'b0;
        case (address[9:2])
            8'h00: simple_word = ID_VALUE;
            8'h01: begin
                simple_word = {30'd0, armed};
                simple_writable = 1'b1;
            end
            8'h02: simple_word = {17'd0, ltssm_state[5:3], 1'b0, ltssm_state[2:0], 3'd0, rules_active, group_active};
            8'h03: begin
                simple_word = {28'd0, cross_k};
                simple_writable = 1'b1;
            end
            8'h04: begin
                simple_word = {18'd0, eq_lf_a, 2'd0, eq_fs_a};
                simple_writable = 1'b1;
            end
            8'h05: begin
                simple_word = {18'd0, eq_lf_b, 2'd0, eq_fs_b};
                simple_writable = 1'b1;
            end
            8'h06: begin
                simple_word = {8'd0, timeout_limit};
                simple_writable = 1'b1;
            end
            8'h08: simple_word = set_drop_count;
            8'h09: simple_word = {16'd0, detail_drop_count};
            8'h0C: simple_word = overflow_count[31:0];
            8'h0D: simple_word = overflow_count[63:32];
            8'h0E: simple_word = overflow_count[95:64];
            8'h0F: simple_word = overflow_count[127:96];
            8'h10: simple_word = {23'd0, bank_pointer[8:0]};
            8'h11: simple_word = {23'd0, bank_pointer[17:9]};
            8'h12: simple_word = {23'd0, bank_pointer[26:18]};
            8'h13: simple_word = {23'd0, bank_pointer[35:27]};
            8'h14: simple_word = {23'd0, bank_pointer[44:36]};
            8'h15: simple_word = {23'd0, bank_pointer[53:45]};
            8'h16: simple_word = {23'd0, bank_pointer[62:54]};
            8'h17: simple_word = {23'd0, bank_pointer[71:63]};
            default: simple_mapped = 1'b0;
        endcase
    end

    // Select a rule word, with bit 23 of word 0 reading 0
    wire [37:0] descriptor_read;

    ltc_select #(
        .WIDTH       (38),
        .INPUTS      (SLOTS),
        .SELECT_BITS (6)
    ) u_descriptor_select (
        .data   (rule_table),
        .select (address[8:3]),
        .q      (descriptor_read)
    );

    wire [31:0] rule_word = address[2] ? {25'd0, descriptor_read[37:31]} : {descriptor_read[30:23], 1'b0, descriptor_read[22:0]};

    // Register the decode and the first multiplexer stage
    reg [31:0] stage_rdata;
    reg        mapped;
    reg        writable;
    reg        rule_select;

    always @(posedge core_clk) begin
        if (decode_step) begin
            stage_rdata <= rule_region ? rule_word : simple_word;
            mapped <= (simple_region & simple_mapped) | rule_region | address[15];
            writable <= (simple_region & simple_writable) | rule_region;
            rule_select <= rule_region;
        end
    end

    // Check the access
    wire table_locked = (armed != 2'd0) | (group_active != 4'd0) | rules_active;
    wire refuse = ~mapped | (access_write & (~writable | (rule_select & table_locked)));
    wire bank_start = execute_step & ~access_write & address[15] & (address[3:2] == 2'd0);
    wire write_commit = execute_step & access_write & ~refuse;
    wire complete = (execute_step & ~bank_start) | finish_step;

    // Read a history record into the holding register
    reg [127:0] holding;

    // Request a bank read
    // The next value also goes to the bank, whose gate enable register needs
    // the request a cycle ahead.
    always @(*) begin
        if (core_reset)
            bank_read_next = 8'd0;
        else if (bank_start)
            bank_read_next = 8'd1 << address[14:12];
        else if (bank_capture)
            bank_read_next = 8'd0;
        else
            bank_read_next = bank_read_request;
    end

    always @(posedge core_clk) begin
        bank_read_request <= bank_read_next;
    end

    wire [127:0] bank_record;

    ltc_select #(
        .WIDTH       (128),
        .INPUTS      (8),
        .SELECT_BITS (3)
    ) u_bank_select (
        .data   (bank_read_data),
        .select (address[14:12]),
        .q      (bank_record)
    );

    always @(posedge core_clk) begin
        if (bank_capture)
            holding <= bank_record;
    end

    assign bank_read_entry = address[11:4];

    wire [31:0] holding_word;

    ltc_select #(
        .WIDTH       (32),
        .INPUTS      (4),
        .SELECT_BITS (2)
    ) u_holding_select (
        .data   (holding),
        .select (address[3:2]),
        .q      (holding_word)
    );

    // Answer the access
    always @(posedge core_clk) begin
        if (complete) begin
            rdata <= (refuse | access_write) ? 32'd0 : (address[15] ? holding_word : stage_rdata);
            error <= refuse;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset)
            ack <= 1'b0;
        else if (complete)
            ack <= 1'b1;
        else if (~request_sync)
            ack <= 1'b0;
    end

    // Write the configuration registers. The write data comes straight from
    // the APB side's held register, which is stable while request is up.
    wire config_write = write_commit & ~rule_select;

    always @(posedge core_clk) begin
        if (core_reset)
            armed <= 2'd0;
        else if (config_write & (address[4:2] == 3'd1))
            armed <= request_wdata[1:0];
    end

    always @(posedge core_clk) begin
        if (core_reset)
            cross_k <= 4'd4;
        else if (config_write & (address[4:2] == 3'd3))
            cross_k <= request_wdata[3:0];
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            eq_fs_a <= 6'd24;
            eq_lf_a <= 6'd10;
        end else if (config_write & (address[4:2] == 3'd4)) begin
            eq_fs_a <= request_wdata[5:0];
            eq_lf_a <= request_wdata[13:8];
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            eq_fs_b <= 6'd24;
            eq_lf_b <= 6'd10;
        end else if (config_write & (address[4:2] == 3'd5)) begin
            eq_fs_b <= request_wdata[5:0];
            eq_lf_b <= request_wdata[13:8];
        end
    end

    always @(posedge core_clk) begin
        if (core_reset)
            timeout_limit <= 24'd0;
        else if (config_write & (address[4:2] == 3'd6))
            timeout_limit <= request_wdata[23:0];
    end

    // Write the rule table. The cleared write data is shared by every slot,
    // so the reset costs one gate a bit and each slot word keeps one enable.
    wire        rule_write = write_commit & rule_select;
    wire [30:0] word0_next = core_reset ? 31'd0 : {request_wdata[31:24], request_wdata[22:0]};
    wire [6:0]  word1_next = core_reset ? 7'd0 : request_wdata[6:0];

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            localparam [5:0] INDEX = slot;

            wire slot_write = rule_write & (address[8:3] == INDEX);

            reg [30:0] word0;
            reg [6:0]  word1;

            always @(posedge core_clk) begin
                if (core_reset | (slot_write & ~address[2]))
                    word0 <= word0_next;
            end

            always @(posedge core_clk) begin
                if (core_reset | (slot_write & address[2]))
                    word1 <= word1_next;
            end

            assign rule_table[38*slot +: 38] = {word1, word0};
        end
    endgenerate

endmodule
