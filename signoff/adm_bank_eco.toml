# =====================================================================
# adm_bank_eco.toml  Sign-off of the bank partition's kit-update ECO
# =====================================================================

name    = "adm_bank-eco"
include = "signoff/adm_bank.limits.toml"
design  = "designs/adm_bank.json"

# The function is the frozen one, so the ECO's netlist is proved equal
# to the frozen synthesized netlist
[files]
synth = "build/adm_bank/synth.v"
def   = "build/adm_bank_eco/final.def"
gds   = "build/adm_bank_eco/final.gds"

# ---------------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------------
# The copy's Liberty marks the banned cells dont_use, and its rules hold
# 10% more capacitance on M1 to M7
[[corner]]
name = "SS"
role = "slow"
lib  = ["build/kit_update/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib  = ["build/kit_update/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib  = ["build/kit_update/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx  = "build/kit_update/rcx_patterns.rules"

# ---------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------
# The ECO starts from the signed-off routed partition. Logic is not kept,
# because the decompositions of eco/decompose.txt put a second cell in
# front of each function that exists only at xp33, which is no sizing
# change (a trial with logic kept listed 967 endpoints whose cones hold
# one). The patched netlist is proved equal to the frozen one register
# by register (make eco-equiv-adm_bank), and equiv proves the final
# netlist against the frozen synthesized one.
[frozen]
start  = "build/adm_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update bans cells whose functions exist only at xp33; eco/decompose.txt replaces each by two legal cells, proved equal to the frozen netlist before repair"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/adm_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/adm_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------------
# Port budgets of the partition (its own, derived in the specification)
# ---------------------------------------------------------------------
[[timing.port]]
name     = ["req_valid", "req_row*"]
modes    = ["func"]
input_ns = [0.0, 0.545]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = ["rsp_*"]
modes     = ["func"]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["cfg_*", "rst_core_n"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# The bench is the top's, so the top's instruction SRAM needs its model here too
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
