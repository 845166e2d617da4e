# ============================================================================
# rxc_slice_shift.sdc
# Slice constraints, scan shift mode
# ============================================================================

set shift_period 5000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks core_clk]
set_clock_uncertainty -hold  8.0                          [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The chains shift with every clock gate held open.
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

# The memory macros have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Port budgets, as shares of the period from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every input and output alike, so that a chain passes slice to slice
set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay  {*}$outside -max [expr {0.50 * $shift_period}] [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max [expr {0.60 * $shift_period}] [all_outputs]
