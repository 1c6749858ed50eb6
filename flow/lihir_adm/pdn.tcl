# =====================================================================
# pdn.tcl  Power grid of the top, M1 rails to M9 straps
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $out/1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------
# Stripe offsets give the centre of the first strap, which is VDD.
# M7 straps are single wires on free tracks, in VDD and VSS pairs on the
# two tracks between reserved ones, because every third M7 track belongs
# to the chip. Their offset is taken from the M7 track grid.
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_pitch  [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_strap_pitch [expr {60 * $m7_pitch}]

# The first pair stands half a pitch in from the west edge, because a
# pair on the edge put its rail stacks among the west pins, where 380 of
# the 605 faults left by detailed route lay
set m7_first  [expr {[lindex $m7_tracks 1] / double($dbu) + 30 * $m7_pitch}]

# The chip's bump sites, one VDD and one VSS every 50 um in each
# direction, form a checkerboard at 25 um that is centred on the die with
# each 16 um pad inside it. The lattice origin is kept in the database
# for the bump file and the drop analysis.
set bump_pitch 50.0
set bump_pad   16.0
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_step [expr {$bump_pitch / 2}]
set bump_x0 [expr {($die_width  - floor(($die_width  - $bump_pad) / $half_step) * $half_step) / 2}]
set bump_y0 [expr {($die_height - floor(($die_height - $bump_pad) / $half_step) * $half_step) / 2}]
odb::dbDoubleProperty_create $block bump_x0 $bump_x0
odb::dbDoubleProperty_create $block bump_y0 $bump_y0

# M9 pairs repeat every 10 um with the VDD straps 5 um either side of
# each VDD site, which puts the VSS straps 5 um either side of each VSS
# site. M8 pairs repeat every 5 um, so that no M7 strap runs more than
# 2.5 um to an M8 strap of its net; the thin M7 straps were most of the
# drop below M8 at a 10 um pitch. M8 straps are 1.5 um wide, which leaves
# the 1 um that long wide wires need between them.
set m9_width   3.0
set m9_pitch   10.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset  [expr {fmod($bump_x0 - $m9_pitch / 2 + $m9_pitch, $m9_pitch)}]
set m8_width   1.5
set m8_pitch   5.0
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m8_offset  [expr {fmod($bump_y0 - $m8_pitch / 2 + $m8_pitch, $m8_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 \
    -pitch $m7_strap_pitch -offset $m7_first
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset

# Via arrays stand at the pitches that the V6 and V8 spacing rules allow.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
# The partitions' M6 straps are their supply pins, and the top's M7
# straps land on them.
define_pdn_grid -name bank -macro -cells adm_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------------
# Instruction copies
# ---------------------------------------------------------------------
# M5 and M6 straps over each copy reach its M4 supply pins. The M5 straps
# stop 1.7 um short of the pin edge.
define_pdn_grid -name copy -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_stripe -grid copy -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid copy -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid copy -layers {M4 M5}
add_pdn_connect -grid copy -layers {M5 M6}
add_pdn_connect -grid copy -layers {M6 M7} -cut_pitch 0.078

pdngen

# The copies' M6 straps reach the west edge, where pdngen makes pins of
# them; the chip feeds the top on M9 alone.
remove_supply_pins_except M9

# ---------------------------------------------------------------------
# Rail stacks in the rows
# ---------------------------------------------------------------------
# Each M2-to-M7 stack has landing pads on M3 to M6 at every rail, and a
# strap's stacks in a column block the horizontal layers across the whole
# strip. Stacked at every strap, they left a column of horizontal
# overflow every 3.84 um in the client strips, and at every fourth strap
# a column every 15.4 um. Each rail there keeps its stack at every eighth
# strap pair, 30.7 um apart, and the rails take turns, so that a column
# holds only one rail stack in eight.
set rail_stack_every 8

set core_y0 [[$block getCoreArea] yMin]
set keep_boxes {}
set strip_west [[$block getDieArea] xMax]
set band_low   [[$block getDieArea] yMax]
set band_high  [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_boxes $box
    if {[[$inst getMaster] getName] eq $bank_master} {
        set strip_west [expr {min($strip_west, [$box xMin])}]
        set band_low   [expr {min($band_low, [$box yMin])}]
        set band_high  [expr {max($band_high, [$box yMax])}]
    }
}
# Rows within 2 um of a partition are cut short by its halo and keep
# their stacks, as do the channels and the west strip. Where the return
# selects stand in the horizontal channel, its rows are thinned as the
# strips' are.
set margin [expr {round(2.0 * $dbu)}]
set thin_low  $band_high
set thin_high $band_high
if {$select_area ne "strips"} {
    set thin_low  $band_low
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set thin_low [expr {max($thin_low, [$box yMax] + $margin)}]
        } else {
            set thin_high [expr {min($thin_high, [$box yMin] - $margin)}]
        }
    }
}
set removed 0
set rail_ties [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} {
                    continue
                }
                lassign [$sbox getViaXY] x y
            } else {
                # Pads between the cuts of a stack
                if {[[$sbox getTechLayer] getName] ni {M3 M4 M5 M6}
                    || [$sbox getDX] > 200 || [$sbox getDY] > 200} {
                    continue
                }
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
            set in_channel [expr {$y > $thin_low && $y < $thin_high}]
            if {$x < $strip_west || (!$in_channel && $y > $band_low - $margin && $y < $band_high + $margin)} {
                continue
            }
            set inside 0
            foreach box $keep_boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            set strap [expr {int(floor(($x / double($dbu) - $m7_first + $m7_pitch) / $m7_strap_pitch))}]
            set rail [expr {round(($y - $core_y0) / ($row_height * $dbu)) / 2}]
            set rail_via [expr {[$sbox isVia] && [[$via getBottomLayer] getName] eq "M2"}]
            if {$rail_via} {
                set region [expr {$y < $band_low ? "south" : ($y > $band_high ? "north" : "channel")}]
                dict lappend rail_ties [list $net_name $x $region] $y
            }
            if {($strap - $rail) % $rail_stack_every != 0
                && !$rail_via && !(![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M3")} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "pdn: $removed rail stack shapes taken out, each rail stacked at every $rail_stack_every strap pairs"

# ---------------------------------------------------------------------
# Rail ties on M3
# ---------------------------------------------------------------------
# A rail then reached a stack only every 30.7 um, and the sign-off drop
# map peaked at 21.7 mV on VSS in the north strip. Each thinned stack
# keeps its M2-to-M3 via, and one M3 wire along each strap column joins
# those vias to the column's full stacks, a few rails away. M3 runs
# across the horizontal layers, so the strips keep their tracks.
set m3 [$tech findLayer M3]
set tie_half [expr {round(0.009 * $dbu)}]
set ties 0
dict for {key ys} $rail_ties {
    lassign $key net_name x region
    if {[llength $ys] < 2} {
        continue
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    odb::dbSBox_create $swire $m3 [expr {$x - $tie_half}] [expr {$low - $tie_half}] \
        [expr {$x + $tie_half}] [expr {$high + $tie_half}] STRIPE
    incr ties
}
puts "pdn: $ties M3 rail ties along the strap columns"

# ---------------------------------------------------------------------
# Copy supply vias, legal on their own
# ---------------------------------------------------------------------
# The copy grid's M4-M5 vias have one 96 nm M4 pad over their cuts, which
# M4.W.3 bars at a chip level that does not draw the copies' pins. Each
# via on a copy's supply pin of its own net gets one 24 nm pad over its
# row of cuts instead.
source $flow_dir/lib/pdn_vias.tcl
lassign [split_macro_supply_vias $block {VDD VSS}] split_count kept_count
puts "pdn: $split_count M4-M5 vias on macro supply stripes given a pad for each cut row; $kept_count other M4-M5 vias kept"
if {$split_count == 0} {
    error "pdn: no M4-M5 via lies on a macro supply stripe"
}

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
# A grid that fails is kept apart for viewing, and the stage fails.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/reports/grid_$net.rpt} message]} {
        write_db $out/2_pdn.failed.odb
        error "pdn: $net grid is open: $message"
    }
}

check_supply_connections
source [file join [file dirname [info script]] bumps.tcl]

# ---------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------
run_hook pdn
write_db  $out/2_pdn.odb
write_def $out/2_pdn.def
