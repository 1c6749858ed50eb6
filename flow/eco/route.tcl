# =====================================================================
# route.tcl  Placement and incremental route of the changed cells
# =====================================================================

source $::env(ECO_SETUP)

set from   $::env(ROUTE_FROM)
set stage  $::env(ROUTE_STAGE)
set record [read_instance_record $::env(ROUTE_RECORD)]

read_stage_corners $out/$from.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment $eco_adjust_layers $route_adjustment

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# Cells that match the record are locked, so that only new, resized and
# swapped cells move
remove_fillers
global_route -start_incremental
set changed [changed_instances $record]
set locked [lock_all_but $changed]
detailed_placement
unlock $locked
check_placement -verbose
puts "eco: [llength $changed] changed cells placed, [llength $locked] held"

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
set changed [changed_instances $record]
set released [release_nets $changed]
puts "eco: $released nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt

# ---------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------
# Fill goes in first, as in the frozen flow, because decap cells draw M1
filler_placement $fill_cells
check_placement -verbose
global_connect

set drc_report $out/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $eco_top_layer -droute_end_iter 64 -verbose 1
set violations [count_route_violations $drc_report]
set count_file [open $out/reports/${stage}_violations.txt w]
puts $count_file "route violations $violations"
puts $count_file "nets routed again $released"
puts $count_file "cells changed [llength $changed]"
close $count_file
puts "eco: $violations violations left by the router"
if {$violations} {
    write_db $out/${stage}_faults.odb
    error "eco: $violations routing violations, see $drc_report"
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
write_db $out/$stage.odb

# Extraction comes after the database, since it would drop the router's
# patches from the wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$stage.spef
report_design_area
