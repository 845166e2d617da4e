# ============================================================================
# floorplan.tcl
# Macro, keep-out and pin placement of the slice
# ============================================================================

source $::env(FLOW_PART_DIR)/geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros by master, in name order, so that a wrapper's copies stack in order
set macros_by_master [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend macros_by_master [[$inst getMaster] getName] $inst
  }
}

# Each column takes the macros of its master that match its patterns first,
# then any left over, up to an even share of that master
set placed {}
set master_columns [dict create]
foreach column $geometry(columns) {
  dict incr master_columns [lindex $column 3]
}

foreach column $geometry(columns) {
  lassign $column name edge end master patterns
  set candidates [expr {[dict exists $macros_by_master $master] ? [dict get $macros_by_master $master] : {}}]
  set share [expr {[llength $candidates] / [dict get $master_columns $master]}]
  set chosen {}
  foreach pattern $patterns {
    foreach inst $candidates {
      if {[llength $chosen] < $share && [string match $pattern [$inst getName]] &&
          $inst ni $chosen && $inst ni $placed} {
        lappend chosen $inst
      }
    }
  }
  foreach inst $candidates {
    if {[llength $chosen] < $share && $inst ni $chosen && $inst ni $placed} {
      lappend chosen $inst
    }
  }
  set chosen [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chosen]

  set position 0.0
  foreach inst $chosen {
    set width [expr {double([[$inst getMaster] getWidth]) / $units}]
    set height [expr {double([[$inst getMaster] getHeight]) / $units}]
    if {$edge eq "west"} {
      set x 0.0
      set orientation MY
    } else {
      set x [expr {$die_width - $width}]
      set orientation R0
    }
    # Macro origins sit on the M4 pitch, so that their pins are on track
    set step $geometry(macro_step)
    if {$end eq "north"} {
      set y [expr {floor(($die_height - $position - $height) / $step + 1e-6) * $step}]
      set position [expr {$die_height - $y - $height}]
    } else {
      set y [expr {ceil(($geometry(egress_band) + $position) / $step - 1e-6) * $step}]
      set position [expr {$y - $geometry(egress_band)}]
    }
    set y [format %.3f $y]
    set x [format %.3f $x]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set position [expr {$position + $height + $geometry(macro_gap)}]
    lappend placed $inst
    puts [format "Macro %-44s %-7s %8.3f %8.3f %s" [$inst getName] $name $x $y $orientation]
  }
}

foreach master [dict keys $macros_by_master] {
  foreach inst [dict get $macros_by_master $master] {
    if {$inst ni $placed} {
      utl::error FLW 110 "Macro [$inst getName] fits no column of the plan."
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffer bands
# ----------------------------------------------------------------------------

# A band in front of every pin edge is held at part density during global
# placement, so that the hold buffers of the macro inputs find room there.
foreach inst $placed {
  set box [$inst getBBox]
  set halo [expr {round($geometry(halo) * $units)}]
  set band [expr {round($geometry(hold_band) * $units)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $band}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $band}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity $geometry(hold_band_density)
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The parser stream enters between the north macros, and every other port
# leaves on the south edge, the clock at its centre. The pins themselves are
# placed after the first global placement, within these edges.
set north_left 0.0
set north_right $die_width
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box yMax] == [$die yMax]} {
    if {[$inst getOrient] eq "MY"} {
      set north_left [expr {max($north_left, double([$box xMax]) / $units + $geometry(halo))}]
    } else {
      set north_right [expr {min($north_right, double([$box xMin]) / $units - $geometry(halo))}]
    }
  }
}

set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match in_* [$bterm getName]]} {
    lappend north_pins [$bterm getName]
  } elseif {[$bterm getName] ne "core_clk"} {
    lappend south_pins [$bterm getName]
  }
}

set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" $north_left $north_right]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.3f-%.3f" [expr {$centre - 0.5}] [expr {$centre + 0.5}]]

