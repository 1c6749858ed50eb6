# =====================================================================
# lihir_adm.sdc  Cluster top constraints, func and shift modes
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

# Periods and port budgets in ps
switch -- $sdc_mode {
    func {
        lassign {  909  4000} core_period reg_period
        lassign {  410   365} client_in client_out
        lassign { 2000  2000} reg_in reg_out
    }
    shift {
        lassign {10000 10000} core_period reg_period
        lassign { 2000  2000} client_in client_out
        lassign { 2000  2000} reg_in reg_out
    }
    default { error "lihir_adm.sdc: unknown mode $sdc_mode" }
}

# Scan and reset pins get a fifth of their own clock's period
set core_other [expr {0.20 * $core_period}]
set reg_other  [expr {0.20 * $reg_period}]

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The instruction copies have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------
# Port drivers
# ---------------------------------------------------------------------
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
        # paths to the SE pins are timed. Both resets stay inactive.
        set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]
    }
} else {
    # The flow's func runs leave scan_en free for hold repair of the shift
    # paths. Their setup, and the setup from scan_en to the SE pins, toggle
    # only in test at 10 ns, where the shift mode of sign-off times them
    # with scan_en free, so the flow does not repair them at 909 ps.
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
    set_false_path -setup -to   [get_ports {scan_out[*]}]
}

# ---------------------------------------------------------------------
# Port loads
# ---------------------------------------------------------------------
set_load  5 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]

# ---------------------------------------------------------------------
# Port delays, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# Client requests and responses
set client_inputs [get_ports {c?_req_valid c?_req_ptr[*] c?_req_index[*] c?_req_tag[*]}]
set_input_delay {*}$core -max $client_in $client_inputs
set_input_delay {*}$core -min 0          $client_inputs

set client_outputs [get_ports {c?_rsp_valid c?_rsp_data[*] c?_rsp_instr[*] c?_rsp_tag[*]
                               c?_rsp_err[*] c?_slot[*] c?_ready}]
set_output_delay {*}$core -max $client_out $client_outputs
set_output_delay {*}$core -min 0           $client_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max $reg_in $reg_inputs
set_input_delay {*}$reg -min 0       $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max $reg_out $reg_outputs
set_output_delay {*}$reg -min 0        $reg_outputs

# Resets, into their synchronizers; recovery and removal are timed
set_input_delay {*}$core -max $core_other [get_ports rst_core_n]
set_input_delay {*}$core -min 0           [get_ports rst_core_n]
set_input_delay {*}$reg  -max $reg_other  [get_ports rst_reg_n]
set_input_delay {*}$reg  -min 0           [get_ports rst_reg_n]

# Scan: chain 63 is the register clock's, the rest the core clock's
set core_scan_inputs [get_ports {scan_en scan_in[*]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs [get_ports {scan_in[63]}]]
set_input_delay {*}$core -max $core_other $core_scan_inputs
set_input_delay {*}$core -min 0           $core_scan_inputs
set_input_delay {*}$reg  -max $reg_other  [get_ports {scan_in[63]}]
set_input_delay {*}$reg  -min 0           [get_ports {scan_in[63]}]

set core_scan_outputs [get_ports {scan_out[*]}]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs [get_ports {scan_out[63]}]]
set_output_delay {*}$core -max $core_other $core_scan_outputs
set_output_delay {*}$core -min 0           $core_scan_outputs
set_output_delay {*}$reg  -max $reg_other  [get_ports {scan_out[63]}]
set_output_delay {*}$reg  -min 0           [get_ports {scan_out[63]}]

# ---------------------------------------------------------------------
# Configuration bus to the partitions
# ---------------------------------------------------------------------
# The hub's held access fields drive the partitions' cfg_we, cfg_addr and
# cfg_wdata directly. They load only when the hub takes an access, in its
# IDLE state; cfg_valid rises on the next edge, and a partition samples
# the fields on the edge after that, so they do not change on the edge in
# between. The assertion cfg_fields_held in core_hub checks this on every
# cycle of every bench run. Setup is therefore timed over two core
# periods, and hold stays on the launch edge. Func only: in shift the
# fields move with the chains on every edge.
if {$sdc_mode eq "func"} {
    set cfg_fields [get_cells {u_hub.access_write* u_hub.access_addr* u_hub.access_wdata*}]
    set cfg_inputs [get_pins {u_bank*/cfg_we u_bank*/cfg_addr[*] u_bank*/cfg_wdata[*]}]
    # Two periods for setup to the sampling edge, hold on the launch edge,
    # as the comment above explains (assertion cfg_fields_held). Through
    # the pins, so that flat timing across the partitions applies it too.
    set_multicycle_path 2 -setup -from $cfg_fields -through $cfg_inputs
    set_multicycle_path 1 -hold  -from $cfg_fields -through $cfg_inputs
}

# ---------------------------------------------------------------------
# Instruction write word to the copies
# ---------------------------------------------------------------------
# The write buffer loads a part only while no copy is pending, and a
# register access writes either a part or INSTR_WRITE, never both, so a
# copy that takes the word does so two or more edges after the buffer last
# changed. The proof writer_word_held (make prove-writer-word) shows this
# for every reachable state. The 248 buffer bits are timed over two core
# periods to the copies' data pins, with hold on the launch edge; the
# parity and index bits, which load with INSTR_WRITE, keep one period.
# Func only: in shift the buffer moves with the chains on every edge.
if {$sdc_mode eq "func"} {
    set word_bits [get_cells {u_writer.buffer*}]
    set copy_data [get_pins {u_imem*.u_sram.u_macro/wd_in[*]}]
    # A renamed or added buffer flop would leave the proven set unnoticed
    if {[llength $word_bits] != 248 || [llength $copy_data] != 1024} {
        error "lihir_adm.sdc: [llength $word_bits] write buffer flops and [llength $copy_data] copy data pins, expected 248 and 1024"
    }
    # Two periods for setup, hold on the launch edge (proof writer_word_held)
    set_multicycle_path 2 -setup -from $word_bits -to $copy_data
    set_multicycle_path 1 -hold  -from $word_bits -to $copy_data
}

# ---------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ---------------------------------------------------------------------
# Every path between the two clocks is a crossing of the register port
# handshake: a request or acknowledge level into a two-flop synchronizer,
# or address, data and read data held stable by that handshake. One period
# of the faster clock bounds the held data, so it settles before the
# synchronized level that qualifies it can be seen, and the bound ignores
# the clock trees, which are not related.
set cross_bound [expr {min($core_period, $reg_period)}]
set_max_delay $cross_bound -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay $cross_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The clocks are asynchronous, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# rst_core_n also enters the register port's own reset synchronizer on
# clk_reg. Its input delay counts from the mean clk_core arrival, about
# 0.9 ns into the tree at the top, which the general bound of one core
# period cannot hold. That synchronizer's two stages resolve the release,
# which only has to settle within one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_reg]
