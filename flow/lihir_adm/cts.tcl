# =====================================================================
# cts.tcl  Clock tree and timing repair of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]

read_stage_corners $out/5_place.odb

# ---------------------------------------------------------------------
# Clock structure
# ---------------------------------------------------------------------
# Regions and the trunk follow the partitions' outline. The trunk runs
# in a column between the copies and the partitions, then along the
# middle of the north and south strips with a buffer every 60 um.
set port_buffer     BUFx4_ASAP7_75t_R
set trunk_buffer    BUFx12f_ASAP7_75t_L
set pad_buffer      BUFx4_ASAP7_75t_L
set trunk_tolerance 10.0
set trunk_spacing   60.0
set tree_cluster_diameter 40

set die [[ord::get_db_block] getDieArea]
set bank_boxes [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    $inst getBBox
}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set copy_edge 0.0
set east_copy_edge [um [$die xMax]]
set east_copy_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $copy_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $die_middle} {
        set copy_edge [expr {max($copy_edge, [um [$box xMax]])}]
    } else {
        set east_copy_edge [expr {min($east_copy_edge, [um [$box xMin]])}]
        lappend east_copy_pins [iterm_location [$inst findITerm clk]]
    }
}
set region_west    [um [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]]
set region_south   [um [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]]
set region_north   [um [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]]
set region_east    [um [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]]
set channel_south  [um [tcl::mathfunc::max {*}[lmap box $bank_boxes {
    if {[$box yMax] >= [dbu $region_north]} continue
    $box yMax
}]]]
set channel_north  [um [tcl::mathfunc::min {*}[lmap box $bank_boxes {
    if {[$box yMin] <= [dbu $region_south]} continue
    $box yMin
}]]]
set region_columns 3

