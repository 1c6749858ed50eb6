# =====================================================================
# adm_bank.sdc  Bank partition constraints, func and shift modes
# =====================================================================

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# Sign-off names the mode. In func it holds scan_en at 0; in shift, the
# test mode at 10 ns, scan_en is free, so that the shift paths, the
# capture paths and the paths from scan_en to every SE pin are all timed.
# The flow's own runs take func with scan_en free, so that a clock gate
# still passes the clock and the shift paths behind it get hold repair.
set sdc_mode    func
set sdc_signoff 0
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode    $::SIGNOFF_MODE
    set sdc_signoff 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode    $::env(SIGNOFF_MODE)
    set sdc_signoff 1
}

switch -- $sdc_mode {
    func    { set core_period   909 }
    shift   { set core_period 10000 }
    default { error "adm_bank.sdc: unknown mode $sdc_mode" }
}

# Port budgets, as shares of the period that the top takes outside,
# rounded up to the ps
set req_in  [expr {ceil(0.60 * $core_period)}]
set cfg_in  [expr {ceil(0.50 * $core_period)}]
set rsp_out [expr {ceil(0.65 * $core_period)}]
set cfg_out [expr {ceil(0.50 * $core_period)}]
set scan_io [expr {ceil(0.20 * $core_period)}]

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------
# Port drivers
# ---------------------------------------------------------------------
# The partition's timing views are written with SDC_NO_DRIVERS=1, because
# the view writer would otherwise add this driver to every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------
if {$sdc_signoff} {
    if {$sdc_mode eq "func"} {
        # Functional capture: the scan flops take D, the gates their enable.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Test mode: scan_en stays free, so both of its values and its own
        # paths to the SE pins are timed. The reset stays inactive.
        set_case_analysis 1 [get_ports rst_core_n]
    }
}

# ---------------------------------------------------------------------
# Port loads
# ---------------------------------------------------------------------
set_load 5 [all_outputs]

# ---------------------------------------------------------------------
# Port delays, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Read request from the top's crossbar
set request_ports [get_ports {req_valid req_row[*]}]
set_input_delay {*}$core -max $req_in $request_ports
set_input_delay {*}$core -min 0       $request_ports

# Read response to the top's return select
set response_ports [get_ports {rsp_valid rsp_data[*] rsp_uncorr[*] rsp_corr}]
set_output_delay {*}$core -max $rsp_out $response_ports
set_output_delay {*}$core -min 0        $response_ports

# Configuration bus and the synchronized reset from the top
set config_inputs [get_ports {cfg_valid cfg_we cfg_addr[*] cfg_wdata[*] rst_core_n}]
set_input_delay {*}$core -max $cfg_in $config_inputs
set_input_delay {*}$core -min 0       $config_inputs

set config_outputs [get_ports {cfg_rdata[*] cfg_ready}]
set_output_delay {*}$core -max $cfg_out $config_outputs
set_output_delay {*}$core -min 0        $config_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_io $scan_inputs
set_input_delay {*}$core -min 0        $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $scan_io $scan_outputs
set_output_delay {*}$core -min 0        $scan_outputs
