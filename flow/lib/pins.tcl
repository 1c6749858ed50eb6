# =====================================================================
# pins.tcl  Ordered pin groups along one die edge
# =====================================================================

# Each group is {center port-list}. Groups keep their order along the edge,
# are pushed apart where they overlap and are kept inside [low, high].
# Consecutive pins alternate between the given layers, each snapped to
# its own track grid.
proc place_pin_groups {edge groups pitch layers low high} {
    set starts {}
    set widths {}
    foreach {center ports} $groups {
        set width [expr {[llength $ports] * $pitch}]
        lappend starts [expr {$center - $width / 2.0}]
        lappend widths $width
    }

    set count [llength $widths]
    set cursor $low
    for {set i 0} {$i < $count} {incr i} {
        set start [expr {max([lindex $starts $i], $cursor)}]
        lset starts $i $start
        set cursor [expr {$start + [lindex $widths $i]}]
    }
    set cursor $high
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set start [expr {min([lindex $starts $i], $cursor - [lindex $widths $i])}]
        # A row of groups packed from low ends on low itself, give or
        # take the rounding of the sums
        if {$start < $low - 1e-6} {
            error "pins: [expr {$count}] groups do not fit between $low and $high at pitch $pitch"
        }
        lset starts $i $start
        set cursor $start
    }

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set slot 0
    set i 0
    foreach {center ports} $groups {
        set x [expr {[lindex $starts $i] + $pitch / 2.0}]
        foreach port $ports {
            set layer [lindex $layers [expr {$slot % [llength $layers]}]]
            set location [edge_pin_location $edge $x $layer $die $unit]
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            set x [expr {$x + $pitch}]
            incr slot
        }
        incr i
    }
}

proc edge_pin_location {edge along layer die unit} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$edge in {top bottom}} {
        set tracks [$grid getGridX]
        set far [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
    } else {
        set tracks [$grid getGridY]
        set far [expr {$edge eq "right" ? [$die xMax] : [$die xMin]}]
    }
    # Tracks of the pin layers come in one uniform pattern
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set index [expr {round(($along * $unit - $first) / double($step))}]
    set index [expr {max(0, min($index, [llength $tracks] - 1))}]
    set best [lindex $tracks $index]
    set best [expr {double($best) / $unit}]
    set far [expr {double($far) / $unit}]
    if {$edge in {top bottom}} {
        return [list $best $far]
    }
    return [list $far $best]
}

# Bus bits of a port in ascending index order
proc port_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

proc port_bits_range {name first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

# Bits of a port bus as the netlist has them, in ascending index order
proc bus_bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend found [list $index [$bterm getName]]
        }
    }
    if {![llength $found]} {
        error "pins: no port bus $name"
    }
    set bits {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend bits [lindex $entry 1]
    }
    return $bits
}
