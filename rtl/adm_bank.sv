// =====================================================================
// adm_bank.sv  Action-data bank partition
// =====================================================================

module adm_bank #(
    parameter int STAGING_DEPTH = 3
) (
    input  logic         clk_core,
    input  logic         rst_core_n,

    input  logic         req_valid,
    input  logic [7:0]   req_row,
    output logic         rsp_valid,
    output logic [511:0] rsp_data,
    output logic [7:0]   rsp_uncorr,
    output logic         rsp_corr,

    input  logic         cfg_valid,
    input  logic         cfg_we,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_ready,

    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [11:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 12'd0;

    // ---------------------------------------------------------------
    // Reset pipeline
    // ---------------------------------------------------------------

    // rst_core_n comes from the top's synchronizer. The second of two plain flops
    // is the synchronous reset of every other flop.
    logic reset_stage1_n;
    logic reset_stage2_n;
    logic reset;

    always_ff @(posedge clk_core) begin
        reset_stage1_n <= rst_core_n;
        reset_stage2_n <= reset_stage1_n;
    end

    assign reset = ~reset_stage2_n;

    // ---------------------------------------------------------------
    // E2 request register
    // ---------------------------------------------------------------

    logic       client_valid;
    logic [7:0] client_row;

    always_ff @(posedge clk_core) begin
        if (reset) begin
            client_valid <= 1'b0;
        end else begin
            client_valid <= req_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        client_row <= req_row;
    end

    // ---------------------------------------------------------------
    // Registers, staging buffer and scrubber
    // ---------------------------------------------------------------

    logic        stage_word_write;
    logic [3:0]  stage_word_index;
    logic        stage_commit_write;
    logic        stage_refused_clear;
    logic [31:0] write_data;
    logic        scrub_enable;
    logic [15:0] scrub_interval;
    logic        scrub_corrected_clear;
    logic        scrub_uncorrectable_clear;
    logic [63:0] inject_data;
    logic [7:0]  inject_check;
    logic [7:0]  inject_select;
    logic        inject_armed;
    logic        inject_taken;

    logic [3:0]  stage_free_entries;
    logic        stage_last_taken;
    logic        stage_fill_open;
    logic        stage_fill_broken;
    logic        stage_drain_busy;
    logic [15:0] stage_refused_count;
    logic        scrub_sweep_active;
    logic [7:0]  scrub_next_row;
    logic [15:0] scrub_sweep_count;
    logic [15:0] scrub_last_cycles;
    logic [15:0] scrub_corrected_count;
    logic [15:0] scrub_uncorrectable_count;

    logic         drain_ready;
    logic         drain_done;
    logic [7:0]   drain_row;
    logic [511:0] drain_data;
    logic [63:0]  drain_inject_data;
    logic [7:0]   drain_inject_check;
    logic [7:0]   drain_inject_select;

    logic         writeback_request;
    logic         writeback_load;
    logic [7:0]   writeback_row;
    logic         scrub_request;
    logic [7:0]   scrub_row;

    logic         grant_client;
    logic         grant_writeback;
    logic         grant_scrub;
    logic         grant_drain;

    logic         scrub_e4;
    logic [511:0] corrected_data;
    logic [7:0]   corrected;
    logic [7:0]   uncorrectable;

    bank_regs u_regs (
        .clk                       (clk_core),
        .reset                     (reset),
        .cfg_valid                 (cfg_valid),
        .cfg_we                    (cfg_we),
        .cfg_addr                  (cfg_addr),
        .cfg_wdata                 (cfg_wdata),
        .cfg_rdata                 (cfg_rdata),
        .cfg_ready                 (cfg_ready),
        .stage_word_write          (stage_word_write),
        .stage_word_index          (stage_word_index),
        .stage_commit_write        (stage_commit_write),
        .stage_refused_clear       (stage_refused_clear),
        .write_data                (write_data),
        .scrub_enable              (scrub_enable),
        .scrub_interval            (scrub_interval),
        .scrub_corrected_clear     (scrub_corrected_clear),
        .scrub_uncorrectable_clear (scrub_uncorrectable_clear),
        .inject_data               (inject_data),
        .inject_check              (inject_check),
        .inject_select             (inject_select),
        .inject_armed              (inject_armed),
        .inject_taken              (inject_taken),
        .stage_free_entries        (stage_free_entries),
        .stage_last_taken          (stage_last_taken),
        .stage_fill_open           (stage_fill_open),
        .stage_fill_broken         (stage_fill_broken),
        .stage_drain_busy          (stage_drain_busy),
        .stage_refused_count       (stage_refused_count),
        .scrub_sweep_active        (scrub_sweep_active),
        .scrub_next_row            (scrub_next_row),
        .scrub_sweep_count         (scrub_sweep_count),
        .scrub_last_cycles         (scrub_last_cycles),
        .scrub_corrected_count     (scrub_corrected_count),
        .scrub_uncorrectable_count (scrub_uncorrectable_count)
    );

    bank_staging #(
        .DEPTH (STAGING_DEPTH)
    ) u_staging (
        .clk                 (clk_core),
        .reset               (reset),
        .scan_en             (scan_en),
        .word_write          (stage_word_write),
        .word_index          (stage_word_index),
        .commit_write        (stage_commit_write),
        .refused_clear       (stage_refused_clear),
        .write_data          (write_data),
        .inject_data         (inject_data),
        .inject_check        (inject_check),
        .inject_select       (inject_select),
        .inject_armed        (inject_armed),
        .inject_taken        (inject_taken),
        .drain_done          (drain_done),
        .drain_row           (drain_row),
        .drain_data          (drain_data),
        .drain_inject_data   (drain_inject_data),
        .drain_inject_check  (drain_inject_check),
        .drain_inject_select (drain_inject_select),
        .drain_grant         (grant_drain),
        .free_entries        (stage_free_entries),
        .last_taken          (stage_last_taken),
        .fill_open           (stage_fill_open),
        .fill_broken         (stage_fill_broken),
        .drain_busy          (stage_drain_busy),
        .refused_count       (stage_refused_count)
    );

    bank_scrubber u_scrubber (
        .clk                  (clk_core),
        .reset                (reset),
        .enable               (scrub_enable),
        .interval             (scrub_interval),
        .corrected_clear      (scrub_corrected_clear),
        .uncorrectable_clear  (scrub_uncorrectable_clear),
        .writeback_request    (writeback_request),
        .writeback_load       (writeback_load),
        .writeback_row        (writeback_row),
        .read_request         (scrub_request),
        .read_row             (scrub_row),
        .writeback_grant      (grant_writeback),
        .read_grant           (grant_scrub),
        .drain_write          (grant_drain),
        .drain_row            (drain_row),
        .result_corrected     (|corrected),
        .result_uncorrectable (|uncorrectable),
        .sweep_active         (scrub_sweep_active),
        .next_row             (scrub_next_row),
        .sweep_count          (scrub_sweep_count),
        .last_sweep_cycles    (scrub_last_cycles),
        .corrected_count      (scrub_corrected_count),
        .uncorrectable_count  (scrub_uncorrectable_count)
    );

    // ---------------------------------------------------------------
    // E3 SRAM operation
    // ---------------------------------------------------------------

    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [511:0] sram_wdata;
    logic [63:0]  sram_wcheck;
    logic [511:0] sram_rdata;
    logic [63:0]  sram_rcheck;

    bank_arbiter u_arbiter (
        .run               (reset_stage2_n),
        .client_valid      (client_valid),
        .client_row        (client_row),
        .writeback_request (writeback_request),
        .writeback_row     (writeback_row),
        .scrub_request     (scrub_request),
        .scrub_row         (scrub_row),
        .drain_request     (drain_ready),
        .drain_row         (drain_row),
        .grant_client      (grant_client),
        .grant_writeback   (grant_writeback),
        .grant_scrub       (grant_scrub),
        .grant_drain       (grant_drain),
        .sram_ce           (sram_ce),
        .sram_we           (sram_we),
        .sram_addr         (sram_addr)
    );

    bank_write_buffer u_write (
        .clk                 (clk_core),
        .reset               (reset),
        .scan_en             (scan_en),
        .drain_busy          (stage_drain_busy),
        .drain_done          (drain_done),
        .drain_data          (drain_data),
        .drain_inject_data   (drain_inject_data),
        .drain_inject_check  (drain_inject_check),
        .drain_inject_select (drain_inject_select),
        .drain_ready         (drain_ready),
        .scrub_result        (scrub_e4),
        .writeback_load      (writeback_load),
        .writeback_pending   (writeback_request),
        .corrected_data      (corrected_data),
        .sram_wdata          (sram_wdata),
        .sram_wcheck         (sram_wcheck)
    );

    sram_256x64 u_data0 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[63:0]),    .rdata(sram_rdata[63:0]));
    sram_256x64 u_data1 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[127:64]),  .rdata(sram_rdata[127:64]));
    sram_256x64 u_data2 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[191:128]), .rdata(sram_rdata[191:128]));
    sram_256x64 u_data3 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[255:192]), .rdata(sram_rdata[255:192]));
    sram_256x64 u_data4 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[319:256]), .rdata(sram_rdata[319:256]));
    sram_256x64 u_data5 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[383:320]), .rdata(sram_rdata[383:320]));
    sram_256x64 u_data6 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[447:384]), .rdata(sram_rdata[447:384]));
    sram_256x64 u_data7 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata[511:448]), .rdata(sram_rdata[511:448]));

    sram_256x32 u_check0 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wcheck[31:0]),  .rdata(sram_rcheck[31:0]));
    sram_256x32 u_check1 (.clk(clk_core), .ce(sram_ce), .we(sram_we), .addr(sram_addr), .wdata(sram_wcheck[63:32]), .rdata(sram_rcheck[63:32]));

    logic client_e3;
    logic scrub_e3;

    always_ff @(posedge clk_core) begin
        if (reset) begin
            client_e3 <= 1'b0;
            scrub_e3  <= 1'b0;
        end else begin
            client_e3 <= grant_client;
            scrub_e3  <= grant_scrub;
        end
    end

    // ---------------------------------------------------------------
    // E4 raw row and syndromes
    // ---------------------------------------------------------------

    logic [63:0]  read_syndrome;
    logic [511:0] row_data_e4;
    logic [63:0]  syndrome_e4;
    logic         client_e4;

    for (genvar k = 0; k < 8; k++) begin : g_syndrome
        ecc_syndrome u_syndrome (
            .data     (sram_rdata[64*k +: 64]),
            .check    (sram_rcheck[8*k +: 8]),
            .syndrome (read_syndrome[8*k +: 8])
        );
    end

    // Loaded every cycle, with the flags below marking a real read. The check bytes
    // are not kept, because the syndrome carries all that correction needs.
    always_ff @(posedge clk_core) begin
        row_data_e4 <= sram_rdata;
        syndrome_e4 <= read_syndrome;
    end

    always_ff @(posedge clk_core) begin
        if (reset) begin
            client_e4 <= 1'b0;
            scrub_e4  <= 1'b0;
        end else begin
            client_e4 <= client_e3;
            scrub_e4  <= scrub_e3;
        end
    end

    // ---------------------------------------------------------------
    // E5 correction and response registers
    // ---------------------------------------------------------------

    for (genvar k = 0; k < 8; k++) begin : g_corrector
        ecc_corrector u_corrector (
            .data          (row_data_e4[64*k +: 64]),
            .syndrome      (syndrome_e4[8*k +: 8]),
            .data_out      (corrected_data[64*k +: 64]),
            .corrected     (corrected[k]),
            .uncorrectable (uncorrectable[k])
        );
    end

    logic response_clk;

    clock_gate u_gate_response (
        .clk       (clk_core),
        .enable    (client_e4),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        rsp_data <= corrected_data;
    end

    always_ff @(posedge clk_core) begin
        if (reset) begin
            rsp_valid  <= 1'b0;
            rsp_uncorr <= 8'd0;
            rsp_corr   <= 1'b0;
        end else begin
            rsp_valid <= client_e4;
            if (client_e4) begin
                rsp_uncorr <= uncorrectable;
                rsp_corr   <= |corrected;
            end
        end
    end

endmodule
