# =====================================================================
# pin_plan.tcl  Client and west pins placed from the data flow
# =====================================================================

proc pin_x {inst pin} {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    if {!$found} {
        error "pins: [$inst getName]/$pin has no shape"
    }
    return [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Each client's pins stand over the partition beside its strip: every
# 64-bit data word over the same word of the partition's return pins,
# the instruction word in eight groups between the words, and the request
# and status pins over the partition's request pins.
proc place_client_pins_by_flow {pitch layers {spread bank}} {
    global bank_master
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set banks [macros_by_index $bank_master {u_bank(\d)}]

    set half_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set west_x [expr {[$die xMax] / double($dbu)}]
    set east_x [expr {[$die xMin] / double($dbu)}]
    foreach inst $banks {
        set west_x [expr {min($west_x, [[$inst getBBox] xMin] / double($dbu))}]
        set east_x [expr {max($east_x, [[$inst getBBox] xMax] / double($dbu))}]
    }
    set client_spans [list \
        [list top    $west_x $half_x] \
        [list top    $half_x $east_x] \
        [list bottom $west_x $half_x] \
        [list bottom $half_x $east_x]]

    # Spread over the whole die edge, each group keeps its place relative
    # to its partition's span, stretched out to the die's own edge
    set die_west [expr {[$die xMin] / double($dbu)}]
    set die_east [expr {[$die xMax] / double($dbu)}]
    set stretches [list \
        [list $west_x $half_x $die_west $half_x] \
        [list $half_x $east_x $half_x $die_east] \
        [list $west_x $half_x $die_west $half_x] \
        [list $half_x $east_x $half_x $die_east]]

    # Pins placed earlier are taken off first, so that no group finds its
    # track taken and moves on
    foreach bterm [$block getBTerms] {
        if {[regexp {^c\d_} [$bterm getName]]} {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }

    set client 0
    foreach bank $banks span $client_spans stretch $stretches {
        lassign $span edge low high
        lassign $stretch from_low from_high to_low to_high
        if {$spread eq "die"} {
            set low  $to_low
            set high $to_high
        }
        set prefix c${client}_
        set groups {}
        set word_centres {}
        for {set word 0} {$word < 8} {incr word} {
            set centre [expr {([pin_x $bank "rsp_data\[[expr {64 * $word}]\]"] + \
                               [pin_x $bank "rsp_data\[[expr {64 * $word + 63}]\]"]) / 2}]
            lappend word_centres $centre
            lappend groups [list $centre [port_bits_range ${prefix}rsp_data [expr {64 * $word}] 64]]
        }
        for {set part 0} {$part < 8} {incr part} {
            if {$part < 7} {
                set centre [expr {([lindex $word_centres $part] + [lindex $word_centres [expr {$part + 1}]]) / 2}]
            } else {
                set centre [expr {[lindex $word_centres 7] + 12.0}]
            }
            set width [expr {min(31, 248 - 31 * $part)}]
            lappend groups [list $centre [port_bits_range ${prefix}rsp_instr [expr {31 * $part}] $width]]
        }
        set control [concat [list ${prefix}req_valid] [port_bits ${prefix}req_ptr 10] \
                            [port_bits ${prefix}req_index 6] [port_bits ${prefix}req_tag 8] \
                            [list ${prefix}rsp_valid] [port_bits ${prefix}rsp_tag 8] \
                            [port_bits ${prefix}rsp_err 10] [port_bits ${prefix}slot 4] [list ${prefix}ready]]
        lappend groups [list [pin_x $bank req_valid] $control]

        set ordered {}
        foreach group [lsort -real -index 0 $groups] {
            lassign $group centre ports
            if {$spread eq "die"} {
                set centre [expr {$to_low + ($centre - $from_low) * ($to_high - $to_low) / ($from_high - $from_low)}]
            }
            lappend ordered $centre $ports
        }
        place_pin_groups $edge $ordered $pitch $layers $low $high
        incr client
    }
}

# The west pins keep the order of the committed pin file, in the longest
# stretch of the west edge that no copy covers. Where they do not fit
# there, their spread is scaled about the stretch's middle; pins that fit
# keep their places, so that the file written from the routed layout
# reproduces itself.
proc place_west_pins_by_flow {path pitch layers clearance} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    set covered {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] <= [$die xMin]} {
            lappend covered [list [expr {[$box yMin] / double($dbu) - $clearance}] \
                                  [expr {[$box yMax] / double($dbu) + $clearance}]]
        }
    }
    set low  [expr {[$die yMin] / double($dbu)}]
    set high [expr {[$die yMax] / double($dbu)}]
    set best {0 0}
    set cursor $low
    foreach span [concat [lsort -real -index 0 $covered] [list [list $high $high]]] {
        lassign $span start end
        if {$start - $cursor > [lindex $best 1] - [lindex $best 0]} {
            set best [list $cursor $start]
        }
        set cursor [expr {max($cursor, $end)}]
    }
    lassign $best low high

    set rows {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line ","] name layer edge x1 y1 x2 y2 status
        if {$edge eq "W"} {
            lappend rows [list [expr {($y1 + $y2) / 2.0}] $name $layer $x1 $y1 $x2 $y2 $status]
        }
    }
    close $in
    set rows [lsort -real -index 0 $rows]
    if {![llength $rows]} {
        error "pins: $path has no west pins"
    }
    foreach row $rows {
        set name [lindex $row 1]
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $path names $name, which the netlist lacks"
        }
        foreach bpin [[$block findBTerm $name] getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }

    # Pins that fit keep the file's layer and track
    set first [lindex $rows 0 0]
    set last  [lindex $rows end 0]
    if {$first >= $low && $last <= $high} {
        foreach row $rows {
            lassign $row y name layer
            place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMin] / double($dbu)}] $y] \
                -force_to_die_boundary
        }
        return [llength $rows]
    }

    set scale [expr {min(1.0, ($high - $low - 2 * $pitch) / max($last - $first, $pitch))}]
    set shift [expr {($low + $high) / 2.0 - ($first + $last) / 2.0 * $scale}]
    set groups {}
    foreach row $rows {
        lassign $row y name
        lappend groups [expr {$y * $scale + $shift}] [list $name]
    }
    place_pin_groups left $groups $pitch $layers $low $high
    return [llength $rows]
}
