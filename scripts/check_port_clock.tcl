# ============================================================================
# check_port_clock.tcl
# Port register clocks across the hierarchy, timed flat
# ============================================================================

set corner $::env(FLAT_CORNER)
set label  "port_clock flat $corner"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# A stepping's own period is set ahead of the top's constraints, which
# derive the uncertainty and the port budgets from it
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
  set ::core_period $::env(FLAT_CORE_PERIOD)
}

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# A register counts when a timed path joins it to a port of the top, so
# paths that the constraints cut (the reset's false paths, case analysis)
# leave it out. Registers inside the slices count as much as the top's own.
set registers {}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach path $from_inputs {
  dict set registers [get_full_name [get_property [get_property $path endpoint] instance]] 1
}
set to_outputs [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] \
  -path_delay max -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
foreach path $to_outputs {
  dict set registers [get_full_name [get_property [get_property $path startpoint] instance]] 1
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

# The arrival is taken midway between its early and late values, so that the
# derates do not count as spread.
set arrivals {}
set port_arrivals {}
foreach pin [all_registers -clock_pins] {
  set name  [get_full_name [get_property $pin instance]]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set time  [expr {($early + $late) / 2.0}]
  set side  top
  if {[lsearch -exact $slices [lindex [split $name /] 0]] >= 0} {
    set side slice
  }
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    dict lappend arrivals $clock $time
    if {[dict exists $registers $name]} {
      dict lappend port_arrivals $clock [list [get_full_name $pin] $side $time]
    }
  }
}
if {![dict size $port_arrivals]} {
  fail "no register on a port path was found"
}

# ----------------------------------------------------------------------------
# Port registers against the flat mean
# ----------------------------------------------------------------------------

set share  $::env(PORT_SKEW_PCT)
set window $::env(PORT_SKEW_PS)
set source [expr {$::env(FLAT_ESTIMATE) ? " (top on placement estimate)" : ""}]
set report [open $::env(PORT_REPORT) w]
set status 0

dict for {clock entries} $port_arrivals {
  set times [dict get $arrivals $clock]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  set mean [expr {$total / [llength $times]}]

  # The tighter of the two limits binds.
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min($share / 100.0 * $period, $window)}]

  set worst_gap -1.0
  set over {}
  foreach side {top slice} {
    dict set count $side 0
    dict set sum   $side 0.0
    dict set low   $side inf
    dict set high  $side -inf
  }
  foreach entry $entries {
    lassign $entry pin side time
    set gap [expr {$time - $mean}]
    dict incr count $side
    dict set sum  $side [expr {[dict get $sum $side] + $time}]
    dict set low  $side [expr {min([dict get $low $side], $gap)}]
    dict set high $side [expr {max([dict get $high $side], $gap)}]
    if {abs($gap) > $worst_gap} {
      set worst_gap [expr {abs($gap)}]
      set worst_pin $pin
      set worst_signed $gap
    }
    if {abs($gap) > $limit} {
      lappend over [list $pin $gap [expr {abs($gap)}]]
    }
  }

  set verdict PASS
  if {[llength $over]} {
    set verdict FAIL
    set status 1
  }
  puts [format "%s %s %s (period %.2f ps): flat mean %.1f ps over %d registers, worst %s %+.1f ps, %d over the limit of %.1f ps%s" \
    $verdict $label $clock $period $mean [llength $times] $worst_pin $worst_signed [llength $over] $limit $source]
  foreach side {top slice} {
    set number [dict get $count $side]
    if {!$number} {
      puts [format "  %-5s port registers %6d" $side 0]
      continue
    }
    set first [dict get $low $side]
    set last  [dict get $high $side]
    puts [format "  %-5s port registers %6d   mean insertion %6.1f ps   spread %5.1f ps (%+.1f to %+.1f from the flat mean)" \
      $side $number [expr {[dict get $sum $side] / $number}] [expr {$last - $first}] $first $last]
  }

  # Every register over the limit goes to the report, the worst first.
  set over [lsort -real -decreasing -index 2 $over]
  foreach entry $over {
    puts $report [format "%s %s %+.1f" $clock {*}[lrange $entry 0 1]]
  }
  foreach entry [lrange $over 0 4] {
    puts [format "  over %s %+.1f ps" {*}[lrange $entry 0 1]]
  }
}
close $report
exit $status
