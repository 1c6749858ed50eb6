# =====================================================================
# gpl.tcl  Global placement and scan stitching of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $out/3_scan.odb
read_mode_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Most of the top's nets cross a partition, over which only M6 and M7 are
# open, so placement and repair estimate wires at the mean of M4 to M7
# rather than the platform's block figure, which is 2.6 times the
# resistance of M7 and drove repair to long chains of small buffers. The
# hold buffers are kept for hold repair.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_dont_use [get_lib_cells {HB*}]
run_hook place_setup

# The grid and the macros are checked before the cells move, since cells
# off their rows do not touch the rails yet
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ---------------------------------------------------------------------
# Return select in the client strips
# ---------------------------------------------------------------------
# The mux tree between the partitions' outputs and a client's response
# register has inputs from both partition rows, so the placer is free to
# put it in either strip. Each client's tree is held to its own strip, as
# the floorplan intends: the cells that only that strip's response
# registers reach back to, up to a register, a port or a macro. The
# placer closes a region to all other cells, so each tree gets only the
# rows next to the partitions' pin edge, and the rows along the die edge
# stay open for the port and response registers.
proc return_cone {client} {
    set cone [dict create]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_response${client}.*" [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $cone $inst] || [$master isBlock]
                || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
                continue
            }
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict keys $cone]
}

# Of a return cone, the cells that the partitions' outputs reach, less
# the response registers' hold selects, which take the register's own
# output and stay beside it
proc bank_return_cells {cone} {
    set members [dict create]
    foreach inst $cone {
        dict set members $inst 1
    }
    set reached [dict create]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "adm_bank"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $members $inst] || [dict exists $reached $inst]} {
                continue
            }
            dict set reached $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set cells {}
    dict for {inst unused} $reached {
        set hold 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match "u_response*" [[$driver getInst] getName]]
                    && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
                    set hold 1
                }
            }
        }
        if {!$hold} {
            lappend cells $inst
        }
    }
    return $cells
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bank_low  [$core yMax]
set bank_high [$core yMin]
set bank_west [$core xMax]
set bank_east [$core xMin]
foreach inst [macros_by_index $bank_master {u_bank(\d)}] {
    set box [$inst getBBox]
    set bank_low  [expr {min($bank_low, [$box yMin])}]
    set bank_high [expr {max($bank_high, [$box yMax])}]
    set bank_west [expr {min($bank_west, [$box xMin])}]
    set bank_east [expr {max($bank_east, [$box xMax])}]
}
set gap   [expr {round(($macro_halo + $pin_gap_rows * $row_height) * $dbu)}]
set depth [expr {round($return_rows * $row_height * $dbu)}]
set strips [dict create \
    north [list $bank_west [expr {$bank_high + $gap}] $bank_east [expr {$bank_high + $gap + $depth}]] \
    south [list $bank_west [expr {$bank_low - $gap - $depth}] $bank_east [expr {$bank_low - $gap}]]]

# ---------------------------------------------------------------------
# Pin lanes
# ---------------------------------------------------------------------
# Every partition pin is reached from the strip beside it, and a return
# select packed against the pin edge left the router no room to reach the
# pins. Rows along each pin edge are kept free of the placed logic. The
# blockage is soft, because the taps of those rows already stand there;
# repair buffers may still be legalized into it.
if {$pin_gap_rows > 0} {
    set lane [expr {round($pin_gap_rows * $row_height * $dbu)}]
    foreach inst [macros_by_index $bank_master {u_bank(\d)}] {
        set box [$inst getBBox]
        set halo_dbu [expr {round($macro_halo * $dbu)}]
        if {[$inst getOrient] eq "R0"} {
            set low [expr {[$box yMax] + $halo_dbu}]
            set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] [expr {$low + $lane}]]
        } else {
            set high [expr {[$box yMin] - $halo_dbu}]
            set blockage [odb::dbBlockage_create $block [$box xMin] [expr {$high - $lane}] [$box xMax] $high]
        }
        $blockage setSoft
    }
    puts "place: pin lanes of $pin_gap_rows rows along the partitions' pin edges"
}

