# =====================================================================
# image.tcl  Picture of a saved stage of the top from its DEF
# =====================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl

set platform $::env(PLATFORM)
foreach lef [kit_lef_files $platform] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(LIHIR_ADM_BANK_LEF)
read_def $::env(IMAGE_DEF)

# The supply straps would cover the cells at this scale, so the supply
# wiring and the M9 supply pins are taken out of this session before the
# picture is drawn.
foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    if {$supply eq "NULL"} {
        continue
    }
    foreach wire [$supply getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}] $::env(IMAGE_PNG)
