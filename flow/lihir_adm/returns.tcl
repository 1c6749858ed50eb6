# =====================================================================
# returns.tcl  Planned repeater chains on the partitions' return nets
# =====================================================================

# Each return output of a partition drives selects in both client strips,
# and repair left to itself buffered the long branches in zigzags. Every
# branch that reaches further than -min_distance gets a chain of
# repeaters here, placed at their points for detailed placement to
# legalize. A chain follows an L from the pin: along the pin's x to the
# mean row of the branch's sinks, then along the strip to the sinks' x
# nearest the pin (-target split), where a rectilinear tree would fork,
# to their mean x (-target centroid), or not at all (-target pin). A net
# with sinks in both strips forks at the pin, one chain a strip. A
# repeater that would land within -halo of a macro moves along the route
# to the nearer side of it, so a branch across both partition rows gets
# one in the channel between them.
#
# With -root 1 a net with a long branch also gets a repeater -halo
# outside the pin edge that drives all of the net's loads, since repair
# otherwise put its own buffer at the weak partition pin, off one branch's
# route. All repeaters are dont_touch, so that repair keeps them; with
# -keep_nets 1 the nets between a chain's repeaters are dont_touch too,
# since repair after the clock tree otherwise added buffers inside the
# chains. With -chains 0 only the root repeaters are placed: on the top
# every chain variant tried left global routing congested, and the roots
# alone did not. Distances are in microns.
proc plan_return_repeaters {args} {
    set options [dict create -spacing 70.0 -min_distance 70.0 -buffer BUFx4f_ASAP7_75t_L \
                     -bank_master adm_bank -pins rsp_* -halo 1.08 -prefix return_repeater \
                     -target split -chains 1 -root 1 -keep_nets 1]
    if {[llength $args] % 2} {
        error "returns: options come in pairs: $args"
    }
    foreach {key value} $args {
        if {![dict exists $options $key]} {
            error "returns: unknown option $key (known: [dict keys $options])"
        }
        dict set options $key $value
    }
    dict with options {}
    if {${-spacing} <= 0 || ${-min_distance} < 0} {
        error "returns: -spacing must be positive and -min_distance not negative"
    }
    if {!${-chains} && !${-root}} {
        error "returns: with -chains 0 and -root 0 there is nothing to place"
    }
    if {${-target} ni {split centroid pin}} {
        error "returns: -target is split, centroid or pin, not ${-target}"
    }

    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster ${-buffer}]
    if {$master eq "NULL" || [get_lib_cells -quiet ${-buffer}] eq ""} {
        error "returns: buffer ${-buffer} has no LEF or Liberty view"
    }
    set spacing [expr {round(${-spacing} * $dbu)}]
    set min_gap [expr {$spacing / 4}]
    set reach   [expr {${-min_distance} * $dbu}]
    set halo    [expr {round(${-halo} * $dbu)}]

    # Macros with their halos, and the line between the partition rows
    set boxes {}
    set banks {}
    set bank_low  inf
    set bank_high -inf
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[[$inst getMaster] getName] eq ${-bank_master}} {
            lappend banks $inst
            set bank_low  [expr {min($bank_low, [$box yMin])}]
            set bank_high [expr {max($bank_high, [$box yMax])}]
        }
    }
    if {![llength $banks]} {
        error "returns: no instance of ${-bank_master}"
    }
    set middle [expr {($bank_low + $bank_high) / 2.0}]

    set nets 0
    set chains 0
    set roots 0
    set placed {}
    set kept_nets {}
    set short 0
    set long 0
    set strip_chains [dict create north 0 south 0]
    foreach bank [lsort -command return_compare_names $banks] {
        set bank_box [$bank getBBox]
        set bank_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2.0}]
        foreach driver [$bank getITerms] {
            set pin [[$driver getMTerm] getName]
            if {![$driver isOutputSignal] || ![string match ${-pins} $pin]} {
                continue
            }
            set net [$driver getNet]
            if {$net eq "NULL"} {
                error "returns: [$driver getName] has no net"
            }
            if {[llength [$net getBTerms]]} {
                error "returns: net [$net getName] of [$driver getName] also reaches a port"
            }
            set name [regsub -all {[^A-Za-z0-9]+} "${-prefix}_[$bank getName]_$pin" _]
            lassign [return_point $driver] pin_x pin_y
            incr nets

            # Sinks by strip
            set loads {}
            set groups [dict create north {} south {}]
            foreach load [$net getITerms] {
                if {$load eq $driver || ![$load isInputSignal]} {
                    continue
                }
                if {[string match ${-prefix}* [[$load getInst] getName]]} {
                    error "returns: net [$net getName] already has a planned chain"
                }
                lassign [return_point $load] x y
                lappend loads $load
                dict lappend groups [expr {$y > $middle ? "north" : "south"}] [list $load $x $y]
            }

            # Branches that reach far enough for a chain
            set branches {}
            dict for {strip group} $groups {
                if {![llength $group]} {
                    continue
                }
                set xs [lsort -integer [lmap entry $group {lindex $entry 1}]]
                set end_y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
                if {${-target} eq "centroid"} {
                    set end_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
                } elseif {${-target} eq "pin"} {
                    set end_x $pin_x
                } else {
                    set end_x [expr {min(max($pin_x, [lindex $xs 0]), [lindex $xs end])}]
                }
                if {abs($end_x - $pin_x) + abs($end_y - $pin_y) <= $reach} {
                    incr short
                    continue
                }
                lappend branches $strip [lmap entry $group {lindex $entry 0}] $end_x $end_y
                incr long
            }
            if {![llength $branches]} {
                continue
            }

            # Root repeater just outside the pin edge
            set start_net $net
            set start_x $pin_x
            set start_y $pin_y
            if {${-root}} {
                set outward [expr {$pin_y > $bank_middle ? 1 : -1}]
                set start_y [expr {($outward > 0 ? [$bank_box yMax] : [$bank_box yMin]) + $outward * $halo}]
                set root [return_insert_repeater $master $start_net $loads $start_x $start_y ${name}_root]
                set start_net [return_output_net $root $master]
                lappend placed $root
                incr roots
            }

            # Chains from the pin outward; each repeater takes over the
            # branch's loads from the net before it
            if {!${-chains}} {
                continue
            }
            foreach {strip branch_loads end_x end_y} $branches {
                set points [return_chain_points $start_x $start_y $end_x $end_y $boxes $spacing $min_gap]
                if {![llength $points]} {
                    continue
                }
                set branch_net $start_net
                set index 0
                foreach point $points {
                    lassign $point x y
                    set inst [return_insert_repeater $master $branch_net $branch_loads $x $y ${name}_${strip}_$index]
                    if {$index > 0} {
                        lappend kept_nets $branch_net
                    }
                    set branch_net [return_output_net $inst $master]
                    lappend placed $inst
                    incr index
                }
                foreach load $branch_loads {
                    if {[$load getNet] ne $branch_net} {
                        error "returns: [$load getName] is not driven by the end of its chain from [$driver getName]"
                    }
                }
                incr chains
                dict incr strip_chains $strip
            }
        }
    }
    if {!$nets} {
        error "returns: no return output ${-pins} of ${-bank_master} found"
    }

    if {![llength $placed]} {
        puts "returns: no branch of the $nets return nets reaches beyond ${-min_distance} um"
        return [list 0 0]
    }
    set_dont_touch [lmap inst $placed {sta::db_inst_to_sta $inst}]
    if {${-keep_nets} && [llength $kept_nets]} {
        set_dont_touch [lmap net $kept_nets {sta::db_net_to_sta $net}]
    }
    foreach inst $placed {
        if {![$inst isDoNotTouch]} {
            error "returns: repeater [$inst getName] is not dont_touch"
        }
    }
    puts "returns: $nets return nets, $long branches beyond ${-min_distance} um and $short within,\
          $chains chains ([dict get $strip_chains north] to the north strip, [dict get $strip_chains south]\
          to the south) and $roots root repeaters, [llength $placed] repeaters ${-buffer} in all,\
          [expr {${-keep_nets} ? [llength $kept_nets] : 0}] nets inside chains dont_touch"
    return [list $chains [llength $placed]]
}

