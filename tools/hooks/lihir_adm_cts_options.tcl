# =====================================================================
# lihir_adm_cts_options.tcl  Tree builder options of the layout tool
# =====================================================================

# Skew is bounded, so that the builder does not spend it on data paths
# and move the port registers off the mean arrival
lappend ::tree_options -max_skew 20
lappend ::tree_options -max_slew 30

# The top has five times its cell area free, so the repairs after the
# tree may trade area for slack further than the tool's default price.
# Placement keeps the default: there the same setting crowded the strips
# beside the partitions' pin edges and global route overflowed.
set_opt_config -area_per_period 20 -close_reachable 1
