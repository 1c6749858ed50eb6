# =====================================================================
# route.tcl  Incremental route of the top's ECO with rip-up rounds
# =====================================================================

# The shared stage places and routes what changed and stops on any
# violation that the router leaves. At the top these gather where the
# strips' wires come down to the partitions' pin edges, and new starts
# of the router with other seeds left their count as it was (43 on the
# patch). The nets that its report names are therefore taken up and
# routed again, globally and in detail, with a new seed, for up to four
# rounds.
set failed [catch {source [file join [file dirname [info script]] .. eco route.tcl]} message]
if {$failed && ![regexp {routing violations} $message]} {
    error $message $::errorInfo
}

# Nets named in a router report
proc violation_nets {report} {
    set names [dict create]
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set names $name 1
            }
        }
    }
    close $in
    return [dict keys $names]
}

if {$failed} {
    set block [ord::get_db_block]
    set rounds 0
    for {set seed 1} {$violations > 0 && $seed <= 4} {incr seed} {
        incr rounds
        set names [violation_nets $drc_report]
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: the router's report names $name, which is not in the design"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            # A dont_touch cell or net (a return repeater, a clock net)
            # refuses the reconnection, so its mark is lifted for it
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $inst setDoNotTouch $held
            }
            $net setDoNotTouch $net_held
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -top_routing_layer $eco_top_layer -droute_end_iter 64 \
            -or_seed $seed -verbose 1
        set before $violations
        set violations [count_route_violations $drc_report]
        puts "eco: round $seed took up [llength $names] nets, violations $before to $violations"
    }

    set count_file [open $out/reports/${stage}_violations.txt w]
    puts $count_file "route violations $violations"
    puts $count_file "nets routed again $released"
    puts $count_file "cells changed [llength $changed]"
    puts $count_file "rip-up rounds $rounds"
    close $count_file
    puts "eco: $violations violations left by the router"
    if {$violations} {
        write_db $out/${stage}_faults.odb
        error "eco: $violations routing violations, see $drc_report"
    }
    file delete $out/${stage}_faults.odb

    # Checks and outputs of the shared stage
    check_placement -verbose
    report_tap_reach $tap_master 30.0
    check_supply_connections
    check_power_grid -net VDD
    check_power_grid -net VSS

    run_hook route
    write_db $out/$stage.odb

    # Extraction comes after the database, since it would drop the
    # router's patches from the wires
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out/$stage.spef
    report_design_area
}
