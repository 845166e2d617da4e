# ============================================================================
# drt_post.tcl
# Violation and open-net count after detailed routing
# ============================================================================

set out_dir $::env(FLOW_LEVEL_BUILD)/route
file mkdir $out_dir
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# ----------------------------------------------------------------------------
# Nets left in violation
# ----------------------------------------------------------------------------

# A short that outlasts the router's iterations, such as one between two
# neighbouring macro pins, is taken out with its nets' wires, and the nets
# are routed again from their guides.
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

set block [ord::get_db_block]
for {set pass 1} {$pass <= 2} {incr pass} {
  set names [violation_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  utl::info FLW 182 "Routing again, pass $pass: [llength $names] nets in violation, [lrange $names 0 9]"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}

# Timing repair on the routed layout, where the level asks for it. The
# repair script stands with the router's other settings.
if {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) == 1} {
  if {![info exists ::env(ROUTE_REPAIR_TCL)] || ![file exists $::env(ROUTE_REPAIR_TCL)]} {
    utl::error FLW 176 "The level asks for repair after routing, but no repair script is named."
  }

  # The port delays count from the mean clock arrival of the built tree.
  # Scan enable, and test mode where the level names it, are left free,
  # with their paths false, because their case values would hide the slew
  # of their nets from the repair, while sign-off limits them in every mode.
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  if {[info exists ::env(REPAIR_SDC_TCL)]} {
    source $::env(REPAIR_SDC_TCL)
  }
  set_propagated_clock [all_clocks]
  set free_ports [expr {[info exists ::env(ROUTE_FREE_PORTS)] ? $::env(ROUTE_FREE_PORTS) : "scan_en"}]
  unset_case_analysis [get_ports $free_ports]
  set_false_path -from [get_ports $free_ports]

  # Repair settings that the place-and-route tool keeps in the design
  if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
  }
  source $::env(ROUTE_REPAIR_TCL)
}

# Router markers
set violations 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  while {[gets $stream line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $stream
}

# Signal nets with pins but no wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set summary [open $out_dir/drt_summary.rpt w]
puts $summary "violations [format %d $violations]"
puts $summary "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $summary "  $name"
}
close $summary

# A layout that the router leaves with opens is kept for the final report,
# the flow gate and sign-off, which count what is left. The stage itself
# then fails on it.
if {![design_is_routed]} {
  utl::warn FLW 175 "The router left opens; the database is written for the later stages."
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
