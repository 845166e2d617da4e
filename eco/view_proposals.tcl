# ============================================================================
# view_proposals.tcl
# Moves and sizes that sign-off's view proposes for a round's failing paths
# ============================================================================

# Sourced by slack_view.tcl, in the open OpenROAD's session of the round's
# DEF and parasitics at the slow corner, when VIEW_PROPOSALS names a file.
#
# Why: the layout tool's repair times the wires and the port budgets
# otherwise than sign-off (see slack_view.tcl), so it leaves paths that
# only sign-off fails. Two kinds of them remained on the B0 top after the
# seventh pass, both read in sign-off's report of run R:
#  - Detours: host3_wready runs from its input buffer at x = 607 um west to
#    an inverter, a two-way select gate and a buffer at x = 507 um, and
#    back east to the select registers at x = 570 to 638 um; the gate's
#    other inputs come from x = 574 um with 81 and 100 ps of slack. The
#    host3_bvalid response path detours the same way. The first wire alone
#    took 30 ps.
#  - Weak drivers on long wires: the transmit hops and slice 4's write
#    data go through BUFx2 and BUFx3 repeaters that drive 20 to 30 fF.
#
# Moves. Each combinational cell on a failing path goes to the weighted
# centre of the pins that it connects to. A connection weighs by how much
# it fails (4 on a failing path, 2 under 15 ps of slack, else 1) times the
# wire delay that a um of it costs through its driver (proposal_cost), so
# that a weak cell stays by its loads and a strong one takes the long wire.
# Cells on the same failing path are updated in turn for twenty passes, so
# that a chain of them straightens between its fixed ends (ports,
# registers, blocks). A cell whose move would lengthen another connection
# by more than its slack allows at that cost (for an input, the least
# slack among the other loads of its driver) stays, and the centres are
# found again. Cells joined by failing connections form a chain, and a
# chain moves only where the wire delay of its failing connections, so
# costed, falls by 5 ps and by a quarter or more: a detour, not repeaters
# that already stand in line; a chain that ends on a block's pin stays. A
# cell moves where its centre is 8 um or
# more from where it stands, by at most 100 um. The layout tool legalises
# the moved cells and routes their nets again; the round's figures decide
# whether the round is kept.
#
# Sizes. Each combinational cell on a path under 2 ps of slack, that does
# not move, is tried at each larger drive of its family and flavour in this
# session, whose wires stay as extracted; a size is kept where the total
# negative slack gains and neither the worst setup slack nor the worst hold
# slack at this corner loses (or hold stays over 5 ps).
#
# With VIEW_MOVES set to 0, only sizes are proposed.
#
# Writes VIEW_PROPOSALS: "move NAME X Y" (database units, lower left) and
# "size NAME FROM TO" lines.

set ::proposal_block [ord::get_db_block]
set ::proposal_dbu   [$::proposal_block getDbUnitsPerMicron]

# Cells that stay: clock cells, registers, latches, clock gates, ties,
# blocks and macros, and physical cells
proc proposal_fixed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC|FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc proposal_weight {slack} {
  if {![string is double -strict $slack]} {
    return 1
  }
  if {$slack < 0} {
    return 4
  }
  if {$slack < 15} {
    return 2
  }
  return 1
}

# Wire delay that one more um of a connection costs, from the strength of
# the cell that drives it (its drive number): 0.5 ps a um through an x1
# driver and 0.05 ps a um of the wire itself. In the first trial of these
# moves, which weighed connections by slack alone, an INVx1 left on a
# stretched net took 71.3 ps for 11.9 fF (host3_bid[1] into the response
# registers, 148 ps short). A port counts as its driving cell in the
# constraints, BUFx4.
proc proposal_cost {master} {
  set drive 1.0
  if {[regexp {(xp|x)(\d+)f?_ASAP7} $master -> kind number]} {
    set drive [expr {$kind eq "xp" ? double("0.$number") : double($number)}]
  }
  return [expr {0.5 / $drive + 0.05}]
}

proc proposal_pin_slack {inst iterm} {
  # The database's name, escapes included, as a plain pattern: a list
  # around it matches nothing where the name holds brackets
  set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return inf
  }
  return [get_property $pin slack_max]
}

# Centre of an instance or a port, in um
proc proposal_centre {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::proposal_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::proposal_dbu}]]
}

# The cells of the failing paths, worst path first
set proposal_paths [find_timing_paths -path_delay max -slack_max 2 -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set failing_cells {}
set near_cells {}
foreach path $proposal_paths {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$slack < 0 && $name ni $failing_cells} {
      lappend failing_cells $name
    }
    if {$name ni $near_cells} {
      lappend near_cells $name
    }
  }
}
unset proposal_paths

