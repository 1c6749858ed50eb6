# =====================================================================
# lihir_adm_scan.sdc  Scan paths by mode, sign-off only
# =====================================================================

# In func, scan_en is held at 0, and every scan flop then takes D, so a
# value on SI never reaches QN (the cell's function is QN = !(SE ? SI : D)).
# The kit's scan flops give their SI arcs no condition on SE, so the timer
# would still time the chains at 909 ps: scan_in ports into the first
# flops, and the last flops to scan_out, which only the shift mode reads.
# The shift mode times all of them at 10 ns.
set scan_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set scan_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set scan_mode $::env(SIGNOFF_MODE)
}
if {$scan_mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to   [get_ports {scan_out[*]}]
}

# In shift, scan_en also drives the SE pins of chain 63 on clk_reg. The
# core clock's input delay makes those paths crossings, whose hold is
# false, so scan_en takes the register clock too and each SE pin is timed
# for setup and hold against its own clock. The file follows
# lihir_adm.sdc, which sets reg and reg_other.
if {$scan_mode eq "shift"} {
    set_input_delay {*}$reg -max $reg_other -add_delay [get_ports scan_en]
    set_input_delay {*}$reg -min 0          -add_delay [get_ports scan_en]
}
