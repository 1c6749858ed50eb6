# =====================================================================
# lihir_adm_place_setup.tcl  Layout tool settings before top placement
# =====================================================================

# The layout tool's repairs also buffer nets against crosstalk, which no
# limit of this design asks for. On the top they buffered the long nets
# over the partitions, which doubled the cell count and the global-route
# overflow, so those cures are turned off.
set_signoff_parts -noise_cures 0

# The top has five times its cell area free, so the repairs may trade
# area for slack further than the tool's default price
set_opt_config -area_per_period 20 -close_reachable 1
