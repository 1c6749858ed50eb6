# =====================================================================
# setup.tcl  Inputs and settings of the lihir_adm layout
# =====================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lihir_adm/chains.tcl
source $flow_dir/lihir_adm/bank_clock.tcl

set design   lihir_adm
set platform $::env(PLATFORM)
set out      $::env(LIHIR_ADM_OUT)
set macros   {fakeram7_64x256}
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set sdc_file $::env(LIHIR_ADM_SDC)
set bank_lef $::env(LIHIR_ADM_BANK_LEF)
set bank_lib $::env(LIHIR_ADM_BANK_LIB)
set pin_file $::env(LIHIR_ADM_PIN_FILE)
file mkdir $out $out/reports

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# Strips and the horizontal channel are whole rows. The south row of
# partitions is mirrored unless the drop study asks for R0.
set site          asap7sc7p5t
set row_height    0.270
set column_grid   0.432
set strip_rows    [expr {[info exists ::env(LIHIR_ADM_STRIP_ROWS)] ? $::env(LIHIR_ADM_STRIP_ROWS) : 90}]
set channel_rows  [expr {[info exists ::env(LIHIR_ADM_CHANNEL_ROWS)] ? $::env(LIHIR_ADM_CHANNEL_ROWS) : 37}]
set channel_min   [expr {[info exists ::env(LIHIR_ADM_VCHANNEL)] ? $::env(LIHIR_ADM_VCHANNEL) : 10.0}]
set channel_max   12.0
set mouth_margin  [expr {[info exists ::env(LIHIR_ADM_MOUTH)] ? $::env(LIHIR_ADM_MOUTH) : 0.0}]
set macro_halo    1.08
set copy_sides    [expr {[info exists ::env(LIHIR_ADM_COPY_SIDES)] ? $::env(LIHIR_ADM_COPY_SIDES) : "both"}]
set copy_rows_at  [expr {[info exists ::env(LIHIR_ADM_COPY_ROWS)] ? $::env(LIHIR_ADM_COPY_ROWS) : "channel"}]
set south_orient  [expr {[info exists ::env(LIHIR_ADM_SOUTH)] ? $::env(LIHIR_ADM_SOUTH) : "MX"}]
set north_orient  [expr {[info exists ::env(LIHIR_ADM_NORTH)] ? $::env(LIHIR_ADM_NORTH) : "R0"}]

# Return selects in the client strips, or in the horizontal channel when
# the partitions' pin edges face it: channel holds the cells that the
# partitions' outputs reach, channel_cones the whole cones up to the
# response registers, their hold selects included
set select_area   [expr {[info exists ::env(LIHIR_ADM_SELECTS)] ? $::env(LIHIR_ADM_SELECTS) : "strips"}]

set bank_master  adm_bank
set copy_master  fakeram7_64x256
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_low      TIELOx1_ASAP7_75t_R/L
set tie_high     TIEHIx1_ASAP7_75t_R/H

