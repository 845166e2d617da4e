# ============================================================================
# rxc_top_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

set shift_period 5000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk  -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8.0                          [get_clocks {core_clk reg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The chains shift with every clock gate held open and the reset
# synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port budgets, as shares of the period from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Register port, its reset and chain 30 on reg_clk
set reg_in  [get_ports [list csr_req csr_write csr_addr* csr_wdata* reg_rst_n {scan_in[30]}]]
set reg_out [get_ports [list csr_ack csr_rdata* csr_error {scan_out[30]}]]
set_input_delay  {*}$reg_outside -min 0 $reg_in
set_input_delay  {*}$reg_outside -max [expr {0.40 * $shift_period}] $reg_in
set_output_delay {*}$reg_outside -min 0 $reg_out
set_output_delay {*}$reg_outside -max [expr {0.40 * $shift_period}] $reg_out

# Every other port on core_clk
set core_in  [all_inputs -no_clocks]
foreach port $reg_in {
  set core_in [delete_from_list $core_in $port]
}
set core_out [all_outputs]
foreach port $reg_out {
  set core_out [delete_from_list $core_out $port]
}
set_input_delay  {*}$core_outside -min 0 $core_in
set_input_delay  {*}$core_outside -max [expr {0.40 * $shift_period}] $core_in
set_output_delay {*}$core_outside -min 0 $core_out
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_out

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Chains never cross domains, and the functional crossings of the register
# block stay bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $shift_period

# The crossing request is held until acknowledged, so no hold is checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Acknowledge, read data and the bypassed resets cross back within one shift
# period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $shift_period

# The read data is held until acknowledged, so no hold is checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
