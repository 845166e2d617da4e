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

# Global placement spreads cells over every free area, so the channels and
# side margins beside the slices and the strip under their south pins are
# blocked for it. The tap stage cuts the rows there back to the west margin.
set slice_bottom [expr {round($band * $units)}]
set slice_top [expr {round(($band + double([$slice_master getHeight]) / $units) * $units)}]
set breakout_top [expr {$slice_bottom - round($geometry(halo) * $units)}]
set breakout_bottom [expr {$breakout_top - round($geometry(pin_breakout) * $units)}]
odb::dbBlockage_create $block 0 $breakout_bottom [$die xMax] $slice_bottom

set gap_left 0
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block $gap_left $slice_bottom [$box xMin] $slice_top
  set gap_left [$box xMax]
}
odb::dbBlockage_create $block $gap_left $slice_bottom [$die xMax] $slice_top

# The north margin is only for the stream pins' buffers, about a tenth of
# its area. Global placement is held to a quarter there, so that it does
# not spread band logic over the slices into it.
set margin [odb::dbBlockage_create $block 0 $slice_top [$die xMax] [$die yMax]]
$margin setMaxDensity $geometry(north_margin_density)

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
  } elseif {[string match tx_out* $name]} {
    dict lappend edges tx_out $name
  } elseif {[regexp {^(csr_|reg_clk|reg_rst_n)} $name]} {
    dict lappend edges east $name
  } elseif {[string match tx_in* $name]} {
    dict lappend edges west $name
  } elseif {[regexp {^host[01]_} $name]} {
    dict lappend edges host_group0 $name
  } elseif {[regexp {^host[23]_} $name]} {
    dict lappend edges host_group1 $name
  } elseif {[regexp {^(page\d)_} $name -> link]} {
    dict lappend edges $link $name
  } elseif {[string match cpl_* $name]} {
    dict lappend edges cpl $name
  } elseif {$name ne "core_clk"} {
    dict lappend edges south $name
  }
}

for {set number 0} {$number < $geometry(slices)} {incr number} {
  set x [lindex $slice_x $number]
  set_io_pin_constraint -pin_names [dict get $edges "rx$number"] \
    -region [format "top:%.3f-%.3f" [expr {$x + $stream_left}] [expr {$x + $stream_right}]]
}

# South pins stand under the unit that drives or takes them: the host
# masters under their group merge, each page link beside its distributor
# and the completion link beside the completion merge, west of core_clk.
# The test ports and the reset take the rest of the edge.
proc south_stretch {centre width} {
  upvar die_width die_width
  return [format "bottom:%.3f-%.3f" [expr {$centre * $die_width - $width / 2}] [expr {$centre * $die_width + $width / 2}]]
}
set_io_pin_constraint -pin_names [dict get $edges host_group0] -region [south_stretch 0.25 140.0]
set_io_pin_constraint -pin_names [dict get $edges host_group1] -region [south_stretch 0.75 140.0]
set_io_pin_constraint -pin_names [dict get $edges page0] -region [south_stretch 0.115 40.0]
set_io_pin_constraint -pin_names [dict get $edges page1] -region [south_stretch 0.885 40.0]
set_io_pin_constraint -pin_names [dict get $edges cpl] -region [south_stretch 0.46 40.0]
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $edges west] -region [format "left:0-%.3f" $band]
set_io_pin_constraint -pin_names [dict get $edges tx_out] -region [format "right:0-%.3f" $band]
set_io_pin_constraint -pin_names [dict get $edges east] -region [format "right:%.3f-%.3f" $band [expr {$band + 40.0}]]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.3f-%.3f" [expr {$centre - 1}] [expr {$centre + 1}]]