proc return_compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc return_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "returns: [$iterm getName] has no shape"
    }
    return [list $x $y]
}

# One repeater centred on a point, taking the given loads off the net
proc return_insert_repeater {master net loads x y name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x - [$master getWidth] / 2) / $dbu}] \
                       [expr {double($y - [$master getHeight] / 2) / $dbu}]]
    set sta_inst [insert_buffer -buffer_cell [$master getName] -net [sta::db_net_to_sta $net] \
                      -load_pins [lmap load $loads {sta::db_to_sta_pin $load}] \
                      -location $location -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [$inst getMaster] ne $master} {
        error "returns: no repeater was inserted on [$net getName] at $location"
    }
    if {[[$inst findITerm [return_buffer_pin $master INPUT]] getNet] ne $net} {
        error "returns: repeater [$inst getName] is not driven by [$net getName]"
    }
    return $inst
}

proc return_output_net {inst master} {
    set net [[$inst findITerm [return_buffer_pin $master OUTPUT]] getNet]
    if {$net eq "NULL"} {
        error "returns: repeater [$inst getName] drives no net"
    }
    return $net
}

proc return_buffer_pin {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend found [$mterm getName]
        }
    }
    if {[llength $found] != 1} {
        error "returns: [$master getName] has [llength $found] $direction signal pins"
    }
    return [lindex $found 0]
}

