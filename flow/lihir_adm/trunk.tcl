# =====================================================================
# trunk.tcl  Regional clock trees and the balanced core trunk
# =====================================================================

# ---------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------
# The top's flops lie only in the strips around the partitions. Each
# strip segment gets a tree of its own, so that no branch crosses a
# partition, and the trunk brings the clock to the segments' roots with
# equal delay.
proc clock_region {x y} {
    global region_west region_south region_north region_columns region_east channel_south channel_north
    if {$x < $region_west} {
        return [expr {$y >= ($region_south + $region_north) / 2.0 ? "west_north" : "west_south"}]
    }
    if {$x > $region_east} {
        return [expr {$y >= ($region_south + $region_north) / 2.0 ? "east_north" : "east_south"}]
    }
    set width [expr {($region_east - $region_west) / double($region_columns)}]
    set column [expr {min($region_columns - 1, int(($x - $region_west) / $width))}]
    if {$y >= $region_north} {
        return north$column
    }
    if {$y < $region_south} {
        return south$column
    }
    if {$y >= $channel_south - 1.0 && $y < $channel_north + 1.0} {
        return channel$column
    }
    return gap
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc iterm_region {iterm} {
    lassign [iterm_location $iterm] x y
    return [clock_region [um $x] [um $y]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Nets never take an instance's name: sign-off's timer, reading the
# SPEF, then annotated the wires of neither
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ---------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------
# A gate whose registers lie in several regions is cloned, one copy a
# region, each beside its registers. A gate of one response lane spans
# up to 300 um of a strip, and its own tree then came out 60 to 130 ps
# later than its neighbours'.
proc split_clock_gates {net_name} {
    set block [ord::get_db_block]
    set gated_nets {}
    set clones 0
    foreach iterm [[$block findNet $net_name] getITerms] {
        set gate [$iterm getInst]
        if {![is_clock_gate $gate] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set output [[$gate findITerm GCLK] getNet]
        set groups [dict create]
        foreach sink [$output getITerms] {
            if {[$sink isInputSignal]} {
                dict lappend groups [iterm_region $sink] $sink
            }
        }
        set home [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups] end-1]
        dict for {region sinks} $groups {
            if {$region eq $home} {
                place_near $gate {*}[centroid $sinks]
                lappend gated_nets [$output getName]
                continue
            }
            set name "[$gate getName]_$region"
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            set clone_net [new_clock_net "[$output getName]_$region"]
            foreach pin {CLK ENA SE} {
                set source [[$gate findITerm $pin] getNet]
                if {$source ne "NULL"} {
                    [$clone findITerm $pin] connect $source
                }
            }
            [$clone findITerm GCLK] connect $clone_net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $clone_net
            }
            place_near $clone {*}[centroid $sinks]
            lappend gated_nets [$clone_net getName]
            incr clones
        }
    }
    puts "clock: $clones clock gate copies, [llength $gated_nets] gated nets"
    return $gated_nets
}

# ---------------------------------------------------------------------
# Region roots
# ---------------------------------------------------------------------
# Each region gets two roots, one for its flops and one for its clock
# gates, because a gated flop sits a gate and a gated tree deeper; the
# trunk pads each root on its own. Returns the roots as a dict of
# name to instance.
proc build_region_roots {net_name root_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $root_master]
    set net [$block findNet $net_name]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set kind [expr {[is_clock_gate $inst] ? "gates" : "flops"}]
        dict lappend groups "[iterm_region $iterm]_$kind" $iterm
    }
    set roots [dict create]
    dict for {group sinks} [lsort -stride 2 $groups] {
        set root [odb::dbInst_create $block $master "clock_root_$group"]
        set root_net [new_clock_net "clock_root_net_$group"]
        [$root findITerm Y] connect $root_net
        foreach sink $sinks {
            $sink disconnect
            $sink connect $root_net
        }
        [$root findITerm A] connect $net
        place_near $root {*}[centroid $sinks]
        dict set roots $group $root
        puts [format "clock: root %-22s %4d sinks" $group [llength $sinks]]
    }
    return $roots
}

