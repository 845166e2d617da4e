# ============================================================================
# rxc_slice_func.sdc
# Slice constraints, functional mode
# ============================================================================

# The ECO sets core_period to 666.67 before this file is read.
if {![info exists ::core_period]} {
  set ::core_period 694.44
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $::core_period [get_ports core_clk]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps from the
# nearest 0.01 ps, which gives 20.9 ps at 1.44 GHz and 20.0 ps at 1.5 GHz.
set_clock_uncertainty -setup [expr {ceil(round(3.0 * $::core_period) / 10.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold  8.0                                      [get_clocks core_clk]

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

# The memory macros have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Port budgets, as shares of the period from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Parser stream, straight from the top's north pins. The top gates tready
# with the slice's reset copy on its way out.
set_input_delay  {*}$outside -min 0 [get_ports {in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid}]
set_input_delay  {*}$outside -max [expr {0.50 * $::core_period}] [get_ports {in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports in_tready]
set_output_delay {*}$outside -max [expr {0.55 * $::core_period}] [get_ports in_tready]

# Host writes, to and from the group merge under the middle of its group
set_output_delay {*}$outside -min 0 [get_ports wr_valid]
set_output_delay {*}$outside -max [expr {0.55 * $::core_period}] [get_ports wr_valid]
set_output_delay {*}$outside -min 0 [get_ports {wr_addr* wr_data* wr_strb*}]
set_output_delay {*}$outside -max [expr {0.45 * $::core_period}] [get_ports {wr_addr* wr_data* wr_strb*}]
set_input_delay  {*}$outside -min 0 [get_ports {wr_ready wr_master}]
set_input_delay  {*}$outside -max [expr {0.45 * $::core_period}] [get_ports {wr_ready wr_master}]
set_input_delay  {*}$outside -min 0 [get_ports {wr_ack* wr_err*}]
set_input_delay  {*}$outside -max [expr {0.45 * $::core_period}] [get_ports {wr_ack* wr_err*}]

# Completions and page count, to and from the link registers beside the slice
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data* page_count*}]
set_output_delay {*}$outside -max [expr {0.25 * $::core_period}] [get_ports {cpl_valid cpl_data* page_count*}]
set_input_delay  {*}$outside -min 0 [get_ports cpl_ready]
set_input_delay  {*}$outside -max [expr {0.35 * $::core_period}] [get_ports cpl_ready]

# Free pages, from the group's page distributor
set_input_delay  {*}$outside -min 0 [get_ports page_valid]
set_input_delay  {*}$outside -max [expr {0.50 * $::core_period}] [get_ports page_valid]
set_input_delay  {*}$outside -min 0 [get_ports page_addr*]
set_input_delay  {*}$outside -max [expr {0.60 * $::core_period}] [get_ports page_addr*]
set_output_delay {*}$outside -min 0 [get_ports page_ready]
set_output_delay {*}$outside -max [expr {0.55 * $::core_period}] [get_ports page_ready]

# Control port, to and from the group's control relay
set_input_delay  {*}$outside -min 0 [get_ports {ctl_enable ctl_hdr_base* ctl_hdr_bits* ctl_idle_timeout* ctl_req ctl_write ctl_addr* ctl_wdata*}]
set_input_delay  {*}$outside -max [expr {0.55 * $::core_period}] [get_ports {ctl_enable ctl_hdr_base* ctl_hdr_bits* ctl_idle_timeout* ctl_req ctl_write ctl_addr* ctl_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_ack ctl_rdata*}]
set_output_delay {*}$outside -max [expr {0.55 * $::core_period}] [get_ports {ctl_ack ctl_rdata*}]

# Reset, from the copy in the link beside the slice
set_input_delay  {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay  {*}$outside -max [expr {0.30 * $::core_period}] [get_ports core_rst_n]

# Test ports, chained from slice to slice
set_input_delay  {*}$outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max [expr {0.50 * $::core_period}] [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.60 * $::core_period}] [get_ports scan_out*]
