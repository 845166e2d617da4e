# ============================================================================
# route_repair.tcl
# Timing repair on the routed layout, with the router's own command
# ============================================================================

# Sourced by flow/common/drt_post.tcl after detailed routing where a level
# sets ROUTE_REPAIR, once the constraints are read against the built tree.
# Each round of repair is extracted, routed and extracted again, and a
# round that makes timing worse is undone. Nets under case analysis, such
# as scan enable, are repaired for their limits too.
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 3}]

# Where a level asks for it, a narrow miss at the end of the rounds also
# shortens late nets that go round and moves the clocks of late registers.
set gains {}
if {[info exists ::env(ROUTE_REPAIR_ALL_GAINS)] && $::env(ROUTE_REPAIR_ALL_GAINS) == 1} {
  set gains -all_gains
}
repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin {*}$gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports]


# The repair's own routing can end with a marker left where more nets meet
# than the tracks hold (a short on M6 in a slice's band of M5 pins, which
# the final extraction then refused). The router is called once more, which
# routes only what has no wire and writes its markers afresh. The nets of
# each marker are taken out with every net that reaches a block pin within
# 3 um of it, so that the router can share that band's tracks out anew,
# and routed again, three times at most. violation_nets comes from
# flow/common/drt_post.tcl, which sources this file.
proc marker_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  return $boxes
}

proc block_pin_nets_near {boxes reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set box [$iterm getBBox]
      set px1 [expr {[$box xMin] / double($units)}]
      set py1 [expr {[$box yMin] / double($units)}]
      set px2 [expr {[$box xMax] / double($units)}]
      set py2 [expr {[$box yMax] / double($units)}]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {$px2 >= $x1 - $reach && $px1 <= $x2 + $reach && $py2 >= $y1 - $reach && $py1 <= $y2 + $reach} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  return $names
}

detailed_route {*}$::all_args
for {set pass 1} {$pass <= 3} {incr pass} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set names [violation_nets $report]
  if {[llength $names] == 0} {
    break
  }
  set names [lsort -unique [concat $names [block_pin_nets_near [marker_boxes $report] 3.0]]]
  utl::info FLW 188 "Routing again after repair, pass $pass: [llength $names] nets in or near violations, [lrange $names 0 9]"
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}
