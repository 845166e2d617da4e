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
odb::dbGroup_create $region north_margin
source $::env(FLOW_PART_DIR)/north_fence.tcl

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
