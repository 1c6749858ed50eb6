# =====================================================================
# tune.tcl  Last timing repair of the top's ECO on its routed database
# =====================================================================

# The repair stages before this one buffer on estimated wires, and each
# incremental route took back part of what they gained: the buffer
# chains on the partitions' response returns ran up to three times the
# distance between their ends (runs/lihir_adm_eco.rst). This stage
# repairs on the extracted wires of the routed database, routes what it
# changes, extracts again and keeps a round only where it gained; the
# layout tool's routed repair is a script of its own under tools/,
# which the stage needs.

source $::env(ECO_SETUP)

set from  $::env(TUNE_FROM)
set stage $::env(TUNE_STAGE)

read_stage_corners $out/$from.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment $eco_adjust_layers $route_adjustment
run_hook repair_setup

foreach scene $repair_corners {
    read_spef -corner $scene $out/$from.spef
}
report_corner_summary ${stage}_before func $out/reports/${stage}_before.txt

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# Held as built, as in the repair stages, so that the frozen check's
# clock tree holds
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
# Routed repair
# ---------------------------------------------------------------------
# Hold cells serve hold repair alone, as in the repair stages. Fill is
# taken out so that the repair can place what it adds, and comes back
# before the last detailed route.
set_dont_use [get_lib_cells {HB*}]
remove_fillers
set eco_tune_setup_margin 10.0
set eco_tune_hold_margin  5.0
set repair_script $::env(TUNE_SCRIPT)
if {![file exists $repair_script]} {
    error "eco: $repair_script is missing; the tune stage has no repair without it"
}
source $repair_script

unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells [dict keys $tree_cells]]
set left [count_banned $banned_masters]
if {[dict size $left]} {
    error "eco: the routed repair brought banned cells back: $left"
}

# ---------------------------------------------------------------------
# Fill and the last route
# ---------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

set drc_report $out/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $eco_top_layer -droute_end_iter 64 -verbose 1
set violations [count_route_violations $drc_report]
set count_file [open $out/reports/${stage}_violations.txt w]
puts $count_file "route violations $violations"
close $count_file
puts "eco: $violations violations left by the router"
if {$violations} {
    write_db $out/${stage}_faults.odb
    error "eco: $violations routing violations, see $drc_report"
}

check_placement -verbose
report_tap_reach $tap_master 30.0
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$stage.odb

# Extraction comes after the database, since it would drop the router's
# patches from the wires; the summary is read on the new extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$stage.spef
foreach scene $repair_corners {
    read_spef -corner $scene $out/$stage.spef
}
report_corner_summary $stage func $out/reports/$stage.txt
report_design_area
