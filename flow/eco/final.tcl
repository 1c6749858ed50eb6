# =====================================================================
# final.tcl  Final database, DEF, netlist and parasitics of the ECO
# =====================================================================

source $::env(ECO_SETUP)

# The last routed stage; a level with a stage of its own after the
# second route names it
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
    read_stage $out/$::env(FINAL_FROM).odb
} else {
    read_stage $out/4_route.odb
}

set left [count_banned $banned_masters]
if {[dict size $left]} {
    error "eco: banned cells in the final database: $left"
}

# The database and the DEF come before extraction, which would drop the
# router's patches from the wires
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The updated rules hold one model, so one SPEF serves every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef

# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------
set counts [dict create cells 0 fill 0 taps 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
set out_file [open $out/reports/final_figures.txt w]
dict for {name value} $counts {
    puts $out_file [format "%-8s %6d" $name $value]
}
close $out_file
puts "final: $counts"

run_hook final
report_design_area
