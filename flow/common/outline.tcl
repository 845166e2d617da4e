# ============================================================================
# outline.tcl
# Die size of a level from its synthesized netlist
# ============================================================================

lassign $argv level netlist
set part [string map {rxc_ ""} $level]
source $env(FLOW_ROOT)/flow/$part/geometry.tcl
set platform $env(FLOW_HOME)/platforms/asap7

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

# Cell sizes and macro inputs from the LEFs
proc read_lef_sizes {file} {
  global size inputs
  set handle [open $file]
  set macro ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set inputs($macro) 0
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size($macro) [list $width $height]
    } elseif {$macro ne "" && [regexp {^\s*DIRECTION\s+INPUT} $line]} {
      incr inputs($macro)
    }
  }
  close $handle
}

foreach file [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef_sizes $file
}
foreach file [glob $platform/lef/fake*.lef] {
  read_lef_sizes $file
}
if {$level eq "rxc_top"} {
  read_lef_sizes $env(FLOW_BUILD)/rxc_slice/final/rxc_slice.lef
}

proc area_of {master} {
  global size
  lassign $size($master) width height
  return [expr {$width * $height}]
}

# Netlist census
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
set macro_inputs 0
set cells 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master name]} {
    continue
  }
  if {![info exists size($master)]} {
    continue
  }
  if {[string match fake* $master] || $master eq "rxc_slice"} {
    lappend macros($master) $name
    incr macro_inputs $inputs($master)
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set twin SDFH${drive}_ASAP7_75t_$vt
    if {[info exists size($twin)]} {
      incr flop_count
      set scan_growth [expr {$scan_growth + [area_of $twin] - [area_of $master]}]
    }
  }
}
close $handle

set row_height $geometry(row_height)
set site_width $geometry(site_width)

puts "# Outline of $level, from [file tail $netlist]"
puts [format "# %-28s %10d" "standard cells" $cells]
puts [format "# %-28s %10.1f um2" "synthesized cell area" $cell_area]
puts [format "# %-28s %10d" "flip-flops with a scan twin" $flop_count]
puts [format "# %-28s %10.1f um2" "scan growth" $scan_growth]

if {$level eq "rxc_slice"} {
  set halo $geometry(halo)
  array set top_geometry [apply {{file} {
    source $file
    return [array get geometry]
  }} $env(FLOW_ROOT)/flow/top/geometry.tcl]

  # Area that macros and their keep-out take
  set blocked 0.0
  set macro_area 0.0
  foreach column $geometry(columns) {
    lassign $column name edge end master patterns
    set count [llength [lsort -unique $macros($master)]]
    if {$name in {context fill}} {
      set count [expr {$count / 2}]
    }
    lassign $size($master) macro_width macro_height
    set stack [expr {$count * $macro_height}]
    set ends [expr {$end eq "north" ? 1 : 2}]
    set macro_area [expr {$macro_area + $count * $macro_width * $macro_height}]
    set blocked [expr {$blocked + ($macro_width + $halo) * ($stack + $ends * $halo)}]
  }

  set hold_area [expr {$macro_inputs * $geometry(hold_per_input) * [area_of $geometry(hold_buffer)]}]
  set repair_area [expr {$geometry(repair_share) * ($cell_area + $scan_growth)}]
  set clock_area [expr {$geometry(clock_share) * ($cell_area + $scan_growth)}]

  # Taps depend on the rows and the width on the height, so solve in turns
  set width $geometry(min_width)
  set height 250.0
  for {set pass 0} {$pass < 6} {incr pass} {
    set rows [expr {$height / $row_height}]
    set taps_per_row [expr {2 + $width / (2 * $geometry(tap_distance))}]
    set tap_area [expr {$rows * $taps_per_row * [area_of $geometry(tap_cell)]}]
    set placed [expr {$cell_area + $scan_growth + $tap_area + $repair_area + $clock_area + $hold_area}]
    set free [expr {$placed / $geometry(utilization)}]

    # Width at which the top, 2 x margin + 8 x width + 7 x channel wide and
    # band + A / width + margin tall, has the planned aspect
    set count $top_geometry(slices)
    set fixed_height [expr {$top_geometry(band_height) + $top_geometry(north_margin)}]
    set fixed_width [expr {2 * $top_geometry(side_margin) + ($count - 1) * $top_geometry(channel)}]
    set aspect $geometry(top_aspect)
    set linear [expr {$fixed_width - $aspect * $fixed_height}]
    set fitting [expr {(-$linear + sqrt($linear * $linear + 4 * $count * $aspect * ($free + $blocked))) / (2 * $count)}]
    set width [snap_up [expr {max($geometry(min_width), $fitting)}] $geometry(width_step)]
    set height [snap_up [expr {($free + $blocked) / $width}] $geometry(height_step)]
  }
  if {[info exists geometry(frozen_outline)]} {
    lassign $geometry(frozen_outline) width height
    set rows [expr {$height / $row_height}]
    set taps_per_row [expr {2 + $width / (2 * $geometry(tap_distance))}]
    set tap_area [expr {$rows * $taps_per_row * [area_of $geometry(tap_cell)]}]
    set placed [expr {$cell_area + $scan_growth + $tap_area + $repair_area + $clock_area + $hold_area}]
    set free [expr {$width * $height - $blocked}]
  }

  puts [format "# %-28s %10.1f um2" "taps" $tap_area]
  puts [format "# %-28s %10.1f um2" "repair allowance" $repair_area]
  puts [format "# %-28s %10.1f um2" "clock tree allowance" $clock_area]
  puts [format "# %-28s %10d" "macro inputs" $macro_inputs]
  puts [format "# %-28s %10.1f um2" "hold buffer allowance" $hold_area]
  puts [format "# %-28s %10.1f um2" "placed cell area, planned" $placed]
  puts [format "# %-28s %10.1f um2" "macro area" $macro_area]
  puts [format "# %-28s %10.1f um2" "macros with keep-out" $blocked]
  if {[info exists geometry(frozen_outline)]} {
    puts [format "# %-28s %10.1f um2" "free core area, frozen" $free]
    puts [format "# %-28s %10.1f %%" "utilization, planned" [expr {100.0 * $placed / $free}]]
  } else {
    puts [format "# %-28s %10.1f um2" "free core area needed" $free]
  }
  puts [format "# %-28s %10.3f x %.3f um" "outline" $width $height]
  puts "export DIE_AREA  = 0 0 $width $height"
  puts "export CORE_AREA = 0 0 $width $height"
  puts "export FLOW_PLANNED_ALLOWANCE = [format %.1f [expr {$clock_area + $hold_area}]]"
} else {
  lassign $size(rxc_slice) slice_width slice_height
  set count $geometry(slices)
  set width [expr {2 * $geometry(side_margin) + $count * $slice_width + ($count - 1) * $geometry(channel)}]
  set width [snap_up $width $site_width]
  set height [expr {$geometry(band_height) + $slice_height + $geometry(north_margin)}]
  set height [snap_up $height $geometry(height_step)]
  puts [format "# %-28s %10.3f x %.3f um" "slice" $slice_width $slice_height]
  puts [format "# %-28s %10.3f x %.3f um" "outline" $width $height]
  puts "export DIE_AREA  = 0 0 $width $height"
  puts "export CORE_AREA = 0 0 $width $height"
  puts "export FLOW_PLANNED_ALLOWANCE = 0"
}
