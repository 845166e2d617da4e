# ============================================================================
# north_fence.tcl
# Stream logic into the north margin fence
# ============================================================================

# Stream pin buffers, and the gates in front of the output buffers, whose
# other inputs come from the slices' north edge, belong in the fence. Each
# repair step can add buffers or rebuild gates on these paths, and the new
# cells belong to no group, so the legalizer put them in the band, 300 um
# from the pins (rx1_tready -428 ps after the clock tree). This file is
# sourced once the fence is made and again after every repair that is
# followed by legalization.
#
# The logic in front of each output is followed back through up to four
# gates, buffers not counted, but only along inputs that lead to a slice's
# pin. Following every input instead pulled the buffers of the link's reset
# copy, which comes from the band, into the margin as well, and the 300 um
# across the slice was left without repeaters (rx7_tready -343 ps).
set block [ord::get_db_block]
set group [$block findGroup north_margin]
if {$group eq "NULL"} {
  utl::error FLW 133 "No north margin fence to add the stream logic to."
}

proc fence_inst {group inst} {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    return 0
  }
  $group addInst $inst
  return 1
}

# Drivers of an instance's inputs that are gates, not registers or blocks,
# and whether any input comes straight from a block
proc input_drivers {inst} {
  set gates {}
  set from_block 0
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$input getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isBlock]} {
        set from_block 1
      } elseif {![$master isSequential]} {
        lappend gates [$driver getInst]
      }
    }
  }
  return [list $gates $from_block]
}

# A buffer or inverter costs no level of the walk
proc walk_step {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs > 1}]
}

proc reaches_block {inst depth} {
  lassign [input_drivers $inst] gates from_block
  if {$from_block} {
    return 1
  }
  foreach gate $gates {
    set left [expr {$depth - [walk_step $gate]}]
    if {$left >= 0 && [reaches_block $gate $left]} {
      return 1
    }
  }
  return 0
}

proc fence_back {group inst depth} {
  set count [fence_inst $group $inst]
  lassign [input_drivers $inst] gates from_block
  foreach gate $gates {
    set left [expr {$depth - [walk_step $gate]}]
    set free [expr {[$gate getGroup] eq "NULL" || [$gate getGroup] eq $group}]
    if {$left >= 0 && $free && [reaches_block $gate $left]} {
      incr count [fence_back $group $gate $left]
    }
  }
  return $count
}

set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx\d_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fenced [fence_back $group $inst 4]
    } else {
      incr fenced [fence_inst $group $inst]
    }
  }
}
puts "Cells fenced in the north margin: $fenced more, [llength [$group getInsts]] in all"

# Timing repair would otherwise rebuild the fenced gates into new cells.
# The fenced cells are held and moved up into the margin at their own x,
# so that repair sees their wires as they will be. Every net that joins
# only fenced cells, stream pins and slices is held too, because repair
# otherwise buffered such nets through rows in the band.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set held_nets 0
foreach inst [$group getInsts] {
  set_dont_touch [get_cells [$inst getName]]
  lassign [$inst getLocation] x y
  if {$y < $slice_top} {
    $inst setLocation $x $slice_top
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set inside 1
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![[$other_inst getMaster] isBlock] && [$other_inst getGroup] ne $group} {
        set inside 0
      }
    }
    if {$inside} {
      set_dont_touch [get_nets [$net getName]]
      incr held_nets
    }
  }
}
puts "Nets held inside the fence and to the stream pins and slices: $held_nets"
