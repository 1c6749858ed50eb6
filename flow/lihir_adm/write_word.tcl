# =====================================================================
# write_word.tcl  Instruction write word through the horizontal channel
# =====================================================================

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Copies whose pins a load reaches through up to a few gates, as a set of
# sides; a register or a macro other than a copy ends the search as other
proc copy_sides_of {iterm depth east_copies west_copies} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$name in $east_copies} {
        return {east}
    }
    if {$name in $west_copies} {
        return {west}
    }
    set master [$inst getMaster]
    if {$depth == 0 || [$master isBlock] || [is_register $master]} {
        return {other}
    }
    set sides {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend sides {*}[copy_sides_of $load [expr {$depth - 1}] $east_copies $west_copies]
            }
        }
        if {[llength [[$output getNet] getBTerms]]} {
            lappend sides other
        }
    }
    return [lsort -unique $sides]
}

# Nets of the writer's word and everything between them and the copies
proc write_cone_nets {prefix depth} {
    set block [ord::get_db_block]
    set nets [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]] && [is_register [$inst getMaster]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend front [$iterm getNet]
                }
            }
        }
    }
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $nets $net]} {
                continue
            }
            dict set nets $net 1
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [is_register [$inst getMaster]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $nets]
}

# Every net of the write cone that reaches both east copies and anything
# else hands its east loads to a repeater at the east end of the
# horizontal channel. The repeaters stay fixed through global placement,
# so that the placer keeps the writer's end of each net at the west end
# of the channel and the router takes the channel between them.
proc place_east_write_repeaters {prefix master_name box depth} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set east_copies {}
    set west_copies {}
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
            if {[[$inst getBBox] xMin] > $die_middle} {
                lappend east_copies [$inst getName]
            } else {
                lappend west_copies [$inst getName]
            }
        }
    }
    if {![llength $east_copies]} {
        return {}
    }

    lassign $box x1 y1 x2 y2
    set columns [expr {max(1, int(($x2 - $x1) / [$master getWidth]))}]
    set repeaters {}
    set index 0
    foreach net [write_cone_nets $prefix $depth] {
        set east_loads {}
        set other 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[copy_sides_of $load $depth $east_copies $west_copies] eq {east}} {
                lappend east_loads $load
            } else {
                set other 1
            }
        }
        if {![llength $east_loads] || !$other} {
            continue
        }
        set repeater [odb::dbInst_create $block $master "east_write_$index"]
        set feed [odb::dbNet_create $block "east_write_net_$index"]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $feed
        foreach load $east_loads {
            $load disconnect
            $load connect $feed
        }
        set column [expr {$index % $columns}]
        set row    [expr {$index / $columns}]
        set x [expr {$x1 + $column * [$master getWidth]}]
        set y [expr {$y1 + $row * [$master getHeight]}]
        if {$y + [$master getHeight] > $y2} {
            error "write word: [llength $repeaters] repeaters fill the channel end, more remain"
        }
        $repeater setLocation $x $y
        $repeater setPlacementStatus FIRM
        lappend repeaters $repeater
        incr index
    }
    return $repeaters
}
