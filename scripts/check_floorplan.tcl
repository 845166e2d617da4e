# ============================================================================
# check_floorplan.tcl
# Hold a placed level to its floorplan and scan plan
# ============================================================================

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set settings_file $::env(CHECK_SETTINGS)
set order_file $::env(CHECK_SCAN_ORDER)
source $settings_file
set root [file dirname [file dirname [file normalize [info script]]]]

read_lef $setting(TECH_LEF)
read_lef $setting(SC_LEF)
foreach lef $setting(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# Pending rows of the project's own checks
set listed [dict create]
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING) r]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string first ":" $key] < 0} {
      dict set listed $key 1
    }
  }
  close $handle
}

proc report {check ok message} {
  global failures level listed
  set key "floorplan-$level-$check"
  if {$ok} {
    puts "PASS $check: $message"
  } elseif {[dict exists $listed $key]} {
    puts "OPEN $check: $message (listed as $key)"
  } else {
    puts "FAIL $check: $message"
    incr failures
  }
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Targets
# Utilization is held within 2 points of 62%. The outline is set in steps of
# 2.16 um of height, about 0.6 points, and the clock tree and hold repair
# that follow placement vary by about a point between runs, so a closer band
# would fail on noise and a wider one would let the outline drift.
set target_utilization 62.0
set utilization_tolerance 2.0
set channel_limit 10.0

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Free area is what the rows cover, since rows are cut at the keep-outs
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set allowance $setting(FLOW_PLANNED_ALLOWANCE)
if {$free_area > 0} {
  set placed [expr {100.0 * $cell_area / $free_area}]
  set planned [expr {100.0 * ($cell_area + $allowance) / $free_area}]
} else {
  set placed 0.0
  set planned 0.0
}
if {$level eq "rxc_slice"} {
  report utilization [expr {abs($planned - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% placed (%.0f um2 of cells over %.0f um2), %.1f%% with %.0f um2 of clock tree and hold buffers to come, target %.0f%% +- %.0f" \
      $placed $cell_area $free_area $planned $allowance $target_utilization $utilization_tolerance]
} else {
  puts [format "INFO utilization: %.1f%% of the free core area (%.0f um2 of cells over %.0f um2)" \
    $placed $cell_area $free_area]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set off_die {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend off_die [$inst getName]
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend off_grid [$inst getName]
  }
}
report macros_on_die [expr {[llength $off_die] == 0}] "[llength $macros] macros, [llength $off_die] outside the die $off_die"
report macros_on_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the manufacturing grid $off_grid"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
report macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs $overlaps"

# Slice macros stand flush with a side edge, pins inward: mirrored on the
# west edge, unturned on the east. The top's slices are all unturned.
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$level eq "rxc_slice"} {
    if {[$box xMin] == [$die xMin]} {
      set expected MY
    } elseif {[$box xMax] == [$die xMax]} {
      set expected R0
    } else {
      set expected "flush with a side edge"
    }
  } else {
    set expected R0
  }
  if {$orientation ne $expected} {
    lappend wrong "[$inst getName] $orientation, plan $expected"
  }
}
report macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] not as planned [join $wrong {; }]"

# Keep-out: no standard cell within the halo of a macro
set halo_x [expr {round($setting(halo) * $units)}]
set halo_y $halo_x
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x2 && $x1 < [$c xMax] && [$c yMin] < $y2 && $y1 < [$c yMax]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
report keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo of $setting(halo) um [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Slice row of the top
# ----------------------------------------------------------------------------

set slice_boxes {}
if {$level eq "rxc_top"} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rxc_slice"} {
      regexp {(\d+)$} [$inst getName] -> number
      lappend row [list $number [$inst getBBox]]
    }
  }
  set row [lsort -integer -index 0 $row]
  set widest 0.0
  set ordered 1
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}] 1]
    set east [lindex $row $i 1]
    set widest [expr {max($widest, [microns [expr {[$east xMin] - [$west xMax]}]])}]
    if {[$east xMin] <= [$west xMin] || [$east yMin] != [$west yMin]} {
      set ordered 0
    }
  }
  report slice_row [expr {[llength $row] == 8 && $ordered}] "[llength $row] slices, in one row from slice 0 at the west: $ordered"
  report channels [expr {$widest <= $channel_limit}] [format "widest channel %.3f um, limit %.0f um" $widest $channel_limit]
  foreach entry $row {
    dict set slice_boxes [lindex $entry 0] [lindex $entry 1]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A net seen through the buffers and inverter pairs that repair put on it
proc buffered_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2 ? "NULL" : $net}]
}

