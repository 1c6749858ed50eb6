// =====================================================================
// instr_writer.sv  Instruction write buffer and copy updates
// =====================================================================

module instr_writer (
    input  logic         clk,
    input  logic         release_n,

    input  logic         part_write,
    input  logic [2:0]   part_index,
    input  logic         word_write,
    input  logic         status_write,
    input  logic         inject_write,
    input  logic [31:0]  write_data,

    input  logic [3:0]   copy_taken,
    output logic [3:0]   copy_pending,
    output logic [5:0]   write_index,
    output logic [255:0] write_word,

    output logic         fill_complete,
    output logic         fill_broken,
    output logic         part_refused,
    output logic         write_refused,
    output logic [7:0]   inject_mask
);

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= release_n;
    end

    // ---------------------------------------------------------------
    // Fill rules
    // ---------------------------------------------------------------

    // fill_count is the number of parts written in order since part 0
    logic       fill_open;
    logic [3:0] fill_count;
    logic       any_pending;
    logic       part_refuse;
    logic       part_start;
    logic       part_next;
    logic       part_taken;
    logic       word_refuse;
    logic       word_taken;

    assign any_pending   = |copy_pending;
    assign fill_complete = fill_open & (fill_count == 4'd8) & ~fill_broken;

    assign part_refuse = part_write & any_pending;
    assign part_start  = part_write & ~any_pending & (part_index == 3'd0);
    assign part_next   = part_write & ~any_pending & fill_open & ({1'b0, part_index} == fill_count);
    assign part_taken  = part_start | part_next;

    assign word_refuse = word_write & (~fill_complete | any_pending);
    assign word_taken  = word_write & fill_complete & ~any_pending;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fill_open   <= 1'b0;
            fill_count  <= 4'd0;
            fill_broken <= 1'b0;
        end else if (part_start) begin
            fill_open   <= 1'b1;
            fill_count  <= 4'd1;
            fill_broken <= 1'b0;
        end else if (part_next) begin
            fill_count  <= fill_count + 4'd1;
        end else if (part_write) begin
            fill_broken <= 1'b1;
        end else if (word_taken) begin
            fill_open   <= 1'b0;
            fill_count  <= 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            part_refused  <= 1'b0;
            write_refused <= 1'b0;
        end else if (status_write) begin
            part_refused  <= 1'b0;
            write_refused <= 1'b0;
        end else begin
            if (part_refuse) begin
                part_refused <= 1'b1;
            end
            if (word_refuse) begin
                write_refused <= 1'b1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Write buffer
    // ---------------------------------------------------------------

    // Held without reset: a core reset closes the fill, and the buffer
    // can not be applied again before all eight parts are rewritten.
    logic [247:0] buffer;

    // One constant slice a part: a part select at a variable base lost
    // parts 1 to 6 in one tool's reading of the RTL
    always_ff @(posedge clk) begin
        if (part_taken) begin
            for (int part = 0; part < 7; part++) begin
                if (part_index == part) begin
                    buffer[32*part +: 32] <= write_data;
                end
            end
            if (part_index == 3'd7) begin
                buffer[247:224] <= write_data[23:0];
            end
        end
    end

    // ---------------------------------------------------------------
    // Parity and inject mask
    // ---------------------------------------------------------------

    logic [7:0] parity;
    logic [7:0] parity_held;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            parity[j] = ^buffer[31*j +: 31];
        end
    end

    always_ff @(posedge clk) begin
        if (word_taken) begin
            parity_held <= parity ^ inject_mask;
            write_index <= write_data[5:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            inject_mask <= 8'd0;
        end else if (inject_write) begin
            inject_mask <= write_data[7:0];
        end else if (word_taken) begin
            inject_mask <= 8'd0;
        end
    end

    assign write_word = {parity_held, buffer};

    // ---------------------------------------------------------------
    // Pending copies
    // ---------------------------------------------------------------

    // A new word is taken only with no copy pending, so set and clear
    // never meet. The flags clear one edge into core reset, on the edge at
    // which every pending copy takes the word (imem_copy).
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            copy_pending <= 4'd0;
        end else if (word_taken) begin
            copy_pending <= 4'hF;
        end else begin
            copy_pending <= copy_pending & ~copy_taken;
        end
    end

endmodule
