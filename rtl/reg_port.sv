// =====================================================================
// reg_port.sv  Register port handshake and crossing request side
// =====================================================================

module reg_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        rst_core_n,
    input  logic        core_alive,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        cross_request,
    output logic        cross_write,
    output logic [15:0] cross_addr,
    output logic [31:0] cross_wdata,
    input  logic        cross_ack,
    input  logic [31:0] cross_rdata
);

    // ---------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------

    logic ack;
    logic core_pin_n;
    logic core_up;
    logic core_in_reset;

    sync_2ff u_sync_ack (
        .clk      (clk),
        .async_in (cross_ack),
        .sync_out (ack)
    );

    // Core reset pin, with plain flops after the reset synchronizer so
    // its asynchronous assertion never reaches the state machine
    logic core_pin_synced_n;
    logic core_pin_settle_n;

    reset_sync u_sync_core_pin (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_pin_synced_n)
    );

    always_ff @(posedge clk) begin
        core_pin_settle_n <= core_pin_synced_n;
        core_pin_n        <= core_pin_settle_n;
    end

    sync_2ff u_sync_core_alive (
        .clk      (clk),
        .async_in (core_alive),
        .sync_out (core_up)
    );

    // The pin covers the assertion at once, and the core's own level
    // covers the release alignment after the pin rises.
    assign core_in_reset = ~core_pin_n | ~core_up;

    // ---------------------------------------------------------------
    // Access state
    // ---------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        HOLD,
        REQUEST,
        ACK,
        RELEASE
    } state_t;

    state_t state;
    logic   armed;
    logic   take;
    logic   aborted;
    logic   local_access;

    assign take         = reset_n & (state == IDLE) & armed & reg_req;
    assign local_access = cross_addr == 16'h0000;

    // armed has no reset, so a request level seen low late in the reset
    // still counts and the host may raise reg_req as soon as the pin
    // rises. A request left high since the last take never sets it, so
    // that access is not taken again after the reset.
    always_ff @(posedge clk) begin
        if (take) begin
            armed <= 1'b0;
        end else if (!reg_req) begin
            armed <= 1'b1;
        end
    end

    // Held fields have no reset. They change only when an access is
    // taken, with the core side idle, so a register reset never moves
    // them under a core capture.
    always_ff @(posedge clk) begin
        if (take) begin
            cross_write <= reg_we;
            cross_addr  <= reg_addr;
            cross_wdata <= reg_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state         <= IDLE;
            aborted       <= 1'b0;
            cross_request <= 1'b0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (local_access) begin
                        reg_rdata <= cross_write ? 32'd0 : {30'd0, aborted, core_in_reset};
                        if (cross_write && cross_wdata[1]) begin
                            aborted <= 1'b0;
                        end
                        reg_ack <= 1'b1;
                        state   <= ACK;
                    end else begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (!core_in_reset && !ack) begin
                        cross_request <= 1'b1;
                        state         <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (ack) begin
                        reg_rdata <= cross_rdata;
                        reg_ack   <= 1'b1;
                        state     <= ACK;
                    end else if (core_in_reset) begin
                        reg_rdata <= 32'd0;
                        aborted   <= 1'b1;
                        reg_ack   <= 1'b1;
                        state     <= ACK;
                    end
                end
                ACK: begin
                    if (!reg_req) begin
                        cross_request <= 1'b0;
                        state         <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!ack) begin
                        reg_ack <= 1'b0;
                        state   <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
