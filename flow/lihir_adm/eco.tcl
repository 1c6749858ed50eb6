# =====================================================================
# eco.tcl  Setup, hold, slew and load repair of the routed top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]

read_stage_corners $out/8_route.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
if {$route_adjustment > 0} {
    set_global_routing_layer_adjustment M2-M6 $route_adjustment
}

# ---------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------
# The extraction rules hold one model, which both corners read
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/8_route.spef
foreach scene $repair_corners {
    read_spef -corner $scene $out/8_route.spef
}
report_corner_summary 9_eco_before func $out/reports/9_eco_before.txt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# The tree stays as built. Cells that are already placed keep their
# place, so that only new and resized cells move and only their nets
# are routed again.
set block [ord::get_db_block]
foreach root {clk_core clk_reg} {
    foreach net [clock_nets_below [$block findNet $root]] {
        set_dont_touch [get_nets [$net getName]]
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------
# Trunk balance on the extraction
# ---------------------------------------------------------------------
# Pad buffers of the early roots take slower masters. Only the cells
# change, so the extraction stays valid for every net.
set pad_masters {BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set trunk_goal [rebalance_trunk {} ss 6.0 $pad_masters 6]
puts [format "eco: trunk goal %.1f ps at the slow corner" $trunk_goal]
report_clock_figures $out/reports/9_eco_clock.txt $repair_corners \
    [get_pins [lsearch -all -inline -not [macro_clock_pins] u_bank*]]
report_bank_clocks $out/reports/9_eco_clock.txt $repair_corners [get_pins u_bank*/clk_core]

# Sign-off's extraction read slews up to 8 ps above this session's, so
# slew and load are repaired with a margin. Hold cells serve hold repair
# alone: as buffers they were slow repeaters on long wires.
set_dont_use [get_lib_cells {HB*}]
repair_design -slew_margin 5 -cap_margin 5

# Setup misses left after routing are repaired on the extraction, before
# hold, so that hold repair keeps the setup it gets. Sign-off read the
# request path to u_bank1 4 ps worse than this session (-12.3 against
# -8.5 ps on the layout of d120e53), so setup is repaired with a margin.
# A margin of 35 ps moved more cells and left -11.2 ps after routing.
set eco_setup_margin 20.0
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells {HB*}]

# Sign-off read hold 8 ps worse than this session on the same routes, so
# the margin here is wider than at global route
set eco_hold_margin 15.0
set copy_clock_pins [get_pins [lsearch -all -inline -not [macro_clock_pins] u_bank*]]
set_clock_uncertainty -hold [expr {8.0 + $macro_hold_margin}] $copy_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $copy_clock_pins

# Hold cells on long wires broke the slew limit (53 pins at SS in the run
# of commit 754d36c), so slew, load and setup are repaired once more
set_dont_use [get_lib_cells {HB*}]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin

# Only new and resized cells move, and only the nets of cells that moved
# or changed are routed again
proc route_changed_cells {before drc_report} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![[$inst getMaster] isBlock]
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -top_routing_layer M7 -droute_end_iter 64 -verbose 1
}

proc cell_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $before
}

set drc_report $out/reports/9_eco_drc.rpt
route_changed_cells $before $drc_report

# ---------------------------------------------------------------------
# Last setup misses
# ---------------------------------------------------------------------
# The routes of the repaired cells move a few bank returns past the
# margin again (three endpoints at -6 to -11 ps in the run with a 35 ps
# margin), so the routed layout is extracted once more and those paths
# are mended by sizing and Vt alone, with a margin of its own.
set eco_final_margin 15.0
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/9_eco_routed.spef
foreach scene $repair_corners {
    read_spef -corner $scene $out/9_eco_routed.spef
}
report_corner_summary 9_eco_routed func $out/reports/9_eco_routed.txt
set before [cell_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_final_margin -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
route_changed_cells $before $drc_report

# ---------------------------------------------------------------------
# Route and fill
# ---------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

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
puts "eco: $violations violations left by the router"
set count_file [open $out/reports/9_eco_violations.txt w]
puts $count_file "route violations $violations"
close $count_file

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

run_hook eco
write_db $out/9_eco.odb
report_design_area
