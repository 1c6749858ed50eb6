# =====================================================================
# skew.tcl  Port-register clock balance of the top's ECO
# =====================================================================

# The updated kit's wire capacitance slows the long branches of the
# clock tree more than the short ones, and a few port registers on the
# short branches under the response clock gates fell more than 5% of
# the period below the mean arrival of the port registers (52.4 ps at
# SS on the tune stage's layout). Their branch's buffer takes a slower
# master here; no cell is added, and no sink or wire of the tree moves.

source $::env(ECO_SETUP)

set from  $::env(SKEW_FROM)
set stage $::env(SKEW_STAGE)

read_stage_corners $out/$from.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment $eco_adjust_layers $route_adjustment
foreach scene $repair_corners {
    read_spef -corner $scene $out/$from.spef
}
report_corner_summary ${stage}_before func $out/reports/${stage}_before.txt
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------
# Registers that an input port reaches or that start a path to an
# output port, on clk_core. The scan ports are left out, since they
# carry no path in the functional mode.
proc port_register_pins {} {
    set block [ord::get_db_block]
    set core_pins [dict create]
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        dict set core_pins [get_full_name $pin] $pin
    }
    set found [dict create]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set ends [get_fanout -from $inputs -endpoints_only -flat]
    set starts [get_fanin -to $outputs -startpoints_only -flat]
    foreach pin [concat $ends $starts] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set clock_pin [get_full_name $cell]/CLK
        if {[dict exists $core_pins $clock_pin]} {
            dict set found $clock_pin [dict get $core_pins $clock_pin]
        }
    }
    return [dict values $found]
}

set port_pins [port_register_pins]
if {[llength $port_pins] < 3000} {
    error "skew: only [llength $port_pins] port registers found on clk_core"
}

# Arrival of each pin at a corner, and their mean
proc arrivals {pins scene} {
    set times [dict create]
    foreach pin $pins {
        dict set times [get_full_name $pin] [clock_pin_arrival $pin $scene]
    }
    return $times
}

proc mean_of {times} {
    set values [dict values $times]
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------------
# Early branches
# ---------------------------------------------------------------------
# Window around the mean at SS, in ps. The limit is 5% of the period
# (45.45 ps), and the sign-off's own timing read the spread 1.15 times
# the flow's on the tune stage's layout of 2d6699a (52.4 against 45.7
# ps), so the bound is the limit over 1.15 and the window keeps 3.5 ps
# below it. A branch that no candidate brings into the window takes the
# latest candidate within the bound.
set skew_scene      ss
set skew_window     36.0
set skew_bound      39.5
set skew_slew_limit 40.0
set skew_min_gain   2.0

set times [arrivals $port_pins $skew_scene]
set mean  [mean_of $times]
puts [format "skew: %d port registers, mean %.1f ps at %s" [llength $port_pins] $mean $skew_scene]

set port_names [dict create]
set port_terms [dict create]
foreach pin $port_pins {
    dict set port_names [get_full_name $pin] $pin
    dict set port_terms [sta::sta_to_db_pin $pin] $pin
}

set early_drivers [dict create]
dict for {name arrival} $times {
    if {$mean - $arrival <= $skew_window} {
        continue
    }
    set iterm [sta::sta_to_db_pin [dict get $port_names $name]]
    set net [$iterm getNet]
    set driver "NULL"
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "skew: no driver of $name"
    }
    puts [format "skew: %s at %.1f ps, %.1f ps early, driven by %s (%s)" $name $arrival [expr {$mean - $arrival}] \
              [$driver getName] [[$driver getMaster] getName]]
    dict set early_drivers [$driver getName] $driver
}

# Candidates in the order of their delay: the buffer's own footprint in
# RVT, the smallest RVT buffer, then the RVT delay cells, whose slew
# suits a short leaf only
proc candidate_masters {master} {
    set names {}
    set twin [regsub {_ASAP7_75t_(L|SL)$} [$master getName] {_ASAP7_75t_R}]
    if {$twin ne [$master getName]} {
        lappend names $twin
    }
    lappend names BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    set masters {}
    foreach name $names {
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate eq "NULL"} {
            error "skew: no master $name"
        }
        lappend masters $candidate
    }
    return $masters
}

# Sink pins of a driver that are port registers
proc driver_sinks {driver port_terms} {
    set sinks {}
    set net [[$driver findITerm Y] getNet]
    foreach term [$net getITerms] {
        if {[dict exists $port_terms $term]} {
            lappend sinks [dict get $port_terms $term]
        }
    }
    return $sinks
}

