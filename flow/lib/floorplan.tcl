# =====================================================================
# floorplan.tcl  Macro queries and tap coverage
# =====================================================================

# Instances of one master, ordered by the index that a pattern takes
# from their names
proc macros_by_index {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> index]} {
            error "floorplan: $master instance [$inst getName] has no index by $pattern"
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc macro_width {master} {
    set m [[ord::get_db] findMaster $master]
    return [expr {double([$m getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {master} {
    set m [[ord::get_db] findMaster $master]
    return [expr {double([$m getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lowest place at or above y, in microns, that puts the macro's pins on
# the given layer onto that layer's tracks, in R0 or MY
proc track_aligned_y {master_name layer_name y {orient R0}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]

    set pin_y {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer && $pin_y eq ""} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    if {$pin_y eq ""} {
        error "floorplan: $master_name has no pin on $layer_name"
    }

    # A macro turned upside down has its pins measured from its top edge
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set origin [expr {round($y * $unit)}]
    set shift [expr {($first - $origin - $pin_y) % $step}]
    return [expr {double($origin + $shift) / $unit}]
}

# ---------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------
proc tap_instances_by_row {tap_master} {
    set block [ord::get_db_block]
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend by_row $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
    return $by_row
}

# Rows shorter than the tap step can come out of tapcell without a tap;
# such a row gets one tap at each end
proc add_missing_taps {tap_master distance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tap_master]
    set by_row [tap_instances_by_row $tap_master]
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set has_tap 0
        if {[dict exists $by_row $y]} {
            foreach x [dict get $by_row $y] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    set has_tap 1
                    break
                }
            }
        }
        if {$has_tap} {
            continue
        }
        foreach x [list [$box xMin] [expr {[$box xMax] - [$master getWidth]}]] {
            set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
        }
    }
    puts "floorplan: $added taps added in rows that had none"
}

# Longest distance from any point of a row to the nearest tap in the
# same row or in a row that shares one of its wells
proc report_tap_reach {tap_master limit} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set by_row [tap_instances_by_row $tap_master]
    set worst 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        foreach well [list [expr {$y - $height}] [expr {$y + $height}]] {
            set taps {}
            foreach row_y [list $y $well] {
                if {[dict exists $by_row $row_y]} {
                    lappend taps {*}[dict get $by_row $row_y]
                }
            }
            set reach [farthest_from_taps [$box xMin] [$box xMax] [lsort -integer $taps]]
            set worst [expr {max($worst, double($reach) / $unit)}]
        }
    }
    puts [format "floorplan: farthest row point from a tap %.2f um (limit %.1f)" $worst $limit]
    if {$worst > $limit} {
        error "floorplan: tap reach $worst um is over $limit um"
    }
}

proc farthest_from_taps {low high taps} {
    set inside {}
    foreach x $taps {
        if {$x >= $low && $x <= $high} {
            lappend inside $x
        }
    }
    if {[llength $inside] == 0} {
        return [expr {$high - $low}]
    }
    set worst [expr {max([lindex $inside 0] - $low, $high - [lindex $inside end])}]
    foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
        set worst [expr {max($worst, ($b - $a) / 2)}]
    }
    return $worst
}
