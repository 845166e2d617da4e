# ============================================================================
# regions.tcl
# Pin-bound units of the slice
# ============================================================================

source $::env(FLOW_PART_DIR)/geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The slice registers answer on ctl_rdata within a quarter of the period, and
# their ports are all on the south edge, so the block is held to the egress
# band. The region is inclusive: other cells may share the band.
set region_index 0
foreach entry $geometry(south_units) {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $entry [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::warn FLW 140 "No cells match $entry; its region is left out."
    continue
  }
  set region [odb::dbRegion_create $block "south_region_$region_index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$die xMin] [$die yMin] [$die xMax] [expr {round($geometry(egress_band) * $units)}]
  set group [odb::dbGroup_create $region "south_group_$region_index"]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Region $entry: [llength $members] cells in the egress band"
  incr region_index
}
