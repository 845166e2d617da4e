# ============================================================================
# regions.tcl
# Pin-bound units of the slice
# ============================================================================

source $::env(FLOW_PART_DIR)/geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The slice registers answer on ctl_rdata within a quarter of the period,
# and the control registers take the group's copy late in the cycle. Their
# ports are all on the south edge, so they are held to the egress band by
# one region. The region is inclusive: other cells may share the band.
set members {}
foreach entry $geometry(south_units) {
  set matched 0
  foreach inst [$block getInsts] {
    if {[string match $entry [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      incr matched
    }
  }
  if {$matched == 0} {
    utl::warn FLW 140 "No cells match $entry; it is left out of the region."
  }
  puts "Region $entry: $matched cells in the egress band"
}

if {[llength $members] > 0} {
  set region [odb::dbRegion_create $block south_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$die xMin] [$die yMin] [$die xMax] [expr {round($geometry(egress_band) * $units)}]
  set group [odb::dbGroup_create $region south_group]
  foreach inst $members {
    $group addInst $inst
  }
}