# Repeater points along the L from the start to the end, evenly spaced
# at most the spacing apart; a point on a macro moves to the nearer side
# of it along the route, and a point closer than a quarter spacing to the
# one before is dropped
proc return_chain_points {start_x start_y end_x end_y boxes spacing min_gap} {
    set vertical   [expr {abs($end_y - $start_y)}]
    set horizontal [expr {abs($end_x - $start_x)}]
    set length     [expr {$vertical + $horizontal}]
    set step_y     [expr {$end_y >= $start_y ? 1 : -1}]
    set step_x     [expr {$end_x >= $start_x ? 1 : -1}]

    # Spans of the route over macros, as distances along it
    set spans {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$start_x >= $x1 && $start_x <= $x2} {
            set from [expr {$step_y > 0 ? $y1 - $start_y : $start_y - $y2}]
            set to   [expr {$step_y > 0 ? $y2 - $start_y : $start_y - $y1}]
            if {$to >= 0 && $from <= $vertical} {
                lappend spans [list [expr {max($from, 0)}] [expr {min($to, $vertical)}]]
            }
        }
        if {$end_y >= $y1 && $end_y <= $y2} {
            set from [expr {$vertical + ($step_x > 0 ? $x1 - $start_x : $start_x - $x2)}]
            set to   [expr {$vertical + ($step_x > 0 ? $x2 - $start_x : $start_x - $x1)}]
            if {$to >= $vertical && $from <= $length} {
                lappend spans [list [expr {max($from, $vertical)}] [expr {min($to, $length)}]]
            }
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span from to
        if {[llength $merged] && $from <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
        } else {
            lappend merged $span
        }
    }

    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    set points {}
    set last 0
    for {set index 1} {$index <= $count} {incr index} {
        set at [expr {double($length) * $index / ($count + 1)}]
        foreach span $merged {
            lassign $span from to
            if {$at > $from && $at < $to} {
                set back    [expr {$from > $last + $min_gap ? $at - $from : inf}]
                set forward [expr {$to < $length ? $to - $at : inf}]
                if {$back == inf && $forward == inf} {
                    set at inf
                } else {
                    set at [expr {$back <= $forward ? $from : $to}]
                }
                break
            }
        }
        if {$at == inf || $at < $last + $min_gap} {
            continue
        }
        set last $at
        if {$at <= $vertical} {
            lappend points [list $start_x [expr {round($start_y + $step_y * $at)}]]
        } else {
            lappend points [list [expr {round($start_x + $step_x * ($at - $vertical))}] $end_y]
        }
    }
    return $points
}