# With the pin edges facing the horizontal channel, all four clients'
# selects stand in it, between the two rows' pin lanes.
if {$select_area ne "strips"} {
    set halo_dbu [expr {round($macro_halo * $dbu)}]
    set lane_dbu [expr {round($pin_gap_rows * $row_height * $dbu)}]
    set channel_low  $bank_low
    set channel_high $bank_high
    foreach inst [macros_by_index $bank_master {u_bank(\d)}] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set channel_low [expr {max($channel_low, [$box yMax])}]
        } else {
            set channel_high [expr {min($channel_high, [$box yMin])}]
        }
    }
    dict set strips channel [list $bank_west [expr {$channel_low + $halo_dbu + $lane_dbu}] \
                                 [$core xMax] [expr {$channel_high - $halo_dbu - $lane_dbu}]]
    set all_cones [concat [return_cone 0] [return_cone 1] [return_cone 2] [return_cone 3]]
    if {$select_area eq "channel_cones"} {
        set region_cones [list channel $all_cones {}]
    } else {
        set region_cones [list channel [bank_return_cells $all_cones] {}]
    }
} else {
    set north_cone [concat [return_cone 0] [return_cone 1]]
    set south_cone [concat [return_cone 2] [return_cone 3]]
    set region_cones [list north $north_cone $south_cone south $south_cone $north_cone]
}
foreach {strip cone other} $region_cones {
    set region [odb::dbRegion_create $block ${strip}_strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $strips $strip]
    set shared [dict create]
    foreach inst $other {
        dict set shared $inst 1
    }
    set count 0
    foreach inst [lsort -unique $cone] {
        if {![dict exists $shared $inst]} {
            $region addInst $inst
            incr count
        }
    }
    puts "place: $count return select cells held to the $strip strip"
}

# ---------------------------------------------------------------------
# Instruction write word through the horizontal channel
# ---------------------------------------------------------------------
# With copies in both strips, the write buffer stands in the west strip
# level with the horizontal channel, and each word bit that reaches the
# east copies gets a repeater at the channel's east end, so that the word
# crosses the die in the channel rather than in the client strips.
source $flow_dir/lihir_adm/write_word.tcl
set east_repeaters {}
if {$copy_sides eq "both"} {
    set halo_dbu [expr {round($macro_halo * $dbu)}]
    set channel_low  $bank_high
    set channel_high $bank_low
    foreach inst [macros_by_index $bank_master {u_bank(\d)}] {
        set box [$inst getBBox]
        if {[$box yMin] > [expr {($bank_low + $bank_high) / 2}]} {
            set channel_high [expr {min($channel_high, [$box yMin])}]
        } else {
            set channel_low [expr {max($channel_low, [$box yMax])}]
        }
    }
    set channel_middle [expr {($channel_low + $channel_high) / 2}]
    set band [expr {round($write_band * $dbu)}]
    set row_dbu [expr {round($row_height * $dbu)}]
    set site_dbu [expr {round(0.054 * $dbu)}]
    set band_low [expr {($channel_middle - $band / 2) / $row_dbu * $row_dbu}]

    set writer_region [odb::dbRegion_create $block writer]
    $writer_region setRegionType INCLUSIVE
    odb::dbBox_create $writer_region [$core xMin] $band_low [expr {$bank_west - $halo_dbu}] [expr {$band_low + $band}]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_writer.*" [$inst getName]]} {
            $writer_region addInst $inst
            incr count
        }
    }
    puts "place: $count write buffer cells held to the west strip beside the channel"

    set east_low  [expr {($bank_east + $halo_dbu + $site_dbu - 1) / $site_dbu * $site_dbu}]
    set east_high [expr {[$core xMax] - $halo_dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $copy_master && [[$inst getBBox] xMin] > $bank_east} {
            set east_high [expr {min($east_high, [[$inst getBBox] xMin] - $halo_dbu)}]
        }
    }
    set east_repeaters [place_east_write_repeaters u_writer. $write_repeater \
        [list $east_low $band_low $east_high [expr {$band_low + $band}]] 4]
    puts "place: [llength $east_repeaters] write word repeaters at the east end of the channel"
}

