`timescale 1ns/1ps
// =====================================================================
// gate_edge_check.sv  Gated clock edge check at every ICG cell
// =====================================================================

package gate_edge_check_pkg;
  int gates_at_top        = 0;
  int gates_in_partitions = 0;
endpackage

module gate_edge_check (
  input wire gated_clk
);

  // Gate count per level
  initial begin
    string path;
    bit    in_partition;
    path = $sformatf("%m");
    in_partition = 1'b0;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") in_partition = 1'b1;
    end
    if (in_partition) gate_edge_check_pkg::gates_in_partitions++;
    else gate_edge_check_pkg::gates_at_top++;
  end

  // Every gate runs on clk_core, whose rising edges the bench notes
  // before it raises the clock.
  always @(posedge gated_clk) begin
    if (lihir_adm_tb.core_rise_at >= 0.0 && $realtime != lihir_adm_tb.core_rise_at && !lihir_adm_tb.finished) begin
      lihir_adm_model_pkg::model_fail($sformatf("%m: gated clock rose %0.3f ns after the rising clk_core edge",
                                                $realtime - lihir_adm_tb.core_rise_at));
    end
  end

endmodule

// =====================================================================
// Gate count report
// =====================================================================
// The count is read at the first clk_core edge, after every bound gate
// has counted itself and after the bench has cleared its error count.
module gate_edge_count;

  initial begin
    @(posedge lihir_adm_tb.clk_core);
    $display("gate edge check: %0d clock gates at the top, %0d in partitions",
             gate_edge_check_pkg::gates_at_top, gate_edge_check_pkg::gates_in_partitions);
    if (gate_edge_check_pkg::gates_at_top + gate_edge_check_pkg::gates_in_partitions == 0) begin
      lihir_adm_model_pkg::model_fail("gate edge check: no clock gate reached");
    end
  end

endmodule

bind lihir_adm_tb gate_edge_count u_gate_edge_count ();

// =====================================================================
// Every ICG cell of the kit
// =====================================================================
// A bind whose target is absent from the build is accepted without a
// warning, so the list holds every size and threshold flavour of the kit.
bind ICGx1_ASAP7_75t_R         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_R         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_R    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_R         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_R         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_R       gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_R         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_R    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_R    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_R       gate_edge_check u_edge_check (.gated_clk(GCLK));

bind ICGx1_ASAP7_75t_L         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_L         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_L    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_L         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_L         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_L       gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_L         gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_L    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_L    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_L       gate_edge_check u_edge_check (.gated_clk(GCLK));

bind ICGx1_ASAP7_75t_SL        gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_SL        gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL   gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_SL        gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_SL        gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_SL      gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_SL        gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL   gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL   gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_SL      gate_edge_check u_edge_check (.gated_clk(GCLK));

bind ICGx1_ASAP7_75t_SRAM      gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_SRAM      gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_SRAM gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_SRAM      gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_SRAM      gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_SRAM    gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_SRAM      gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_SRAM gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_SRAM gate_edge_check u_edge_check (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_SRAM    gate_edge_check u_edge_check (.gated_clk(GCLK));
