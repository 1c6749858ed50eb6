# =====================================================================
# patch.tcl  Banned cells replaced in the frozen routed database
# =====================================================================

source $::env(ECO_SETUP)

read_stage $eco_start

# The record of the frozen cells tells the route stage what changed
write_instance_record $out/frozen_cells.txt
set before [count_banned $banned_masters]

# ---------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------
set changes [patch_banned_cells $eco_table]
global_connect
check_supply_connections
set after [count_banned $banned_masters]

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
set swaps 0
set added 0
set out_file [open $out/1_patch_changes.txt w]
foreach change $changes {
    lassign $change name old new
    puts $out_file [list $name $old {*}$new]
    if {[llength $new] == 1} {
        incr swaps
    } else {
        incr added [expr {[llength $new] - 1}]
    }
}
close $out_file

set report [open $out/reports/1_patch.txt w]
set line [format "patch: %d banned instances before, %d after; %d swapped, %d decomposed, %d cells added" \
    [tcl::mathop::+ 0 {*}[dict values $before]] [tcl::mathop::+ 0 {*}[dict values $after]] \
    $swaps [expr {[llength $changes] - $swaps}] $added]
puts $line
puts $report $line
foreach master [lsort [dict keys $before]] {
    set left [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]
    puts $report [format "%-26s %6d %6d" $master [dict get $before $master] $left]
}
close $report
if {[dict size $after]} {
    error "eco: banned cells are left after the patch: $after"
}

# ---------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------
# The new cells overlap their neighbours and the frozen wires until the
# placement stage, so nothing is extracted here
write_db $out/1_patch.odb
write_verilog $out/1_patch.v

run_hook patch
