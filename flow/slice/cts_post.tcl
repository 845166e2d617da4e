# ============================================================================
# cts_post.tcl
# Macro clock pins onto the register tree after CTS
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

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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

  # The rails of the edge rows have no vias to the straps, so the buffer
  # keeps four rows inside the die
  set edge [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set die [$block getDieArea]
  set pin_y [expr {min(max($pin_y, [$die yMin] + $edge), [$die yMax] - $edge)}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %s on %s through %s, %.1f um from the flip-flop" $macro [$source getName] \
    $name [expr {$best_distance / $units}]]
}

# ----------------------------------------------------------------------------
# Tree buffers under the straps
# ----------------------------------------------------------------------------

# The tree's upper buffers draw the largest currents of the slice. Halfway
# between two strap pairs their rails alone carried it, which gave the
# worst static drop (3.57 mV on VSS beside clkbuf_5_7__f). Each is centred
# under the nearest strap pair, where the via stacks take its current
# straight up, and held there while the other cells are legalized.
set pairs {}
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend vdd_straps [list [$box xMin] [$box xMax]]
    }
  }
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
      continue
    }
    foreach strap $vdd_straps {
      lassign $strap low high
      if {abs([$box xMin] - $high) < $units / 2} {
        lappend pairs [expr {($low + [$box xMax]) / 2}]
      }
    }
  }
}
set pairs [lsort -integer -unique $pairs]

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
}

proc overlaps_fixed {fixed x_low y_low x_high y_high} {
  foreach entry $fixed {
    lassign $entry fx_low fy_low fx_high fy_high
    if {$fx_low < $x_high && $fx_high > $x_low && $fy_low < $y_high && $fy_high > $y_low} {
      return 1
    }
  }
  return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set centre [expr {$x + $width / 2}]
  set order [lsort -integer -index 0 [lmap pair $pairs {list [expr {abs($pair - $centre)}] $pair}]]
  set placed 0
  foreach candidate [lrange $order 0 3] {
    set pair [lindex $candidate 1]
    foreach shift {0 -2 2 -4 4 -6 6} {
      set new_x [expr {$pair - $width / 2 + $shift * $site_width}]
      set new_x [expr {$row_origin + (($new_x - $row_origin) / $site_width) * $site_width}]
      if {$new_x > $pair - $units / 10 || $new_x + $width < $pair + $units / 10} {
        continue
      }
      if {[overlaps_fixed $fixed $new_x $y [expr {$new_x + $width}] [expr {$y + $height}]]} {
        continue
      }
      $inst setLocation $new_x $y
      $inst setPlacementStatus FIRM
      lappend fixed [list $new_x $y [expr {$new_x + $width}] [expr {$y + $height}] $inst]
      set placed 1
      incr moved
      break
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::warn FLW 181 "[$inst getName] found no place under a strap pair"
  }
}
puts "Tree buffers under strap pairs: $moved"
detailed_placement

source $::env(FLOW_COMMON_DIR)/cts_repair.tcl
