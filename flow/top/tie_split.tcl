# ============================================================================
# tie_split.tcl
# One tie cell beside each constant output port
# ============================================================================

# Synthesis gives every constant output of the host masters (the low
# address bits, burst length and size, and one ID bit: 66 ports) one net
# from a single tie cell, and the repairs buffer that net along the whole
# south edge. They time it as a constant and leave its slew alone, and
# sign-off found its last repeater at 0.5165 ns against 0.32 ns. Before
# global routing, each output port on a net that a tie cell drives,
# directly or through buffers, gets a tie cell of its own beside its pin;
# the buffers and the tie cell that no longer drive anything are taken out.
set block [ord::get_db_block]

# The tie cell at the root of a net, through buffers, or "" if none
proc tie_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master]} {
      return $driver
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net is a load of nothing when no instance input and no port hangs on it
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set split 0
set removed 0
set roots {}
foreach net [$block getNets] {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports $bterm
    }
  }
  if {[llength $ports] < 2} {
    continue
  }
  set root [tie_root $net]
  if {$root eq ""} {
    continue
  }
  set master [$root getMaster]
  set pin_name [[[output_iterm $root] getMTerm] getName]
  foreach bterm $ports {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set inst [odb::dbInst_create $block $master "tie_port_$stem"]
    set tie_net [odb::dbNet_create $block "tie_port_net_$stem"]
    [$inst findITerm $pin_name] connect $tie_net
    $bterm disconnect
    $bterm connect $tie_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr split
  }
  lappend roots [list $net $root]
}

# The old nets, their buffers and their tie cells, where nothing is left
# on them
foreach pair $roots {
  lassign $pair net root
  while {$net ne "" && [unloaded $net]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next ""
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      set next ""
    }
    set net $next
  }
}

if {$split > 0} {
  detailed_placement
}
utl::info FLW 192 "Constant output ports given a tie cell each: $split, on [llength $roots] nets; cells taken out: $removed."
