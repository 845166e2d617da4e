# ============================================================================
# release_regions.tcl
# Release band regions and fence the north margin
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

# The north margin is fenced for the stream pins' buffers alone, so that
# the detailed placer moves any band cell that global placement left there
# down into the band.
set die [$block getDieArea]
set margin_bottom [expr {[$die yMax] - round($geometry(north_margin) * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block north_margin]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 $margin_bottom [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region north_margin]
set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx\d_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr fenced
    }
  }
}
puts "Stream pin buffers fenced in the north margin: $fenced"
