# =====================================================================
# lihir_adm_gate_in_channel.tcl  Gated register moved into a channel
# =====================================================================

# A placement on which the tree stage once stopped: one register of an
# instruction-word gate lies in the vertical channel, so the gate gets a
# copy there that the trunk hangs on its own branch. The case folder then
# runs the tree stage on it.
source flow/lihir_adm/setup.tcl
read_stage $::env(CASE_SOURCE)/5_place.odb

set block [ord::get_db_block]
set flop  [$block findInst {u_imem1.g_word\[2\].held\[19\]$_DFF_P_}]
if {$flop eq "NULL"} {
    error "case: register u_imem1.g_word\[2\].held\[19\] not found"
}

# The channel lies between the partition columns
set columns [lsort -integer [lmap inst [macros_by_index $bank_master {u_bank(\d)}] {[$inst getBBox] xMax}]]
set west_east [lindex $columns 0]
set x [expr {$west_east + round(3.0 * [$block getDbUnitsPerMicron])}]
set bank [lindex [macros_by_index $bank_master {u_bank(\d)}] 0]
set y [expr {[[$bank getBBox] yMin] + round(20 * $row_height * [$block getDbUnitsPerMicron])}]
$flop setLocation $x $y
$flop setPlacementStatus PLACED
detailed_placement
puts [format "case: [$flop getName] at (%.2f, %.2f) um" {*}[lmap v [$flop getLocation] {expr {$v / 1000.0}}]]
write_db $out/5_place.odb