# Flops in the channel between the partition rows and in the gap between
# their columns are too few and too scattered for a tree of their own.
# They come off the net as {instance pin} pairs, each to hang on the
# nearest tree net of the right arrival.
proc detach_scattered_sinks {net_name pattern} {
    set pairs {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
            && [regexp $pattern [iterm_region $iterm]]} {
            lappend pairs [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $pairs] scattered clock pins taken off $net_name"
    return $pairs
}

# Each scattered flop gets a branch of two buffers: a tap at the nearest
# pin of a tree net whose arrival, plus the branch, meets the mean of the
# other flops, and a pin buffer beside the flop. The tap keeps the long
# stub off the tree net, and the pin buffer gives the flop a sharp edge.
# Pin buffer sizes are then tried one by one. Returns the new buffers.
proc hang_scattered_flops {pairs root_name tap_buffer sizes reach scene tolerance} {
    set block [ord::get_db_block]
    set nets [tree_nets $root_name]

    # A clock gate that was taken off the tree leaves its registers with
    # no arrival until its branch is built, so they count neither in the
    # target nor as its own probe until then
    set waiting [dict create]
    set probes  [dict create]
    foreach pair $pairs {
        lassign $pair inst_name pin_name
        set inst [$block findInst $inst_name]
        set below {}
        if {[is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            set below [clock_sinks_below [[$inst findITerm GCLK] getNet]]
        }
        foreach iterm $below {
            dict set waiting [get_full_name [get_pins [$iterm getName]]] 1
        }
        dict set probes $inst_name $below
    }
    set timed {}
    foreach pin [register_clock_pins] {
        if {![dict exists $waiting [get_full_name $pin]]} {
            lappend timed $pin
        }
    }
    lassign [arrival_spread $timed $scene] target
    set tap_master [[ord::get_db] findMaster $tap_buffer]
    set pin_master [[ord::get_db] findMaster [lindex $sizes 1]]
    set branches {}
    set buffers {}
    foreach pair $pairs {
        lassign $pair inst_name pin_name
        set flop [$block findInst $inst_name]
        set iterm [$flop findITerm $pin_name]
        lassign [iterm_location $iterm] x y
        set best {}
        set best_score inf
        foreach net $nets {
            lassign [nearest_net_pin $net $x $y] distance pin px py
            if {$distance > $reach} {
                continue
            }
            set arrival [clock_pin_arrival [get_pins $pin] $scene]
            set score [expr {abs($arrival + 55.0 + 0.3 * $distance - $target) + 0.02 * $distance}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $net $px $py]
            }
        }
        if {$best eq ""} {
            error "clock: no tree net within $reach um of $inst_name"
        }
        lassign $best net px py
        set name "clock_branch_[string map {. _ / _} $inst_name]"
        set tap [odb::dbInst_create $block $tap_master ${name}_tap]
        set buffer [odb::dbInst_create $block $pin_master ${name}_pin]
        place_near $tap $px $py
        set box [$flop getBBox]
        $buffer setLocation [expr {[$box xMin] - [$pin_master getWidth]}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set feed [new_clock_net ${name}_feed]
        set drive [new_clock_net ${name}_net]
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $feed
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $drive
        $iterm connect $drive
        lappend branches [list $buffer $iterm [dict get $probes $inst_name]]
        lappend buffers $tap $buffer
    }
    estimate_parasitics -placement

    # A gate's branch is sized for the mean arrival at its registers
    set open 0
    foreach entry $branches {
        lassign $entry buffer iterm below
        set pins [get_pins [$iterm getName]]
        if {[llength $below]} {
            set pins [lmap sink $below {get_pins [$sink getName]}]
        }
        set best_master [$buffer getMaster]
        set best_miss [expr {abs([lindex [arrival_spread $pins $scene] 0] - $target)}]
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set miss [expr {abs([lindex [arrival_spread $pins $scene] 0] - $target)}]
            if {$miss < $best_miss} {
                set best_miss $miss
                set best_master [$buffer getMaster]
            }
        }
        $buffer swapMaster $best_master
        estimate_parasitics -placement
        set arrival [lindex [arrival_spread $pins $scene] 0]
        puts [format "clock: %-36s %-20s arrival %6.1f  miss %5.1f" [$iterm getName] [$best_master getName] \
            $arrival [expr {$arrival - $target}]]
        if {$best_miss > $tolerance} {
            incr open
        }
    }
    if {$open} {
        puts "clock: $open scattered flops stay outside $tolerance ps of the mean"
    }
    return $buffers
}

# Clock pins below a net, through buffers and clock gates
proc clock_sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clock_sinks_below [$output getNet]]
                }
            }
        } elseif {![is_clock_gate $inst]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Every net of a clock's tree, through buffers and clock gates
proc clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [is_clock_gate $inst]} {
            set output [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[clock_nets_below $output]
            }
        }
    }
    return $nets
}

