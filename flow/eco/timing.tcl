# =====================================================================
# timing.tcl  Timing on the updated extraction, one mode and corner
# =====================================================================

source $::env(ECO_SETUP)

set mode     $::env(MODE)
set database $::env(TIMING_DB)
set report   $::env(TIMING_REPORT)

read_stage $database

# A database without its own parasitics is extracted here; that is the
# frozen one, timed on the new rules for comparison. The timer sees an
# extraction only once it is read back from its SPEF.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [file rootname $report].spef
    read_spef [file rootname $report].spef
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

report_timing_summary $mode $report

# ---------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------
set clock_report [file rootname $report]_clock.txt
set scenes {}
foreach scene [sta::scenes] {
    lappend scenes [$scene name]
}
report_clock_figures $clock_report $scenes [eco_macro_clock_pins] $corner
report_clock_skew >> $clock_report
