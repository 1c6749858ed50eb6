# =====================================================================
# pdn_vias.tcl  Supply vias onto macro M4 stripes
# =====================================================================

# The grid generator's M4-M5 vias onto a macro's M4 supply stripes have
# one M4 pad as tall as the stripe (96 nm). M4.W.3 bars a vertical M4
# width that is an even multiple of 24 nm; where the macro's pins are
# drawn the pad merges into the stripe, but a level that does not draw
# the pins of nested macros judges the pad alone. Each such via is
# replaced by one with the same cuts and M5 shape and an M4 pad for each
# row of cuts: the cut's height (24 nm) and 11 nm past the outer cuts
# along M4, the form of the kit's single-cut VIA45. Cuts side by side
# share one pad, because pads of their own would stand 12 nm apart,
# under the M4 end spacing.

# Supply pin shapes of the block instances on one layer, in the block's
# coordinates: {net xMin yMin xMax yMax} each
proc macro_supply_rects {block layer_name} {
    set rects {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [[$inst findITerm [$mterm getName]] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
                        continue
                    }
                    set rect [$box getBox]
                    $transform apply $rect
                    lappend rects [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $rects
}

# Block via <name>_split: the via's cuts and M5 shape, one M4 pad per cut row
proc split_pad_via {block via end_extension} {
    set name "[$via getName]_split"
    set split [$block findVia $name]
    if {$split ne "NULL"} {
        return $split
    }

    # Reach of each cut row along M4
    set rows [dict create]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "V4"} {
            continue
        }
        set row [list [$box yMin] [$box yMax]]
        set west [$box xMin]
        set east [$box xMax]
        if {[dict exists $rows $row]} {
            lassign [dict get $rows $row] row_west row_east
            set west [expr {min($west, $row_west)}]
            set east [expr {max($east, $row_east)}]
        }
        dict set rows $row [list $west $east]
    }

    # Each row's pad follows the row's first cut
    set split [odb::dbVia_create $block $name]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        switch -- [$layer getName] {
            V4 {
                odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                set row [list [$box yMin] [$box yMax]]
                if {[dict exists $rows $row]} {
                    lassign [dict get $rows $row] west east
                    set m4 [[$block getTech] findLayer M4]
                    odb::dbBox_create $split $m4 [expr {$west - $end_extension}] [$box yMin] \
                        [expr {$east + $end_extension}] [$box yMax]
                    dict unset rows $row
                }
            }
            M5 {
                odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $split
}

# Replace every M4-M5 via of the nets that lies on a macro supply stripe
# of its own net. Returns {replaced kept}, kept counting the other M4-M5
# block vias of the nets.
proc split_macro_supply_vias {block nets} {
    set end_extension [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
    set stripes [macro_supply_rects $block M4]
    set split_count 0
    set kept_count 0
    foreach net_name $nets {
        foreach swire [[$block findNet $net_name] getSWires] {
            set targets {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"
                    || [[$via getTopLayer] getName] ne "M5"} {
                    continue
                }
                lassign [$sbox getViaXY] x y
                set on_stripe 0
                foreach stripe $stripes {
                    lassign $stripe stripe_net x0 y0 x1 y1
                    if {$stripe_net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set on_stripe 1
                        break
                    }
                }
                if {$on_stripe} {
                    lappend targets $sbox
                } else {
                    incr kept_count
                }
            }
            foreach sbox $targets {
                set via [$sbox getBlockVia]
                lassign [$sbox getViaXY] x y
                set shape [$sbox getWireShapeType]
                odb::dbSBox_create $swire [split_pad_via $block $via $end_extension] $x $y $shape
                odb::dbSBox_destroy $sbox
                incr split_count
            }
        }
    }
    return [list $split_count $kept_count]
}
