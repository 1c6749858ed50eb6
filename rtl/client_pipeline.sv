// =====================================================================
// client_pipeline.sv  Client request tracking from E2 to E5
// =====================================================================

module client_pipeline #(
    parameter bit NEAR_COLUMN = 1'b0
) (
    input  logic       clk,
    input  logic       release_n,

    input  logic       e1_valid,
    input  logic [1:0] e1_bank,
    input  logic [5:0] e1_index,
    input  logic [7:0] e1_tag,

    output logic       e3_valid,
    output logic [5:0] e3_index,

    output logic       e5_valid,
    output logic [7:0] e5_tag,
    output logic       e5_south_near,
    output logic       e5_south_far,
    output logic       e5_take_near,
    output logic       e5_take_far
);

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= release_n;
    end

    // ---------------------------------------------------------------
    // Valid bits
    // ---------------------------------------------------------------

    logic e2_valid;
    logic e4_valid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            e2_valid <= 1'b0;
            e3_valid <= 1'b0;
            e4_valid <= 1'b0;
            e5_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
            // Cleared on the first edge that sees release_n low, one edge
            // ahead of this unit's reset, so that every instruction copy
            // has a cycle free of reads before its own reset (imem_copy)
            e3_valid <= e2_valid & release_n;
            e4_valid <= e3_valid;
            e5_valid <= e4_valid;
        end
    end

    // ---------------------------------------------------------------
    // Bank, index and tag
    // ---------------------------------------------------------------

    logic [1:0] e2_bank;
    logic [1:0] e3_bank;
    logic [1:0] e4_bank;
    logic [5:0] e2_index;
    logic [7:0] e2_tag;
    logic [7:0] e3_tag;
    logic [7:0] e4_tag;

    always_ff @(posedge clk) begin
        e2_bank  <= e1_bank;
        e3_bank  <= e2_bank;
        e4_bank  <= e3_bank;
        e2_index <= e1_index;
        e3_index <= e2_index;
        e2_tag   <= e1_tag;
        e3_tag   <= e2_tag;
        e4_tag   <= e3_tag;
        e5_tag   <= e4_tag;
    end

    // ---------------------------------------------------------------
    // Return select controls
    // ---------------------------------------------------------------

    // One flop per select step, so each 522-bit mux has its own driver
    // next to it. The column takes are both 0 outside a response.
    always_ff @(posedge clk) begin
        e5_south_near <= e4_bank[1];
        e5_south_far  <= e4_bank[1];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            e5_take_near <= 1'b0;
            e5_take_far  <= 1'b0;
        end else begin
            e5_take_near <= e4_valid & (e4_bank[0] == NEAR_COLUMN);
            e5_take_far  <= e4_valid & (e4_bank[0] != NEAR_COLUMN);
        end
    end

endmodule
