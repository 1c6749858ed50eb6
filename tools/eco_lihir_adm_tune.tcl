# =====================================================================
# eco_lihir_adm_tune.tcl  Routed repair of the top's ECO (layout tool)
# =====================================================================
# Sourced by flow/lihir_adm_eco/tune.tcl; an input of that stage alone,
# so that it is kept apart from the hooks that every ECO stage reads
# =====================================================================

# The layout tool's routed repair times the extracted wires, repairs
# setup, hold and slew, routes and extracts again, and takes back a
# round that did not gain. It also puts new repeaters where the old
# chains went round. The top's own cells fill about a tenth of the free
# area, so setup is priced high against area, as the tool's guide asks
# where area does not count and the core has room. The stage's
# settings are read as globals.
set_opt_config -area_per_period 10
repair_routed_timing -setup_margin $::eco_tune_setup_margin -hold_margin $::eco_tune_hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -droute_end_iter 64] -skip_antennas