# ---------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
set place_density [expr {[info exists ::env(LIHIR_ADM_PLACE_DENSITY)] ? $::env(LIHIR_ADM_PLACE_DENSITY) : 0.50}]
set place_seed    [expr {[info exists ::env(LIHIR_ADM_PLACE_SEED)] ? $::env(LIHIR_ADM_PLACE_SEED) : 3}]
set pin_anchors   [expr {[info exists ::env(LIHIR_ADM_PIN_ANCHORS)] ? $::env(LIHIR_ADM_PIN_ANCHORS) : 0}]
set pin_plan      [expr {[info exists ::env(LIHIR_ADM_PIN_PLAN)] ? $::env(LIHIR_ADM_PIN_PLAN) : "flow"}]
set client_pin_pitch  0.144
set client_pin_layers {M5}
set client_pin_spread [expr {[info exists ::env(LIHIR_ADM_PIN_SPREAD)] ? $::env(LIHIR_ADM_PIN_SPREAD) : "bank"}]
set west_pin_pitch    0.144
set west_pin_layers   {M4 M6}
set pin_gap_rows  [expr {[info exists ::env(LIHIR_ADM_PIN_GAP_ROWS)] ? $::env(LIHIR_ADM_PIN_GAP_ROWS) : 4}]
set return_rows   [expr {[info exists ::env(LIHIR_ADM_RETURN_ROWS)] ? $::env(LIHIR_ADM_RETURN_ROWS) : 20}]
set write_band      20.0
set return_repeaters [expr {[info exists ::env(LIHIR_ADM_RETURN_REPEATERS)] ? $::env(LIHIR_ADM_RETURN_REPEATERS) : 1}]
set write_repeater  BUFx4_ASAP7_75t_R
set place_repeaters [expr {[info exists ::env(LIHIR_ADM_REPEATERS)] ? $::env(LIHIR_ADM_REPEATERS) : 0}]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# Bits 48 to 62 of the scan ports carry the core clock's chains and bit
# 63 the register clock's; the bits below belong to the partitions.
set scan_limit       400
set scan_core_bits   {48 62}
set scan_reg_bit     63
set scan_band        5.4
set scan_out_buffer  BUFx2_ASAP7_75t_R
set scan_pairs   {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
                  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
                  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
                  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
                  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The partitions' insertion delay comes from their timing views, which
# the tree builder reads. The copies' clock pins lead the mean flop
# arrival as the partition's own SRAMs do.
set repair_corners    {ss ff}
set tree_layers       M4-M7
set tree_wire_layers  {M5 M6}
set tree_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer  BUFx12f_ASAP7_75t_L
set tree_cluster_size 20
set trunk_ndr [expr {[info exists ::env(LIHIR_ADM_TRUNK_NDR)] ? $::env(LIHIR_ADM_TRUNK_NDR) : 0}]

set macro_clock_lead    30.0
set macro_clock_window  6.0
set macro_clock_reach   150.0
set macro_tap_buffer    BUFx8_ASAP7_75t_L
set macro_pin_buffers   {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

set hold_margin       5.0
set macro_hold_margin 15.0

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
set extraction_rules $platform/rcx_patterns.rules
set route_adjustment [expr {[info exists ::env(LIHIR_ADM_ROUTE_ADJUST)] ? $::env(LIHIR_ADM_ROUTE_ADJUST) : 0.15}]

# Decap cells fill the rows before detailed routing, because they draw
# M1 that routed wires would have to clear
set fill_cells {DECAP*_ASAP7_75t_R  FILLER*_ASAP7_75t_R
                DECAP*_ASAP7_75t_L  FILLER*_ASAP7_75t_L
                DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}

# ---------------------------------------------------------------------
# Stage helpers
# ---------------------------------------------------------------------
proc read_views {} {
    global platform corner macros bank_lef bank_lib
    read_kit $platform $corner $macros
    read_lef $bank_lef
    if {$bank_lib ne ""} {
        read_liberty [regsub {_ss\.lib$} $bank_lib "_$corner.lib"]
    }
}

# Stages after placement repair at both corners at once, each corner
# with the partition's own view
proc read_stage_corners {database} {
    global platform repair_corners macros bank_lef bank_lib
    read_kit_corners $platform $repair_corners $macros
    read_lef $bank_lef
    foreach corner $repair_corners {
        read_liberty -corner $corner [regsub {_ss\.lib$} $bank_lib "_$corner.lib"]
    }
    read_db $database
    report_worst_slack
}

proc read_design_netlist {netlist} {
    global design
    read_views
    read_verilog $netlist
    link_design $design
}

proc read_stage {database} {
    read_views
    read_db $database
}

# The flow runs func with scan_en free. Shift is read as sign-off reads
# it, with scan_en held at 1.
proc read_mode_sdc {mode} {
    global sdc_file platform
    if {$mode eq "func"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $mode
    }
    read_sdc_strict $sdc_file
    read_kit_rc $platform
}

proc run_hook {name} {
    set hook tools/hooks/lihir_adm_$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}
