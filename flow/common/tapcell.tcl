# ============================================================================
# tapcell.tcl
# Row cuts, end caps and well taps
# ============================================================================

# Rows are cut at the macros' keep-out, so no cell stands in a halo
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A row piece too short for a tap of its own can't hold cells
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[expr {double([$box xMax] - [$box xMin]) / $units}] < 2 * $::env(TAP_DISTANCE) / 3.0} {
    incr short_rows
  }
}
puts "Taps: $short_rows row pieces shorter than two thirds of the tap distance"
