# =====================================================================
# flat_timing.tcl  Flat timing of the top with its partitions
# =====================================================================

# Inputs come from the environment: FLAT_CORNER, FLAT_MODE, FLAT_TOP_NETLIST,
# FLAT_TOP_SPEF, FLAT_BANK_NETLIST, FLAT_BANK_SPEF, FLAT_SDC, FLAT_REPORT,
# and FLAT_SETUP_MARGIN (ps of extra setup uncertainty, 0 unless a test
# tightens the clocks).
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/lib/kit.tcl
source $script_dir/../flow/lib/checks.tcl
source $script_dir/../flow/lib/clock.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat: $name is not set"
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file readable $path]} {
        error "flat: $name $path does not exist"
    }
    return $path
}

set corner       [need FLAT_CORNER]
set mode         [need FLAT_MODE]
set top_netlist  [need_file FLAT_TOP_NETLIST]
set top_spef     [need_file FLAT_TOP_SPEF]
set bank_netlist [need_file FLAT_BANK_NETLIST]
set bank_spef    [need_file FLAT_BANK_SPEF]
# FLAT_SDC lists the constraint files in the order that sign-off reads them
set sdc_files    [need FLAT_SDC]
foreach file $sdc_files {
    if {![file readable $file]} {
        error "flat: FLAT_SDC $file does not exist"
    }
}
set report       [need FLAT_REPORT]
set margin       [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0.0}]
set platform     [need PLATFORM]
set banks        {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir [file dirname $report]

# ---------------------------------------------------------------------
# Netlists of both levels
# ---------------------------------------------------------------------
read_kit $platform $corner {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier lihir_adm

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The top's come from placement estimates until it is routed; each
# partition's from its own extraction
read_spef $top_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
# The timer's note on nets without parasitics comes out while the
# constraints are read, so they are read plainly and those nets listed
foreach file $sdc_files {
    read_sdc $file
}
report_parasitic_annotation -report_unannotated
set_propagated_clock [all_clocks]
if {$margin != 0.0} {
    set_clock_uncertainty -setup [expr {27.0 + $margin}] [all_clocks]
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
# A figure that cannot be read is a failure, never a pass
set scene [[lindex [sta::scenes] 0] name]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $tns]} {
    error "flat: $corner $mode gives no total slack ($tns)"
}
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "flat: $corner $mode gives no slack ($value)"
    }
}

# Clock arrival at the top's flops and at each partition's own
set groups [dict create top {}]
foreach bank $banks {
    dict set groups $bank {}
}
set block [ord::get_db_block]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set group top
    foreach bank $banks {
        if {[string match "$bank/*" $name]} {
            set group $bank
        }
    }
    dict lappend groups $group [clock_pin_arrival $pin $scene]
}

set out [open $report w]
set line [format "flat %-3s %-6s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner $mode $setup $tns $hold]
puts $line
puts $out $line
dict for {group times} $groups {
    if {![llength $times]} {
        error "flat: no clk_core flops found in $group"
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set line [format "clock %-8s flops %5d  mean %6.1f ps  min %6.1f  max %6.1f" \
        $group [llength $times] $mean [lindex $sorted 0] [lindex $sorted end]]
    puts $line
    puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 >> $report

if {$setup < 0 || $hold < 0} {
    puts "flat: $corner $mode FAIL, negative slack"
    exit 1
}
puts "flat: $corner $mode PASS"
