# =====================================================================
# final_timing.tcl  Routed timing of the top, one mode and corner
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
read_stage $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

set report $out/reports/final_${mode}_$corner.txt
report_timing_summary $mode $report

# ---------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------
set scenes {}
foreach scene [sta::scenes] {
    lappend scenes [$scene name]
}
set copy_clock_pins [get_pins [lsearch -all -inline -not [macro_clock_pins] u_bank*]]
report_clock_figures $out/reports/final_${mode}_${corner}_clock.txt $scenes $copy_clock_pins $corner
report_bank_clocks $out/reports/final_${mode}_${corner}_clock.txt $scenes [get_pins u_bank*/clk_core]
report_clock_skew >> $out/reports/final_${mode}_${corner}_clock.txt
