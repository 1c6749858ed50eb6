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
set drc_report $out/reports/8_route_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer M7 -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set in [open $drc_report]
    foreach line [split [read $in] "\n"] {
        if {[regexp -nocase {^\s*violation type} $line]} {
            incr violations
        }
    }
    close $in
}
puts "route: $violations violations left by the router"
if {$violations} {
    write_db $out/8_route_faults.odb
    error "route: $violations routing violations, see $drc_report"
}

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
