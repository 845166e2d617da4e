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
detailed_placement

source $::env(FLOW_COMMON_DIR)/cts_repair.tcl
