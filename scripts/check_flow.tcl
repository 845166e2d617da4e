# ============================================================================
# check_flow.tcl
# Holds a flow stage's database to the CI gate
# ============================================================================

# Runs inside the flow's environment (its "run" target), which gives the
# design's libraries, parasitics settings and result folders.
source $::env(SCRIPTS_DIR)/load.tcl

set level   $::env(CHECK_LEVEL)
set stage   $::env(CHECK_STAGE)
set pending $::env(CHECK_PENDING)
set odb     $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set sdc     $::env(RESULTS_DIR)/$::env(CHECK_SDC)

load_design [file tail $odb] [file tail $sdc]

# Wires are estimated from the placement until the stage has routes, and
# read from the extraction once the final report has written it
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "route" && [file exists $spef]} {
  read_spef $spef
} elseif {$stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Pending rows of the project's own checks
# ----------------------------------------------------------------------------

set listed [dict create]
if {[file exists $pending]} {
  set handle [open $pending r]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string first ":" $key] < 0} {
      dict set listed $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $handle
}

proc judge {name ok figure} {
  global level stage listed failures
  set key "flow-$level-$stage-$name"
  if {$ok} {
    puts "PASS $name: $figure"
  } elseif {[dict exists $listed $key]} {
    puts "OPEN $name: $figure (listed as $key)"
  } else {
    puts "FAIL $name: $figure"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

set unplaced 0
set loose_macros 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$inst isBlock] && ![$inst isFixed]} {
    incr loose_macros
  }
}
judge placed     [expr {$unplaced == 0}]     "$unplaced instances unplaced"
judge macros     [expr {$loose_macros == 0}] "$loose_macros macros not fixed"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
judge supplies [expr {$open_supply == 0}] "$open_supply supply pins unconnected"

# ----------------------------------------------------------------------------
# Routing, once the stage has wires
# ----------------------------------------------------------------------------

if {$stage eq "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  judge routed [expr {$unrouted == 0}] "$unrouted signal nets without wires"
  # A missing count is a failure, never a zero
  set markers -1
  if {[info exists ::env(CHECK_DRC_COUNT)] && [string is integer -strict $::env(CHECK_DRC_COUNT)]} {
    set markers $::env(CHECK_DRC_COUNT)
  }
  judge router_drc [expr {$markers == 0}] [expr {$markers < 0 ? "no router marker count" : "$markers router violations"}]
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

set setup_ws [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_ws  [sta::worst_slack -min]
judge setup [expr {$setup_ws >= 0}] [format "worst %.1f ps, total %.1f ps" $setup_ws $setup_tns]

# Hold is repaired with the clock tree, so it is judged from then on
if {$stage ne "place"} {
  judge hold [expr {$hold_ws >= 0}] [format "worst %.1f ps" $hold_ws]
}

# check_setup prints one line for each kind of fault it finds; the
# timing update above has already read every library
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
judge constrained [expr {$setup_text eq ""}] [expr {$setup_text eq "" ? "clean" : [join [split $setup_text "\n"] "; "]}]


if {$failures > 0} {
  puts "FLOW CHECK FAIL: $level $stage, $failures unlisted"
  exit 1
}
puts "FLOW CHECK PASS: $level $stage"
