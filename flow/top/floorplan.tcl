# ============================================================================
# floorplan.tcl
# Slice row and pin edges of the top
# ============================================================================

source $::env(FLOW_PART_DIR)/geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set band $geometry(band_height)

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slice N stands at the Nth place from the west, by the number in its name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxc_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != $geometry(slices)} {
  utl::error FLW 130 "Found [llength $slices] slices, the plan has $geometry(slices)."
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_x {}
foreach entry $slices {
  lassign $entry number inst
  set x [expr {$geometry(side_margin) + $number * ($slice_width + $geometry(channel))}]
  set x [format %.3f $x]
  place_macro -macro_name [$inst getName] -location [list $x $band] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend slice_x $x
  puts [format "Slice %-10s %8.3f %8.3f" [$inst getName] $x $band]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A slice's parser stream pins lie between its north macros; the top's rxN_
# pins take the same stretch of the north edge above slice N.
set stream_left 1e9
set stream_right -1e9
foreach mterm [$slice_master getMTerms] {
  if {[string match in_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set stream_left [expr {min($stream_left, double([$box xMin]) / $units)}]
    set stream_right [expr {max($stream_right, double([$box xMax]) / $units)}]
  }
}

set edges [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^rx(\d)_} $name -> number]} {
    dict lappend edges "rx$number" $name
  } elseif {[regexp {^(csr_|reg_clk|reg_rst_n|tx_out)} $name]} {
    dict lappend edges east $name
  } elseif {[string match tx_in* $name]} {
    dict lappend edges west $name
  } elseif {$name ne "core_clk"} {
    dict lappend edges south $name
  }
}

for {set number 0} {$number < $geometry(slices)} {incr number} {
  set x [lindex $slice_x $number]
  set_io_pin_constraint -pin_names [dict get $edges "rx$number"] \
    -region [format "top:%.3f-%.3f" [expr {$x + $stream_left}] [expr {$x + $stream_right}]]
}
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $edges west] -region [format "left:0-%.3f" $band]
set_io_pin_constraint -pin_names [dict get $edges east] -region right:*
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.3f-%.3f" [expr {$centre - 1}] [expr {$centre + 1}]]
