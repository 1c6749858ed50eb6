# =====================================================================
# final_timing.tcl  Routed timing of the top, one mode and corner
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
read_stage $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1

# In shift the case value of scan_en reaches the partitions' scan_en
# pins, and the timer notes once (STA-3793) that it can not follow it
# into their timing models. That note is no constraint fault; any other
# warning still stops the stage.
if {$mode eq "func"} {
    read_mode_sdc $mode
} else {
    set ::env(SIGNOFF_MODE) $mode
    sta::redirect_string_begin
    read_sdc $sdc_file
    set text [sta::redirect_string_end]
    puts -nonewline $text
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|not found} $line] && ![string match "*STA-3793*" $line]} {
            error "check: $sdc_file warns in $mode: $line"
        }
    }
    read_kit_rc $platform
}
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
report_copy_clocks $out/reports/final_${mode}_${corner}_clock.txt $scenes $copy_clock_pins
report_clock_skew >> $out/reports/final_${mode}_${corner}_clock.txt