proc planned_edge {level name} {
  if {$level eq "rxc_slice"} {
    return [expr {[string match in_* $name] ? "north" : "south"}]
  }
  if {[string match rx* $name]} {
    return north
  }
  if {[regexp {^(csr_|reg_clk|reg_rst_n|tx_out)} $name]} {
    return east
  }
  if {[string match tx_in* $name]} {
    return west
  }
  return south
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set edge none
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      }
      set expected [planned_edge $level $name]
      set ok [expr {$edge eq $expected}]
      if {$ok && $level eq "rxc_top" && [regexp {^rx(\d)_} $name -> number] && [dict exists $slice_boxes $number]} {
        set slice [dict get $slice_boxes $number]
        set ok [expr {[$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]}]
        set edge "north, not above slice $number"
      }
      if {$ok && $level eq "rxc_top" && $expected eq "west" && [dict size $slice_boxes] > 0} {
        set ok [expr {[$box yMax] <= [[dict get $slice_boxes 0] yMin]}]
        set edge "west, above the band"
      }
      if {!$ok} {
        lappend misplaced "$name on $edge, plan $expected"
      }
    }
  }
}
report pins [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
  "$pin_count pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits_file $root/signoff/$level.limits.toml
set top_layer ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
  close $handle
}
if {$top_layer eq ""} {
  report routing_layers 0 "no top layer found in $limits_file"
} else {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  if {[[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
    lappend high "setting MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER)"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  # Signal wiring, where the DEF holds any
  set handle [open $def_file]
  set in_nets 0
  set wired 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
      set in_nets 1
    } elseif {[regexp {^\s*END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(M\d+)} $line -> layer]} {
      incr wired
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend high "wire on $layer"
      }
    }
  }
  close $handle
  report routing_layers [expr {[llength $high] == 0}] \
    "top layer $top_layer, $wired signal wire segments read, [llength $high] above it [lrange [lsort -unique $high] 0 4]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [dict create]
if {[file exists $order_file]} {
  set handle [open $order_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position instance clock
    dict lappend chains $chain [list $position $instance $clock]
  }
  close $handle
}

set problems {}
set expected_chains 0
set longest 0
dict for {clock setting_entry} $setting(SCAN_DOMAINS) {
  lassign $setting_entry first count
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    incr expected_chains
    if {![dict exists $chains $chain]} {
      lappend problems "chain $chain missing"
      continue
    }
    set members [dict get $chains $chain]
    set longest [expr {max($longest, [llength $members])}]
    if {[llength $members] > $setting(SCAN_CHAIN_MAX)} {
      lappend problems "chain $chain has [llength $members] flops, limit $setting(SCAN_CHAIN_MAX)"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    foreach member $members {
      lassign $member position instance member_clock
      if {$member_clock ne $clock} {
        lappend problems "chain $chain mixes $member_clock into $clock"
        break
      }
      foreach pattern $setting(SCAN_SYNC_PATTERNS) {
        if {[string match $pattern $instance]} {
          lappend problems "chain $chain holds synchronizer $instance"
        }
      }
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        lappend problems "chain $chain names $instance, which the layout lacks"
        break
      }
      set si_net [buffered_source [[$inst findITerm SI] getNet]]
      if {$previous_net eq "NULL" || $si_net eq "NULL" || [$si_net getName] ne [$previous_net getName]} {
        lappend problems "chain $chain broken at $instance"
        break
      }
      set previous_net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || $previous_net eq "NULL" ||
        [buffered_source [$scan_out getNet]] ne $previous_net} {
      lappend problems "chain $chain does not end on scan_out\[$chain\]"
    }
  }
}

# The scan enable reaches every scan flop, so it must arrive through a tree
set enable [$block findBTerm scan_en]
set enable_loads [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? 0 : [llength [[$enable getNet] getITerms]]}]
report scan_enable_tree [expr {$enable ne "NULL" && $enable_loads > 0 && $enable_loads <= 64}] \
  "scan_en drives $enable_loads cell pins directly"

set listed 0
dict for {chain members} $chains {
  incr listed [llength $members]
}
set scan_flops 0
set unscanned {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC)} $master_name]} {
    set synchronizer 0
    foreach pattern $setting(SCAN_SYNC_PATTERNS) {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      lappend unscanned [$inst getName]
    }
  }
}
if {[llength $unscanned] > 0} {
  lappend problems "[llength $unscanned] flops without scan, such as [lindex $unscanned 0]"
}
if {$listed != $scan_flops} {
  lappend problems "$scan_flops scan flops in the layout, $listed on chains"
}
report scan_chains [expr {[llength $problems] == 0 && $expected_chains > 0}] \
  "$expected_chains chains planned, [dict size $chains] stitched, longest $longest, [llength $problems] faults [lrange $problems 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $level, $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level"
exit 0
