# ============================================================================
# eco_round.tcl
# One timing ECO round on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set eco_dir  [file dirname [file normalize [info script]]]
set round    $::env(ECO_ROUND)
set out_dir  $::env(ECO_DIR)
set stem     $out_dir/round_$round
set block    [ord::get_db_block]
set db       [ord::get_db]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Each round starts from the routed wires, extracted afresh, and each corner
# reads them, since one read annotates the first corner only.
#
# With ECO_DEF_PARASITICS set, the wires are extracted as sign-off extracts
# them: from the routed DEF, in a session of its own of the open OpenROAD
# (EXTRACT_EXE; flow/common/extract_def.tcl gives the reason).
proc extract_and_read {spef} {
  if {[info exists ::env(ECO_DEF_PARASITICS)] && $::env(ECO_DEF_PARASITICS) eq "1"} {
    extract_from_def $spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_from_def {spef} {
  set stem [file rootname $spef]
  file delete -force $spef
  write_def $stem.def
  set ::env(EXTRACT_LEFS)  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF)   $stem.def
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SPEF)  $spef
  set script [file join $::env(FLOW_COMMON_DIR) extract_def.tcl]
  set command [list {*}$::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) $script]
  if {[catch {exec {*}$command > $stem.extract.log 2>@1} message]} {
    utl::error ECO 5 "Extraction of $stem.def failed: $message (see $stem.extract.log)."
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error ECO 6 "Extraction of $stem.def wrote no parasitics (see $stem.extract.log)."
  }
  utl::info ECO 7 "Parasitics extracted from the routed DEF by $::env(EXTRACT_EXE): $spef."
  slack_view $stem
  file delete $stem.def
}

# With the DEF's parasitics, the same DEF is also timed at the slow corner
# by sign-off's timer (eco/slack_view.tcl, which gives the reason). Its
# setup slack of each cell chooses the cells whose flavour is swapped, and
# its figures judge the round.
set ::view [dict create]
set ::view_figures {}
proc slack_view {stem} {
  set ::env(VIEW_LEFS)   $::env(EXTRACT_LEFS)
  set ::env(VIEW_DEF)    $stem.def
  set ::env(VIEW_SPEF)   $stem.spef
  set ::env(VIEW_LIBS)   $::env(SLOW_LIB_FILES)
  set ::env(VIEW_SDC)    $::env(FLOW_SDC)
  set ::env(VIEW_PERIOD) $::env(ECO_PERIOD)
  set ::env(VIEW_MARGIN) $::env(ECO_SETUP_MARGIN)
  set ::env(VIEW_OUT)    $stem.view.txt
  # The view of the round's start also proposes moves and sizes for the
  # paths that it fails (eco/view_proposals.tcl), where the level asks
  if {[info exists ::env(ECO_VIEW_PROPOSALS)] && $::env(ECO_VIEW_PROPOSALS) eq "1"
      && [string match *.before $stem]} {
    set ::env(VIEW_PROPOSALS) $stem.proposals.txt
    # Cells move in the first round only: the detours are A0's, and the
    # first round straightens them; in a trial that moved cells in every
    # round, the third round's seven moves lost 9.4 ps in sign-off's view.
    # Later rounds size.
    set ::env(VIEW_MOVES) [expr {$::env(ECO_ROUND) == 1}]
    set ::proposals_file $stem.proposals.txt
    file delete -force $stem.proposals.txt
  } else {
    set ::env(VIEW_PROPOSALS) ""
  }
  set script [file join $::eco_dir slack_view.tcl]
  set command [list {*}$::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) $script]
  file delete -force $stem.view.txt
  if {[catch {exec {*}$command > $stem.view.log 2>@1} message] || ![file exists $stem.view.txt]} {
    utl::error ECO 8 "Sign-off's view of $stem.def failed: $message (see $stem.view.log)."
  }
  set stream [open $stem.view.txt]
  lassign [split [gets $stream]] wns tns failing
  set ::view [dict create]
  while {[gets $stream line] >= 0} {
    dict set ::view [lindex $line 0] [lindex $line 1]
  }
  close $stream
  set ::view_figures [dict create view_setup_wns_ps $wns view_setup_tns_ps $tns view_setup_failing $failing]
  utl::info ECO 9 "Sign-off's view: setup $wns ps, $tns ps in all, $failing endpoints; [dict size $::view] cells under the margin."
}

extract_and_read $stem.before.spef
set view_before $::view_figures
set view_cells  $::view

# The B0 period is set ahead of the constraints, which derive the setup
# uncertainty and the port budgets from it.
set ::core_period $::env(ECO_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

proc timing_figures {} {
  set failing [find_timing_paths -corner slow -path_delay max -slack_max 0 \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set hold_failing [find_timing_paths -corner fast -path_delay min -slack_max 0 \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [dict create \
    setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
    setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]] \
    setup_failing [llength $failing] \
    hold_wns_ps  [format %.1f [worst_slack -min -corner fast]] \
    hold_slow_wns_ps [format %.1f [worst_slack -min -corner slow]] \
    hold_failing [llength $hold_failing]]
}

set before [dict merge [timing_figures] $view_before]
puts "ECO round $round before: $before"

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

# Fill, tap and decap cells are physical only and are not counted.
proc is_physical {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]
    || [string match {TAPCELL*} [$master getName]]}]
}

