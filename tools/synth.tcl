# ============================================================================
# synth.tcl
# gatesyn script for one level of the design
# ============================================================================

set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT_DIR)
set sdc        $env(SYNTH_SDC)
set files      $env(SYNTH_FILES)
set std_libs   $env(SYNTH_STD_LIBS)
set macro_libs $env(SYNTH_MACRO_LIBS)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]
set threads    [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, so their ps and fF are the units.
read_liberty {*}$std_libs
if {[llength $macro_libs] > 0} {
  read_liberty {*}$macro_libs
}

# Flip-flops are DFFHQN types only, since the flow swaps them for SDFH.
# DFFASRHQN stays for the synchronizers, which are left out of scan. Clock
# gates are never inferred, and the instantiated ones are kept below. The
# weakest drive strengths are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* SDF* ICG*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options {}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$files

# The egress queue's side table of 64 x 78 bits is meant as flip-flops.
set_memory_limit 8192

# Registers keep their names and polarity for the sign-off register match.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, as with
# an ideal clock, so no tree depth is charged to the ports.
set_layout_estimate -figures {latency 0}

# Synchronizer instances (named *_sync) keep their form, so that no logic
# outside them reads a raw reset pin.
set synchronizers [get_cells -hierarchical -quiet *_sync]
if {[llength $synchronizers] > 0} {
  set_dont_touch $synchronizers
}

# Instantiated clock gates stay even where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                     > $out_dir/$top.results.txt
report_cell_usage                  > $out_dir/$top.cells.txt
report_design_area                 > $out_dir/$top.area.txt
report_worst_slack -max -digits 1  > $out_dir/$top.slack.txt
report_tns -max -digits 1         >> $out_dir/$top.slack.txt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $out_dir/$top.paths.txt
report_estimate                    > $out_dir/$top.estimate.txt

# Threshold mix of the standard cells, for the SLVT ceiling
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out_dir/$top.vt.txt w]
puts $summary [format "%-8s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
  set share [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]
  puts $summary [format "%-8s %8d %6.1f%%" $flavour $count $share]
}
close $summary

write_netlist $out_dir/$top.v
