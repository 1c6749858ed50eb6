# =====================================================================
# setup.tcl  Inputs and settings of the adm_bank kit-update ECO
# =====================================================================

# The frozen layout's settings hold unchanged; only the kit, the
# folders and the readers below differ
source [file join [file dirname [info script]] .. adm_bank setup.tcl]
source $flow_dir/eco/lib.tcl

set out          $::env(ADM_BANK_ECO_OUT)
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
# Repair
# ---------------------------------------------------------------------
# Setup is repaired with a margin, because the nets that repair changes
# are timed on estimates until the route stage extracts them
set eco_setup_margin 25.0

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# M6 holds the supply straps that are the partition's pins
set eco_top_layer     M5
set eco_adjust_layers $signal_layers

# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------
# These take the place of the frozen flow's readers of the same name,
# so that every stage reads the copied Liberty and RC values
proc read_stage {database} {
    global eco_manifest platform corner macros eco_table
    read_eco_kit $eco_manifest $platform [list $corner] $macros
    read_db $database
    bar_banned_cells $eco_table
}

proc read_stage_corners {database} {
    global eco_manifest platform repair_corners macros eco_table
    read_eco_kit $eco_manifest $platform $repair_corners $macros
    read_db $database
    bar_banned_cells $eco_table

    # Links the fast XOR cells once, so that their arc-group warning
    # comes before the constraints are judged
    report_worst_slack
}

proc read_mode_sdc {mode} {
    global sdc_file eco_manifest
    if {$mode eq "func"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $mode
    }
    read_sdc_strict $sdc_file
    read_eco_rc $eco_manifest
}

# SRAM clock pins, which take the extra hold margin in repair
proc eco_macro_clock_pins {} {
    return [get_pins [macro_clock_pins]]
}

proc run_hook {name} {
    set hook tools/hooks/adm_bank_eco_$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}
