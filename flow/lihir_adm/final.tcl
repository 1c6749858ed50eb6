# =====================================================================
# final.tcl  Final database, DEF, netlist and parasitics of the top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $out/9_eco.odb

# The database and the DEF come before extraction, which would drop the
# router's patches from the wires
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef

# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create cells 0 fill 0 taps 0 partitions 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[$master getName] eq $bank_master} {
        dict incr counts partitions
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } elseif {$class eq "CORE_SPACER"} {
        dict incr counts fill
    } elseif {$class eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
set out_file [open $out/reports/final_figures.txt w]
dict for {name value} $counts {
    puts $out_file [format "%-10s %6d" $name $value]
}
close $out_file
puts "final: $counts"

run_hook final
report_design_area
