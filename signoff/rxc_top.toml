# ============================================================================
# rxc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/rxc_top.limits.toml"
design   = "designs/rxc_top.json"
patience = 2

# The routed top after its closing ECO at A0's period (eco/eco.mk)
[files]
synth = "build/rxc_top/synth/rxc_top.v"
def   = "build/a0/rxc_top/final/rxc_top.def"
gds   = "build/a0/rxc_top/final/rxc_top.gds"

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

# The reset synchronizers' test bypass is built with a consensus term for
# unknown values, which keeps a path from the raw pin through it with
# test_mode at 0. The term passes the raw reset only while it clears the
# synchronizer's own stages, so the release is still the second stage's.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_cpl_reset_sync.stage", "u_csr_reset_sync.stage", "u_group0_reset_sync.stage",
          "u_group1_reset_sync.stage", "u_link*.u_reset_sync.stage"]
modes  = ["func"]
reason = "the local core reset stages take the synchronized core reset at their clear pins, which the raw pin reaches only through the synchronizer's test bypass while it also clears the synchronizer, so their release is the synchronizer's"

[[crossing]]
scheme = "other"
from   = ["reg_rst_n"]
to     = ["u_csr.u_reg.*"]
modes  = ["func"]
reason = "the register port's reg_clk registers take the synchronized register reset as a synchronous clear, which the raw pin reaches only through the synchronizer's test bypass while it also clears the synchronizer, so they see the synchronizer's release"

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
from   = ["u_csr.u_core.core_rdata", "u_csr.u_core.core_failed"]
reason = "the read data and the refusal flag are held in core_clk registers from before the acknowledge toggle changes, and the register side takes them only after the synchronized toggle changes"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "host0_awaddr[0]", "host0_awaddr[1]", "host0_awaddr[2]", "host0_awaddr[3]", "host0_awaddr[4]",
  "host0_awaddr[5]", "host0_awlen[0]", "host0_awlen[1]", "host0_awlen[2]", "host0_awlen[3]",
  "host0_awlen[4]", "host0_awlen[5]", "host0_awlen[6]", "host0_awlen[7]", "host0_awsize[0]",
  "host0_awsize[1]", "host0_awsize[2]", "host0_awburst[0]", "host0_awburst[1]", "host0_awid[2]",
  "host0_wlast", "host1_awaddr[0]", "host1_awaddr[1]", "host1_awaddr[2]", "host1_awaddr[3]",
  "host1_awaddr[4]", "host1_awaddr[5]", "host1_awlen[0]", "host1_awlen[1]", "host1_awlen[2]",
  "host1_awlen[3]", "host1_awlen[4]", "host1_awlen[5]", "host1_awlen[6]", "host1_awlen[7]",
  "host1_awsize[0]", "host1_awsize[1]", "host1_awsize[2]", "host1_awburst[0]", "host1_awburst[1]",
  "host1_awid[2]", "host1_wlast", "host2_awaddr[0]", "host2_awaddr[1]", "host2_awaddr[2]",
  "host2_awaddr[3]", "host2_awaddr[4]", "host2_awaddr[5]", "host2_awlen[0]", "host2_awlen[1]",
  "host2_awlen[2]", "host2_awlen[3]", "host2_awlen[4]", "host2_awlen[5]", "host2_awlen[6]",
  "host2_awlen[7]", "host2_awsize[0]", "host2_awsize[1]", "host2_awsize[2]", "host2_awburst[0]",
  "host2_awburst[1]", "host2_awid[2]", "host2_wlast", "host3_awaddr[0]", "host3_awaddr[1]",
  "host3_awaddr[2]", "host3_awaddr[3]", "host3_awaddr[4]", "host3_awaddr[5]", "host3_awlen[0]",
  "host3_awlen[1]", "host3_awlen[2]", "host3_awlen[3]", "host3_awlen[4]", "host3_awlen[5]",
  "host3_awlen[6]", "host3_awlen[7]", "host3_awsize[0]", "host3_awsize[1]", "host3_awsize[2]",
  "host3_awburst[0]", "host3_awburst[1]", "host3_awid[2]", "host3_wlast"
]
reason = "every write is one 64-byte beat of an INCR burst (interface specification, section 2.3): the line offset, awlen, awsize, awburst and wlast are fixed, and awid's top bit is the master's group"

[[allow]]
what   = "unread_input"
names  = [
  "host0_bid[2]", "host1_bid[2]", "host2_bid[2]", "host3_bid[2]"
]
reason = "bid's top bit is the group of the master that answers, which is known"

[[allow]]
what   = "unread_input"
names  = [
  "host0_bresp[0]", "host1_bresp[0]", "host2_bresp[0]", "host3_bresp[0]"
]
reason = "OKAY and EXOKAY both pass, so a response fails on bresp[1] alone (interface specification, section 2.3)"

[[allow]]
what   = "unread_input"
names  = [
  "page0_addr[0]", "page0_addr[1]", "page0_addr[2]", "page0_addr[3]", "page0_addr[4]",
  "page0_addr[5]", "page0_addr[6]", "page0_addr[7]", "page0_addr[8]", "page0_addr[9]",
  "page0_addr[10]", "page0_addr[11]", "page1_addr[0]", "page1_addr[1]", "page1_addr[2]",
  "page1_addr[3]", "page1_addr[4]", "page1_addr[5]", "page1_addr[6]", "page1_addr[7]",
  "page1_addr[8]", "page1_addr[9]", "page1_addr[10]", "page1_addr[11]"
]
reason = "a page is 4 KB aligned and bits 11 to 0 of its address are ignored (interface specification, section 2.5)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"

