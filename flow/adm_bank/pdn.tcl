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
# The macro grid's M4-M5 vias have one 96 nm M4 pad over both cut rows,
# which M4.W.3 bars at a level that does not draw the nested SRAMs' pins.
# Each via on a macro supply pin of its own net gets a pad for each cut
# row instead.
source $flow_dir/lib/pdn_vias.tcl
lassign [split_macro_supply_vias $block {VDD VSS}] split_count kept_count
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
