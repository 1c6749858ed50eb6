# =====================================================================
# lib.tcl  Kit-update ECO procedures shared by the levels
# =====================================================================

# ---------------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------------
# The kit copy's manifest lists its files; each Liberty file that the
# frozen flow reads is taken from the copy of the same name
proc eco_kit_files {manifest} {
    set in [open $manifest]
    set text [read $in]
    close $in
    set base [file dirname $manifest]
    set files {}
    foreach {match path} [regexp -all -inline {"([^"]+\.(?:lib|lib\.gz|rules|tcl))"} $text] {
        if {[file pathtype $path] ne "absolute" && ![file exists $path]} {
            set path [file join $base $path]
        }
        lappend files $path
    }
    return $files
}

proc eco_kit_file {manifest name} {
    foreach path [eco_kit_files $manifest] {
        set stem [file tail $path]
        if {[file extension $stem] eq ".gz"} {
            set stem [file rootname $stem]
        }
        if {$stem eq $name} {
            if {![file exists $path]} {
                error "eco: the kit manifest lists $path, which is missing"
            }
            return $path
        }
    }
    error "eco: the kit manifest $manifest lists no copy of $name"
}

proc eco_liberty_files {manifest platform corner} {
    set files {}
    foreach frozen [kit_liberty_files $platform $corner] {
        set name [file tail $frozen]
        if {[file extension $name] eq ".gz"} {
            set name [file rootname $name]
        }
        lappend files [eco_kit_file $manifest $name]
    }
    return $files
}

# Banned masters of every flavour, from the replacement table
proc eco_banned_masters {table} {
    set masters {}
    dict for {banned entry} $table {
        foreach flavour [dict get $entry flavours] {
            lappend masters ${banned}_ASAP7_75t_$flavour
        }
    }
    return $masters
}

# ---------------------------------------------------------------------
# Replacement table
# ---------------------------------------------------------------------
# Returns banned base name -> {flavours {R L ..} cells {{master pins} ..}};
# pins is a list of pin net pairs, empty for a swap
proc read_replacement_table {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set table [dict create]
    foreach line $lines {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} {
            continue
        }
        lassign [regexp -all -inline {\S+} $line] banned flavours replacement
        set cells {}
        foreach part [split $replacement "+"] {
            if {[regexp {^(\w+)\((.*)\)$} $part -> master pairs]} {
                set pins {}
                foreach pair [split $pairs ","] {
                    lassign [split $pair "="] pin net
                    lappend pins $pin $net
                }
                lappend cells [list $master $pins]
            } elseif {[regexp {^\w+$} $part]} {
                lappend cells [list $part {}]
            } else {
                error "eco: cannot read '$part' in $file"
            }
        }
        dict set table $banned [dict create flavours [split $flavours ","] cells $cells]
    }
    return $table
}

# Base name and flavour of a kit master, such as OAI322xp33 and R
proc split_master {name} {
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $name -> base flavour]} {
        return [list $name {}]
    }
    return [list $base $flavour]
}

