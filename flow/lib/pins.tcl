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

# Pins of a committed pin file, one row a port: name, layer, edge, the
# pin rectangle in um and the DEF status. Every signal port of the netlist
# must have a row, and every row a port.
proc place_pins_from_file {path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set unit  [$block getDbUnitsPerMicron]
    set rows [dict create]
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line ","]
        if {[llength $fields] != 8} {
            error "pins: $path: cannot read '$line'"
        }
        set name [lindex $fields 0]
        if {[dict exists $rows $name]} {
            error "pins: $path lists $name twice"
        }
        dict set rows $name [lrange $fields 1 end]
    }
    close $in

    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $rows $name]} {
            error "pins: port $name has no row in $path"
        }
        lassign [dict get $rows $name] layer_name edge x1 y1 x2 y2 status
        dict unset rows $name
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pins: $path gives $name the unknown layer $layer_name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer \
            [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
            [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
        switch -- $status {
            FIXED   { $bpin setPlacementStatus FIRM }
            PLACED  { $bpin setPlacementStatus PLACED }
            default { error "pins: $path gives $name the unknown status $status" }
        }
        incr placed
    }
    if {[dict size $rows]} {
        error "pins: $path lists [dict size $rows] ports the netlist lacks, first [lindex [dict keys $rows] 0]"
    }
    return $placed
}
