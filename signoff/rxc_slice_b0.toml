# ============================================================================
# rxc_slice_b0.toml
# Sign-off configuration of the B0 receive slice
# ============================================================================

include = "signoff/rxc_slice_b0.limits.toml"
design  = "designs/rxc_slice.json"

[files]
synth = "build/rxc_slice/synth/rxc_slice.v"
def   = "build/b0/rxc_slice/final/rxc_slice.def"
gds   = "build/b0/rxc_slice/final/rxc_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The B0 period is set before the level's constraints are read, which
# derive the setup uncertainty and the port budgets from it.
[[mode]]
name = "func"
sdc  = ["constraints/rxc_slice_func.sdc"]
vars = { core_period = "666.67" }

[[mode]]
name = "shift"
sdc  = ["constraints/rxc_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen from A0
# ----------------------------------------------------------------------------

# The ECO only resizes cells, swaps their flavour, adds buffers and moves
# standard cells, so logic, pins, outline and the clock tree stay as A0's.
# The start is the routed A0 slice (build/rxc_slice/final/rxc_slice.def),
# written as a database by eco/write_start_db.tcl (make signoff-slice-b0):
# where the ECO changes nothing, the A0 DEF equals the B0 DEF and the check
# would stop on it.
[frozen]
start = "build/b0/rxc_slice/start/rxc_slice.odb"
keep  = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# B0 targets
# ----------------------------------------------------------------------------

# core_clk at 1.5 GHz
[[goal]]
figure = "period_ns"
max    = 0.66667

# ----------------------------------------------------------------------------
# Port budgets, from the Senigallia-RXC Timing Budgets, section 4
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["in_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 55]

[[timing.port]]
name       = ["wr_valid"]
modes      = ["func"]
output_pct = [0, 55]

[[timing.port]]
name       = ["wr_addr*", "wr_data*", "wr_strb*"]
modes      = ["func"]
output_pct = [0, 45]

[[timing.port]]
name       = ["wr_ready", "wr_master", "wr_ack*", "wr_err*"]
modes      = ["func"]
input_pct  = [0, 45]

[[timing.port]]
name       = ["cpl_*", "page_count*"]
modes      = ["func"]
input_pct  = [0, 35]
output_pct = [0, 25]

[[timing.port]]
name       = ["page_valid"]
modes      = ["func"]
input_pct  = [0, 50]

[[timing.port]]
name       = ["page_addr*"]
modes      = ["func"]
input_pct  = [0, 60]

[[timing.port]]
name       = ["page_ready"]
modes      = ["func"]
output_pct = [0, 55]

[[timing.port]]
name       = ["ctl_*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = ["core_rst_n"]
modes      = ["func"]
input_pct  = [0, 30]

# Test ports in function, and every port in scan shift
[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5
input_pct  = [0, 50]
output_pct = [0, 60]

# ----------------------------------------------------------------------------
# Memories, typical view only
# ----------------------------------------------------------------------------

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
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "in_tuser[48]", "in_tuser[49]", "in_tuser[50]", "in_tuser[51]", "in_tuser[52]", "in_tuser[53]",
  "in_tuser[54]", "in_tuser[55]", "in_tuser[56]", "in_tuser[57]", "in_tuser[58]", "in_tuser[59]",
  "in_tuser[60]", "in_tuser[61]", "in_tuser[62]", "in_tuser[63]"
]
reason = "descriptor bits 63 to 48 must be zero (interface specification, section 2.2) and are not read"

[[allow]]
what   = "unread_input"
names  = [
  "ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]",
  "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]",
  "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]",
  "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]",
  "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"
]
reason = "the only writable slice register, FLOW_INIT, takes its flow index from bits 7 to 0, and the register block forwards the whole word"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no test-mode logic of its own: its reset comes through the top's reset stage, which holds the bypass, and its scan flip-flops take scan_en"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"

# The workload runs at the B0 period, which the mode signs off
workload = "+test=workload +seed=1 +period_ns=0.66667"