# Connections of each movable failing cell: the other ends of its nets,
# with their weights
set movable [dict create]
set position [dict create]
set failing_set [dict create]
foreach name $failing_cells {
  dict set failing_set $name 1
}
foreach name $failing_cells {
  set inst [$::proposal_block findInst $name]
  if {$inst eq "NULL" || [proposal_fixed $inst]} {
    continue
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set weight [proposal_weight [proposal_pin_slack $inst $iterm]]
      # A longer net slows every load of its driver: the room is the least
      # slack among the loads that stay
      set room inf
      foreach other [$net getITerms] {
        set load [[$other getInst] getName]
        if {[$other isInputSignal] && $load ne $name && ![dict exists $failing_set $load]} {
          set slack [proposal_pin_slack [$other getInst] $other]
          if {[string is double -strict $slack]} {
            set room [expr {min($room, $slack)}]
          }
        }
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set cost [proposal_cost [[[$other getInst] getMaster] getName]]
          lappend ends [list [[$other getInst] getName] $weight $room $cost]
        }
      }
      foreach port [$net getBTerms] {
        lappend ends [list port:[$port getName] $weight $room [proposal_cost BUFx4_ASAP7]]
        dict set position port:[$port getName] [proposal_centre $port]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set slack [proposal_pin_slack [$other getInst] $other]
          set weight [proposal_weight $slack]
          # A load on the failing path is what the move shortens
          set room [expr {$weight == 4 ? "inf" : $slack}]
          lappend ends [list [[$other getInst] getName] $weight $room [proposal_cost [[$inst getMaster] getName]]]
        }
      }
      foreach port [$net getBTerms] {
        set slack [proposal_pin_slack $inst $iterm]
        set weight [proposal_weight $slack]
        lappend ends [list port:[$port getName] $weight [expr {$weight == 4 ? "inf" : $slack}] \
          [proposal_cost [[$inst getMaster] getName]]]
        dict set position port:[$port getName] [proposal_centre $port]
      }
    }
  }
  dict set movable $name $ends
}
foreach name [dict keys $movable] {
  foreach end [dict get $movable $name] {
    set other [lindex $end 0]
    if {![dict exists $position $other]} {
      dict set position $other [proposal_centre [$::proposal_block findInst $other]]
    }
  }
  dict set position $name [proposal_centre [$::proposal_block findInst $name]]
}
set start_position $position

