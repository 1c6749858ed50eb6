// =====================================================================
// core_hub.sv  Core side of the register crossing and decode
// =====================================================================

module core_hub (
    input  logic             clk,
    input  logic             release_n,
    output logic             core_alive,

    input  logic             cross_request,
    input  logic             cross_write,
    input  logic [15:0]      cross_addr,
    input  logic [31:0]      cross_wdata,
    output logic             cross_ack,
    output logic [31:0]      cross_rdata,

    output logic [31:0]      write_data,

    output logic [3:0]       entry_index,
    output logic             shadow_write,
    output logic             commit_write,
    input  logic [7:0]       shadow_entry,
    input  logic [7:0]       active_entry,
    input  logic             swap_pending,

    output logic [3:0]       drop_clear,
    input  logic [3:0][15:0] drop_count,

    output logic [2:0]       part_index,
    output logic             part_write,
    output logic             word_write,
    output logic             instr_status_write,
    output logic             inject_write,
    input  logic [3:0]       copy_pending,
    input  logic             fill_complete,
    input  logic             fill_broken,
    input  logic             part_refused,
    input  logic             write_refused,
    input  logic [7:0]       inject_mask,

    output logic [3:0]       cfg_valid,
    output logic             cfg_we,
    output logic [7:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0][31:0] cfg_rdata,
    input  logic [3:0]       cfg_ready
);

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= release_n;
    end

    assign core_alive = reset_n;

    // ---------------------------------------------------------------
    // Request level
    // ---------------------------------------------------------------

    logic request;

    sync_2ff u_sync_request (
        .clk      (clk),
        .async_in (cross_request),
        .sync_out (request)
    );

    // After reset a request is taken only once the level was seen low,
    // so an access cut by a core reset is never served twice.
    logic armed;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            armed <= 1'b0;
        end else if (!request) begin
            armed <= 1'b1;
        end
    end

    // ---------------------------------------------------------------
    // Access state
    // ---------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        BANK,
        DONE
    } state_t;

    state_t      state;
    logic        take;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;

    assign take = (state == IDLE) & armed & request;

    // Held fields are stable while the request level is high
    always_ff @(posedge clk) begin
        if (take) begin
            access_write <= cross_write;
            access_addr  <= cross_addr;
            access_wdata <= cross_wdata;
        end
    end

    // ---------------------------------------------------------------
    // Address decode
    // ---------------------------------------------------------------

    logic       hit_shadow;
    logic       hit_active;
    logic       hit_commit;
    logic       hit_drop;
    logic       hit_part;
    logic       hit_instr_write;
    logic       hit_instr_status;
    logic       hit_inject;
    logic       hit_bank;
    logic [1:0] bank;
    logic       decode_write;

    assign hit_shadow       = access_addr[15:4] == 12'h010;
    assign hit_active       = access_addr[15:4] == 12'h011;
    assign hit_commit       = access_addr == 16'h0120;
    assign hit_drop         = access_addr[15:2] == 14'h0049;
    assign hit_part         = access_addr[15:3] == 13'h0040;
    assign hit_instr_write  = access_addr == 16'h0208;
    assign hit_instr_status = access_addr == 16'h0209;
    assign hit_inject       = access_addr == 16'h020A;
    assign hit_bank         = access_addr[15:10] == 6'b000100;
    assign bank             = access_addr[9:8];
    assign decode_write     = (state == DECODE) & access_write;

    assign write_data  = access_wdata;
    assign entry_index = access_addr[3:0];
    assign part_index  = access_addr[2:0];
    assign cfg_we      = access_write;
    assign cfg_addr    = access_addr[7:0];
    assign cfg_wdata   = access_wdata;

    // ---------------------------------------------------------------
    // Write strobes
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            shadow_write       <= 1'b0;
            commit_write       <= 1'b0;
            drop_clear         <= 4'd0;
            part_write         <= 1'b0;
            word_write         <= 1'b0;
            instr_status_write <= 1'b0;
            inject_write       <= 1'b0;
        end else begin
            shadow_write       <= decode_write & hit_shadow;
            commit_write       <= decode_write & hit_commit;
            drop_clear         <= {4{decode_write & hit_drop}} & (4'b0001 << access_addr[1:0]);
            part_write         <= decode_write & hit_part;
            word_write         <= decode_write & hit_instr_write;
            instr_status_write <= decode_write & hit_instr_status;
            inject_write       <= decode_write & hit_inject;
        end
    end

    // ---------------------------------------------------------------
    // Read data
    // ---------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (hit_shadow) begin
            read_value[7:0] = shadow_entry;
        end
        if (hit_active) begin
            read_value[7:0] = active_entry;
        end
        if (hit_commit) begin
            read_value[0] = swap_pending;
        end
        if (hit_drop) begin
            read_value[15:0] = drop_count[access_addr[1:0]];
        end
        if (hit_instr_status) begin
            read_value[9:0] = {write_refused, part_refused, 2'b00, fill_broken, fill_complete, copy_pending};
        end
        if (hit_inject) begin
            read_value[7:0] = inject_mask;
        end
    end

    // ---------------------------------------------------------------
    // Bank read-back slice
    // ---------------------------------------------------------------

    // The far partitions' configuration outputs lie about 380 um from the
    // hub, more than one cycle with the select and capture behind them.
    // Each partition's ready is registered on its way and the addressed
    // one's again, and each partition's read data is held from its ready
    // until its next one, so the hub's state and read data take them two
    // cycles after cfg_ready. An access on the bus then takes two cycles
    // more.
    logic [3:0]       bank_ready;
    logic [3:0][31:0] bank_rdata;
    logic             sel_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bank_ready <= 4'd0;
            sel_ready  <= 1'b0;
        end else begin
            bank_ready <= cfg_ready;
            sel_ready  <= bank_ready[bank];
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (cfg_ready[b]) begin
                bank_rdata[b] <= cfg_rdata[b];
            end
        end
    end

    // ---------------------------------------------------------------
    // Configuration bus fields
    // ---------------------------------------------------------------

    // The held fields drive the partitions' cfg_we, cfg_addr and cfg_wdata
    // directly and are timed there over two cycles: they load only on a
    // take, in IDLE, cfg_valid rises on the next edge, and a partition
    // samples them on the edge after that. So they must not change on the
    // edge that raises cfg_valid. The first edge has no past to compare
    // with, so the check starts one edge after reset_n is first seen high.
    cfg_fields_held: assert property (@(posedge clk) disable iff (!reset_n)
        (|cfg_valid) && $past(reset_n) |-> $stable({access_write, access_addr, access_wdata}))
        else $error("core_hub: configuration bus fields changed while cfg_valid was high");

    // ---------------------------------------------------------------
    // Sequence and acknowledge
    // ---------------------------------------------------------------

    // cross_rdata has no reset: it must stay stable while the register
    // side may still be capturing it, core reset included.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state     <= IDLE;
            cfg_valid <= 4'd0;
            cross_ack <= 1'b0;
        end else begin
            cfg_valid <= 4'd0;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (hit_bank) begin
                        cfg_valid <= 4'b0001 << bank;
                        state     <= BANK;
                    end else begin
                        cross_ack <= 1'b1;
                        state     <= DONE;
                    end
                end
                BANK: begin
                    if (sel_ready) begin
                        cross_ack <= 1'b1;
                        state     <= DONE;
                    end
                end
                DONE: begin
                    if (!request) begin
                        cross_ack <= 1'b0;
                        state     <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && !hit_bank) begin
            cross_rdata <= access_write ? 32'd0 : read_value;
        end else if (state == BANK && sel_ready) begin
            cross_rdata <= access_write ? 32'd0 : bank_rdata[bank];
        end
    end

endmodule