# Clock tree cells drive clock nets; clock gates count too, although their
# latch makes them sequential
proc is_clock_cell {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The clock tree keeps its cells, sizes and places: its cells and nets are
# left untouched and its cells locked. Macros and blocks stay too.
set frozen [dict create]
set clock_nets {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  if {[is_clock_cell $inst] || [[$inst getMaster] isBlock]} {
    dict set frozen [$inst getName] [$inst getPlacementStatus]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach name [dict keys $frozen] {
  set inst [$block findInst $name]
  set_dont_touch [get_cells -quiet [list $name]]
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach net $clock_nets {
  set_dont_touch [get_nets -quiet [list [$net getName]]]
}
utl::info ECO 1 "[dict size $frozen] clock and macro cells and [llength $clock_nets] clock nets are frozen."

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start [cell_state]
set instances [dict size $start]
set touch_limit [expr {int($::env(ECO_TOUCH_PCT) / 100.0 * $instances)}]
set add_limit   [expr {int($::env(ECO_ADD_PCT) / 100.0 * $instances)}]

remove_fillers
source $::env(FLOW_PART_DIR)/grt_pre.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Threshold voltage swap
# ----------------------------------------------------------------------------

# Cells on failing setup paths take the next faster flavour of the same
# footprint (R, L, SL), so their pins and wires stay. A cell whose hold
# slack at the fast corner is under the guard keeps its flavour, and the
# level's SLVT share stays under its limit.
proc vt_parts {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

set slvt 0
foreach {name state} $start {
  if {[lindex [vt_parts [lindex $state 0]] 1] eq "SL"} {
    incr slvt
  }
}
set slvt_room [expr {int($::env(ECO_SLVT_PCT) / 100.0 * $instances) - $slvt}]
set hold_guard $::env(ECO_VT_HOLD_GUARD)
set faster [dict create R L L SL]

set candidates {}
foreach inst [$block getInsts] {
  if {[is_physical $inst] || [dict exists $frozen [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set parts [vt_parts [[$inst getMaster] getName]]
  if {$parts eq {} || ![dict exists $faster [lindex $parts 1]]} {
    continue
  }
  set worst_setup inf
  set worst_hold inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [list [$inst getName]/[[$iterm getMTerm] getName]]]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup]} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {[string is double -strict $hold]} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  # Sign-off's view adds the cells that it finds under the margin; a cell
  # that either view puts there is a candidate. Taken alone, sign-off's
  # view left too few candidates: the B0 top's first round swapped 368
  # cells and ended at -15.4 ps in that view, against -8.9 ps at sign-off
  # with the layout tool's view alone (seventh pass).
  if {[dict exists $view_cells [$inst getName]]} {
    set worst_setup [expr {min($worst_setup, [dict get $view_cells [$inst getName]])}]
  }
  if {$worst_setup < $::env(ECO_SETUP_MARGIN) && $worst_hold > $hold_guard} {
    lappend candidates [list [$inst getName] $worst_setup]
  }
}

# Half of the round's touch limit is left for repair
set swapped 0
set vt_budget [expr {$touch_limit / 2}]
foreach candidate [lsort -real -index 1 $candidates] {
  if {$swapped >= $vt_budget} {
    break
  }
  set inst [$block findInst [lindex $candidate 0]]
  lassign [vt_parts [[$inst getMaster] getName]] base flavour
  set target [dict get $faster $flavour]
  if {$target eq "SL" && $slvt_room <= 0} {
    continue
  }
  set master [$db findMaster $base$target]
  if {$master eq "NULL"} {
    continue
  }
  $inst swapMaster $master
  if {$target eq "SL"} {
    incr slvt_room -1
  }
  incr swapped
}
utl::info ECO 2 "Threshold swap: $swapped of [llength $candidates] cells on failing paths, SLVT room left $slvt_room."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and load first, then setup and hold. Logic keeps its pins and
# gates, and no buffer is taken out, so only sizes and new buffers change
# the netlist.
#
# The scan enable tree is constant in both modes, so the timer gives its
# nets no slew, while sign-off measures them (41 pins over 320 ps at A0).
# Its case analysis is lifted for the slew repair and set again with the
# constraints after it.
unset_case_analysis [get_ports -quiet {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold is repaired only where it misses its margin, so that ends which
# meet it are not padded at the cost of touched cells.
if {[info exists ::env(ECO_REPAIR_TCL)] && [file exists $::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap
  if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_ADD_PCT)
  }
}

# ----------------------------------------------------------------------------
# Moves and sizes from sign-off's view
# ----------------------------------------------------------------------------

# After the repair, so that its own timing, which does not see these
# paths fail, neither undoes nor builds on them. A move puts the cell at
# the proposed place, and the legalisation below finds it a site; a size
# stands where the cell still has the master that the view tried it with.
# A cell that is frozen, fixed or gone is skipped and counted.
set view_applied [dict create view_moves 0 view_sizes 0 view_skipped 0]
if {[info exists ::proposals_file]} {
  if {![file exists $::proposals_file]} {
    utl::error ECO 10 "Sign-off's view wrote no proposals ($::proposals_file)."
  }
  set stream [open $::proposals_file]
  while {[gets $stream line] >= 0} {
    set kind [lindex $line 0]
    set name [lindex $line 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $frozen $name] || [$inst isDoNotTouch] || [is_physical $inst]
        || [$inst getPlacementStatus] ne "PLACED"} {
      dict incr view_applied view_skipped
      continue
    }
    if {$kind eq "move"} {
      $inst setLocation [lindex $line 2] [lindex $line 3]
      dict incr view_applied view_moves
    } elseif {$kind eq "size"} {
      set master [$db findMaster [lindex $line 3]]
      if {[[$inst getMaster] getName] ne [lindex $line 2] || $master eq "NULL"} {
        dict incr view_applied view_skipped
        continue
      }
      $inst swapMaster $master
      dict incr view_applied view_sizes
    } else {
      utl::error ECO 11 "Unknown proposal in $::proposals_file: $line"
    }
  }
  close $stream
  utl::info ECO 12 "Sign-off's view: $view_applied."
}

# ----------------------------------------------------------------------------
# Legal placement of the changed cells
# ----------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that only new and
# resized cells move; they are placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical $inst] || [dict exists $frozen $name] || ![dict exists $start $name]} {
    continue
  }
  set old [dict get $start $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$old eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changes of the round
# ----------------------------------------------------------------------------

set finish [cell_state]
set counts [dict create added 0 removed 0 resized 0 vt_swapped 0 moved 0]
set touched [dict create]
dict for {name state} $finish {
  if {![dict exists $start $name]} {
    dict incr counts added
    dict set touched $name 1
    continue
  }
  lassign [dict get $start $name] old_master old_x old_y old_orient
  lassign $state master x y orient
  if {$master ne $old_master} {
    set old_parts [vt_parts $old_master]
    set parts [vt_parts $master]
    if {$old_parts ne {} && $parts ne {} && [lindex $old_parts 0] eq [lindex $parts 0]} {
      dict incr counts vt_swapped
    } else {
      dict incr counts resized
    }
    dict set touched $name 1
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    dict incr counts moved
    dict set touched $name 1
  }
}
foreach name [dict keys $start] {
  if {![dict exists $finish $name]} {
    dict incr counts removed
    dict set touched $name 1
  }
}

# A frozen cell that changed fails the round
set frozen_changed 0
foreach name [dict keys $frozen] {
  if {![dict exists $finish $name] || [dict get $start $name] ne [dict get $finish $name]} {
    incr frozen_changed
    utl::warn ECO 3 "Frozen cell $name changed."
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# A Vt twin has the same pins, so only nets of added, resized or moved
# cells lose their wires and are routed again.
set reroute [dict create]
dict for {name state} $finish {
  set changed [expr {![dict exists $start $name]}]
  if {!$changed} {
    lassign [dict get $start $name] old_master old_x old_y old_orient
    lassign $state master x y orient
    set old_parts [vt_parts $old_master]
    set parts [vt_parts $master]
    set same_footprint [expr {$master eq $old_master || ($old_parts ne {} && $parts ne {}
      && [lindex $old_parts 0] eq [lindex $parts 0])}]
    set changed [expr {!$same_footprint || $x != $old_x || $y != $old_y || $orient ne $old_orient}]
  }
  if {!$changed} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict set counts nets_rerouted [dict size $reroute]

global_route -end_incremental

set route_args [list -output_drc $stem.drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

set violations 0
if {[file exists $stem.drc.rpt]} {
  set stream [open $stem.drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $stream
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# ----------------------------------------------------------------------------
# Fill, supplies and timing after the round
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

foreach name [dict keys $frozen] {
  set inst [$block findInst $name]
  $inst setPlacementStatus [dict get $frozen $name]
}

# The port budgets are read again against the new wires, as sign-off does
extract_and_read $stem.after.spef
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set after [dict merge [timing_figures] $::view_figures]
puts "ECO round $round after: $after"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).full.sdc

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $stem.timing.rpt

# ----------------------------------------------------------------------------
# Count record
# ----------------------------------------------------------------------------

set record [open $stem.counts.tsv w]
puts $record "round\t$round"
puts $record "input\t$::env(ECO_INPUT).odb"
puts $record "instances\t$instances"
dict for {key value} $counts {
  puts $record "$key\t$value"
}
puts $record "touched\t[dict size $touched]"
puts $record "touch_limit\t$touch_limit"
puts $record "add_limit\t$add_limit"
puts $record "frozen_changed\t$frozen_changed"
puts $record "router_violations\t$violations"
puts $record "unrouted_nets\t$unrouted"
dict for {key value} $view_applied {
  puts $record "$key\t$value"
}
dict for {key value} $before {
  puts $record "before_$key\t$value"
}
dict for {key value} $after {
  puts $record "after_$key\t$value"
}
close $record
utl::info ECO 4 "Round $round: [dict size $touched] cells touched of $instances, $counts, $violations router violations."
