# =====================================================================
# grt.tcl  Global route and repair of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage_corners $out/6_cts.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
if {$route_adjustment > 0} {
    set_global_routing_layer_adjustment M2-M6 $route_adjustment
}

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
# The first route stops the stage if it ends with overflow
global_route -congestion_report_file $out/reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_summary 7_grt_before func $out/reports/7_grt_before.txt

# ---------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------
# The tree stays as built, as after the tree
foreach root {clk_core clk_reg} {
    foreach net [tree_nets $root] {
        set_dont_touch [get_nets [$net getName]]
    }
}
set copy_clock_pins [get_pins [lsearch -all -inline -not [macro_clock_pins] u_bank*]]

# Hold cells serve hold repair alone, as after the tree. Hold is repaired
# to the margin that the routed ECO keeps, so that the hold cells are
# placed and routed with the rest rather than after routing (the ECO had
# added 2,844 of them to a margin of 15 ps over this stage's 5).
set grt_hold_margin 15.0
global_route -start_incremental
set_dont_use [get_lib_cells {HB*}]
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells {HB*}]
set_clock_uncertainty -hold [expr {8.0 + $macro_hold_margin}] $copy_clock_pins
repair_timing -hold -hold_margin $grt_hold_margin
unset_clock_uncertainty -hold $copy_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/7_grt_congestion.rpt
estimate_parasitics -global_routing

check_placement -verbose
global_connect

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
report_corner_summary 7_grt func $out/reports/7_grt.txt
report_clock_figures $out/reports/7_grt_clock.txt $repair_corners $copy_clock_pins
report_bank_clocks $out/reports/7_grt_clock.txt $repair_corners [get_pins u_bank*/clk_core]
check_macros_legal {R0 R180 MX MY}
check_supply_connections

run_hook grt
write_db $out/7_grt.odb
report_design_area