# ---------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------
# Replaces each banned instance by its row of the table. A swap keeps
# the instance; a decomposition gives the last cell the banned
# instance's name and place, and the cells before it names with the
# suffix _eco1, _eco2 and inner nets _eco_n1 and so on, all placed on
# the banned cell's origin for detailed placement to spread. Returns a
# list of {instance old_master new_masters}.
proc patch_banned_cells {table} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set changes {}
    foreach inst [$block getInsts] {
        lassign [split_master [[$inst getMaster] getName]] base flavour
        if {![dict exists $table $base] || $flavour ni [dict get $table $base flavours]} {
            continue
        }
        set cells [dict get $table $base cells]
        set old [[$inst getMaster] getName]
        set masters {}
        foreach cell $cells {
            set name [lindex $cell 0]_ASAP7_75t_$flavour
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                error "eco: no master $name for [$inst getName]"
            }
            lappend masters $master
        }

        if {[llength $cells] == 1 && [lindex $cells 0 1] eq ""} {
            if {![$inst swapMaster [lindex $masters 0]]} {
                error "eco: [$inst getName] does not swap to [[lindex $masters 0] getName]"
            }
            lappend changes [list [$inst getName] $old [[lindex $masters 0] getName]]
            continue
        }

        # Nets of the banned cell's signal pins, then the cell goes
        set name [$inst getName]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set module [$inst getModule]
        odb::dbInst_destroy $inst

        set count [llength $cells]
        set new_names {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] cell_name pins
            set inst_name [expr {$index == $count - 1 ? $name : "${name}_eco[expr {$index + 1}]"}]
            set new [odb::dbInst_create $block [lindex $masters $index] $inst_name]
            if {$module ne "NULL" && $module ne [$block getTopModule]} {
                $module addInst $new
            }
            $new setOrient $orient
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            foreach {pin net_name} $pins {
                if {![dict exists $nets $net_name]} {
                    set inner ${name}_eco_$net_name
                    set net [$block findNet $inner]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block $inner]
                    }
                    dict set nets $net_name $net
                }
                set net [dict get $nets $net_name]
                set iterm [$new findITerm $pin]
                if {$net ne "NULL"} {
                    $iterm connect $net
                } elseif {[$iterm isInputSignal]} {
                    error "eco: $name/$net_name is unconnected, so $inst_name/$pin would float"
                }
            }
            lappend new_names [[lindex $masters $index] getName]
        }
        lappend changes [list $name $old $new_names]
    }
    return $changes
}

# Count of each banned master left in the block
proc count_banned {banned_masters} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned_masters} {
            dict incr counts $master
        }
    }
    return $counts
}

# ---------------------------------------------------------------------
# Frozen record
# ---------------------------------------------------------------------
# One line an instance: name, master, x, y and orientation
proc write_instance_record {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    close $out
}

proc read_instance_record {file} {
    set record [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[llength $line] == 5} {
            dict set record [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $in
    return $record
}

# Instances that are new, or whose master, place or orientation differs
# from the record
proc changed_instances {record} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $record $name] || [dict get $record $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# ---------------------------------------------------------------------
# Placement and routing of the changed cells
# ---------------------------------------------------------------------
# Every placed cell that is not in the list is locked; returns them
proc lock_all_but {insts} {
    set free [dict create]
    foreach inst $insts {
        dict set free [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Signal and clock nets on the given cells lose their wires, and their
# pins are connected again so that an incremental global route that has
# been started takes them as changed
proc release_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    return [dict size $nets]
}

# Violations in a router report
proc count_route_violations {report} {
    set violations 0
    if {[file exists $report]} {
        set in [open $report]
        foreach line [split [read $in] "\n"] {
            if {[regexp -nocase {^\s*violation type} $line]} {
                incr violations
            }
        }
        close $in
    }
    return $violations
}

# ---------------------------------------------------------------------
# Reading the updated kit
# ---------------------------------------------------------------------
# One corner reads plainly; several are defined first, for repairs
# that must hold at each
proc read_eco_kit {manifest platform corners macros} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach lef [kit_lef_files $platform] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [eco_liberty_files $manifest $platform $corner] {
            read_liberty {*}$option $lib
        }
        foreach macro $macros {
            read_liberty {*}$option $platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_eco_rc {manifest} {
    source [eco_kit_file $manifest setRC.tcl]
}

# The copy marks the banned cells dont_use already; they are barred here
# too, so that no repair can bring one back whatever the Liberty says
proc bar_banned_cells {table} {
    set cells {}
    foreach banned [dict keys $table] {
        foreach cell [get_lib_cells -quiet */${banned}_ASAP7_75t_*] {
            lappend cells $cell
        }
    }
    set_dont_use $cells
    puts "eco: [llength $cells] banned library cells barred from repair"
}
