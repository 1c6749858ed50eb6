// =====================================================================
// writer_word_held.sv  Write buffer held before every copy write
// =====================================================================

module writer_word_held (
    input  logic              clk,
    input  logic              release_n,
    input  logic              part_write,
    input  logic              word_write,
    input  logic              part_taken,
    input  logic [3:0]        copy_pending,
    input  logic [247:0]      buffer,
    input  logic [3:0]        sram_write,
    input  logic [3:0][247:0] sram_data
);

    // ---------------------------------------------------------------
    // Reset at the start
    // ---------------------------------------------------------------

    // Every design register starts unknown, so release_n is held low in
    // the first two cycles, which a copy needs to enter reset, and each
    // check waits for the edges it needs.
    logic [1:0] age = 2'd0;

    always_ff @(posedge clk) begin
        if (age < 2'd3) begin
            age <= age + 2'd1;
        end
    end

    always_comb begin
        if (age < 2'd2) begin
            assume (!release_n);
        end
    end

    // ---------------------------------------------------------------
    // Previous cycle
    // ---------------------------------------------------------------

    logic         part_taken_last;
    logic [247:0] buffer_last;

    always_ff @(posedge clk) begin
        part_taken_last <= part_taken;
        buffer_last     <= buffer;
    end

    // ---------------------------------------------------------------
    // Hub strobes
    // ---------------------------------------------------------------

    always_comb begin
        if (age != 2'd0) begin
            strobes_apart: assert (!(part_write && word_write));
        end
    end

    // ---------------------------------------------------------------
    // Copies after a part load
    // ---------------------------------------------------------------

    // The first cycle's pending bits are unknown and harmless, because
    // every copy is in reset in the third cycle
    always_comb begin
        if (age >= 2'd2) begin
            pending_clear: assert (!part_taken_last || copy_pending == 4'd0);
        end
    end

    // ---------------------------------------------------------------
    // Macro writes
    // ---------------------------------------------------------------

    // A copy's macro takes wd_in on the edge that ends a cycle with we
    // high, so the buffer must not have loaded on the edge that began it.
    // This is the two-period setup path of the constraints.
    for (genvar copy = 0; copy < 4; copy++) begin : g_copy
        always_comb begin
            if (age >= 2'd2 && sram_write[copy]) begin
                no_load_before: assert (!part_taken_last);
                data_held:      assert (sram_data[copy] == buffer_last);
            end
        end
    end

    // ---------------------------------------------------------------
    // Reached states
    // ---------------------------------------------------------------

    // Both sides of the checks occur, so none of them holds vacuously
    always_comb begin
        if (age >= 2'd2) begin
            part_loaded: cover (part_taken_last);
            copy_written: cover (|sram_write);
        end
    end

endmodule

// ---------------------------------------------------------------------
// Binding to the top
// ---------------------------------------------------------------------

bind lihir_adm writer_word_held u_writer_word_held (
    .clk          (clk_core),
    .release_n    (release_n),
    .part_write   (part_write),
    .word_write   (word_write),
    .part_taken   (u_writer.part_taken),
    .copy_pending (copy_pending),
    .buffer       (u_writer.buffer),
    .sram_write   ({u_imem3.u_sram.we, u_imem2.u_sram.we,
                    u_imem1.u_sram.we, u_imem0.u_sram.we}),
    .sram_data    ({u_imem3.u_sram.wdata[247:0], u_imem2.u_sram.wdata[247:0],
                    u_imem1.u_sram.wdata[247:0], u_imem0.u_sram.wdata[247:0]})
);