# The first candidate that brings every port register of the branch
# into the window with its clock slew under the limit
set swaps {}
dict for {name driver} $early_drivers {
    set original [$driver getMaster]
    set sinks [driver_sinks $driver $port_terms]
    set before [dict values [arrivals $sinks $skew_scene]]
    set chosen "NULL"
    set fallback "NULL"
    set fallback_low 0.0
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach candidate [candidate_masters $original] {
        $driver swapMaster $candidate
        set after [dict values [arrivals $sinks $skew_scene]]
        set slew 0.0
        foreach sink $sinks {
            set slew [expr {max($slew, [get_property $sink slew_max])}]
        }
        set low  [tcl::mathfunc::min {*}$after]
        set high [tcl::mathfunc::max {*}$after]
        puts [format "skew: %s as %s: %.1f to %.1f ps, slew %.1f ps" $name [$candidate getName] $low $high $slew]
        if {$slew > $skew_slew_limit || $low - [tcl::mathfunc::min {*}$before] < $skew_min_gain} {
            continue
        }
        if {$mean - $low <= $skew_window && $high - $mean <= $skew_window} {
            set chosen $candidate
            break
        }
        if {$mean - $low <= $skew_bound && $high - $mean <= $skew_bound && $low > $fallback_low} {
            set fallback $candidate
            set fallback_low $low
        }
    }
    if {$chosen eq "NULL" && $fallback ne "NULL"} {
        set chosen $fallback
        puts [format "skew: %s takes %s, %.1f ps early, within the bound" $name [$chosen getName] \
                  [expr {$mean - $fallback_low}]]
    }
    if {$chosen ne "NULL"} {
        $driver swapMaster $chosen
    }
    $driver setDoNotTouch $held
    if {$chosen eq "NULL"} {
        error "skew: no master brings the branch of $name within the bound"
    }
    lappend swaps [list $name [$original getName] [$chosen getName]]
}

# ---------------------------------------------------------------------
# Placement and route of the swapped buffers
# ---------------------------------------------------------------------
# A delay cell is narrower than the buffer it replaces, so it is
# legalised in place and its two nets are routed again
remove_fillers
global_route -start_incremental
set changed {}
foreach swap $swaps {
    lappend changed [$block findInst [lindex $swap 0]]
}
set locked [lock_all_but $changed]
detailed_placement
unlock $locked

# The tree's nets and cells are dont_touch, so the mark is lifted for
# the reconnection that takes their wires up
set released 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        incr released
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach term [$net getITerms] {
            set owner [$term getInst]
            set owner_held [$owner isDoNotTouch]
            $owner setDoNotTouch 0
            $term disconnect
            $term connect $net
            $owner setDoNotTouch $owner_held
        }
        $net setDoNotTouch $net_held
    }
}
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect

set drc_report $out/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $eco_top_layer -droute_end_iter 64 -verbose 1
set violations [count_route_violations $drc_report]
set count_file [open $out/reports/${stage}_violations.txt w]
puts $count_file "route violations $violations"
puts $count_file "nets routed again $released"
foreach swap $swaps {
    puts $count_file "swapped [join $swap { }]"
}
close $count_file
if {$violations} {
    write_db $out/${stage}_faults.odb
    error "skew: $violations routing violations, see $drc_report"
}

check_placement -verbose
report_tap_reach $tap_master 30.0
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$stage.odb

# ---------------------------------------------------------------------
# Check on the new extraction
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$stage.spef
foreach scene $repair_corners {
    read_spef -corner $scene $out/$stage.spef
}
report_corner_summary $stage func $out/reports/$stage.txt

set out_file [open $out/reports/${stage}_ports.txt w]
foreach scene $repair_corners {
    set times [arrivals $port_pins $scene]
    set mean  [mean_of $times]
    set low   [tcl::mathfunc::min {*}[dict values $times]]
    set high  [tcl::mathfunc::max {*}[dict values $times]]
    set line [format "ports %-3s registers %d mean %7.1f ps early %5.1f ps late %5.1f ps" $scene \
                  [llength $port_pins] $mean [expr {$mean - $low}] [expr {$high - $mean}]]
    puts $out_file $line
    puts "skew: $line"
    if {$scene eq $skew_scene && ($mean - $low > $skew_bound || $high - $mean > $skew_bound)} {
        close $out_file
        error "skew: the port registers still spread beyond $skew_bound ps at $scene"
    }
}
close $out_file
report_design_area