# Twenty passes of the weighted centres, with the pinned cells held
proc proposal_smooth {pinned} {
  set position $::start_position
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach name [dict keys $::movable] {
      if {[dict exists $pinned $name]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set sum_w 0.0
      foreach end [dict get $::movable $name] {
        lassign $end other weight room cost
        set weight [expr {$weight * $cost}]
        lassign [dict get $position $other] x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
      }
      if {$sum_w > 0} {
        dict set position $name [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
      }
    }
  }
  return $position
}

proc proposal_distance {positions a b} {
  lassign [dict get $positions $a] xa ya
  lassign [dict get $positions $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# A cell stays where a connection that the move lengthens lacks the slack
# for it, at the connection's cost a um; the centres are then found again
# without it.
set pinned [dict create]
for {set trial 0} {$trial < 10} {incr trial} {
  set position [proposal_smooth $pinned]
  set newly 0
  foreach name [dict keys $movable] {
    if {[dict exists $pinned $name]} {
      continue
    }
    foreach end [dict get $movable $name] {
      lassign $end other weight room cost
      set stretch [expr {[proposal_distance $position $name $other] - [proposal_distance $start_position $name $other]}]
      if {$stretch > 5.0 && $room < $cost * $stretch} {
        dict set pinned $name 1
        incr newly
        break
      }
    }
  }
  if {$newly == 0} {
    break
  }
}
puts "view_proposals.tcl: [dict size $pinned] failing cells held for the slack of their other connections"

# Chains, and the costed wire delay of their failing connections, each
# counted once
proc proposal_length {names positions} {
  set length 0.0
  set counted [dict create]
  foreach name $names {
    lassign [dict get $positions $name] x0 y0
    foreach end [dict get $::movable $name] {
      lassign $end other weight room cost
      if {$weight < 4 || [dict exists $counted $other/$name]} {
        continue
      }
      dict set counted $name/$other 1
      lassign [dict get $positions $other] x1 y1
      set length [expr {$length + $cost * (abs($x1 - $x0) + abs($y1 - $y0))}]
    }
  }
  return $length
}
set chain_of [dict create]
set chains {}
foreach name [dict keys $movable] {
  if {[dict exists $chain_of $name]} {
    continue
  }
  set chain [list $name]
  dict set chain_of $name 1
  for {set index 0} {$index < [llength $chain]} {incr index} {
    foreach end [dict get $movable [lindex $chain $index]] {
      lassign $end other weight
      if {$weight == 4 && [dict exists $movable $other] && ![dict exists $chain_of $other]} {
        dict set chain_of $other 1
        lappend chain $other
      }
    }
  }
  lappend chains $chain
}

# A chain that ends on a block's pin stays: the block's output drive is
# no library cell, so the costs above miss it, and the two such chains
# moved in the third trial of these moves (from slices 0 and 3) went from
# -3.7 and -6.6 ps to -23.0 and -21.6 ps.
proc proposal_on_block {chain} {
  foreach name $chain {
    foreach end [dict get $::movable $name] {
      set other [lindex $end 0]
      if {[string match port:* $other]} {
        continue
      }
      if {[[[$::proposal_block findInst $other] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set proposals {}
set moved {}
# Moves are taken in a round's first view only where VIEW_MOVES is not 0
set moves_wanted [expr {![info exists ::env(VIEW_MOVES)] || $::env(VIEW_MOVES) ne "0"}]
foreach chain $chains {
  if {!$moves_wanted || [proposal_on_block $chain]} {
    continue
  }
  set before [proposal_length $chain $start_position]
  set after  [proposal_length $chain $position]
  if {$before - $after < 5.0 || $after > 0.75 * $before} {
    continue
  }
  puts "view_proposals.tcl: chain of [llength $chain] cells from [lindex $chain 0]:\
 [format %.1f $before] ps of wire on failing connections by the costs above, [format %.1f $after] ps moved"
  foreach name $chain {
    lassign [dict get $start_position $name] x0 y0
    lassign [dict get $position $name] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance < 8.0} {
      continue
    }
    if {$distance > 100.0} {
      set scale [expr {100.0 / $distance}]
      set x1 [expr {$x0 + ($x1 - $x0) * $scale}]
      set y1 [expr {$y0 + ($y1 - $y0) * $scale}]
    }
    set inst [$::proposal_block findInst $name]
    set box [$inst getBBox]
    set width  [expr {([$box xMax] - [$box xMin]) / 2.0}]
    set height [expr {([$box yMax] - [$box yMin]) / 2.0}]
    lappend proposals [list move $name [expr {round($x1 * $::proposal_dbu - $width)}] \
      [expr {round($y1 * $::proposal_dbu - $height)}] [format %.1f $distance]]
    lappend moved $name
  }
}

# Sizes, tried in this session on the extracted wires
proc proposal_drive {kind number} {
  if {$kind eq "xp"} {
    return [expr {double("0.$number")}]
  }
  return [expr {double($number)}]
}
set families [dict create]
foreach cell [get_lib_cells */*] {
  set cell_name [get_name $cell]
  if {[regexp {^([A-Za-z0-9]+?)(xp|x)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $cell_name -> stem kind number f flavour]} {
    dict lappend families $stem/$flavour [list [proposal_drive $kind $number] $cell_name]
  }
}
proc proposal_larger {master} {
  if {![regexp {^([A-Za-z0-9]+?)(xp|x)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem kind number f flavour]} {
    return {}
  }
  set drive [proposal_drive $kind $number]
  set larger {}
  foreach option [lsort -real -index 0 [dict get $::families $stem/$flavour]] {
    if {[lindex $option 0] > $drive} {
      lappend larger [lindex $option 1]
    }
  }
  return $larger
}

set sized 0
foreach name $near_cells {
  if {$name in $moved} {
    continue
  }
  set inst [$::proposal_block findInst $name]
  if {$inst eq "NULL" || [proposal_fixed $inst] || [regexp {[][\\*?]} $name]} {
    continue
  }
  set cell [get_cells [list $name]]
  set from [[$inst getMaster] getName]
  set master $from
  foreach option [proposal_larger $from] {
    set wns0 [worst_slack -max]
    set tns0 [total_negative_slack -max]
    set hold0 [worst_slack -min]
    replace_cell $cell [lindex [get_lib_cells */$option] 0]
    set wns1 [worst_slack -max]
    set tns1 [total_negative_slack -max]
    set hold1 [worst_slack -min]
    if {$tns1 > $tns0 + 0.05 && $wns1 >= $wns0 - 1e-3 && ($hold1 >= $hold0 - 1e-3 || $hold1 > 5)} {
      set master $option
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  if {$master ne $from} {
    lappend proposals [list size $name $from $master]
    incr sized
  }
}

set stream [open $::env(VIEW_PROPOSALS).new w]
foreach proposal $proposals {
  puts $stream $proposal
}
close $stream
file rename -force $::env(VIEW_PROPOSALS).new $::env(VIEW_PROPOSALS)
puts "view_proposals.tcl: [llength $moved] of [dict size $movable] movable failing cells to move,\
 $sized cells to size; after sizing here: setup [format %.1f [worst_slack -max]] ps,\
 [format %.1f [total_negative_slack -max]] ps in all"
