// =====================================================================
// imem_copy.sv  Instruction copy of one client with E5 word
// =====================================================================

module imem_copy (
    input  logic         clk,
    input  logic         release_n,
    input  logic         scan_en,

    input  logic         read_valid,
    input  logic [5:0]   read_index,

    input  logic         write_pending,
    input  logic [5:0]   write_index,
    input  logic [255:0] write_word,
    output logic         write_taken,

    output logic [247:0] word,
    output logic         parity_error
);

    // The copy enters reset one edge after the other units and leaves it
    // with them. The client pipeline sends no read in the cycle before
    // (e3_valid clears on the first edge with release_n low), so a pending
    // write is taken then, on the edge at which the writer clears its flags.
    logic reset_early_n;
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_early_n <= release_n;
        reset_n       <= release_n | reset_early_n;
    end

    // ---------------------------------------------------------------
    // Copy port
    // ---------------------------------------------------------------

    // A read owns every cycle it arrives in. A pending write takes a free
    // cycle, and never one in which the copy is in reset.
    logic         ce;
    logic [5:0]   addr;
    logic [255:0] rdata;

    assign write_taken = write_pending & ~read_valid & reset_n;
    assign ce          = read_valid | write_taken;
    assign addr        = read_valid ? read_index : write_index;

    sram_64x256 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (write_taken),
        .addr  (addr),
        .wdata (write_word),
        .rdata (rdata)
    );

    // ---------------------------------------------------------------
    // Parity check
    // ---------------------------------------------------------------

    logic       read_done;
    logic [7:0] group_error;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_valid;
        end
    end

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            group_error[j] = ^{rdata[248 + j], rdata[31*j +: 31]};
        end
    end

    // ---------------------------------------------------------------
    // E5 word and parity flag
    // ---------------------------------------------------------------

    // Loaded only after a read, because the macro output is unknown
    // after a cycle without one
    logic [3:0] word_clk;

    for (genvar g = 0; g < 4; g++) begin : g_word
        clock_gate u_gate (
            .clk       (clk),
            .enable    (read_done),
            .scan_en   (scan_en),
            .gated_clk (word_clk[g])
        );

        logic [61:0] held;

        always_ff @(posedge word_clk[g]) begin
            held <= rdata[62*g +: 62];
        end

        assign word[62*g +: 62] = held;
    end

    always_ff @(posedge word_clk[3]) begin
        parity_error <= |group_error;
    end

endmodule
