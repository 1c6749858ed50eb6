# =====================================================================
# cts.tcl  Clock tree and timing repair of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage_corners $out/5_place.odb
read_mode_sdc func
set_routing_layers -signal $signal_layers -clock $tree_layers
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers $tree_wire_layers
run_hook place_setup
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------
# The copies' clock pins come off the net before the tree is built and
# hang on the flops' tree after it. The partition clock pins stay on,
# because the builder balances them by the insertion delay of their
# timing view.
set block [ord::get_db_block]
set core_net [$block findNet clk_core]
set copy_pins {}
foreach pair [detach_macro_clocks clk_core] {
    lassign $pair inst_name pin_name
    if {[[[$block findInst $inst_name] getMaster] getName] eq $bank_master} {
        [[$block findInst $inst_name] findITerm $pin_name] connect $core_net
    } else {
        lappend copy_pins $pair
    }
}
puts "clock: [llength $copy_pins] copy clock pins to hang after the tree"

set tree_options [list -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_enable \
    -sink_clustering_size $tree_cluster_size -balance_levels]
run_hook cts_options
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# Trunk nets, those that drive only tree buffers, span up to 500 um of
# the die and take twice the width and spacing, to halve their resistance
if {$trunk_ndr} {
    create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
    set trunks 0
    foreach net [tree_nets clk_core] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
    puts "clock: $trunks trunk nets on the wide rule"
}
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Copy clock pins
# ---------------------------------------------------------------------
set copy_buffers [hang_macro_clocks $copy_pins clk_core $macro_tap_buffer $macro_pin_buffers \
    $macro_clock_lead $macro_clock_window $macro_clock_reach ss]
foreach inst $copy_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
detailed_placement

# ---------------------------------------------------------------------
# Constraints with the tree
# ---------------------------------------------------------------------
# Port delays now count from the mean arrival at the flops
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $tree_wire_layers
estimate_parasitics -placement

set copy_clock_pins [get_pins [lmap pair $copy_pins {join $pair /}]]
set bank_clock_pins [get_pins u_bank*/clk_core]
report_clock_figures $out/reports/6_cts_clock.txt $repair_corners $copy_clock_pins
report_bank_clocks $out/reports/6_cts_clock.txt $repair_corners $bank_clock_pins
report_clock_skew -include_internal_latency >> $out/reports/6_cts_clock.txt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Repair must not take buffers out of the tree or resize them, which
# left a leaf with 296 ps of slew and moved the partitions 40 ps late
foreach root {clk_core clk_reg} {
    foreach net [tree_nets $root] {
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}
repair_design
repair_timing -setup

# The copies' inputs get their extra hold margin as clock uncertainty on
# their clock pins, for this session only
set_clock_uncertainty -hold [expr {8.0 + $macro_hold_margin}] $copy_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $copy_clock_pins

detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
estimate_parasitics -placement -spef_file $out/6_cts.spef
report_corner_summary 6_cts func $out/reports/6_cts.txt
report_clock_figures $out/reports/6_cts_clock_repaired.txt $repair_corners $copy_clock_pins
report_bank_clocks $out/reports/6_cts_clock_repaired.txt $repair_corners $bank_clock_pins
check_macros_legal {R0 MX MY}
check_supply_connections

run_hook cts
write_db      $out/6_cts.odb
write_def     $out/6_cts.def
write_verilog $out/6_cts.v
report_design_area
