// APB slave interface

module ltc_apb_if (
    input  wire        apb_clk,
    input  wire        apb_reset,
    input  wire        reset_notice,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         request,
    output reg         request_write,
    output wire [15:0] request_address,
    output reg  [31:0] request_wdata,
    input  wire        ack,
    input  wire [31:0] rdata,
    input  wire        error
);

    // Synchronize the core handshake and reset notice
    wire ack_sync;
    wire core_down;

    ltc_sync u_ack_sync (
        .clk (apb_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    ltc_sync u_core_reset_sync (
        .clk (apb_clk),
        .d   (reset_notice),
        .q   (core_down)
    );

    // Access phase
    wire access = apb_psel & apb_penable & ~apb_pready;

    // A transfer waits while the core is in reset. A request that is up when
    // the reset is seen is dropped, because the core acts only on a rising
    // request seen out of reset. It rises again once the acknowledge has
    // fallen and the core has left reset.
    wire answer = access & request & ack_sync & ~core_down;
    wire launch = access & ~request & ~ack_sync & ~core_down;

    // Complete transfers and drive the request level
    always @(posedge apb_clk) begin
        if (apb_reset) begin
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= answer;
            apb_pslverr <= answer & error;
            apb_prdata <= answer ? rdata : 32'd0;
            if (answer | core_down)
                request <= 1'b0;
            else if (launch)
                request <= 1'b1;
        end
    end

    // Hold the access for the core
    reg [15:2] address;

    // Byte offset bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] byte_offset = apb_paddr[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge apb_clk) begin
        if (launch) begin
            request_write <= apb_pwrite;
            address <= apb_paddr[15:2];
            request_wdata <= apb_pwdata;
        end
    end

    assign request_address = {address, 2'b00};

endmodule
