# =====================================================================
# image.tcl  Picture of a placed adm_bank DEF
# =====================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl

foreach lef [kit_lef_files $::env(PLATFORM)] {
    read_lef $lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_lef $::env(PLATFORM)/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
