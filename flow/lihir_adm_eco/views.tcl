# =====================================================================
# views.tcl  Abstract and per-corner timing views of the top's ECO
# =====================================================================

source $::env(ECO_SETUP)
source $flow_dir/lib/views.tcl

# One session per corner, so that no view takes another corner's delays
set views $out/views
file mkdir $views
read_stage $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1

# The view writer would add the port driver to every arc
set ::env(SDC_NO_DRIVERS) 1
read_mode_sdc func
set_propagated_clock [all_clocks]

write_block_timing $views/lihir_adm_$corner.lib lihir_adm_$corner lihir_adm
if {$corner eq "ss"} {
    write_block_abstract $views/lihir_adm.lef {M8 M9}
}
run_hook views
