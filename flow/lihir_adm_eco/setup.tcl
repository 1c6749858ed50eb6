# =====================================================================
# setup.tcl  Inputs and settings of the lihir_adm kit-update ECO
# =====================================================================

# The frozen layout's settings hold unchanged; only the kit, the
# partitions' views, the folders and the readers below differ
source [file join [file dirname [info script]] .. lihir_adm setup.tcl]
source $flow_dir/eco/lib.tcl

set out          $::env(LIHIR_ADM_ECO_OUT)
set eco_start    $::env(ECO_START)
set eco_manifest $::env(ECO_KIT_MANIFEST)
set eco_table    [read_replacement_table $::env(ECO_TABLE)]
file mkdir $out $out/reports

# ---------------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------------
set extraction_rules [eco_kit_file $eco_manifest rcx_patterns.rules]
set banned_masters   [eco_banned_masters $eco_table]

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# M8 and M9 carry the grid only
set eco_top_layer     M7
set eco_adjust_layers M2-M6

# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------
# These take the place of the frozen flow's readers of the same name,
# so that every stage reads the copied Liberty and RC values and the
# partitions' ECO views
proc bank_view {corner} {
    global bank_lib
    return [regsub {_ss\.lib$} $bank_lib "_$corner.lib"]
}

# The table puts OAI31xp67 in place of OAI31xp33. Placed flush to the
# left of an SDFHx1, it left M2 end-of-line markers (Lef58EolKeepOut and
# SpacingEndOfLine) at the flop's left edge in two places of the layout
# of the copies-on-both-sides floorplan, which four rip-up rounds and a
# rip-up of every net within 3 um of them did not clear. One site of
# padding on its right side cleared both (0 violations in a trial on
# the failed stage's database), so every stage's legalisation keeps it.
proc pad_replacements {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match OAI31xp67_ASAP7_75t_* [$master getName]]} {
                lappend masters [$master getName]
            }
        }
    }
    if {[llength $masters] == 0} {
        error "eco: no OAI31xp67 master is read, so the padding can not be set"
    }
    set_placement_padding -masters $masters -right 1
}

proc read_stage {database} {
    global eco_manifest platform corner macros eco_table bank_lef
    read_eco_kit $eco_manifest $platform [list $corner] $macros
    read_lef $bank_lef
    read_liberty [bank_view $corner]
    read_db $database
    bar_banned_cells $eco_table
    pad_replacements
}

proc read_stage_corners {database} {
    global eco_manifest platform repair_corners macros eco_table bank_lef
    read_eco_kit $eco_manifest $platform $repair_corners $macros
    read_lef $bank_lef
    foreach corner $repair_corners {
        read_liberty -corner $corner [bank_view $corner]
    }
    read_db $database
    bar_banned_cells $eco_table
    pad_replacements
    report_worst_slack
}

# Func leaves scan_en free, as the frozen flow does. In shift the case
# value of scan_en reaches the partitions' scan_en pins, and the timer
# notes once (STA-3793) that it can not follow it into their timing
# models. That note is no constraint fault; any other warning stops the
# stage.
proc read_mode_sdc {mode} {
    global sdc_file eco_manifest
    if {$mode eq "func"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
        read_sdc_strict $sdc_file
    } else {
        set ::env(SIGNOFF_MODE) $mode
        sta::redirect_string_begin
        set failed [catch {read_sdc $sdc_file} message]
        set text [sta::redirect_string_end]
        puts -nonewline $text
        if {$failed} {
            error "check: $sdc_file does not read in $mode: $message"
        }
        foreach line [split $text "\n"] {
            if {[regexp -nocase {warning|not found} $line] && ![string match "*STA-3793*" $line]} {
                error "check: $sdc_file warns in $mode: $line"
            }
        }
    }
    read_eco_rc $eco_manifest
}

# Clock pins of the instruction copies, which take the extra hold
# margin in repair; the partitions' pins are timed by their views
proc eco_macro_clock_pins {} {
    return [get_pins [lsearch -all -inline -not [macro_clock_pins] u_bank*]]
}

# Hooks take the prefix eco_, since the frozen flow sums every file
# tools/hooks/lihir_adm_*.tcl as an input of its own stages
proc run_hook {name} {
    set hook tools/hooks/eco_lihir_adm_$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}
