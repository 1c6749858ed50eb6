# =====================================================================
# repair.tcl  Timing repair of the patch on the new extraction
# =====================================================================

source $::env(ECO_SETUP)

read_stage_corners $out/2_place.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment $eco_adjust_layers $route_adjustment

# The route stage after this one moves and routes what differs from here
write_instance_record $out/3_repair_cells.txt

# ---------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------
# The extraction rules hold one model, which both corners read
foreach scene $repair_corners {
    read_spef -corner $scene $out/2_place.spef
}
report_corner_summary 3_repair_before func $out/reports/3_repair_before.txt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Slew and load first, then setup, then hold with the frozen flow's
# margins, so that hold repair keeps the setup it finds
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

set macro_clock_pins [eco_macro_clock_pins]
set_clock_uncertainty -hold [expr {8.0 + $macro_hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $macro_clock_pins
global_route -end_incremental

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
report_corner_summary 3_repair func $out/reports/3_repair.txt
set left [count_banned $banned_masters]
if {[dict size $left]} {
    error "eco: repair brought banned cells back: $left"
}

run_hook repair
write_db $out/3_repair.odb
report_design_area