# ---------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------
# The trunk is a chain of buffers along given points. Returns the nets
# between the buffers, the first driven by the first buffer.
proc build_chain {name source_net points master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set nets {}
    set input $source_net
    set index 0
    foreach point $points {
        lassign $point x y
        set buffer [odb::dbInst_create $block $master "${name}_$index"]
        place_near $buffer [dbu $x] [dbu $y]
        [$buffer findITerm A] connect $input
        set input [new_clock_net "${name}_net_$index"]
        [$buffer findITerm Y] connect $input
        lappend nets $input
        incr index
    }
    return $nets
}

# Nearest net of a list to a point, by the place of its driver
proc nearest_trunk_net {nets x y} {
    set best {}
    set best_distance inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [iterm_location $iterm] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $net
                }
            }
        }
    }
    return $best
}

proc mean_arrival {iterms scene} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_pin_arrival [get_pins [$iterm getName]] $scene]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Delay from a target's input to the flops it clocks: measured below a
# region root, and read from the timing view at a partition's pin
proc target_depth {target scene} {
    global bank_lib
    set iterm [dict get $target input]
    set arrival [clock_pin_arrival [get_pins [$iterm getName]] $scene]
    if {[dict exists $target sinks]} {
        return [expr {[mean_arrival [dict get $target sinks] $scene] - $arrival}]
    }
    return [bank_insertion $bank_lib [get_property [get_pins [$iterm getName]] slew_max]]
}

# Pads every target with buffers in front of its input until its flops
# meet the latest target's first finish, within the tolerance. A pad
# buffer sits beside the target; its delay is measured after the first
# round.
proc balance_targets {targets pad_master scene tolerance {rounds 4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $pad_master]
    set step 20.0
    set pads [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set finish [dict create]
        dict for {name target} $targets {
            set iterm [dict get $target input]
            set arrival [clock_pin_arrival [get_pins [$iterm getName]] $scene]
            dict set finish $name [expr {$arrival + [target_depth $target $scene]}]
        }
        if {$round == 0} {
            set goal [tcl::mathfunc::max {*}[dict values $finish]]
        }
        set open 0
        dict for {name target} $targets {
            set miss [expr {[dict get $finish $name] - $goal}]
            set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
            puts [format "clock: round %d %-26s finish %6.1f ps  miss %6.1f  pads %2d" \
                $round $name [dict get $finish $name] $miss $count]
            if {abs($miss) <= $tolerance} {
                continue
            }
            incr open
            set change [expr {int(round(-$miss / $step))}]
            set iterm [dict get $target input]
            lassign [iterm_location $iterm] x y
            for {set k 0} {$k < $change} {incr k} {
                set buffer [odb::dbInst_create $block $master "clock_pad_${name}_[incr ::clock_pad_count]"]
                place_near $buffer $x $y
                set feed [$iterm getNet]
                set net [new_clock_net "clock_pad_net_${name}_$::clock_pad_count"]
                $iterm disconnect
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $net
                $iterm connect $net
                dict lappend pads $name $buffer
            }
            for {set k 0} {$k < -$change && $count > 0} {incr k; incr count -1} {
                set buffer [lindex [dict get $pads $name] end]
                dict set pads $name [lrange [dict get $pads $name] 0 end-1]
                set feed [[$buffer findITerm A] getNet]
                set net [[$buffer findITerm Y] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                $iterm connect $feed
            }
        }
        if {!$open} {
            break
        }
        if {$round == 0} {
            set step [pad_delay $master $scene]
        }
    }
    return $goal
}

# Delay of one pad buffer, loaded by another
proc pad_delay {master scene} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ne $master || ![string match clock_pad_* [$inst getName]]} {
            continue
        }
        set in [clock_pin_arrival [get_pins [[$inst findITerm A] getName]] $scene]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                set total [expr {$total + [clock_pin_arrival [get_pins [$iterm getName]] $scene] - $in}]
                incr count
                break
            }
        }
    }
    return [expr {$count ? $total / $count : 20.0}]
}

# ---------------------------------------------------------------------
# Flops with a clock
# ---------------------------------------------------------------------
# Replaces the library's list for this stage: flops that wait to be hung
# on the tree have no clock yet and would stop every arrival average
proc register_clock_pins {} {
    set pins {}
    set block [ord::get_db_block]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[[$inst findITerm [get_property $pin lib_pin_name]] getNet] eq "NULL"} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# ---------------------------------------------------------------------
