# ============================================================================
# release_bands.tcl
# Remove the hold buffer bands after global placement
# ============================================================================

# The detailed placer takes a part-density blockage for a full one and then
# fails on the taps under it, so the bands only steer global placement.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Hold buffer bands released: $released"
