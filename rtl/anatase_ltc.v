// Anatase-LTC top level

module anatase_ltc #(
    parameter RULE_ENGINES = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         rxa_clk,
    input  wire         rxa_rst_n,
    input  wire         rxb_clk,
    input  wire         rxb_rst_n,
    input  wire         apb_clk,
    input  wire         apb_presetn,

    input  wire [255:0] rxa_data,
    input  wire [7:0]   rxa_block_start,
    input  wire [15:0]  rxa_sync_header,
    input  wire [7:0]   rxa_valid,

    input  wire [255:0] rxb_data,
    input  wire [7:0]   rxb_block_start,
    input  wire [15:0]  rxb_sync_header,
    input  wire [7:0]   rxb_valid,

    output wire         evt_valid,
    output wire [63:0]  evt_data,
    input  wire         evt_ready,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [15:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    localparam SLOTS = 4 * RULE_ENGINES;
    localparam DESCRIPTOR_BITS = 38;

    // Reset synchronizers
    wire core_reset;
    wire core_gate_force;
    wire rxa_reset;
    wire rxa_reset_early;
    wire rxb_reset;
    wire rxb_reset_early;
    wire apb_reset;

    ltc_reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .reset       (core_reset),
        .reset_early (),
        .gate_force  (core_gate_force)
    );

    ltc_reset_sync u_rxa_reset (
        .clk         (rxa_clk),
        .rst_n       (rxa_rst_n),
        .scan_mode   (scan_mode),
        .reset       (rxa_reset),
        .reset_early (rxa_reset_early),
        .gate_force  ()
    );

    ltc_reset_sync u_rxb_reset (
        .clk         (rxb_clk),
        .rst_n       (rxb_rst_n),
        .scan_mode   (scan_mode),
        .reset       (rxb_reset),
        .reset_early (rxb_reset_early),
        .gate_force  ()
    );

    ltc_reset_sync u_apb_reset (
        .clk         (apb_clk),
        .rst_n       (apb_presetn),
        .scan_mode   (scan_mode),
        .reset       (apb_reset),
        .reset_early (),
        .gate_force  ()
    );

    // Core timestamp
    reg [23:0] timestamp;

    always @(posedge core_clk) begin
        if (core_reset)
            timestamp <= 24'd0;
        else
            timestamp <= timestamp + 24'd1;
    end

    // Configuration from the register block
    wire [1:0]                     armed;
    wire [3:0]                     cross_k;
    wire [5:0]                     eq_fs_a;
    wire [5:0]                     eq_lf_a;
    wire [5:0]                     eq_fs_b;
    wire [5:0]                     eq_lf_b;
    wire [23:0]                    timeout_limit;
    wire [SLOTS*DESCRIPTOR_BITS-1:0] rule_table;

    // Lane groups: A0 is direction A lanes 0 to 3, A1 lanes 4 to 7, likewise B
    wire [15:0]      set_valid;
    wire [16*128-1:0] set_fields;
    wire [16*24-1:0]  set_time;
    wire [15:0]      record_flag;
    wire [16*128-1:0] record_data;
    wire [15:0]      record_taken;
    wire [15:0]      record_wake;
    wire [16*8-1:0]  overflow_count;
    wire [3:0]       group_active;

    ltc_lane_group #(.DIRECTION(0), .FIRST_LANE(0)) u_group_a0 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .rx_clk          (rxa_clk),
        .rx_reset        (rxa_reset),
        .rx_reset_early  (rxa_reset_early),
        .rx_data         (rxa_data[127:0]),
        .rx_block_start  (rxa_block_start[3:0]),
        .rx_sync_header  (rxa_sync_header[7:0]),
        .rx_valid        (rxa_valid[3:0]),
        .armed           (armed[0]),
        .eq_fs           (eq_fs_a),
        .eq_lf           (eq_lf_a),
        .timestamp       (timestamp),
        .set_valid       (set_valid[3:0]),
        .set_fields      (set_fields[4*128-1:0]),
        .set_time        (set_time[4*24-1:0]),
        .record_flag     (record_flag[3:0]),
        .record_data     (record_data[4*128-1:0]),
        .record_taken    (record_taken[3:0]),
        .record_wake     (record_wake[3:0]),
        .overflow_count  (overflow_count[4*8-1:0]),
        .active          (group_active[0])
    );

    ltc_lane_group #(.DIRECTION(0), .FIRST_LANE(4)) u_group_a1 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .rx_clk          (rxa_clk),
        .rx_reset        (rxa_reset),
        .rx_reset_early  (rxa_reset_early),
        .rx_data         (rxa_data[255:128]),
        .rx_block_start  (rxa_block_start[7:4]),
        .rx_sync_header  (rxa_sync_header[15:8]),
        .rx_valid        (rxa_valid[7:4]),
        .armed           (armed[0]),
        .eq_fs           (eq_fs_a),
        .eq_lf           (eq_lf_a),
        .timestamp       (timestamp),
        .set_valid       (set_valid[7:4]),
        .set_fields      (set_fields[8*128-1:4*128]),
        .set_time        (set_time[8*24-1:4*24]),
        .record_flag     (record_flag[7:4]),
        .record_data     (record_data[8*128-1:4*128]),
        .record_taken    (record_taken[7:4]),
        .record_wake     (record_wake[7:4]),
        .overflow_count  (overflow_count[8*8-1:4*8]),
        .active          (group_active[1])
    );

    ltc_lane_group #(.DIRECTION(1), .FIRST_LANE(0)) u_group_b0 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .rx_clk          (rxb_clk),
        .rx_reset        (rxb_reset),
        .rx_reset_early  (rxb_reset_early),
        .rx_data         (rxb_data[127:0]),
        .rx_block_start  (rxb_block_start[3:0]),
        .rx_sync_header  (rxb_sync_header[7:0]),
        .rx_valid        (rxb_valid[3:0]),
        .armed           (armed[1]),
        .eq_fs           (eq_fs_b),
        .eq_lf           (eq_lf_b),
        .timestamp       (timestamp),
        .set_valid       (set_valid[11:8]),
        .set_fields      (set_fields[12*128-1:8*128]),
        .set_time        (set_time[12*24-1:8*24]),
        .record_flag     (record_flag[11:8]),
        .record_data     (record_data[12*128-1:8*128]),
        .record_taken    (record_taken[11:8]),
        .record_wake     (record_wake[11:8]),
        .overflow_count  (overflow_count[12*8-1:8*8]),
        .active          (group_active[2])
    );

    ltc_lane_group #(.DIRECTION(1), .FIRST_LANE(4)) u_group_b1 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .rx_clk          (rxb_clk),
        .rx_reset        (rxb_reset),
        .rx_reset_early  (rxb_reset_early),
        .rx_data         (rxb_data[255:128]),
        .rx_block_start  (rxb_block_start[7:4]),
        .rx_sync_header  (rxb_sync_header[15:8]),
        .rx_valid        (rxb_valid[7:4]),
        .armed           (armed[1]),
        .eq_fs           (eq_fs_b),
        .eq_lf           (eq_lf_b),
        .timestamp       (timestamp),
        .set_valid       (set_valid[15:12]),
        .set_fields      (set_fields[16*128-1:12*128]),
        .set_time        (set_time[16*24-1:12*24]),
        .record_flag     (record_flag[15:12]),
        .record_data     (record_data[16*128-1:12*128]),
        .record_taken    (record_taken[15:12]),
        .record_wake     (record_wake[15:12]),
        .overflow_count  (overflow_count[16*8-1:12*8]),
        .active          (group_active[3])
    );

    // Rule and LTSSM region
    wire [1:0]                  summary_valid;
    wire [2*8-1:0]              summary_lane_mask;
    wire [2*7-1:0]              summary_rule;
    wire [2*10-1:0]             summary_count;
    wire [2*3-1:0]              summary_state;
    wire [2*24-1:0]             summary_time;
    wire [2*RULE_ENGINES-1:0]   detail_valid;
    wire [2*RULE_ENGINES*8-1:0] detail_lane_mask;
    wire [2*RULE_ENGINES*8-1:0] detail_value;
    wire [1:0]                  detail_phase;
    wire [2*24-1:0]             detail_time;
    wire [1:0]                  set_dropped;
    wire [2*16-1:0]             set_drop_count;
    wire [2*3-1:0]              ltssm_state;
    wire                        rules_active;

    ltc_rule_region #(.RULE_ENGINES(RULE_ENGINES)) u_rules (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .core_gate_force   (core_gate_force),
        .scan_en           (scan_en),
        .group_active      (group_active),
        .armed             (armed),
        .cross_k           (cross_k),
        .timeout_limit     (timeout_limit),
        .rule_table        (rule_table),
        .timestamp         (timestamp),
        .set_valid         (set_valid),
        .set_fields        (set_fields),
        .set_time          (set_time),
        .summary_valid     (summary_valid),
        .summary_lane_mask (summary_lane_mask),
        .summary_rule      (summary_rule),
        .summary_count     (summary_count),
        .summary_state     (summary_state),
        .summary_time      (summary_time),
        .detail_valid      (detail_valid),
        .detail_lane_mask  (detail_lane_mask),
        .detail_value      (detail_value),
        .detail_phase      (detail_phase),
        .detail_time       (detail_time),
        .set_dropped       (set_dropped),
        .set_drop_count    (set_drop_count),
        .ltssm_state       (ltssm_state),
        .active            (rules_active)
    );

    // History banks: bank 4*d+p holds lanes 2p and 2p+1 of direction d
    wire [7:0]       bank_read_request;
    wire [7:0]       bank_read_next;
    wire [7:0]       bank_read_entry;
    wire [7:0]       bank_read_ack;
    wire [8*128-1:0] bank_read_data;
    wire [8*9-1:0]   bank_pointer;

    ltc_history_bank u_bank_a0 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[1:0]),
        .record_data     (record_data[2*128-1:0]),
        .record_taken    (record_taken[1:0]),
        .record_wake     (record_wake[1:0]),
        .read_request    (bank_read_request[0]),
        .read_wake       (bank_read_next[0]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[0]),
        .read_data       (bank_read_data[1*128-1:0*128]),
        .pointer         (bank_pointer[1*9-1:0*9])
    );

    ltc_history_bank u_bank_a1 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[3:2]),
        .record_data     (record_data[4*128-1:2*128]),
        .record_taken    (record_taken[3:2]),
        .record_wake     (record_wake[3:2]),
        .read_request    (bank_read_request[1]),
        .read_wake       (bank_read_next[1]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[1]),
        .read_data       (bank_read_data[2*128-1:1*128]),
        .pointer         (bank_pointer[2*9-1:1*9])
    );

    ltc_history_bank u_bank_a2 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[5:4]),
        .record_data     (record_data[6*128-1:4*128]),
        .record_taken    (record_taken[5:4]),
        .record_wake     (record_wake[5:4]),
        .read_request    (bank_read_request[2]),
        .read_wake       (bank_read_next[2]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[2]),
        .read_data       (bank_read_data[3*128-1:2*128]),
        .pointer         (bank_pointer[3*9-1:2*9])
    );

    ltc_history_bank u_bank_a3 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[7:6]),
        .record_data     (record_data[8*128-1:6*128]),
        .record_taken    (record_taken[7:6]),
        .record_wake     (record_wake[7:6]),
        .read_request    (bank_read_request[3]),
        .read_wake       (bank_read_next[3]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[3]),
        .read_data       (bank_read_data[4*128-1:3*128]),
        .pointer         (bank_pointer[4*9-1:3*9])
    );

    ltc_history_bank u_bank_b0 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[9:8]),
        .record_data     (record_data[10*128-1:8*128]),
        .record_taken    (record_taken[9:8]),
        .record_wake     (record_wake[9:8]),
        .read_request    (bank_read_request[4]),
        .read_wake       (bank_read_next[4]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[4]),
        .read_data       (bank_read_data[5*128-1:4*128]),
        .pointer         (bank_pointer[5*9-1:4*9])
    );

    ltc_history_bank u_bank_b1 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[11:10]),
        .record_data     (record_data[12*128-1:10*128]),
        .record_taken    (record_taken[11:10]),
        .record_wake     (record_wake[11:10]),
        .read_request    (bank_read_request[5]),
        .read_wake       (bank_read_next[5]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[5]),
        .read_data       (bank_read_data[6*128-1:5*128]),
        .pointer         (bank_pointer[6*9-1:5*9])
    );

    ltc_history_bank u_bank_b2 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[13:12]),
        .record_data     (record_data[14*128-1:12*128]),
        .record_taken    (record_taken[13:12]),
        .record_wake     (record_wake[13:12]),
        .read_request    (bank_read_request[6]),
        .read_wake       (bank_read_next[6]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[6]),
        .read_data       (bank_read_data[7*128-1:6*128]),
        .pointer         (bank_pointer[7*9-1:6*9])
    );

    ltc_history_bank u_bank_b3 (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .core_gate_force (core_gate_force),
        .scan_en         (scan_en),
        .record_flag     (record_flag[15:14]),
        .record_data     (record_data[16*128-1:14*128]),
        .record_taken    (record_taken[15:14]),
        .record_wake     (record_wake[15:14]),
        .read_request    (bank_read_request[7]),
        .read_wake       (bank_read_next[7]),
        .read_entry      (bank_read_entry),
        .read_ack        (bank_read_ack[7]),
        .read_data       (bank_read_data[8*128-1:7*128]),
        .pointer         (bank_pointer[8*9-1:7*9])
    );

    // Event merge, queue and stream
    wire [15:0] detail_drop_count;

    ltc_event_unit #(.RULE_ENGINES(RULE_ENGINES)) u_events (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .summary_valid     (summary_valid),
        .summary_lane_mask (summary_lane_mask),
        .summary_rule      (summary_rule),
        .summary_count     (summary_count),
        .summary_state     (summary_state),
        .summary_time      (summary_time),
        .detail_valid      (detail_valid),
        .detail_lane_mask  (detail_lane_mask),
        .detail_value      (detail_value),
        .detail_phase      (detail_phase),
        .detail_time       (detail_time),
        .set_dropped       (set_dropped),
        .evt_valid         (evt_valid),
        .evt_data          (evt_data),
        .evt_ready         (evt_ready),
        .detail_drop_count (detail_drop_count)
    );

    // APB interface and registers
    wire        apb_request;
    wire        apb_request_write;
    wire [15:0] apb_request_address;
    wire [31:0] apb_request_wdata;
    wire        register_ack;
    wire        register_reset_notice;
    wire [31:0] register_rdata;
    wire        register_error;

    ltc_apb_if u_apb (
        .apb_clk         (apb_clk),
        .apb_reset       (apb_reset),
        .reset_notice    (register_reset_notice),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (apb_request),
        .request_write   (apb_request_write),
        .request_address (apb_request_address),
        .request_wdata   (apb_request_wdata),
        .ack             (register_ack),
        .rdata           (register_rdata),
        .error           (register_error)
    );

    ltc_registers #(.RULE_ENGINES(RULE_ENGINES)) u_registers (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .request           (apb_request),
        .request_write     (apb_request_write),
        .request_address   (apb_request_address),
        .request_wdata     (apb_request_wdata),
        .ack               (register_ack),
        .reset_notice      (register_reset_notice),
        .rdata             (register_rdata),
        .error             (register_error),
        .armed             (armed),
        .cross_k           (cross_k),
        .eq_fs_a           (eq_fs_a),
        .eq_lf_a           (eq_lf_a),
        .eq_fs_b           (eq_fs_b),
        .eq_lf_b           (eq_lf_b),
        .timeout_limit     (timeout_limit),
        .rule_table        (rule_table),
        .group_active      (group_active),
        .rules_active      (rules_active),
        .ltssm_state       (ltssm_state),
        .set_drop_count    (set_drop_count),
        .detail_drop_count (detail_drop_count),
        .overflow_count    (overflow_count),
        .bank_read_request (bank_read_request),
        .bank_read_next    (bank_read_next),
        .bank_read_entry   (bank_read_entry),
        .bank_read_ack     (bank_read_ack),
        .bank_read_data    (bank_read_data),
        .bank_pointer      (bank_pointer)
    );

    // Scan outputs are tied low here and driven by the chains stitched after placement
    assign scan_out = 17'd0;

endmodule
