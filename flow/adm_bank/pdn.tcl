# =====================================================================
# pdn.tcl  Power grid of adm_bank, supply pins on M6
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $out/1_floorplan.odb

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------
# M1 and M2 follow the rails, M5 and M6 form the mesh. The M6 straps are
# the supply pins and take about a seventh of the M6 tracks, which the
# top level needs for routing over the partition.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------
# The fakeram supplies are M4 stripes across the whole macro; the M5
# straps of the core grid run over the macros and drop onto them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------
# Stripe-end vias at macro pin edges
# ---------------------------------------------------------------------
# A strap that grazes the pin-side end of a macro's M4 stripes gets a
# narrow via array whose M4 pad ends 24 nm from the macro's signal pins
# and the wires on them, under the 40 nm end-to-end spacing. Those vias
# are taken out; each stripe keeps the full crossings of the other straps.
set block [ord::get_db_block]
set pin_edge_margin [expr {round(0.064 * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set pad_west [expr {$x + [$box xMin]}]
                    set pad_east [expr {$x + [$box xMax]}]
                }
            }
            foreach macro $macro_boxes {
                if {$y < [$macro yMin] || $y > [$macro yMax]} {
                    continue
                }
                if {abs($pad_west - [$macro xMin]) <= $pin_edge_margin
                    || abs([$macro xMax] - $pad_east) <= $pin_edge_margin} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed M4-M5 vias taken out at macro pin edges"

# ---------------------------------------------------------------------
# Supply vias onto the macros' M4 stripes, legal on their own
# ---------------------------------------------------------------------
# The macro grid's M4-M5 vias have one M4 pad over both cut rows, 96 nm
# tall like the stripe under it. M4.W.3 bars a vertical M4 width that is
# an even multiple of 24 nm; where the macro's pins are drawn the pad
# merges into the stripe, but a level that does not draw the pins of
# macros nested in this partition judges the pad alone. Each such via is
# replaced by one with the same cuts and M5 shape and a pad of its own
# for each cut row: the cut's height (24 nm) and 11 nm past the cut at
# both ends along M4, the form of the kit's single-cut VIA45. The vias
# are chosen by their layers (M4 to M5) and by lying on a macro's supply
# pin of their own net.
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

proc split_pad_via {block via end_extension} {
    set name "[$via getName]_split"
    set split [$block findVia $name]
    if {$split ne "NULL"} {
        return $split
    }
    set split [odb::dbVia_create $block $name]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        switch -- [$layer getName] {
            V4 {
                odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                set m4 [[$block getTech] findLayer M4]
                odb::dbBox_create $split $m4 [expr {[$box xMin] - $end_extension}] [$box yMin] \
                    [expr {[$box xMax] + $end_extension}] [$box yMax]
            }
            M5 {
                odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $split
}

set end_extension [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
set stripes [macro_supply_rects $block M4]
set split_count 0
set kept_count 0
foreach net_name {VDD VSS} {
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
puts "pdn: $split_count M4-M5 vias on macro supply stripes given a pad for each cut row; $kept_count other M4-M5 vias kept"
if {$split_count == 0} {
    error "pdn: no M4-M5 via lies on a macro supply stripe"
}

# The followpins touch the west and east edges, where pdngen makes them
# pins too; only the M6 straps are to be supply pins
remove_supply_pins_except M6

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supply_connections

run_hook pdn
write_db $out/2_pdn.odb