# ---------------------------------------------------------------------
# Placement anchors at the client pins
# ---------------------------------------------------------------------
# While the cells are placed, each client's pins stand in bit order over
# its partition's return pins: every 64-bit data word over the same word
# of the partition, the instruction word in eight groups between the
# words, and the request and status pins over the partition's request
# pins. Placed against the pin file itself, a client's response registers
# crowd into its stretch of edge, which is full of pins, and global route
# overflowed by 14,000 to 114,000 tracks in seven placement variants. The
# pins go back to the file after placement.
source $flow_dir/lib/pins.tcl
source $flow_dir/lihir_adm/pin_plan.tcl
if {$pin_anchors} {
    place_client_pins_by_flow $client_pin_pitch $client_pin_layers
    puts "place: client pins at their placement anchors"
}

# ---------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------
# Repeaters on a long net in a strip each take the net down from M6 over
# a partition and up again, two M7 tracks at the partition's pin edge,
# where M7 is the scarcest layer. Timing-driven placement and setup repair
# therefore add none unless place_repeaters is set; repair_design still
# buffers for slew and load.
set place_options [list -density $place_density -random_seed $place_seed]
if {$place_repeaters} {
    lappend place_options -timing_driven
}
global_placement {*}$place_options

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# Chains are ordered on the first placement, one clock a group, and the
# cells then placed again from there, so that the scan wires count in
# the second pass. The core clock's flops fill its chains in slabs from
# west to east; the register clock's few flops in the west strip make
# one chain.
set domains [scan_flops_by_clock]
if {[lsort [dict keys $domains]] ne {clk_core clk_reg}} {
    error "scan: scan flops on the clocks [dict keys $domains], expected clk_core and clk_reg"
}
lassign $scan_core_bits core_low core_high
set core_bits {}
for {set bit $core_low} {$bit <= $core_high} {incr bit} {
    lappend core_bits $bit
}
set core_chains [order_scan_chains [dict get $domains clk_core] [llength $core_bits] $scan_band]
set reg_chains  [order_scan_chains [dict get $domains clk_reg] 1 $scan_band]

set first_stages [synchronizer_first_stages]
puts "scan: [llength $first_stages] synchronizer first stages kept off the chain ends: [join [lsort $first_stages] { }]"
set chains [keep_off_chain_ends [concat $core_chains $reg_chains] $first_stages]
set bits   [concat $core_bits $scan_reg_bit]

stitch_chains_at $chains $bits scan_in scan_out $scan_out_buffer
global_connect
write_chains_at $out/scan_chains.json $chains $bits scan_in scan_out
report_scan_chains $chains $scan_limit
if {[tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]] > $scan_limit} {
    error "scan: a chain is over $scan_limit flops"
}

global_placement -skip_initial_place {*}$place_options

# With anchors, every pin goes back to its place in the pin file
if {$pin_anchors} {
    set pin_count [place_pins_from_file $pin_file]
    puts "place: $pin_count pins placed again from $pin_file"
}

# The write word repeaters are legalized with the other cells from here on
foreach inst $east_repeaters {
    $inst setPlacementStatus PLACED
}

# The regions steer global placement only. Repair buffers join no region,
# and a region closes its rows to them, so the regions go before repair.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
check_constraints_clean $out/reports/4_gpl_constraints.txt
check_macros_legal {R0 R180 MX MY}
check_supply_connections

run_hook gpl
write_db      $out/4_gpl.odb
write_verilog $out/4_gpl.v
write_def     $out/4_gpl.def
report_design_area
