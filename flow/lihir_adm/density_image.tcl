# =====================================================================
# density_image.tcl  Placement density heat map of the top
# =====================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl

set image_def $::env(IMAGE_DEF)
set image_png $::env(IMAGE_PNG)
set density_csv $::env(DENSITY_CSV)
if {![file isfile $image_def]} {
    error "density image: no placement $image_def"
}

set platform $::env(PLATFORM)
foreach lef [kit_lef_files $platform] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(LIHIR_ADM_BANK_LEF)
read_def $image_def

# The heat map counts every placed instance, the macros included, so a
# bin inside a partition or an SRAM reads 100%. Bins are square, in um.
set bin   [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 5}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]

# The display controls and heat maps exist only while the GUI runs, so
# the settings, the picture and the bin values are one script handed to
# it. The bin values are written out because a heat map with no data
# would draw the bare layout and still look like a picture.
set draw [join [list \
    [list gui::set_display_controls "Layers/*" visible false] \
    [list gui::set_display_controls "Heat Maps/Placement Density" visible true] \
    [list gui::set_heatmap Placement GridX $bin] \
    [list gui::set_heatmap Placement GridY $bin] \
    [list gui::set_heatmap Placement ShowLegend 1] \
    [list save_image -width $width $image_png] \
    [list gui::dump_heatmap Placement $density_csv]] "\n"]

file delete -force $image_png $density_csv
gui::show $draw false

foreach output [list $image_png $density_csv] {
    if {![file isfile $output] || [file size $output] == 0} {
        error "density image: $output was not written"
    }
}

# Bin check
set bins 0
set filled 0
set stream [open $density_csv]
gets $stream
while {[gets $stream line] >= 0} {
    incr bins
    if {[lindex [split $line ,] 4] > 0} {
        incr filled
    }
}
close $stream
if {$filled == 0} {
    error "density image: no placed instance in the $bins bins of $density_csv"
}
puts "density image: $image_png, $filled of $bins bins of $bin um hold cells"
