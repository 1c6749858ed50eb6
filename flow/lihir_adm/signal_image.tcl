# =====================================================================
# signal_image.tcl  Routed top without supply wiring or fill
# =====================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl

set image_def $::env(IMAGE_DEF)
set image_png $::env(IMAGE_PNG)
if {![file isfile $image_def]} {
    error "signal image: no layout $image_def"
}

set platform $::env(PLATFORM)
foreach lef [kit_lef_files $platform] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(LIHIR_ADM_BANK_LEF)
read_def $image_def

# Supply nets, physical-only cells and the partitions' obstructions
set controls {
    "Nets/Power"                0
    "Nets/Ground"               0
    "Instances/Physical/*"      0
    "Misc/Instances/Blockages"  0
}

# Routing layers drawn, with a via layer only between two drawn layers
set drawn $::env(IMAGE_LAYERS)
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
foreach name $drawn {
    if {$name ni $routing} {
        error "signal image: $name is not a routing layer of the kit"
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
        ROUTING {
            lappend controls "Layers/$name" [expr {$name in $drawn}]
        }
        CUT {
            set shown 1
            foreach neighbour [list [$layer getLowerLayer] [$layer getUpperLayer]] {
                if {$neighbour ne "NULL" && [$neighbour getName] ni $drawn} {
                    set shown 0
                }
            }
            lappend controls "Layers/$name" $shown
        }
    }
}

# The display controls exist only while the GUI runs, so the settings and
# the picture are one script handed to it. Each named control is read
# back, since a misspelt name would otherwise draw the default view.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 4000}]
set draw {}
foreach {control value} $controls {
    append draw [list gui::set_display_controls $control visible $value] "\n"
    if {[string first "*" $control] < 0} {
        append draw [list if "\[gui::check_display_controls [list $control] visible\] != $value" \
                         [list error "signal image: display control $control did not take"]] "\n"
    }
}
append draw [list save_image -width $width $image_png] "\n"

file delete -force $image_png
gui::show $draw false

if {![file isfile $image_png] || [file size $image_png] == 0} {
    error "signal image: $image_png was not written"
}
puts "signal image: $image_png, layers $drawn"
