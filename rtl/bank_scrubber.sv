// =====================================================================
// bank_scrubber.sv  Periodic row sweep with corrected write-back
// =====================================================================

module bank_scrubber (
    input  logic         clk,
    input  logic         reset,

    input  logic         enable,
    input  logic [15:0]  interval,
    input  logic         corrected_clear,
    input  logic         uncorrectable_clear,

    output logic         writeback_request,
    output logic         writeback_load,
    output logic [7:0]   writeback_row,
    output logic         read_request,
    output logic [7:0]   read_row,
    input  logic         writeback_grant,
    input  logic         read_grant,

    input  logic         drain_write,
    input  logic [7:0]   drain_row,

    input  logic         result_corrected,
    input  logic         result_uncorrectable,

    output logic         sweep_active,
    output logic [7:0]   next_row,
    output logic [15:0]  sweep_count,
    output logic [15:0]  last_sweep_cycles,
    output logic [15:0]  corrected_count,
    output logic [15:0]  uncorrectable_count
);

    logic [255:0] written_mask;
    logic         rows_issued;
    logic         writeback_pending;
    logic [15:0]  elapsed;

    // ---------------------------------------------------------------
    // Row selection
    // ---------------------------------------------------------------

    logic row_ready;
    logic row_written;
    logic row_skip;
    logic row_advance;
    logic writeback_needed;

    // A read goes out in every idle cycle, without waiting for the results of the
    // reads before it, so the request depends on flops alone.
    assign row_written  = written_mask[next_row];
    assign row_ready    = sweep_active && enable && !rows_issued && !writeback_pending;
    assign row_skip     = row_ready && row_written;
    assign row_advance  = read_grant || row_skip;

    assign read_request = row_ready && !row_written;
    assign read_row     = next_row;

    // ---------------------------------------------------------------
    // Reads in flight
    // ---------------------------------------------------------------

    // read_e3 is a scrub read sampled by the SRAM at the last edge, and read_e4 one
    // whose row and syndromes are in the E4 registers, decoded in this cycle
    logic       read_e3;
    logic [7:0] row_e3;
    logic       read_e4;
    logic [7:0] row_e4;
    logic       staging_hit_e4;
    logic       result_live;
    logic       drain_hit_e3;
    logic       drain_hit_e4;

    // A write-back drops the two reads issued after the one that called for it, which
    // are in flight while it is pending. They are read again after it.
    assign result_live = read_e4 && !writeback_pending;

    // A staging write to the row after its scrub read cancels the write-back. Only the
    // two cycles up to the result need the check, because a pending write-back goes
    // ahead of every drain write.
    assign drain_hit_e3     = drain_write && (drain_row == row_e3);
    assign drain_hit_e4     = drain_write && (drain_row == row_e4);
    assign writeback_needed = result_live && result_corrected && !result_uncorrectable && !staging_hit_e4 && !drain_hit_e4;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_e3 <= 1'b0;
            read_e4 <= 1'b0;
        end else begin
            read_e3 <= read_grant;
            read_e4 <= read_e3 && !writeback_pending;
        end
    end

    always_ff @(posedge clk) begin
        row_e3         <= next_row;
        row_e4         <= row_e3;
        staging_hit_e4 <= drain_hit_e3;
        if (!writeback_pending) begin
            writeback_row <= row_e4;
        end
    end

    assign writeback_request = writeback_pending;
    assign writeback_load    = writeback_needed;

    // ---------------------------------------------------------------
    // Sweep state
    // ---------------------------------------------------------------

    logic writeback_next;
    logic restart_last;
    logic rows_issued_next;
    logic row_work_done;
    logic sweep_start;
    logic sweep_complete;
    logic sweep_stop;

    // The row pointer is set to the row after the write-back while the write-back is
    // pending, which keeps the decoder off the pointer's path
    assign writeback_next   = writeback_needed || (writeback_pending && !writeback_grant);
    assign restart_last     = (writeback_row == 8'd255);
    assign rows_issued_next = writeback_pending ? restart_last : (rows_issued || (row_advance && (next_row == 8'd255)));
    assign row_work_done    = !read_grant && !read_e3 && !writeback_next;

    assign sweep_start    = !sweep_active && enable && (elapsed >= interval);
    assign sweep_complete = sweep_active && rows_issued_next && row_work_done;
    assign sweep_stop     = sweep_active && !enable && row_work_done;

    // The first sweep is in progress from reset on
    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_active      <= 1'b1;
            next_row          <= 8'd0;
            rows_issued       <= 1'b0;
            writeback_pending <= 1'b0;
        end else begin
            if (sweep_start) begin
                sweep_active <= 1'b1;
                next_row     <= 8'd0;
                rows_issued  <= 1'b0;
            end else begin
                if (sweep_complete || sweep_stop) begin
                    sweep_active <= 1'b0;
                end
                if (writeback_pending) begin
                    next_row <= writeback_row + 8'd1;
                end else if (row_advance) begin
                    next_row <= next_row + 8'd1;
                end
                rows_issued <= rows_issued_next;
            end
            writeback_pending <= writeback_next;
        end
    end

    // A write at the start edge survives the clear, because that row is freshly encoded
    always_ff @(posedge clk) begin
        if (reset) begin
            written_mask <= '0;
        end else begin
            if (sweep_start) begin
                written_mask <= '0;
            end
            if (drain_write) begin
                written_mask[drain_row] <= 1'b1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Sweep timer
    // ---------------------------------------------------------------

    // elapsed is the cycle count from the last start edge to the coming edge
    always_ff @(posedge clk) begin
        if (reset) begin
            elapsed           <= 16'd1;
            last_sweep_cycles <= 16'd0;
            sweep_count       <= 16'd0;
        end else begin
            if (sweep_start) begin
                elapsed <= 16'd1;
            end else if (elapsed != '1) begin
                elapsed <= elapsed + 16'd1;
            end
            if (sweep_complete) begin
                last_sweep_cycles <= elapsed;
                sweep_count       <= sweep_count + 16'd1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Counters
    // ---------------------------------------------------------------

    bank_counter u_corrected (
        .clk   (clk),
        .reset (reset),
        .clear (corrected_clear),
        .count (writeback_grant),
        .value (corrected_count)
    );

    bank_counter u_uncorrectable (
        .clk   (clk),
        .reset (reset),
        .clear (uncorrectable_clear),
        .count (result_live && result_uncorrectable),
        .value (uncorrectable_count)
    );

endmodule
