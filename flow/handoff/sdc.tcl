# =====================================================================
# sdc.tcl  Constraints of one level and mode for the hand-off
# =====================================================================

# The mode is set as sign-off sets it, so the written file holds the
# case analysis of that mode
source flow/$::env(HANDOFF_LEVEL)/setup.tcl
read_stage $::env(HANDOFF_DB)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
foreach sdc $::env(HANDOFF_SDCS) {
    read_sdc_strict $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) constraints in $::env(HANDOFF_OUT)"
