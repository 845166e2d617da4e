# ============================================================================
# release_regions.tcl
# Release band regions, fence the margin, move stray cells
# ============================================================================

source $::env(FLOW_COMMON_DIR)/release_bands.tcl

# The detailed placer keeps every other cell out of a region, so the
# buffers that repair adds on a unit's own nets could not stand beside it.
# The regions only steer global placement, which has put each unit in its
# place by now.
source $::env(FLOW_PART_DIR)/geometry.tcl

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Band regions released: $released"

# ----------------------------------------------------------------------------
# North margin fence
# ----------------------------------------------------------------------------

# The fence starts at the slices' top edge, not at the planned margin under
# the die's top. The outline is raised to a step of 2.16 um, so the margin
# is deeper than planned, and the rows left outside the fence took band
# cells that the legalizer snapped north from over the slices.
set die [$block getDieArea]
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set region [odb::dbRegion_create $block north_margin]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 $slice_top [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region north_margin]

# Stream pin buffers, and the gates in front of the output buffers, whose
# other inputs come from the slices' north edge. Timing-driven global
# placement may already have put buffers between such a gate and its
# output pin, or between the slice and the gate, so the logic in front of
# each output is followed back through up to four levels of gates, but
# only along inputs that lead to a slice's pin. With one level only, a run
# fenced the buffer and left the gate behind it, whose net from the slice
# was then buffered through the band (rx0_tready -334 ps after the clock
# tree). Following every input instead pulled the buffers of the link's
# reset copy, which comes from the band, into the margin as well, and the
# 300 um across the slice was left without repeaters (rx7_tready -343 ps).
proc fence_inst {group inst} {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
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

proc reaches_block {inst depth} {
  lassign [input_drivers $inst] gates from_block
  if {$from_block} {
    return 1
  }
  if {$depth > 0} {
    foreach gate $gates {
      if {[reaches_block $gate [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc fence_back {group inst depth} {
  set count [fence_inst $group $inst]
  if {$depth == 0} {
    return $count
  }
  lassign [input_drivers $inst] gates from_block
  foreach gate $gates {
    if {[$gate getGroup] eq "NULL" && [reaches_block $gate [expr {$depth - 1}]]} {
      incr count [fence_back $group $gate [expr {$depth - 1}]]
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
puts "Cells fenced in the north margin: $fenced"

# Timing repair would otherwise rebuild the fenced gates into new cells,
# which belong to no group and were legalized into the band, 300 um from
# the stream pins. The fenced cells are held and moved up into the margin
# at their own x, so that repair sees their wires as they will be. Their
# nets to the stream pins and to the slices are held too, because repair
# otherwise buffered them through rows in the band.
set held_nets 0
foreach inst [$group getInsts] {
  set_dont_touch [get_cells [$inst getName]]
  lassign [$inst getLocation] x y
  if {$y < $slice_top} {
    $inst setLocation $x $slice_top
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set edge 1
      }
    }
    if {$edge && ![$net isDoNotTouch]} {
      set_dont_touch [get_nets [$net getName]]
      incr held_nets
    }
  }
}
puts "Nets held between the fence, the stream pins and the slices: $held_nets"

# ----------------------------------------------------------------------------
# Stray cells
# ----------------------------------------------------------------------------

# Global placement ends with some cells still over the slices, where no
# row lies. Each is moved straight down into the band at its own x before
# legalization, because the legalizer would otherwise snap the upper ones
# to the margin, 300 um from the band logic that they serve.
set units [$block getDbUnitsPerMicron]
set band_top [expr {round(($geometry(band_height) - $geometry(halo) - $geometry(pin_breakout)) * $units) - round($geometry(row_height) * $units)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y > $band_top} {
    $inst setLocation $x $band_top
    incr moved
  }
}
puts "Cells moved down into the band: $moved"
