# =====================================================================
# route.tcl  Detailed route and fill of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage_corners $out/7_grt.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------
# M8 and M9 carry the grid only
proc count_violations {report} {
    set count 0
    if {[file exists $report]} {
        set in [open $report]
        foreach line [split [read $in] "\n"] {
            if {[regexp -nocase {^\s*violation type} $line]} {
                incr count
            }
        }
        close $in
    }
    return $count
}

set drc_report $out/reports/8_route_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer M7 -droute_end_iter 64 -verbose 1
set violations [count_violations $drc_report]

# The router stops once two starts in a row leave the same count. A new
# start from the wires it left, with another seed, can still clear the
# crowded spots near the centre line, so up to three more are made while
# the count falls.
for {set seed 1} {$violations > 0 && $seed <= 3} {incr seed} {
    puts "route: $violations violations, detailed route again with seed $seed"
    detailed_route -output_drc $drc_report -top_routing_layer M7 -droute_end_iter 64 -or_seed $seed -verbose 1
    set before $violations
    set violations [count_violations $drc_report]
    if {$violations >= $before} {
        break
    }
}
# Violations left by the router do not stop the top's stage, so that the
# GDS and sign-off show every remaining fault; the count stands in the
# stage's report and sign-off's drc and routing checks fail on them
puts "route: $violations violations left by the router"
set count_file [open $out/reports/8_route_violations.txt w]
puts $count_file "route violations $violations"
close $count_file

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
check_placement -verbose
report_tap_reach $tap_master 30.0
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

run_hook route
write_db $out/8_route.odb
report_design_area
