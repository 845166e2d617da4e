# ============================================================================
# cts_post.tcl
# Macro clock pins, port budgets and repair after CTS
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each macro takes its clock through a buffer of its own beside its clock
# pins, which load 25 fF each. The buffer hangs on the net one level above
# the leaf of the nearest flip-flop, so that it stands in for the leaf
# buffer and the macro is clocked with the flip-flops around its pins.
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y [$clock getNet]]
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}

dict for {macro iterms} $pins_by_macro {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]

  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }

  set source $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [$input getNet]
      }
    }
  }

  set name "macro_clock_buffer_[string map {/ _ . _ [ _ ] _ \\ {}} $macro]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %s on %s through %s, %.1f um from the flip-flop" $macro [$source getName] \
    $name [expr {$best_distance / $units}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The constraints count port delays from the mean clock arrival, which they
# can measure only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
utl::info FLW 160 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set out_dir $::env(FLOW_LEVEL_BUILD)/cts
file mkdir $out_dir
write_def $out_dir/$::env(DESIGN_NAME).def

set report $out_dir/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
sta::redirect_file_append_begin $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
  puts [format "setup slack %s %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "hold slack %s %.1f" $corner [worst_slack -min -corner $corner]]
}
sta::redirect_file_end
