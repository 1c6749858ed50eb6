# =====================================================================
# lihir_adm_eco.toml  Sign-off of the top level's kit-update ECO
# =====================================================================

name     = "lihir_adm-eco"
include  = "signoff/lihir_adm.limits.toml"
design   = "designs/lihir_adm.json"
patience = 3

# The function is the frozen one, so the ECO's netlist is proved equal
# to the frozen synthesized netlist
[files]
synth = "build/lihir_adm/synth.v"
def   = "build/lihir_adm_eco/final.def"
gds   = "build/lihir_adm_eco/final.gds"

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
# The ECO starts from the routed top of the frozen design. Logic is not
# kept, because eco/decompose.txt puts a second cell in front of each
# function that exists only at xp33, which is no sizing change. The
# patched netlist is proved equal to the frozen one register by register
# (make eco-equiv-lihir_adm), and equiv proves the final netlist against
# the frozen synthesized one. The clock tree keeps its cells, places
# and sinks, but five root buffers of gated response branches take a
# slower master in place (make eco-lihir_adm, stage 7_skew): the kit's
# wire capacitance left their port registers up to 41.8 ps before the
# mean at SS in the flow's timing, which the sign-off reads about 1.15
# times wider, against the 45.45 ps limit.
[frozen]
start  = "build/lihir_adm/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["clkbuf_0__08823__north1", "clkbuf_0__08826__north1", "clkbuf_0__08870__south2", "clkbuf_0__08875__north1",
          "clkbuf_0__08890__north1"]
reason = "the kit update bans cells whose functions exist only at xp33; eco/decompose.txt replaces each by two legal cells, proved equal to the frozen netlist before repair. The excepted clock buffers are resized in place (same places, inputs and sinks) because the kit's 10% wire capacitance spread the port registers' clock arrivals beyond 5% of the period"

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

# The partitions are the partition ECO's layout, whose own sign-off run
# the levels check reads
[[macro]]
name   = "adm_bank"
lef    = "build/adm_bank_eco/views/adm_bank.lef"
gds    = "build/adm_bank_eco/final.gds"
lib    = { slow = "build/adm_bank_eco/views/adm_bank_ss.lib", typical = "build/adm_bank_eco/views/adm_bank_tt.lib", fast = "build/adm_bank_eco/views/adm_bank_ff.lib" }
report = "build/signoff/adm_bank_eco/report.json"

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
