# ============================================================================
# rxc_top_func.sdc
# Top-level constraints, functional mode
# ============================================================================

# The ECO sets core_period to 666.67 before this file is read.
if {![info exists ::core_period]} {
  set ::core_period 694.44
}
set reg_period 4000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period    [get_ports reg_clk]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps from the
# nearest 0.01 ps, which gives 20.9 ps at 1.44 GHz and 20.0 ps at 1.5 GHz.
set_clock_uncertainty -setup [expr {ceil(round(3.0 * $::core_period) / 10.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $reg_period) / 10.0}]    [get_clocks reg_clk]
set_clock_uncertainty -hold  8.0 [get_clocks {core_clk reg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan and test are off in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Parser streams, north edge
set ports_in  [get_ports -filter "direction == input"  rx*]
set ports_out [get_ports -filter "direction == output" rx*]
set_input_delay  {*}$core_outside -min 0 $ports_in
set_input_delay  {*}$core_outside -max [expr {0.40 * $::core_period}] $ports_in
set_output_delay {*}$core_outside -min 0 $ports_out
set_output_delay {*}$core_outside -max [expr {0.40 * $::core_period}] $ports_out

# Host write masters, south edge
set ports_in  [get_ports -filter "direction == input"  host*]
set ports_out [get_ports -filter "direction == output" host*]
set_input_delay  {*}$core_outside -min 0 $ports_in
set_input_delay  {*}$core_outside -max [expr {0.55 * $::core_period}] $ports_in
set_output_delay {*}$core_outside -min 0 $ports_out
set_output_delay {*}$core_outside -max [expr {0.55 * $::core_period}] $ports_out

# Completion and page links, south edge
set ports_in  [get_ports -filter "direction == input"  {cpl_* page*}]
set ports_out [get_ports -filter "direction == output" {cpl_* page*}]
set_input_delay  {*}$core_outside -min 0 $ports_in
set_input_delay  {*}$core_outside -max [expr {0.45 * $::core_period}] $ports_in
set_output_delay {*}$core_outside -min 0 $ports_out
set_output_delay {*}$core_outside -max [expr {0.45 * $::core_period}] $ports_out

# Transmit pass-through, west to east
set_input_delay  {*}$core_outside -min 0 [get_ports tx_in*]
set_input_delay  {*}$core_outside -max [expr {0.50 * $::core_period}] [get_ports tx_in*]
set_output_delay {*}$core_outside -min 0 [get_ports tx_out*]
set_output_delay {*}$core_outside -max [expr {0.50 * $::core_period}] [get_ports tx_out*]

# Register port, east edge
set ports_in  [get_ports -filter "direction == input"  csr_*]
set ports_out [get_ports -filter "direction == output" csr_*]
set_input_delay  {*}$reg_outside -min 0 $ports_in
set_input_delay  {*}$reg_outside -max [expr {0.40 * $reg_period}] $ports_in
set_output_delay {*}$reg_outside -min 0 $ports_out
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $ports_out

# Test ports; chain 30 holds the reg_clk registers
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -min 0 [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay  {*}$core_outside -max [expr {0.40 * $::core_period}] [get_ports [concat test_mode scan_en $core_scan_in]]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max [expr {0.40 * $::core_period}] [get_ports $core_scan_out]
set_input_delay  {*}$reg_outside  -min 0 [get_ports {scan_in[30]}]
set_input_delay  {*}$reg_outside  -max [expr {0.40 * $reg_period}] [get_ports {scan_in[30]}]
set_output_delay {*}$reg_outside  -min 0 [get_ports {scan_out[30]}]
set_output_delay {*}$reg_outside  -max [expr {0.40 * $reg_period}] [get_ports {scan_out[30]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and, in function, reach the clear pins
# of the synchronizers alone, so they are bounded to one core period there.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $::core_period

# The synchronizers absorb any arrival of the release, so no hold is checked.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register reset synchronizer's test bypass, which test_mode = 0
# closes, passes reg_rst_n on to csr_ack. The bypass keeps a consensus term
# for unknown values, so the timer cannot see it closed and is told here.
set_false_path -from [get_ports reg_rst_n] -to [get_ports csr_ack]

# The same bypass reaches the register port's own registers and the first
# stage that carries the register reset into core_clk. The core reset's
# bypass reaches clear pins alone.
set_false_path -from [get_ports reg_rst_n] -to [get_pins {u_csr.u_reg.*/D u_csr.u_reg_alive_sync.stage*/D}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The register block's request toggle, the request it qualifies and the
# released register reset reach core_clk within one core period, ahead of
# their two-stage synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $::core_period

# The request is held until acknowledged, so no hold is checked across.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge toggle, the read data and the synchronized core reset reach
# reg_clk within one core period, ahead of their synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $::core_period

# The read data is held until acknowledged, so no hold is checked across.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
