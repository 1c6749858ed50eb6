# =====================================================================
# place.tcl  Repair and legal placement of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $out/4_gpl.odb
read_mode_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement and repair estimate wires at the mean of M4 to M7, as the
# global placement did. The hold buffers are kept for hold repair.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_dont_use [get_lib_cells {HB*}]
run_hook place_setup

# ---------------------------------------------------------------------
# Bank return repeaters
# ---------------------------------------------------------------------
# Each partition return output gets one repeater beside its pin, which
# drives the four clients' selects. Without it, repair put a buffer of
# its own at each pin and later ones along the way, which zigzagged.
if {$return_repeaters} {
    source $flow_dir/lihir_adm/returns.tcl
    plan_return_repeaters -chains 0
}

estimate_parasitics -placement
check_constraints_clean $out/reports/5_place_constraints.txt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
repair_design
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

# Repair buffers on nets over a partition land where no row is, so the
# cells are legalized once before setup repair and again after it.
detailed_placement
estimate_parasitics -placement
repair_design

# Setup repair on ideal clocks; the tree and hold repair come later
if {$place_repeaters} {
    repair_timing -setup
} else {
    repair_timing -setup -skip_buffering
}

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
check_macros_legal {R0 R180 MX MY}
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

run_hook place
write_db      $out/5_place.odb
write_def     $out/5_place.def
write_verilog $out/5_place.v
report_design_area
