# ============================================================================
# rxc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/rxc_top.limits.toml"
design   = "designs/rxc_top.json"
patience = 2

[files]
synth = "build/rxc_top/synth/rxc_top.v"
def   = "build/rxc_top/final/rxc_top.def"
gds   = "build/rxc_top/final/rxc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice and its memories
# ----------------------------------------------------------------------------

[[macro]]
name = "rxc_slice"
lef  = "build/rxc_slice/final/rxc_slice.lef"
gds  = "build/rxc_slice/final/rxc_slice.gds"
lib  = { slow = "build/rxc_slice/final/rxc_slice_SS.lib", typical = "build/rxc_slice/final/rxc_slice_TT.lib", fast = "build/rxc_slice/final/rxc_slice_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flip-flops for scan flip-flops and stitches the chains after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode comes first, since its entry leaves out the main mode
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in test mode each reset pin bypasses its synchronizer and drives its own domain's resets directly, under the tester's control"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain and in the other one"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_reg.req_toggle"]
reason = "the register port's request toggle enters core_clk through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_core.ack_toggle"]
reason = "the core side's acknowledge toggle enters reg_clk through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_reset_sync.stage*"]
reason = "the register block's copy of the released core reset enters reg_clk through two stages, so that a core register access during a core reset fails"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_reset_sync.stage*"]
reason = "the released register reset enters core_clk through two stages, so that the core side holds the handshake cleared during a register reset"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_reg.xfer_*"]
reason = "the request is held in reg_clk registers from the toggle's launch until its acknowledge, and the core side loads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_core.core_rdata"]
reason = "the read data is held in core_clk registers from before the acknowledge toggle changes, and the register side loads it only after the synchronized toggle changes"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