set port_box [[lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set column_x  [expr {($copy_edge + $region_west) / 2.0}]
set north_y   [expr {($region_north + [um [$die yMax]]) / 2.0}]
set south_y   [expr {$region_south / 2.0}]
set trunk_root [list $column_x [um $port_y]]
set trunk_paths [dict create]
foreach {side strip_y} [list north $north_y south $south_y] {
    set points [list [list $column_x [expr {([um $port_y] + $strip_y) / 2.0}]] \
                     [list [expr {$region_west - 6.0}] $strip_y]]
    for {set x [expr {$region_west - 6.0 + $trunk_spacing}]} {$x < $region_east - 20.0} {set x [expr {$x + $trunk_spacing}]} {
        lappend points [list $x $strip_y]
    }
    dict set trunk_paths $side $points
}

# East copies get a branch from the end of their strip's trunk into the
# column between the east partitions and the copies, level with the
# copy's clock pin, as the west copies hang on the west column
set east_column_x [expr {($region_east + $east_copy_edge) / 2.0}]
set east_branches [dict create]
foreach location $east_copy_pins {
    lassign $location pin_x pin_y
    set side [expr {[um $pin_y] > ([um [$die yMax]] / 2.0) ? "north" : "south"}]
    dict set east_branches $side [list [list $east_column_x [um $pin_y]]]
}
read_mode_sdc func
set_routing_layers -signal $signal_layers -clock $tree_layers
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers $tree_wire_layers
run_hook place_setup
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------
buffer_ports -inputs -buffer_cell $port_buffer

# ---------------------------------------------------------------------
# Regional trees
# ---------------------------------------------------------------------
# Every macro clock pin comes off the net: the copies hang on the tree
# after it is built, the partitions on the trunk.
set block [ord::get_db_block]
set core_net [$block findNet clk_core]
set copy_pins {}
set bank_pins {}
foreach pair [detach_macro_clocks clk_core] {
    lassign $pair inst_name pin_name
    if {[[[$block findInst $inst_name] getMaster] getName] eq $bank_master} {
        lappend bank_pins [[$block findInst $inst_name] findITerm $pin_name]
    } else {
        lappend copy_pins $pair
    }
}

set gated_nets [split_clock_gates clk_core]
set scattered_pins [detach_scattered_sinks clk_core {^(channel|gap)}]
set roots [build_region_roots clk_core $tree_root_buffer]
set region_nets [list clk_reg]
dict for {group root} $roots {
    lappend region_nets [[[$root findITerm Y] getNet] getName]
}
set tree_options [list -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_enable \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter -balance_levels]
run_hook cts_options
clock_tree_synthesis -clk_nets [join [concat $region_nets $gated_nets]] {*}$tree_options
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------
# From the port up and down the west strip, then east along the north
# and south strips; every root and partition pin hangs on the nearest
# trunk net and is padded to the latest.
set targets [dict create]
dict for {group root} $roots {
    set input [$root findITerm A]
    dict set targets $group [dict create input $input sinks [clock_sinks_below [[$root findITerm Y] getNet]]]
    $input disconnect
}
foreach iterm $bank_pins {
    dict set targets [[$iterm getInst] getName] [dict create input $iterm]
}

set trunk_nets [build_chain clock_trunk $core_net [list $trunk_root] $trunk_buffer]
set west_net [lindex $trunk_nets 0]
foreach side {north south} {
    set points [dict get $trunk_paths $side]
    set side_nets [build_chain clock_trunk_$side $west_net $points $trunk_buffer]
    lappend trunk_nets {*}$side_nets
    if {[dict exists $east_branches $side]} {
        lappend trunk_nets {*}[build_chain clock_trunk_east_$side [lindex $side_nets end] \
            [dict get $east_branches $side] $trunk_buffer]
    }
}
dict for {name target} $targets {
    set input [dict get $target input]
    lassign [iterm_location $input] x y
    $input connect [nearest_trunk_net $trunk_nets $x $y]
}
set trunk_goal [balance_targets $targets $pad_buffer ss $trunk_tolerance]
puts [format "clock: trunk goal %.1f ps at the slow corner" $trunk_goal]

# Trunk nets, those that drive only tree buffers, span up to 500 um of
# the die and take twice the width and spacing, to halve their resistance
if {$trunk_ndr} {
    create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "clock: [llength $trunk_nets] trunk nets on the wide rule"
}
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Scattered flops and copy clock pins
# ---------------------------------------------------------------------
set scattered_buffers [hang_scattered_flops $scattered_pins clk_core $macro_tap_buffer \
    {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} $macro_clock_reach ss $macro_clock_window]
set copy_buffers [hang_macro_clocks $copy_pins clk_core $macro_tap_buffer $macro_pin_buffers \
    $macro_clock_lead $macro_clock_window $macro_clock_reach ss]
foreach inst [concat $scattered_buffers $copy_buffers] {
    set_dont_touch [get_cells [$inst getName]]
}
detailed_placement

# The repairs move a few cells off the supply rails that sag most. The
# scattered flops and their pin buffers lie in the channel, where the
# rails sag, and must stay beside each other.
foreach inst $scattered_buffers {
    $inst setPlacementStatus FIRM
}
foreach pair $scattered_pins {
    [$block findInst [lindex $pair 0]] setPlacementStatus FIRM
}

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
report_copy_clocks $out/reports/6_cts_clock.txt $repair_corners $copy_clock_pins
report_clock_skew -include_internal_latency >> $out/reports/6_cts_clock.txt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Repair must not take buffers out of the tree or resize them, which
# left a leaf with 296 ps of slew and moved the partitions 40 ps late
foreach root {clk_core clk_reg} {
    foreach net [clock_nets_below [$block findNet $root]] {
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}
# The hold cells are delay cells: repairs of slew and setup that took them
# as buffers left slow repeaters on long wires, so only hold repair may use
# them
set_dont_use [get_lib_cells {HB*}]
repair_design
repair_timing -setup

# The copies' inputs get their extra hold margin as clock uncertainty on
# their clock pins, for this session only
unset_dont_use [get_lib_cells {HB*}]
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
report_copy_clocks $out/reports/6_cts_clock_repaired.txt $repair_corners $copy_clock_pins
check_macros_legal {R0 R180 MX MY}
check_supply_connections

run_hook cts
write_db      $out/6_cts.odb
write_def     $out/6_cts.def
write_verilog $out/6_cts.v
report_design_area
