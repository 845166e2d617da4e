# ============================================================================
# regions.tcl
# Band regions of the top's units
# ============================================================================

source $::env(FLOW_PART_DIR)/geometry.tcl

# Repair settings that the place-and-route tool keeps in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set band $geometry(band_height)

# Each unit of the band is kept to its own stretch of the band, below the
# slices, by an inclusive region: its cells stay inside, others may enter.
# The regions are made after the scan swap, because a swapped flop is a new
# instance and would leave its group.
set band_top [expr {round(($band - $geometry(halo) - $geometry(pin_breakout)) * $units)}]
set link_bottom [expr {round(($band - $geometry(halo) - $geometry(pin_breakout) - $geometry(link_depth)) * $units)}]
set region_index 0
set ::fanin_depth $geometry(fanin_depth)
set ::fanin_loads $geometry(fanin_loads)
set ::fanout_depth $geometry(fanout_depth)
set ::fanout_loads $geometry(fanout_loads)

# Synthesis names only the registers by their unit, so each group also
# takes the logic that feeds its registers, back to the next register, pin
# or slice, up to a depth that covers the units' deepest cones. Left free,
# that logic spreads along the band towards the slices' pins.
proc add_fanin {group inst depth} {
  if {$depth == 0} {
    return
  }
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ($sequential && [[$iterm getMTerm] getName] ne "D")} {
      continue
    }

    # Widely shared nets, such as the reset and test bypasses, stay free
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::fanin_loads} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"} {
        continue
      }
      $group addInst $source
      add_fanin $group $source [expr {$depth - 1}]
    }
  }
}

# The gates between a unit's registers and its output pins, such as the
# group merges' port multiplexers, join the unit's group too. Left free,
# global placement put them 30 to 100 um west of the merge, and the host
# buses then overflowed global routing along the south edge by 3,463.
proc drives_port {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    if {$depth == 0 || [llength [$net getITerms]] > $::fanout_loads} {
      continue
    }
    foreach sink [$net getITerms] {
      set next [$sink getInst]
      if {[$sink isInputSignal] && ![[$next getMaster] isSequential] && ![[$next getMaster] isBlock] \
          && [drives_port $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc add_fanout {group inst depth} {
  if {$depth == 0} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > $::fanout_loads} {
      continue
    }
    foreach sink [$net getITerms] {
      set next [$sink getInst]
      set master [$next getMaster]
      if {![$sink isInputSignal] || [$master isSequential] || [$master isBlock] || [$next getGroup] ne "NULL"} {
        continue
      }
      if {[drives_port $next [expr {$depth - 1}]]} {
        $group addInst $next
        add_fanout $group $next [expr {$depth - 1}]
      }
    }
  }
}

proc make_region {block name x1 y1 x2 y2 members} {
  set region [odb::dbRegion_create $block "band_region_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region "band_group_$name"]
  foreach inst $members {
    $group addInst $inst
  }
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      add_fanin $group $inst $::fanin_depth
      add_fanout $group $inst $::fanout_depth
    }
  }
  return [llength [$group getInsts]]
}

proc region_members {block patterns free} {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    foreach exclusion $free {
      if {[string match $exclusion $name]} {
        set matched 0
      }
    }
    if {$matched} {
      lappend members $inst
    }
  }
  return $members
}

# ----------------------------------------------------------------------------
# Units of the band
# ----------------------------------------------------------------------------

foreach entry [concat $geometry(regions) $geometry(tx_stages)] {
  lassign $entry patterns centre width free
  set members [region_members $block $patterns $free]
  if {[llength $members] == 0} {
    utl::warn FLW 131 "No cells match $patterns; its region is left out."
    continue
  }
  set x1 [expr {max(0, round(($centre * $die_width - $width / 2) * $units))}]
  set x2 [expr {min([$die xMax], round(($centre * $die_width + $width / 2) * $units))}]
  set count [make_region $block $region_index $x1 0 $x2 $link_bottom $members]
  puts [format "Region %-40s %5d cells %8.1f to %8.1f um" $patterns $count \
    [expr {double($x1) / $units}] [expr {double($x2) / $units}]]
  incr region_index
}

# ----------------------------------------------------------------------------
# Slice links
# ----------------------------------------------------------------------------

# Link N takes the strip under the slice whose instance name ends in N
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {(\d+)$} [$inst getName] -> number]} {
    continue
  }
  set pattern "$geometry(link_pattern)$number.*"
  set members [region_members $block [list $pattern] {}]
  if {[llength $members] == 0} {
    utl::warn FLW 132 "No cells match $pattern; its strip is left out."
    continue
  }
  set box [$inst getBBox]
  set count [make_region $block "link_$number" [$box xMin] $link_bottom [$box xMax] $band_top $members]
  puts [format "Region %-40s %5d cells %8.1f to %8.1f um" $pattern $count \
    [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
}