# Each rail is fed from its own 50 um bump grid, at five points along the
# M9 strap under each pad. Generated by scripts/bump_sources.py from the
# top's DEF; the grid follows the top's power grid script and outline,
# with the VDD bumps 25 um east and 15 um north of the VSS bumps.
# VDD: 15 x 8 bumps, 5 points each
sources.VDD = [
  ["M9", 30.000, 13.600], ["M9", 30.000, 16.800], ["M9", 30.000, 20.000], ["M9", 30.000, 23.200], ["M9", 30.000, 26.400],
  ["M9", 30.000, 63.600], ["M9", 30.000, 66.800], ["M9", 30.000, 70.000], ["M9", 30.000, 73.200], ["M9", 30.000, 76.400],
  ["M9", 30.000, 113.600], ["M9", 30.000, 116.800], ["M9", 30.000, 120.000], ["M9", 30.000, 123.200], ["M9", 30.000, 126.400],
  ["M9", 30.000, 163.600], ["M9", 30.000, 166.800], ["M9", 30.000, 170.000], ["M9", 30.000, 173.200], ["M9", 30.000, 176.400],
  ["M9", 30.000, 213.600], ["M9", 30.000, 216.800], ["M9", 30.000, 220.000], ["M9", 30.000, 223.200], ["M9", 30.000, 226.400],
  ["M9", 30.000, 263.600], ["M9", 30.000, 266.800], ["M9", 30.000, 270.000], ["M9", 30.000, 273.200], ["M9", 30.000, 276.400],
  ["M9", 30.000, 313.600], ["M9", 30.000, 316.800], ["M9", 30.000, 320.000], ["M9", 30.000, 323.200], ["M9", 30.000, 326.400],
  ["M9", 30.000, 363.600], ["M9", 30.000, 366.800], ["M9", 30.000, 370.000], ["M9", 30.000, 373.200], ["M9", 30.000, 376.400],
  ["M9", 80.000, 13.600], ["M9", 80.000, 16.800], ["M9", 80.000, 20.000], ["M9", 80.000, 23.200], ["M9", 80.000, 26.400],
  ["M9", 80.000, 63.600], ["M9", 80.000, 66.800], ["M9", 80.000, 70.000], ["M9", 80.000, 73.200], ["M9", 80.000, 76.400],
  ["M9", 80.000, 113.600], ["M9", 80.000, 116.800], ["M9", 80.000, 120.000], ["M9", 80.000, 123.200], ["M9", 80.000, 126.400],
  ["M9", 80.000, 163.600], ["M9", 80.000, 166.800], ["M9", 80.000, 170.000], ["M9", 80.000, 173.200], ["M9", 80.000, 176.400],
  ["M9", 80.000, 213.600], ["M9", 80.000, 216.800], ["M9", 80.000, 220.000], ["M9", 80.000, 223.200], ["M9", 80.000, 226.400],
  ["M9", 80.000, 263.600], ["M9", 80.000, 266.800], ["M9", 80.000, 270.000], ["M9", 80.000, 273.200], ["M9", 80.000, 276.400],
  ["M9", 80.000, 313.600], ["M9", 80.000, 316.800], ["M9", 80.000, 320.000], ["M9", 80.000, 323.200], ["M9", 80.000, 326.400],
  ["M9", 80.000, 363.600], ["M9", 80.000, 366.800], ["M9", 80.000, 370.000], ["M9", 80.000, 373.200], ["M9", 80.000, 376.400],
  ["M9", 130.000, 13.600], ["M9", 130.000, 16.800], ["M9", 130.000, 20.000], ["M9", 130.000, 23.200], ["M9", 130.000, 26.400],
  ["M9", 130.000, 63.600], ["M9", 130.000, 66.800], ["M9", 130.000, 70.000], ["M9", 130.000, 73.200], ["M9", 130.000, 76.400],
  ["M9", 130.000, 113.600], ["M9", 130.000, 116.800], ["M9", 130.000, 120.000], ["M9", 130.000, 123.200], ["M9", 130.000, 126.400],
  ["M9", 130.000, 163.600], ["M9", 130.000, 166.800], ["M9", 130.000, 170.000], ["M9", 130.000, 173.200], ["M9", 130.000, 176.400],
  ["M9", 130.000, 213.600], ["M9", 130.000, 216.800], ["M9", 130.000, 220.000], ["M9", 130.000, 223.200], ["M9", 130.000, 226.400],
  ["M9", 130.000, 263.600], ["M9", 130.000, 266.800], ["M9", 130.000, 270.000], ["M9", 130.000, 273.200], ["M9", 130.000, 276.400],
  ["M9", 130.000, 313.600], ["M9", 130.000, 316.800], ["M9", 130.000, 320.000], ["M9", 130.000, 323.200], ["M9", 130.000, 326.400],
  ["M9", 130.000, 363.600], ["M9", 130.000, 366.800], ["M9", 130.000, 370.000], ["M9", 130.000, 373.200], ["M9", 130.000, 376.400],
  ["M9", 180.000, 13.600], ["M9", 180.000, 16.800], ["M9", 180.000, 20.000], ["M9", 180.000, 23.200], ["M9", 180.000, 26.400],
  ["M9", 180.000, 63.600], ["M9", 180.000, 66.800], ["M9", 180.000, 70.000], ["M9", 180.000, 73.200], ["M9", 180.000, 76.400],
  ["M9", 180.000, 113.600], ["M9", 180.000, 116.800], ["M9", 180.000, 120.000], ["M9", 180.000, 123.200], ["M9", 180.000, 126.400],
  ["M9", 180.000, 163.600], ["M9", 180.000, 166.800], ["M9", 180.000, 170.000], ["M9", 180.000, 173.200], ["M9", 180.000, 176.400],
  ["M9", 180.000, 213.600], ["M9", 180.000, 216.800], ["M9", 180.000, 220.000], ["M9", 180.000, 223.200], ["M9", 180.000, 226.400],
  ["M9", 180.000, 263.600], ["M9", 180.000, 266.800], ["M9", 180.000, 270.000], ["M9", 180.000, 273.200], ["M9", 180.000, 276.400],
  ["M9", 180.000, 313.600], ["M9", 180.000, 316.800], ["M9", 180.000, 320.000], ["M9", 180.000, 323.200], ["M9", 180.000, 326.400],
  ["M9", 180.000, 363.600], ["M9", 180.000, 366.800], ["M9", 180.000, 370.000], ["M9", 180.000, 373.200], ["M9", 180.000, 376.400],
  ["M9", 230.000, 13.600], ["M9", 230.000, 16.800], ["M9", 230.000, 20.000], ["M9", 230.000, 23.200], ["M9", 230.000, 26.400],
  ["M9", 230.000, 63.600], ["M9", 230.000, 66.800], ["M9", 230.000, 70.000], ["M9", 230.000, 73.200], ["M9", 230.000, 76.400],
  ["M9", 230.000, 113.600], ["M9", 230.000, 116.800], ["M9", 230.000, 120.000], ["M9", 230.000, 123.200], ["M9", 230.000, 126.400],
  ["M9", 230.000, 163.600], ["M9", 230.000, 166.800], ["M9", 230.000, 170.000], ["M9", 230.000, 173.200], ["M9", 230.000, 176.400],
  ["M9", 230.000, 213.600], ["M9", 230.000, 216.800], ["M9", 230.000, 220.000], ["M9", 230.000, 223.200], ["M9", 230.000, 226.400],
  ["M9", 230.000, 263.600], ["M9", 230.000, 266.800], ["M9", 230.000, 270.000], ["M9", 230.000, 273.200], ["M9", 230.000, 276.400],
  ["M9", 230.000, 313.600], ["M9", 230.000, 316.800], ["M9", 230.000, 320.000], ["M9", 230.000, 323.200], ["M9", 230.000, 326.400],
  ["M9", 230.000, 363.600], ["M9", 230.000, 366.800], ["M9", 230.000, 370.000], ["M9", 230.000, 373.200], ["M9", 230.000, 376.400],
  ["M9", 280.000, 13.600], ["M9", 280.000, 16.800], ["M9", 280.000, 20.000], ["M9", 280.000, 23.200], ["M9", 280.000, 26.400],
  ["M9", 280.000, 63.600], ["M9", 280.000, 66.800], ["M9", 280.000, 70.000], ["M9", 280.000, 73.200], ["M9", 280.000, 76.400],
  ["M9", 280.000, 113.600], ["M9", 280.000, 116.800], ["M9", 280.000, 120.000], ["M9", 280.000, 123.200], ["M9", 280.000, 126.400],
  ["M9", 280.000, 163.600], ["M9", 280.000, 166.800], ["M9", 280.000, 170.000], ["M9", 280.000, 173.200], ["M9", 280.000, 176.400],
  ["M9", 280.000, 213.600], ["M9", 280.000, 216.800], ["M9", 280.000, 220.000], ["M9", 280.000, 223.200], ["M9", 280.000, 226.400],
  ["M9", 280.000, 263.600], ["M9", 280.000, 266.800], ["M9", 280.000, 270.000], ["M9", 280.000, 273.200], ["M9", 280.000, 276.400],
  ["M9", 280.000, 313.600], ["M9", 280.000, 316.800], ["M9", 280.000, 320.000], ["M9", 280.000, 323.200], ["M9", 280.000, 326.400],
  ["M9", 280.000, 363.600], ["M9", 280.000, 366.800], ["M9", 280.000, 370.000], ["M9", 280.000, 373.200], ["M9", 280.000, 376.400],
  ["M9", 330.000, 13.600], ["M9", 330.000, 16.800], ["M9", 330.000, 20.000], ["M9", 330.000, 23.200], ["M9", 330.000, 26.400],
  ["M9", 330.000, 63.600], ["M9", 330.000, 66.800], ["M9", 330.000, 70.000], ["M9", 330.000, 73.200], ["M9", 330.000, 76.400],
  ["M9", 330.000, 113.600], ["M9", 330.000, 116.800], ["M9", 330.000, 120.000], ["M9", 330.000, 123.200], ["M9", 330.000, 126.400],
  ["M9", 330.000, 163.600], ["M9", 330.000, 166.800], ["M9", 330.000, 170.000], ["M9", 330.000, 173.200], ["M9", 330.000, 176.400],
  ["M9", 330.000, 213.600], ["M9", 330.000, 216.800], ["M9", 330.000, 220.000], ["M9", 330.000, 223.200], ["M9", 330.000, 226.400],
  ["M9", 330.000, 263.600], ["M9", 330.000, 266.800], ["M9", 330.000, 270.000], ["M9", 330.000, 273.200], ["M9", 330.000, 276.400],
  ["M9", 330.000, 313.600], ["M9", 330.000, 316.800], ["M9", 330.000, 320.000], ["M9", 330.000, 323.200], ["M9", 330.000, 326.400],
  ["M9", 330.000, 363.600], ["M9", 330.000, 366.800], ["M9", 330.000, 370.000], ["M9", 330.000, 373.200], ["M9", 330.000, 376.400],
  ["M9", 380.000, 13.600], ["M9", 380.000, 16.800], ["M9", 380.000, 20.000], ["M9", 380.000, 23.200], ["M9", 380.000, 26.400],
  ["M9", 380.000, 63.600], ["M9", 380.000, 66.800], ["M9", 380.000, 70.000], ["M9", 380.000, 73.200], ["M9", 380.000, 76.400],
  ["M9", 380.000, 113.600], ["M9", 380.000, 116.800], ["M9", 380.000, 120.000], ["M9", 380.000, 123.200], ["M9", 380.000, 126.400],
  ["M9", 380.000, 163.600], ["M9", 380.000, 166.800], ["M9", 380.000, 170.000], ["M9", 380.000, 173.200], ["M9", 380.000, 176.400],
  ["M9", 380.000, 213.600], ["M9", 380.000, 216.800], ["M9", 380.000, 220.000], ["M9", 380.000, 223.200], ["M9", 380.000, 226.400],
  ["M9", 380.000, 263.600], ["M9", 380.000, 266.800], ["M9", 380.000, 270.000], ["M9", 380.000, 273.200], ["M9", 380.000, 276.400],
  ["M9", 380.000, 313.600], ["M9", 380.000, 316.800], ["M9", 380.000, 320.000], ["M9", 380.000, 323.200], ["M9", 380.000, 326.400],
  ["M9", 380.000, 363.600], ["M9", 380.000, 366.800], ["M9", 380.000, 370.000], ["M9", 380.000, 373.200], ["M9", 380.000, 376.400],
  ["M9", 430.000, 13.600], ["M9", 430.000, 16.800], ["M9", 430.000, 20.000], ["M9", 430.000, 23.200], ["M9", 430.000, 26.400],
  ["M9", 430.000, 63.600], ["M9", 430.000, 66.800], ["M9", 430.000, 70.000], ["M9", 430.000, 73.200], ["M9", 430.000, 76.400],
  ["M9", 430.000, 113.600], ["M9", 430.000, 116.800], ["M9", 430.000, 120.000], ["M9", 430.000, 123.200], ["M9", 430.000, 126.400],
  ["M9", 430.000, 163.600], ["M9", 430.000, 166.800], ["M9", 430.000, 170.000], ["M9", 430.000, 173.200], ["M9", 430.000, 176.400],
  ["M9", 430.000, 213.600], ["M9", 430.000, 216.800], ["M9", 430.000, 220.000], ["M9", 430.000, 223.200], ["M9", 430.000, 226.400],
  ["M9", 430.000, 263.600], ["M9", 430.000, 266.800], ["M9", 430.000, 270.000], ["M9", 430.000, 273.200], ["M9", 430.000, 276.400],
  ["M9", 430.000, 313.600], ["M9", 430.000, 316.800], ["M9", 430.000, 320.000], ["M9", 430.000, 323.200], ["M9", 430.000, 326.400],
  ["M9", 430.000, 363.600], ["M9", 430.000, 366.800], ["M9", 430.000, 370.000], ["M9", 430.000, 373.200], ["M9", 430.000, 376.400],
  ["M9", 480.000, 13.600], ["M9", 480.000, 16.800], ["M9", 480.000, 20.000], ["M9", 480.000, 23.200], ["M9", 480.000, 26.400],
  ["M9", 480.000, 63.600], ["M9", 480.000, 66.800], ["M9", 480.000, 70.000], ["M9", 480.000, 73.200], ["M9", 480.000, 76.400],
  ["M9", 480.000, 113.600], ["M9", 480.000, 116.800], ["M9", 480.000, 120.000], ["M9", 480.000, 123.200], ["M9", 480.000, 126.400],
  ["M9", 480.000, 163.600], ["M9", 480.000, 166.800], ["M9", 480.000, 170.000], ["M9", 480.000, 173.200], ["M9", 480.000, 176.400],
  ["M9", 480.000, 213.600], ["M9", 480.000, 216.800], ["M9", 480.000, 220.000], ["M9", 480.000, 223.200], ["M9", 480.000, 226.400],
  ["M9", 480.000, 263.600], ["M9", 480.000, 266.800], ["M9", 480.000, 270.000], ["M9", 480.000, 273.200], ["M9", 480.000, 276.400],
  ["M9", 480.000, 313.600], ["M9", 480.000, 316.800], ["M9", 480.000, 320.000], ["M9", 480.000, 323.200], ["M9", 480.000, 326.400],
  ["M9", 480.000, 363.600], ["M9", 480.000, 366.800], ["M9", 480.000, 370.000], ["M9", 480.000, 373.200], ["M9", 480.000, 376.400],
  ["M9", 530.000, 13.600], ["M9", 530.000, 16.800], ["M9", 530.000, 20.000], ["M9", 530.000, 23.200], ["M9", 530.000, 26.400],
  ["M9", 530.000, 63.600], ["M9", 530.000, 66.800], ["M9", 530.000, 70.000], ["M9", 530.000, 73.200], ["M9", 530.000, 76.400],
  ["M9", 530.000, 113.600], ["M9", 530.000, 116.800], ["M9", 530.000, 120.000], ["M9", 530.000, 123.200], ["M9", 530.000, 126.400],
  ["M9", 530.000, 163.600], ["M9", 530.000, 166.800], ["M9", 530.000, 170.000], ["M9", 530.000, 173.200], ["M9", 530.000, 176.400],
  ["M9", 530.000, 213.600], ["M9", 530.000, 216.800], ["M9", 530.000, 220.000], ["M9", 530.000, 223.200], ["M9", 530.000, 226.400],
  ["M9", 530.000, 263.600], ["M9", 530.000, 266.800], ["M9", 530.000, 270.000], ["M9", 530.000, 273.200], ["M9", 530.000, 276.400],
  ["M9", 530.000, 313.600], ["M9", 530.000, 316.800], ["M9", 530.000, 320.000], ["M9", 530.000, 323.200], ["M9", 530.000, 326.400],
  ["M9", 530.000, 363.600], ["M9", 530.000, 366.800], ["M9", 530.000, 370.000], ["M9", 530.000, 373.200], ["M9", 530.000, 376.400],
  ["M9", 580.000, 13.600], ["M9", 580.000, 16.800], ["M9", 580.000, 20.000], ["M9", 580.000, 23.200], ["M9", 580.000, 26.400],
  ["M9", 580.000, 63.600], ["M9", 580.000, 66.800], ["M9", 580.000, 70.000], ["M9", 580.000, 73.200], ["M9", 580.000, 76.400],
  ["M9", 580.000, 113.600], ["M9", 580.000, 116.800], ["M9", 580.000, 120.000], ["M9", 580.000, 123.200], ["M9", 580.000, 126.400],
  ["M9", 580.000, 163.600], ["M9", 580.000, 166.800], ["M9", 580.000, 170.000], ["M9", 580.000, 173.200], ["M9", 580.000, 176.400],
  ["M9", 580.000, 213.600], ["M9", 580.000, 216.800], ["M9", 580.000, 220.000], ["M9", 580.000, 223.200], ["M9", 580.000, 226.400],
  ["M9", 580.000, 263.600], ["M9", 580.000, 266.800], ["M9", 580.000, 270.000], ["M9", 580.000, 273.200], ["M9", 580.000, 276.400],
  ["M9", 580.000, 313.600], ["M9", 580.000, 316.800], ["M9", 580.000, 320.000], ["M9", 580.000, 323.200], ["M9", 580.000, 326.400],
  ["M9", 580.000, 363.600], ["M9", 580.000, 366.800], ["M9", 580.000, 370.000], ["M9", 580.000, 373.200], ["M9", 580.000, 376.400],
  ["M9", 630.000, 13.600], ["M9", 630.000, 16.800], ["M9", 630.000, 20.000], ["M9", 630.000, 23.200], ["M9", 630.000, 26.400],
  ["M9", 630.000, 63.600], ["M9", 630.000, 66.800], ["M9", 630.000, 70.000], ["M9", 630.000, 73.200], ["M9", 630.000, 76.400],
  ["M9", 630.000, 113.600], ["M9", 630.000, 116.800], ["M9", 630.000, 120.000], ["M9", 630.000, 123.200], ["M9", 630.000, 126.400],
  ["M9", 630.000, 163.600], ["M9", 630.000, 166.800], ["M9", 630.000, 170.000], ["M9", 630.000, 173.200], ["M9", 630.000, 176.400],
  ["M9", 630.000, 213.600], ["M9", 630.000, 216.800], ["M9", 630.000, 220.000], ["M9", 630.000, 223.200], ["M9", 630.000, 226.400],
  ["M9", 630.000, 263.600], ["M9", 630.000, 266.800], ["M9", 630.000, 270.000], ["M9", 630.000, 273.200], ["M9", 630.000, 276.400],
  ["M9", 630.000, 313.600], ["M9", 630.000, 316.800], ["M9", 630.000, 320.000], ["M9", 630.000, 323.200], ["M9", 630.000, 326.400],
  ["M9", 630.000, 363.600], ["M9", 630.000, 366.800], ["M9", 630.000, 370.000], ["M9", 630.000, 373.200], ["M9", 630.000, 376.400],
  ["M9", 680.000, 13.600], ["M9", 680.000, 16.800], ["M9", 680.000, 20.000], ["M9", 680.000, 23.200], ["M9", 680.000, 26.400],
  ["M9", 680.000, 63.600], ["M9", 680.000, 66.800], ["M9", 680.000, 70.000], ["M9", 680.000, 73.200], ["M9", 680.000, 76.400],
  ["M9", 680.000, 113.600], ["M9", 680.000, 116.800], ["M9", 680.000, 120.000], ["M9", 680.000, 123.200], ["M9", 680.000, 126.400],
  ["M9", 680.000, 163.600], ["M9", 680.000, 166.800], ["M9", 680.000, 170.000], ["M9", 680.000, 173.200], ["M9", 680.000, 176.400],
  ["M9", 680.000, 213.600], ["M9", 680.000, 216.800], ["M9", 680.000, 220.000], ["M9", 680.000, 223.200], ["M9", 680.000, 226.400],
  ["M9", 680.000, 263.600], ["M9", 680.000, 266.800], ["M9", 680.000, 270.000], ["M9", 680.000, 273.200], ["M9", 680.000, 276.400],
  ["M9", 680.000, 313.600], ["M9", 680.000, 316.800], ["M9", 680.000, 320.000], ["M9", 680.000, 323.200], ["M9", 680.000, 326.400],
  ["M9", 680.000, 363.600], ["M9", 680.000, 366.800], ["M9", 680.000, 370.000], ["M9", 680.000, 373.200], ["M9", 680.000, 376.400],
  ["M9", 730.000, 13.600], ["M9", 730.000, 16.800], ["M9", 730.000, 20.000], ["M9", 730.000, 23.200], ["M9", 730.000, 26.400],
  ["M9", 730.000, 63.600], ["M9", 730.000, 66.800], ["M9", 730.000, 70.000], ["M9", 730.000, 73.200], ["M9", 730.000, 76.400],
  ["M9", 730.000, 113.600], ["M9", 730.000, 116.800], ["M9", 730.000, 120.000], ["M9", 730.000, 123.200], ["M9", 730.000, 126.400],
  ["M9", 730.000, 163.600], ["M9", 730.000, 166.800], ["M9", 730.000, 170.000], ["M9", 730.000, 173.200], ["M9", 730.000, 176.400],
  ["M9", 730.000, 213.600], ["M9", 730.000, 216.800], ["M9", 730.000, 220.000], ["M9", 730.000, 223.200], ["M9", 730.000, 226.400],
  ["M9", 730.000, 263.600], ["M9", 730.000, 266.800], ["M9", 730.000, 270.000], ["M9", 730.000, 273.200], ["M9", 730.000, 276.400],
  ["M9", 730.000, 313.600], ["M9", 730.000, 316.800], ["M9", 730.000, 320.000], ["M9", 730.000, 323.200], ["M9", 730.000, 326.400],
  ["M9", 730.000, 363.600], ["M9", 730.000, 366.800], ["M9", 730.000, 370.000], ["M9", 730.000, 373.200], ["M9", 730.000, 376.400],
]
# VSS: 16 x 8 bumps, 5 points each
sources.VSS = [
  ["M9", 5.000, 1.800], ["M9", 5.000, 5.000], ["M9", 5.000, 8.200], ["M9", 5.000, 11.400], ["M9", 5.000, 48.600],
  ["M9", 5.000, 51.800], ["M9", 5.000, 55.000], ["M9", 5.000, 58.200], ["M9", 5.000, 61.400], ["M9", 5.000, 98.600],
  ["M9", 5.000, 101.800], ["M9", 5.000, 105.000], ["M9", 5.000, 108.200], ["M9", 5.000, 111.400], ["M9", 5.000, 148.600],
  ["M9", 5.000, 151.800], ["M9", 5.000, 155.000], ["M9", 5.000, 158.200], ["M9", 5.000, 161.400], ["M9", 5.000, 198.600],
  ["M9", 5.000, 201.800], ["M9", 5.000, 205.000], ["M9", 5.000, 208.200], ["M9", 5.000, 211.400], ["M9", 5.000, 248.600],
  ["M9", 5.000, 251.800], ["M9", 5.000, 255.000], ["M9", 5.000, 258.200], ["M9", 5.000, 261.400], ["M9", 5.000, 298.600],
  ["M9", 5.000, 301.800], ["M9", 5.000, 305.000], ["M9", 5.000, 308.200], ["M9", 5.000, 311.400], ["M9", 5.000, 348.600],
  ["M9", 5.000, 351.800], ["M9", 5.000, 355.000], ["M9", 5.000, 358.200], ["M9", 5.000, 361.400], ["M9", 55.000, 1.800],
  ["M9", 55.000, 5.000], ["M9", 55.000, 8.200], ["M9", 55.000, 11.400], ["M9", 55.000, 48.600], ["M9", 55.000, 51.800],
  ["M9", 55.000, 55.000], ["M9", 55.000, 58.200], ["M9", 55.000, 61.400], ["M9", 55.000, 98.600], ["M9", 55.000, 101.800],
  ["M9", 55.000, 105.000], ["M9", 55.000, 108.200], ["M9", 55.000, 111.400], ["M9", 55.000, 148.600], ["M9", 55.000, 151.800],
  ["M9", 55.000, 155.000], ["M9", 55.000, 158.200], ["M9", 55.000, 161.400], ["M9", 55.000, 198.600], ["M9", 55.000, 201.800],
  ["M9", 55.000, 205.000], ["M9", 55.000, 208.200], ["M9", 55.000, 211.400], ["M9", 55.000, 248.600], ["M9", 55.000, 251.800],
  ["M9", 55.000, 255.000], ["M9", 55.000, 258.200], ["M9", 55.000, 261.400], ["M9", 55.000, 298.600], ["M9", 55.000, 301.800],
  ["M9", 55.000, 305.000], ["M9", 55.000, 308.200], ["M9", 55.000, 311.400], ["M9", 55.000, 348.600], ["M9", 55.000, 351.800],
  ["M9", 55.000, 355.000], ["M9", 55.000, 358.200], ["M9", 55.000, 361.400], ["M9", 105.000, 1.800], ["M9", 105.000, 5.000],
  ["M9", 105.000, 8.200], ["M9", 105.000, 11.400], ["M9", 105.000, 48.600], ["M9", 105.000, 51.800], ["M9", 105.000, 55.000],
  ["M9", 105.000, 58.200], ["M9", 105.000, 61.400], ["M9", 105.000, 98.600], ["M9", 105.000, 101.800], ["M9", 105.000, 105.000],
  ["M9", 105.000, 108.200], ["M9", 105.000, 111.400], ["M9", 105.000, 148.600], ["M9", 105.000, 151.800], ["M9", 105.000, 155.000],
  ["M9", 105.000, 158.200], ["M9", 105.000, 161.400], ["M9", 105.000, 198.600], ["M9", 105.000, 201.800], ["M9", 105.000, 205.000],
  ["M9", 105.000, 208.200], ["M9", 105.000, 211.400], ["M9", 105.000, 248.600], ["M9", 105.000, 251.800], ["M9", 105.000, 255.000],
  ["M9", 105.000, 258.200], ["M9", 105.000, 261.400], ["M9", 105.000, 298.600], ["M9", 105.000, 301.800], ["M9", 105.000, 305.000],
  ["M9", 105.000, 308.200], ["M9", 105.000, 311.400], ["M9", 105.000, 348.600], ["M9", 105.000, 351.800], ["M9", 105.000, 355.000],
  ["M9", 105.000, 358.200], ["M9", 105.000, 361.400], ["M9", 155.000, 1.800], ["M9", 155.000, 5.000], ["M9", 155.000, 8.200],
  ["M9", 155.000, 11.400], ["M9", 155.000, 48.600], ["M9", 155.000, 51.800], ["M9", 155.000, 55.000], ["M9", 155.000, 58.200],
  ["M9", 155.000, 61.400], ["M9", 155.000, 98.600], ["M9", 155.000, 101.800], ["M9", 155.000, 105.000], ["M9", 155.000, 108.200],
  ["M9", 155.000, 111.400], ["M9", 155.000, 148.600], ["M9", 155.000, 151.800], ["M9", 155.000, 155.000], ["M9", 155.000, 158.200],
  ["M9", 155.000, 161.400], ["M9", 155.000, 198.600], ["M9", 155.000, 201.800], ["M9", 155.000, 205.000], ["M9", 155.000, 208.200],
  ["M9", 155.000, 211.400], ["M9", 155.000, 248.600], ["M9", 155.000, 251.800], ["M9", 155.000, 255.000], ["M9", 155.000, 258.200],
  ["M9", 155.000, 261.400], ["M9", 155.000, 298.600], ["M9", 155.000, 301.800], ["M9", 155.000, 305.000], ["M9", 155.000, 308.200],
  ["M9", 155.000, 311.400], ["M9", 155.000, 348.600], ["M9", 155.000, 351.800], ["M9", 155.000, 355.000], ["M9", 155.000, 358.200],
  ["M9", 155.000, 361.400], ["M9", 205.000, 1.800], ["M9", 205.000, 5.000], ["M9", 205.000, 8.200], ["M9", 205.000, 11.400],
  ["M9", 205.000, 48.600], ["M9", 205.000, 51.800], ["M9", 205.000, 55.000], ["M9", 205.000, 58.200], ["M9", 205.000, 61.400],
  ["M9", 205.000, 98.600], ["M9", 205.000, 101.800], ["M9", 205.000, 105.000], ["M9", 205.000, 108.200], ["M9", 205.000, 111.400],
  ["M9", 205.000, 148.600], ["M9", 205.000, 151.800], ["M9", 205.000, 155.000], ["M9", 205.000, 158.200], ["M9", 205.000, 161.400],
  ["M9", 205.000, 198.600], ["M9", 205.000, 201.800], ["M9", 205.000, 205.000], ["M9", 205.000, 208.200], ["M9", 205.000, 211.400],
  ["M9", 205.000, 248.600], ["M9", 205.000, 251.800], ["M9", 205.000, 255.000], ["M9", 205.000, 258.200], ["M9", 205.000, 261.400],
  ["M9", 205.000, 298.600], ["M9", 205.000, 301.800], ["M9", 205.000, 305.000], ["M9", 205.000, 308.200], ["M9", 205.000, 311.400],
  ["M9", 205.000, 348.600], ["M9", 205.000, 351.800], ["M9", 205.000, 355.000], ["M9", 205.000, 358.200], ["M9", 205.000, 361.400],
  ["M9", 255.000, 1.800], ["M9", 255.000, 5.000], ["M9", 255.000, 8.200], ["M9", 255.000, 11.400], ["M9", 255.000, 48.600],
  ["M9", 255.000, 51.800], ["M9", 255.000, 55.000], ["M9", 255.000, 58.200], ["M9", 255.000, 61.400], ["M9", 255.000, 98.600],
  ["M9", 255.000, 101.800], ["M9", 255.000, 105.000], ["M9", 255.000, 108.200], ["M9", 255.000, 111.400], ["M9", 255.000, 148.600],
  ["M9", 255.000, 151.800], ["M9", 255.000, 155.000], ["M9", 255.000, 158.200], ["M9", 255.000, 161.400], ["M9", 255.000, 198.600],
  ["M9", 255.000, 201.800], ["M9", 255.000, 205.000], ["M9", 255.000, 208.200], ["M9", 255.000, 211.400], ["M9", 255.000, 248.600],
  ["M9", 255.000, 251.800], ["M9", 255.000, 255.000], ["M9", 255.000, 258.200], ["M9", 255.000, 261.400], ["M9", 255.000, 298.600],
  ["M9", 255.000, 301.800], ["M9", 255.000, 305.000], ["M9", 255.000, 308.200], ["M9", 255.000, 311.400], ["M9", 255.000, 348.600],
  ["M9", 255.000, 351.800], ["M9", 255.000, 355.000], ["M9", 255.000, 358.200], ["M9", 255.000, 361.400], ["M9", 305.000, 1.800],
  ["M9", 305.000, 5.000], ["M9", 305.000, 8.200], ["M9", 305.000, 11.400], ["M9", 305.000, 48.600], ["M9", 305.000, 51.800],
  ["M9", 305.000, 55.000], ["M9", 305.000, 58.200], ["M9", 305.000, 61.400], ["M9", 305.000, 98.600], ["M9", 305.000, 101.800],
  ["M9", 305.000, 105.000], ["M9", 305.000, 108.200], ["M9", 305.000, 111.400], ["M9", 305.000, 148.600], ["M9", 305.000, 151.800],
  ["M9", 305.000, 155.000], ["M9", 305.000, 158.200], ["M9", 305.000, 161.400], ["M9", 305.000, 198.600], ["M9", 305.000, 201.800],
  ["M9", 305.000, 205.000], ["M9", 305.000, 208.200], ["M9", 305.000, 211.400], ["M9", 305.000, 248.600], ["M9", 305.000, 251.800],
  ["M9", 305.000, 255.000], ["M9", 305.000, 258.200], ["M9", 305.000, 261.400], ["M9", 305.000, 298.600], ["M9", 305.000, 301.800],
  ["M9", 305.000, 305.000], ["M9", 305.000, 308.200], ["M9", 305.000, 311.400], ["M9", 305.000, 348.600], ["M9", 305.000, 351.800],
  ["M9", 305.000, 355.000], ["M9", 305.000, 358.200], ["M9", 305.000, 361.400], ["M9", 355.000, 1.800], ["M9", 355.000, 5.000],
  ["M9", 355.000, 8.200], ["M9", 355.000, 11.400], ["M9", 355.000, 48.600], ["M9", 355.000, 51.800], ["M9", 355.000, 55.000],
  ["M9", 355.000, 58.200], ["M9", 355.000, 61.400], ["M9", 355.000, 98.600], ["M9", 355.000, 101.800], ["M9", 355.000, 105.000],
  ["M9", 355.000, 108.200], ["M9", 355.000, 111.400], ["M9", 355.000, 148.600], ["M9", 355.000, 151.800], ["M9", 355.000, 155.000],
  ["M9", 355.000, 158.200], ["M9", 355.000, 161.400], ["M9", 355.000, 198.600], ["M9", 355.000, 201.800], ["M9", 355.000, 205.000],
  ["M9", 355.000, 208.200], ["M9", 355.000, 211.400], ["M9", 355.000, 248.600], ["M9", 355.000, 251.800], ["M9", 355.000, 255.000],
  ["M9", 355.000, 258.200], ["M9", 355.000, 261.400], ["M9", 355.000, 298.600], ["M9", 355.000, 301.800], ["M9", 355.000, 305.000],
  ["M9", 355.000, 308.200], ["M9", 355.000, 311.400], ["M9", 355.000, 348.600], ["M9", 355.000, 351.800], ["M9", 355.000, 355.000],
  ["M9", 355.000, 358.200], ["M9", 355.000, 361.400], ["M9", 405.000, 1.800], ["M9", 405.000, 5.000], ["M9", 405.000, 8.200],
  ["M9", 405.000, 11.400], ["M9", 405.000, 48.600], ["M9", 405.000, 51.800], ["M9", 405.000, 55.000], ["M9", 405.000, 58.200],
  ["M9", 405.000, 61.400], ["M9", 405.000, 98.600], ["M9", 405.000, 101.800], ["M9", 405.000, 105.000], ["M9", 405.000, 108.200],
  ["M9", 405.000, 111.400], ["M9", 405.000, 148.600], ["M9", 405.000, 151.800], ["M9", 405.000, 155.000], ["M9", 405.000, 158.200],
  ["M9", 405.000, 161.400], ["M9", 405.000, 198.600], ["M9", 405.000, 201.800], ["M9", 405.000, 205.000], ["M9", 405.000, 208.200],
  ["M9", 405.000, 211.400], ["M9", 405.000, 248.600], ["M9", 405.000, 251.800], ["M9", 405.000, 255.000], ["M9", 405.000, 258.200],
  ["M9", 405.000, 261.400], ["M9", 405.000, 298.600], ["M9", 405.000, 301.800], ["M9", 405.000, 305.000], ["M9", 405.000, 308.200],
  ["M9", 405.000, 311.400], ["M9", 405.000, 348.600], ["M9", 405.000, 351.800], ["M9", 405.000, 355.000], ["M9", 405.000, 358.200],
  ["M9", 405.000, 361.400], ["M9", 455.000, 1.800], ["M9", 455.000, 5.000], ["M9", 455.000, 8.200], ["M9", 455.000, 11.400],
  ["M9", 455.000, 48.600], ["M9", 455.000, 51.800], ["M9", 455.000, 55.000], ["M9", 455.000, 58.200], ["M9", 455.000, 61.400],
  ["M9", 455.000, 98.600], ["M9", 455.000, 101.800], ["M9", 455.000, 105.000], ["M9", 455.000, 108.200], ["M9", 455.000, 111.400],
  ["M9", 455.000, 148.600], ["M9", 455.000, 151.800], ["M9", 455.000, 155.000], ["M9", 455.000, 158.200], ["M9", 455.000, 161.400],
  ["M9", 455.000, 198.600], ["M9", 455.000, 201.800], ["M9", 455.000, 205.000], ["M9", 455.000, 208.200], ["M9", 455.000, 211.400],
  ["M9", 455.000, 248.600], ["M9", 455.000, 251.800], ["M9", 455.000, 255.000], ["M9", 455.000, 258.200], ["M9", 455.000, 261.400],
  ["M9", 455.000, 298.600], ["M9", 455.000, 301.800], ["M9", 455.000, 305.000], ["M9", 455.000, 308.200], ["M9", 455.000, 311.400],
  ["M9", 455.000, 348.600], ["M9", 455.000, 351.800], ["M9", 455.000, 355.000], ["M9", 455.000, 358.200], ["M9", 455.000, 361.400],
  ["M9", 505.000, 1.800], ["M9", 505.000, 5.000], ["M9", 505.000, 8.200], ["M9", 505.000, 11.400], ["M9", 505.000, 48.600],
  ["M9", 505.000, 51.800], ["M9", 505.000, 55.000], ["M9", 505.000, 58.200], ["M9", 505.000, 61.400], ["M9", 505.000, 98.600],
  ["M9", 505.000, 101.800], ["M9", 505.000, 105.000], ["M9", 505.000, 108.200], ["M9", 505.000, 111.400], ["M9", 505.000, 148.600],
  ["M9", 505.000, 151.800], ["M9", 505.000, 155.000], ["M9", 505.000, 158.200], ["M9", 505.000, 161.400], ["M9", 505.000, 198.600],
  ["M9", 505.000, 201.800], ["M9", 505.000, 205.000], ["M9", 505.000, 208.200], ["M9", 505.000, 211.400], ["M9", 505.000, 248.600],
  ["M9", 505.000, 251.800], ["M9", 505.000, 255.000], ["M9", 505.000, 258.200], ["M9", 505.000, 261.400], ["M9", 505.000, 298.600],
  ["M9", 505.000, 301.800], ["M9", 505.000, 305.000], ["M9", 505.000, 308.200], ["M9", 505.000, 311.400], ["M9", 505.000, 348.600],
  ["M9", 505.000, 351.800], ["M9", 505.000, 355.000], ["M9", 505.000, 358.200], ["M9", 505.000, 361.400], ["M9", 555.000, 1.800],
  ["M9", 555.000, 5.000], ["M9", 555.000, 8.200], ["M9", 555.000, 11.400], ["M9", 555.000, 48.600], ["M9", 555.000, 51.800],
  ["M9", 555.000, 55.000], ["M9", 555.000, 58.200], ["M9", 555.000, 61.400], ["M9", 555.000, 98.600], ["M9", 555.000, 101.800],
  ["M9", 555.000, 105.000], ["M9", 555.000, 108.200], ["M9", 555.000, 111.400], ["M9", 555.000, 148.600], ["M9", 555.000, 151.800],
  ["M9", 555.000, 155.000], ["M9", 555.000, 158.200], ["M9", 555.000, 161.400], ["M9", 555.000, 198.600], ["M9", 555.000, 201.800],
  ["M9", 555.000, 205.000], ["M9", 555.000, 208.200], ["M9", 555.000, 211.400], ["M9", 555.000, 248.600], ["M9", 555.000, 251.800],
  ["M9", 555.000, 255.000], ["M9", 555.000, 258.200], ["M9", 555.000, 261.400], ["M9", 555.000, 298.600], ["M9", 555.000, 301.800],
  ["M9", 555.000, 305.000], ["M9", 555.000, 308.200], ["M9", 555.000, 311.400], ["M9", 555.000, 348.600], ["M9", 555.000, 351.800],
  ["M9", 555.000, 355.000], ["M9", 555.000, 358.200], ["M9", 555.000, 361.400], ["M9", 605.000, 1.800], ["M9", 605.000, 5.000],
  ["M9", 605.000, 8.200], ["M9", 605.000, 11.400], ["M9", 605.000, 48.600], ["M9", 605.000, 51.800], ["M9", 605.000, 55.000],
  ["M9", 605.000, 58.200], ["M9", 605.000, 61.400], ["M9", 605.000, 98.600], ["M9", 605.000, 101.800], ["M9", 605.000, 105.000],
  ["M9", 605.000, 108.200], ["M9", 605.000, 111.400], ["M9", 605.000, 148.600], ["M9", 605.000, 151.800], ["M9", 605.000, 155.000],
  ["M9", 605.000, 158.200], ["M9", 605.000, 161.400], ["M9", 605.000, 198.600], ["M9", 605.000, 201.800], ["M9", 605.000, 205.000],
  ["M9", 605.000, 208.200], ["M9", 605.000, 211.400], ["M9", 605.000, 248.600], ["M9", 605.000, 251.800], ["M9", 605.000, 255.000],
  ["M9", 605.000, 258.200], ["M9", 605.000, 261.400], ["M9", 605.000, 298.600], ["M9", 605.000, 301.800], ["M9", 605.000, 305.000],
  ["M9", 605.000, 308.200], ["M9", 605.000, 311.400], ["M9", 605.000, 348.600], ["M9", 605.000, 351.800], ["M9", 605.000, 355.000],
  ["M9", 605.000, 358.200], ["M9", 605.000, 361.400], ["M9", 655.000, 1.800], ["M9", 655.000, 5.000], ["M9", 655.000, 8.200],
  ["M9", 655.000, 11.400], ["M9", 655.000, 48.600], ["M9", 655.000, 51.800], ["M9", 655.000, 55.000], ["M9", 655.000, 58.200],
  ["M9", 655.000, 61.400], ["M9", 655.000, 98.600], ["M9", 655.000, 101.800], ["M9", 655.000, 105.000], ["M9", 655.000, 108.200],
  ["M9", 655.000, 111.400], ["M9", 655.000, 148.600], ["M9", 655.000, 151.800], ["M9", 655.000, 155.000], ["M9", 655.000, 158.200],
  ["M9", 655.000, 161.400], ["M9", 655.000, 198.600], ["M9", 655.000, 201.800], ["M9", 655.000, 205.000], ["M9", 655.000, 208.200],
  ["M9", 655.000, 211.400], ["M9", 655.000, 248.600], ["M9", 655.000, 251.800], ["M9", 655.000, 255.000], ["M9", 655.000, 258.200],
  ["M9", 655.000, 261.400], ["M9", 655.000, 298.600], ["M9", 655.000, 301.800], ["M9", 655.000, 305.000], ["M9", 655.000, 308.200],
  ["M9", 655.000, 311.400], ["M9", 655.000, 348.600], ["M9", 655.000, 351.800], ["M9", 655.000, 355.000], ["M9", 655.000, 358.200],
  ["M9", 655.000, 361.400], ["M9", 705.000, 1.800], ["M9", 705.000, 5.000], ["M9", 705.000, 8.200], ["M9", 705.000, 11.400],
  ["M9", 705.000, 48.600], ["M9", 705.000, 51.800], ["M9", 705.000, 55.000], ["M9", 705.000, 58.200], ["M9", 705.000, 61.400],
  ["M9", 705.000, 98.600], ["M9", 705.000, 101.800], ["M9", 705.000, 105.000], ["M9", 705.000, 108.200], ["M9", 705.000, 111.400],
  ["M9", 705.000, 148.600], ["M9", 705.000, 151.800], ["M9", 705.000, 155.000], ["M9", 705.000, 158.200], ["M9", 705.000, 161.400],
  ["M9", 705.000, 198.600], ["M9", 705.000, 201.800], ["M9", 705.000, 205.000], ["M9", 705.000, 208.200], ["M9", 705.000, 211.400],
  ["M9", 705.000, 248.600], ["M9", 705.000, 251.800], ["M9", 705.000, 255.000], ["M9", 705.000, 258.200], ["M9", 705.000, 261.400],
  ["M9", 705.000, 298.600], ["M9", 705.000, 301.800], ["M9", 705.000, 305.000], ["M9", 705.000, 308.200], ["M9", 705.000, 311.400],
  ["M9", 705.000, 348.600], ["M9", 705.000, 351.800], ["M9", 705.000, 355.000], ["M9", 705.000, 358.200], ["M9", 705.000, 361.400],
  ["M9", 755.000, 1.800], ["M9", 755.000, 5.000], ["M9", 755.000, 8.200], ["M9", 755.000, 11.400], ["M9", 755.000, 48.600],
  ["M9", 755.000, 51.800], ["M9", 755.000, 55.000], ["M9", 755.000, 58.200], ["M9", 755.000, 61.400], ["M9", 755.000, 98.600],
  ["M9", 755.000, 101.800], ["M9", 755.000, 105.000], ["M9", 755.000, 108.200], ["M9", 755.000, 111.400], ["M9", 755.000, 148.600],
  ["M9", 755.000, 151.800], ["M9", 755.000, 155.000], ["M9", 755.000, 158.200], ["M9", 755.000, 161.400], ["M9", 755.000, 198.600],
  ["M9", 755.000, 201.800], ["M9", 755.000, 205.000], ["M9", 755.000, 208.200], ["M9", 755.000, 211.400], ["M9", 755.000, 248.600],
  ["M9", 755.000, 251.800], ["M9", 755.000, 255.000], ["M9", 755.000, 258.200], ["M9", 755.000, 261.400], ["M9", 755.000, 298.600],
  ["M9", 755.000, 301.800], ["M9", 755.000, 305.000], ["M9", 755.000, 308.200], ["M9", 755.000, 311.400], ["M9", 755.000, 348.600],
  ["M9", 755.000, 351.800], ["M9", 755.000, 355.000], ["M9", 755.000, 358.200], ["M9", 755.000, 361.400],
]
