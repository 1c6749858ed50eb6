# =====================================================================
# repair.tcl  Timing repair of the top's patch on the new extraction
# =====================================================================

source $::env(ECO_SETUP)

set from  $::env(REPAIR_FROM)
set stage $::env(REPAIR_STAGE)

read_stage_corners $out/$from.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment $eco_adjust_layers $route_adjustment
run_hook repair_setup

# The route stage after this one moves and routes what differs from here
write_instance_record $out/${stage}_cells.txt

# ---------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------
# The extraction rules hold one model, which both corners read
foreach scene $repair_corners {
    read_spef -corner $scene $out/$from.spef
}
report_corner_summary ${stage}_before func $out/reports/${stage}_before.txt

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The tree stays as the frozen layout built it, trunk pads included, so
# that the frozen check's clock tree holds. Every net that the database
# marks as clock is held with its driver, because a walk through the
# buffers and gates alone stops at the trunk's hold-cell pads and leaves
# most of the tree to repair.
set block [ord::get_db_block]
set tree_nets {}
set tree_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tree_cells [[$iterm getInst] getName] 1
        }
    }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells [dict keys $tree_cells]]
puts "eco: [llength $tree_nets] clock nets and [dict size $tree_cells] tree cells kept as built"

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Slew and load are repaired with the frozen flow's margins, since
# sign-off's extraction read slews up to 8 ps above the flow's. Hold
# cells serve hold repair alone, because as buffers they were slow
# repeaters on long wires. Fill goes first, so that repair can place
# the cells that it adds; the route stage fills again.
remove_fillers
global_route -start_incremental
set_dont_use [get_lib_cells {HB*}]
repair_design -slew_margin 5 -cap_margin 5

# Setup takes the frozen routed repair's margin, since sign-off read the
# frozen top's request path to u_bank1 4 ps worse than the flow, and the
# nets that repair changes are timed on estimates until the route stage
# extracts them.
set eco_setup_margin 20.0
set eco_hold_margin  15.0
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells {HB*}]

set copy_clock_pins [eco_macro_clock_pins]
set_clock_uncertainty -hold [expr {8.0 + $macro_hold_margin}] $copy_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $copy_clock_pins

# Hold cells on long wires broke the slew limit in the frozen layout, so
# slew, load and setup are repaired once more with them barred
set_dont_use [get_lib_cells {HB*}]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
global_route -end_incremental

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
report_corner_summary $stage func $out/reports/$stage.txt
set left [count_banned $banned_masters]
if {[dict size $left]} {
    error "eco: repair brought banned cells back: $left"
}

# The marks would stay in the database, where the route stage could not
# connect a resized register's clock pin again
unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells [dict keys $tree_cells]]

run_hook repair
write_db $out/$stage.odb
report_design_area