# Rebalance on routed estimates
# ---------------------------------------------------------------------
# Roots and partition pins of the trunk, each with its pad chain from
# the trunk net down to its input
proc trunk_targets {} {
    set block [ord::get_db_block]
    set targets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clock_root_* $name]} {
            dict set targets [string range $name 11 end] [dict create input [$inst findITerm A] \
                sinks [clock_sinks_below [[$inst findITerm Y] getNet]]]
        } elseif {[[$inst getMaster] getName] eq $::bank_master} {
            dict set targets $name [dict create input [$inst findITerm clk_core]]
        }
    }
    dict for {name target} $targets {
        set pads {}
        set net [[dict get $target input] getNet]
        while {1} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
                break
            }
            set pads [linsert $pads 0 $driver]
            set net [[$driver findITerm A] getNet]
        }
        dict set targets $name pads $pads
    }
    return $targets
}

# Routing moves the targets' finish apart, since the trunk's wires come
# out longer in the east than the estimate of the tree's stage. Pads of
# the early targets take slower masters, one step at a time, with the
# step measured on each pad; no net changes, so the routes stay valid.
proc rebalance_trunk {estimate scene tolerance masters {rounds 3}} {
    set targets [trunk_targets]
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$estimate
        set finish [dict create]
        dict for {name target} $targets {
            set arrival [clock_pin_arrival [get_pins [[dict get $target input] getName]] $scene]
            dict set finish $name [expr {$arrival + [target_depth $target $scene]}]
        }
        if {$round == 0} {
            set goal [tcl::mathfunc::max {*}[dict values $finish]]
            set probe {}
            dict for {name target} $targets {
                if {[llength [dict get $target pads]]} {
                    set probe [lindex [dict get $target pads] end]
                }
            }
            set step [pad_steps $probe $masters $estimate $scene]
            puts "clock: pad steps [join [lmap value $step {format %.1f $value}] { }] ps"
        }
        set open 0
        dict for {name target} $targets {
            set miss [expr {[dict get $finish $name] - $goal}]
            puts [format "clock: rebalance %d %-26s finish %6.1f ps  miss %6.1f" $round $name [dict get $finish $name] $miss]
            if {abs($miss) <= $tolerance} {
                continue
            }
            incr open
            # Step the middle pads of the chain, the fastest up or the
            # slowest down, until the planned change covers the miss.
            # The pad on the trunk net and the one at the input keep
            # their masters, so that the trunk's load and the input's
            # slew stay as they were.
            set pads [lrange [dict get $target pads] 1 end-1]
            set quantum [expr {[lindex $step 0] / 2.0}]
            while {abs($miss) > $quantum} {
                set up [expr {$miss < 0}]
                set best {}
                set best_level [expr {$up ? [llength $masters] : -1}]
                foreach pad $pads {
                    set level [lsearch -exact $masters [[$pad getMaster] getName]]
                    if {$level < 0} {
                        continue
                    }
                    if {$up && $level < [llength $masters] - 1 && $level < $best_level} {
                        set best $pad
                        set best_level $level
                    } elseif {!$up && $level > 0 && $level > $best_level} {
                        set best $pad
                        set best_level $level
                    }
                }
                if {$best eq ""} {
                    break
                }
                set gain [lindex $step [expr {$up ? $best_level : $best_level - 1}]]
                if {$gain > abs($miss) + $quantum} {
                    break
                }
                swap_pad $best [lindex $masters [expr {$up ? $best_level + 1 : $best_level - 1}]]
                set miss [expr {$up ? $miss + $gain : $miss - $gain}]
            }
        }
        if {!$open} {
            break
        }
    }
    return $goal
}

# Delay added by each step up the list of masters, measured on one pad
proc pad_steps {pad masters estimate scene} {
    set original [$pad getMaster]
    set output [[$pad findITerm Y] getNet]
    set load {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [get_pins [$iterm getName]]
        }
    }
    set times {}
    foreach master $masters {
        swap_pad $pad $master
        {*}$estimate
        lappend times [clock_pin_arrival $load $scene]
    }
    swap_pad $pad [$original getName]
    set steps {}
    for {set k 1} {$k < [llength $times]} {incr k} {
        lappend steps [expr {[lindex $times $k] - [lindex $times [expr {$k - 1}]]}]
    }
    return $steps
}

# Tree cells are held against repair; a pad is let go for its swap
proc swap_pad {pad master} {
    set held [$pad isDoNotTouch]
    $pad setDoNotTouch 0
    $pad swapMaster [[ord::get_db] findMaster $master]
    $pad setDoNotTouch $held
}
