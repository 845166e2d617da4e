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
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]

# An input port that reads nothing has no path to constrain. Such ports are
# left out and counted; every other endpoint, and every other fault, stays.
set block [ord::get_db_block]
set faults {}
set unread 0
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    lappend faults [list $section {}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$section eq "unconstrained endpoints" && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
      [llength [[$bterm getNet] getITerms]] == 0} {
    incr unread
    continue
  }
  if {[llength $faults] == 0} {
    lappend faults [list $line {}]
    continue
  }
  set last [lindex $faults end]
  lset faults end [list [lindex $last 0] [concat [lindex $last 1] [list $name]]]
}
set remaining {}
foreach fault $faults {
  lassign $fault kind names
  if {[llength $names] > 0 || $kind ne "unconstrained endpoints"} {
    lappend remaining "[llength $names] $kind [lrange $names 0 4]"
  }
}
if {$unread > 0} {
  puts "INFO constrained: $unread input ports that read nothing are left out"
}
judge constrained [expr {[llength $remaining] == 0}] \
  [expr {[llength $remaining] == 0 ? "clean" : [join $remaining "; "]}]


if {$failures > 0} {
  puts "FLOW CHECK FAIL: $level $stage, $failures unlisted"
  exit 1
}
puts "FLOW CHECK PASS: $level $stage"
