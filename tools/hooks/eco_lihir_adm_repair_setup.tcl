# =====================================================================
# eco_lihir_adm_repair_setup.tcl  Layout tool settings before ECO repair
# =====================================================================

# As in the frozen top's placement, the layout tool's repairs must not
# buffer the long nets over the partitions against crosstalk, which no
# limit of this design asks for
set_signoff_parts -noise_cures 0
