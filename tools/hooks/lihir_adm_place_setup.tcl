# =====================================================================
# lihir_adm_place_setup.tcl  Layout tool settings before top placement
# =====================================================================

# The layout tool's repairs also buffer nets against crosstalk, which no
# limit of this design asks for. On the top they buffered the long nets
# over the partitions, which doubled the cell count and the global-route
# overflow, so those cures are turned off.
set_signoff_parts -noise_cures 0
