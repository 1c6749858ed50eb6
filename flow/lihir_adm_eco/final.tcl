# =====================================================================
# final.tcl  Final database and views of the top's ECO, with partitions
# =====================================================================

source [file join [file dirname [info script]] .. eco final.tcl]

# The shared stage counts the partitions among the macros
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        incr partitions
    }
}
set out_file [open $out/reports/final_figures.txt a]
puts $out_file [format "%-8s %6d" partitions $partitions]
close $out_file
puts "final: $partitions partitions among the macros"
