# =====================================================================
# lihir_adm.toml  Sign-off configuration of the top level
# =====================================================================

include  = "signoff/lihir_adm.limits.toml"
design   = "designs/lihir_adm.json"
patience = 3

[files]
synth = "build/lihir_adm/synth.v"
def   = "build/lihir_adm/final.def"
gds   = "build/lihir_adm/final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lihir_adm.sdc", "constraints/lihir_adm_scan.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lihir_adm.sdc", "constraints/lihir_adm_scan.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------------
# Macros and the hardened partition
# ---------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "adm_bank"
lef  = "build/adm_bank/views/adm_bank.lef"
gds  = "build/adm_bank/final.gds"
lib  = { slow = "build/adm_bank/views/adm_bank_ss.lib", typical = "build/adm_bank/views/adm_bank_tt.lib", fast = "build/adm_bank/views/adm_bank_ff.lib" }

# ---------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ---------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.cross_ack", "u_reg_port.cross_request"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.reset_n"]
reason = "the core's reset state, a level that the register port synchronizes to hold accesses while the core is in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reg_port.u_sync_core_pin.stage1", "u_reg_port.u_sync_core_pin.stage2"]
modes  = ["func"]
reason = "the core reset pin's own reset synchronizer on clk_reg, which shows the register port a core reset at once"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.cross_write", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
to     = ["u_hub.access_write", "u_hub.access_addr", "u_hub.access_wdata"]
reason = "held fields of an access, stable while the request level is high; the core side captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_hub.cross_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held by the core side until the request falls; the register side captures it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank*.scan_in"]
modes  = ["func"]
reason = "scan inputs are read only while scan_en is 1; in func they reach the partitions' scan flops, which take D, and no path of theirs is timed"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
