# ============================================================================
# check_flat_timing.tcl
# Setup and hold of the top timed flat
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set label   "flat $mode $corner"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# A stepping's own period is set ahead of the top's constraints, which
# derive the uncertainty and the port budgets from it
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
  set ::core_period $::env(FLAT_CORE_PERIOD)
}

# ----------------------------------------------------------------------------
# Estimate of the placed top
# ----------------------------------------------------------------------------

# Until the top is routed, its netlist and wires are taken from the placed
# database. Before the top's own tree is built, one unbuffered clock net to
# every sink would swamp the result, so a trial tree is built here first. It
# is balanced against the slices' insertion delay as their view gives it.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_db $::env(FLAT_TOP_DB)
  source $::env(FLAT_WIRE_RC)
  read_sdc $::env(FLAT_SDC)
  if {$::env(FLAT_TRIAL_TREE)} {
    clock_tree_synthesis -max_skew 30
  }
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog $::env(FLAT_TOP_NETLIST)
  exit 0
}

# ----------------------------------------------------------------------------
# Port budgets of the top, resolved on the top alone
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival of its own
# registers, with each slice seen through its timing view, as sign-off times
# the top. Read flat, the same constraints would take the mean over the
# slices' registers as well, eight times as many, and move every port's
# reference by some 50 ps. The constraints are therefore read once on the
# top with the slices' views, and written out with the reference register
# that they chose, for the flat session to read.
#
# The routed top is read from its DEF, as sign-off reads it, by the open
# OpenROAD that sign-off runs (timing_checks.mk). The helper that the
# constraints source picks the register nearest the mean arrival, and the
# layout tool, which lacks OpenSTA's inner commands, gets another version of
# it: on the closed A0 top it picked group merge 1's select[5] from the
# same netlist, parasitics and libraries where sign-off picked
# gen_bank[6].bank[405]. The open OpenROAD reading the DEF picked
# bank[405], as sign-off did.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "constraints"} {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  if {[info exists ::env(FLAT_LEFS)] && $::env(FLAT_LEFS) ne ""} {
    foreach lef $::env(FLAT_LEFS) {
      read_lef $lef
    }
  }
  if {[info exists ::env(FLAT_TOP_DEF)] && $::env(FLAT_TOP_DEF) ne ""} {
    read_def $::env(FLAT_TOP_DEF)
  } else {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design rxc_top
  }
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(FLAT_RESOLVED_SDC)
  set stream [open $::env(FLAT_RESOLVED_SDC)]
  set text [read $stream]
  close $stream
  if {![regexp -- {-reference_pin} $text]} {
    fail "the top's constraints name no reference register for its ports"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

set status PASS
if {$setup < 0 || $hold < 0} {
  set status FAIL
}
set source [expr {$::env(FLAT_ESTIMATE) ? " (top on placement estimate)" : ""}]
set period [get_property [get_clocks core_clk] period]
puts [format "%s %s setup %+.1f ps hold %+.1f ps tns %.1f / %.1f ps, core_clk %.2f ps%s" $status $label \
  $setup $hold $setup_tns $hold_tns $period $source]

foreach {side slack} [list max $setup min $hold] {
  if {$slack >= 0} {
    continue
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  set path [lindex [lsort -real -index 0 [lmap end $paths { list [get_property $end slack] $end }]] 0 1]
  puts [format "  worst %s path %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst slack of the slices' own endpoints, to set beside each slice's
# figures when it is timed alone
set inside {}
foreach pin [all_registers -data_pins] {
  if {[string match u_slice* [get_full_name $pin]]} {
    lappend inside $pin
  }
}
set figures {}
foreach side {max min} {
  set worst inf
  foreach path [find_timing_paths -to $inside -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  lappend figures $worst
}
puts [format "  inside the slices: setup %+.1f ps hold %+.1f ps" {*}$figures]

if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT)
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
}

if {$status ne "PASS"} {
  exit 1
}
