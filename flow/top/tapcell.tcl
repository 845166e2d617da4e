# ============================================================================
# tapcell.tcl
# Taps, and the rows beside the slices
# ============================================================================

source $::env(FLOW_COMMON_DIR)/tapcell.tcl
source $::env(FLOW_PART_DIR)/geometry.tcl

# ----------------------------------------------------------------------------
# Rows beside the slices
# ----------------------------------------------------------------------------

# The channels between the slices and the strip under their south pins
# hold no rows, because the rows' rails and cells there cost the router the
# tracks that the slices' pins need (global routing overflowed by 8,470
# with them). Every row position still keeps one row, in the west margin,
# so that the rows have no gap from the die's foot to its head, as the
# placement checks expect.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_bottom inf
set slice_top 0
set west_limit inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set slice_bottom [expr {min($slice_bottom, [$box yMin])}]
    set slice_top [expr {max($slice_top, [$box yMax])}]
    set west_limit [expr {min($west_limit, [$box xMin] - round($geometry(halo) * $units))}]
  }
}
set keepout_bottom [expr {$slice_bottom - round(($geometry(halo) + $geometry(pin_breakout)) * $units)}]

set kept [dict create]
set cut [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keepout_bottom || [$box yMax] > $slice_top} {
    continue
  }
  if {[$box xMax] <= $west_limit} {
    dict set kept [$box yMin] 1
    continue
  }
  dict set cut [$box yMin] [list [$row getSite] [$row getOrient] [$box xMin]]
  odb::dbRow_destroy $row
}

# Rows that ran the whole width, under the slices' pins, are laid again
# in the west margin alone
set added 0
dict for {y entry} $cut {
  if {[dict exists $kept $y]} {
    continue
  }
  lassign $entry site orient x
  set width [$site getWidth]
  set sites [expr {($west_limit - $x) / $width}]
  if {$sites > 0} {
    odb::dbRow_create $block "west_row_$added" $site $x $y $orient HORIZONTAL $sites $width
    incr added
  }
}

# Taps and end caps of the removed rows
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $keepout_bottom && [$box yMax] <= $slice_top && [$box xMax] > $west_limit} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Rows beside the slices: [dict size $cut] row positions cut back to the west margin, $added laid again, $removed taps removed"
