# =====================================================================
# bank_clock.tcl  Partition clock arrival against the top's flops
# =====================================================================

# Latest insertion delay of a partition's clock pin at an input slew:
# the rising max_clock_tree_path table of its timing view
proc bank_insertion {view slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set at [string first {pin("clk_core")} $text]
    set at [string first {max_clock_tree_path} $text $at]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock: $view gives no insertion delay at clk_core"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "clock: $view has no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set k 1} {$k < [llength $slews] - 1 && $slew > [lindex $slews $k]} {incr k} {}
    lassign [lrange $slews [expr {$k - 1}] $k] s0 s1
    lassign [lrange $delays [expr {$k - 1}] $k] d0 d1
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# One line a partition and scene: clock pin arrival, insertion from the
# view, their sum and its lead over the mean arrival at the top's flops
proc report_bank_clocks {file scenes pins} {
    global bank_lib
    set flops [register_clock_pins]
    set out [open $file a]
    foreach scene $scenes {
        # A session of one corner has a single scene named default
        set view_corner [expr {$scene eq "default" ? $::corner : $scene}]
        set view [regsub {_ss\.lib$} $bank_lib "_$view_corner.lib"]
        lassign [arrival_spread $flops $scene] mean low high
        foreach pin $pins {
            set arrival [clock_pin_arrival $pin $scene]
            set slew [get_property $pin slew_max]
            set insertion [bank_insertion $view $slew]
            set line [format "bank  %-3s %-18s pin %6.1f ps  slew %5.1f  insertion %6.1f  flops %6.1f  lead %6.1f ps" \
                $scene [get_full_name $pin] $arrival $slew $insertion [expr {$arrival + $insertion}] \
                [expr {$mean - $arrival - $insertion}]]
            puts $line
            puts $out $line
        }
    }
    close $out
}

# One line a copy and scene: clock pin arrival, slew and lead over the
# mean arrival at the top's flops, then the spread of the copies' arrivals
proc report_copy_clocks {file scenes pins} {
    set flops [register_clock_pins]
    set out [open $file a]
    foreach scene $scenes {
        lassign [arrival_spread $flops $scene] mean low high
        set arrivals {}
        foreach pin $pins {
            set arrival [clock_pin_arrival $pin $scene]
            lappend arrivals $arrival
            set line [format "copy  %-3s %-28s pin %6.1f ps  slew %5.1f  lead %6.1f ps" \
                $scene [get_full_name $pin] $arrival [get_property $pin slew_max] [expr {$mean - $arrival}]]
            puts $line
            puts $out $line
        }
        set arrivals [lsort -real $arrivals]
        set line [format "copy  %-3s skew between copies %5.1f ps" $scene [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $line
        puts $out $line
    }
    close $out
}
