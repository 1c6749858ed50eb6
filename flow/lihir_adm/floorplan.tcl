# =====================================================================
# floorplan.tcl  Outline, macros, pins and keep-outs of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_design_netlist $::env(LIHIR_ADM_NETLIST)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Macros by master
# ---------------------------------------------------------------------
set banks  [macros_by_index $bank_master {u_bank(\d)}]
set copies [macros_by_index $copy_master {u_imem(\d)}]
if {[llength $banks] != 4 || [llength $copies] != 4} {
    error "floorplan: found [llength $banks] partitions and [llength $copies] instruction copies, expected 4 each"
}

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
# Heights are whole rows. Partition columns start on 0.432 um, where the
# site, M3 and M5 grids meet, so the partitions' pins stay on the top's
# tracks. The copy strips take what is left of the 2:1 width, shared
# between a west and an east strip when the copies stand on both sides;
# if a strip is too narrow for a copy and its registers, the client
# strips grow by a row.
set bank_width  [macro_width $bank_master]
set bank_height [macro_height $bank_master]
set bank_rows   [expr {int(ceil($bank_height / $row_height - 1e-6))}]
set copy_width  [macro_width $copy_master]
set copy_height [macro_height $copy_master]
set copy_strip_min [expr {$copy_width + 2 * $macro_halo + 4.0}]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

while 1 {
    set south_y  [expr {$strip_rows * $row_height}]
    set north_y  [expr {$south_y + ($bank_rows + $channel_rows) * $row_height}]
    set die_height [expr {$north_y + ($bank_rows + $strip_rows) * $row_height}]
    set die_width  [expr {2 * $die_height}]
    if {$copy_sides eq "both"} {
        set spare  [expr {$die_width - 2 * $bank_width - $channel_min}]
        set west_x [snap_down [expr {$spare / 2.0}] $column_grid]
        set east_x [snap_up [expr {$west_x + $bank_width + $channel_min}] $column_grid]
    } else {
        set east_x [snap_down [expr {$die_width - $bank_width}] $column_grid]
        set west_x [snap_down [expr {$east_x - $channel_min - $bank_width}] $column_grid]
    }
    set east_strip [expr {$die_width - $east_x - $bank_width}]
    if {$west_x >= $copy_strip_min && ($copy_sides ne "both" || $east_strip >= $copy_strip_min)} {
        break
    }
    incr strip_rows
}
set channel_width [expr {$east_x - $west_x - $bank_width}]
if {$channel_width > $channel_max} {
    error "floorplan: vertical channel of $channel_width um is over $channel_max um"
}

# The core leaves one row free at the north and south edges, so that the
# outer rails and their vias lie inside the die.
initialize_floorplan -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
                     -site $site
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, copy strips %.3f and %.3f um, client strips %.3f um, channels %.3f x %.3f um" \
    $die_width $die_height $west_x $east_strip [expr {$strip_rows * $row_height}] \
    $channel_width [expr {$channel_rows * $row_height}]]

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
# The south row is mirrored so that its pin edge faces the south strip.
set bank_places [list \
    [list $west_x $north_y $north_orient] \
    [list $east_x $north_y $north_orient] \
    [list $west_x $south_y $south_orient] \
    [list $east_x $south_y $south_orient]]

foreach inst $banks place $bank_places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------
# Instruction copies
# ---------------------------------------------------------------------
# With copies on both sides, copies 0 and 2 stand in the west strip and
# copies 1 and 3 in the east strip, pins turned to the partitions, either
# one above and one below the horizontal channel, so that the write word
# runs along the channel, or at the strip's north and south ends.
# Otherwise all four are stacked against the west edge, copies 0 and 1
# from the top down and 2 and 3 from the bottom up.
set copy_gap [expr {4 * $row_height}]
set copy_rows [expr {int(ceil(($copy_height + $copy_gap) / $row_height - 1e-6))}]
set top_y  [snap_down [expr {$die_height - $row_height - $copy_height}] $row_height]
set east_copy_x [expr {$die_width - $copy_width}]
# Beside the channel the copies stand apart by the write buffer's band,
# and the upper ones are mirrored, so that every copy's read data pins
# face its client strip and its write data and address pins the band.
set channel_y [expr {$south_y + $bank_rows * $row_height + $channel_rows * $row_height / 2.0}]
set band_gap [expr {$write_band + 2 * $macro_halo}]
set upper_y [snap_down [expr {$channel_y + $band_gap / 2.0}] $row_height]
set lower_y [snap_down [expr {$channel_y - $band_gap / 2.0 - $copy_height}] $row_height]
if {$copy_sides eq "both" && $copy_rows_at eq "channel"} {
    set copy_places [list \
        [list 0.0 $upper_y R180] \
        [list $east_copy_x $upper_y MX] \
        [list 0.0 $lower_y MY] \
        [list $east_copy_x $lower_y R0]]
} elseif {$copy_sides eq "both"} {
    set copy_places [list \
        [list 0.0 $top_y MY] \
        [list $east_copy_x $top_y R0] \
        [list 0.0 $row_height MY] \
        [list $east_copy_x $row_height R0]]
} else {
    set copy_places [list \
        [list 0.0 $top_y MY] \
        [list 0.0 [expr {$top_y - $copy_rows * $row_height}] MY] \
        [list 0.0 $row_height MY] \
        [list 0.0 [expr {($copy_rows + 1) * $row_height}] MY]]
}

