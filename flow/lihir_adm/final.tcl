# =====================================================================
# final.tcl  Final database, DEF, netlist and parasitics of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage_corners $out/9_eco.odb

# RVT hold cells on paths under the setup margin take their LVT twin
# while the endpoint's hold slack stays over the hold margin
proc swap_hold_cells_on_setup_misses {setup_margin hold_margin} {
    set swapped {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path_end pin]]
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} {
                continue
            }
            set cell [get_property $inst ref_name]
            if {![regexp {^(HB\dxp67_ASAP7_75t)_R$} $cell -> stem] || [get_full_name $inst] in $swapped} {
                continue
            }
            if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} {
                break
            }
            replace_cell [get_full_name $inst] ${stem}_L
            if {[get_property [get_pins $endpoint] slack_min] < $hold_margin} {
                replace_cell [get_full_name $inst] $cell
                break
            }
            lappend swapped [get_full_name $inst]
        }
    }
    return $swapped
}

# ---------------------------------------------------------------------
# Hold cells on setup misses
# ---------------------------------------------------------------------
# Hold repair after routing can leave a path a few ps short of setup
# behind a chain of hold cells. Each RVT hold cell on such a path takes
# the LVT cell of the same footprint, which needs no new wire, as long as
# the endpoint keeps its hold margin at the fast corner. The routed
# stage's own extraction serves, since extraction here would drop the
# router's patches from the database written below.
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
foreach scene $repair_corners {
    read_spef -corner $scene $out/9_eco_routed.spef
}
set swapped [swap_hold_cells_on_setup_misses 3.0 10.0]
puts "final: [llength $swapped] hold cells swapped to LVT: [join $swapped { }]"
report_corner_summary final_swap func $out/reports/final_swap.txt

# The database and the DEF come before extraction, which would drop the
# router's patches from the wires
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef

# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create cells 0 fill 0 taps 0 partitions 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[$master getName] eq $bank_master} {
        dict incr counts partitions
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } elseif {$class eq "CORE_SPACER"} {
        dict incr counts fill
    } elseif {$class eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
set out_file [open $out/reports/final_figures.txt w]
dict for {name value} $counts {
    puts $out_file [format "%-10s %6d" $name $value]
}
close $out_file
puts "final: $counts"

run_hook final
report_design_area
