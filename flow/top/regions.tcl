# ============================================================================
# regions.tcl
# Band regions of the top's units
# ============================================================================

source $::env(FLOW_PART_DIR)/geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set band $geometry(band_height)

# Each unit of the band is kept to its own stretch of the band, below the
# slices, by an inclusive region: its cells stay inside, others may enter.
# The regions are made after the scan swap, because a swapped flop is a new
# instance and would leave its group.
set band_top [expr {round(($band - $geometry(halo)) * $units)}]
set region_index 0
foreach entry [concat $geometry(regions) $geometry(tx_stages)] {
  lassign $entry pattern centre width free
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set left_free 0
    foreach exclusion $free {
      if {[string match $exclusion $name]} {
        set left_free 1
      }
    }
    if {!$left_free} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::warn FLW 131 "No cells match $pattern; its region is left out."
    continue
  }
  set x1 [expr {max(0, round(($centre * $die_width - $width / 2) * $units))}]
  set x2 [expr {min([$die xMax], round(($centre * $die_width + $width / 2) * $units))}]
  set region [odb::dbRegion_create $block "band_region_$region_index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 0 $x2 $band_top
  set group [odb::dbGroup_create $region "band_group_$region_index"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %-22s %4d cells %8.1f to %8.1f um" $pattern [llength $members] \
    [expr {double($x1) / $units}] [expr {double($x2) / $units}]]
  incr region_index
}