# Each place is raised to the next one that puts the M4 pins on tracks
foreach inst $copies place $copy_places {
    lassign $place x y orient
    set y [track_aligned_y $copy_master M4 $y $orient]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------
# Rows, end caps and taps
# ---------------------------------------------------------------------
tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master  $tap_master \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo
add_missing_taps $tap_master $tap_distance
report_tap_reach $tap_master 30.0

# ---------------------------------------------------------------------
# Channel keep-out
# ---------------------------------------------------------------------
# Soft blockages keep the global placer's logic out of the channels, which
# are left to repeaters and clock buffers. Where the return selects stand
# in the horizontal channel, only the vertical one is kept out.
set vertical_channel [list [expr {$west_x + $bank_width}] $south_y $east_x [expr {$north_y + $bank_height}]]
set horizontal_channel [list $west_x [expr {$south_y + $bank_height}] $die_width $north_y]
set keep_out [list $vertical_channel]

# The centre-line crossing of each client strip meets the vertical
# channel's own wires at the channel's mouth, where global route found its
# worst gcells. The strips keep logic out of a stretch around each mouth.
if {$mouth_margin > 0} {
    set mouth_low  [expr {$west_x + $bank_width - $mouth_margin}]
    set mouth_high [expr {$east_x + $mouth_margin}]
    lappend keep_out [list $mouth_low $row_height $mouth_high $south_y]
    lappend keep_out [list $mouth_low [expr {$north_y + $bank_height}] $mouth_high [expr {$die_height - $row_height}]]
}
if {$select_area eq "strips"} {
    lappend keep_out $horizontal_channel
}
foreach area $keep_out {
    lassign $area x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# ---------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------
# Every third M7 track, counted from the first one at the west edge, is
# left to the chip's packet buses. A routing obstruction 20 nm wide on the
# centre line of each covers it over the whole die. No wire on that track
# can miss it, and the neighbouring tracks keep their legal spacing. An
# obstruction the full width of a wire made pdngen drop the stacked vias
# of the supply straps on those neighbouring tracks.
set m7 [$tech findLayer M7]
set m7_half_width [expr {round(0.010 * $dbu)}]
set reserved 0
set track_index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$track_index % 3 == 0} {
        odb::dbObstruction_create $block $m7 \
            [expr {$x - $m7_half_width}] 0 \
            [expr {$x + $m7_half_width}] [expr {round($die_height * $dbu)}]
        incr reserved
    }
    incr track_index
}
puts "floorplan: $reserved of $track_index M7 tracks reserved"

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
# With the pin plan set to the file, every pin comes from the committed
# pin file. Otherwise the pins are placed from the data flow, each
# client's pins over its partition and the west pins in the file's order
# between the west copies, and the pin file is later written from the
# routed layout.
source $flow_dir/lib/pins.tcl
if {$pin_plan eq "file"} {
    set pin_count [place_pins_from_file $pin_file]
    puts "floorplan: $pin_count pins placed from $pin_file"
} else {
    source $flow_dir/lihir_adm/pin_plan.tcl
    place_client_pins_by_flow $client_pin_pitch $client_pin_layers $client_pin_spread
    set west_count [place_west_pins_by_flow $pin_file $west_pin_pitch $west_pin_layers [expr {2 * $macro_halo}]]
    puts "floorplan: client pins placed over their partitions, $west_count west pins in the order of $pin_file"
}

# ---------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------
check_macros_legal {R0 R180 MX MY}
run_hook floorplan
write_db  $out/1_floorplan.odb
write_def $out/1_floorplan.def
