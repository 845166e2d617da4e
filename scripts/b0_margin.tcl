# ============================================================================
# b0_margin.tcl
# Setup margin of a routed A0 level at B0
# ============================================================================

# Inputs
set level  $::env(MARGIN_LEVEL)
set mode   $::env(MARGIN_MODE)
set report $::env(MARGIN_REPORT)
foreach name {MARGIN_DB MARGIN_SPEF MARGIN_SDC} {
  if {![file exists $::env($name)] || ![file size $::env($name)]} {
    puts "FAIL b0_margin $level $mode: missing input $::env($name)"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach library $::env(MARGIN_LIBS) {
  read_liberty $library
}
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)

# The constraints derive the setup uncertainty and the port budgets from
# core_period, so it is set before they are read.
set ::core_period $::env(MARGIN_PERIOD)
set ::clock_tree_built 1
source $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Instances of the level
# ----------------------------------------------------------------------------

# Fill, tap and decap cells are physical only and are not counted.
set block [ord::get_db_block]
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types || [string match {DECAP*} [$master getName]] \
      || [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  incr logic
}

# ----------------------------------------------------------------------------
# Failing endpoints and their paths
# ----------------------------------------------------------------------------

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]

# Failing endpoints by the kind of their worst path
set kinds [dict create from_input 0 to_output 0 internal 0]
foreach path $failing {
  if {[get_property [get_property $path startpoint] is_port]} {
    dict incr kinds from_input
  } elseif {[get_property [get_property $path endpoint] is_port]} {
    dict incr kinds to_output
  } else {
    dict incr kinds internal
  }
}

# Failing endpoints by how far they miss, in ps
set bins [dict create "0_10" 0 "10_25" 0 "25_50" 0 "over_50" 0]
foreach path $failing {
  set miss [expr {-[get_property $path slack]}]
  if {$miss <= 10} {
    dict incr bins "0_10"
  } elseif {$miss <= 25} {
    dict incr bins "10_25"
  } elseif {$miss <= 50} {
    dict incr bins "25_50"
  } else {
    dict incr bins "over_50"
  }
}

# An instance lies on a failing path when one of its pins has negative
# setup slack, which covers every failing path through it and not only the
# worst one of each endpoint. The clock cells that launch and capture those
# paths are counted apart.
set on_path [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} {
      dict set on_path [$inst getName] 1
      break
    }
  }
}

# A clock tree cell drives a clock net: buffers, inverters and clock gates,
# whose latch makes them sequential
proc is_clock_cell {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The clock cells ahead of a register or macro, walked up its clock nets
# to the port
proc clock_path_cells {inst} {
  set cells {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set upstream [$driver getInst]
        if {[dict exists $seen [$upstream getName]] || ![is_clock_cell $upstream]} {
          continue
        }
        dict set seen [$upstream getName] 1
        lappend cells [$upstream getName]
        lappend queue $upstream
      }
    }
  }
  return $cells
}

# Registers and macros that launch or capture a failing path
set sequential [dict create]
foreach name [dict keys $on_path] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    dict set sequential $name 1
  }
}
foreach path $failing {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set sequential [get_full_name [get_property $pin instance]] 1
  }
}

set clock_tree [dict create]
foreach name [dict keys $sequential] {
  foreach cell [clock_path_cells [$block findInst $name]] {
    dict set clock_tree $cell 1
  }
}
set data_clock_cells 0
foreach name [dict keys $on_path] {
  if {[is_clock_cell [$block findInst $name]]} {
    dict set clock_tree $name 1
    incr data_clock_cells
  }
}
set all_cells [dict merge $on_path $clock_tree]

# Macros, clock cells and cells placed as FIRM, LOCKED or COVER stay as they are
set fixed 0
foreach name [dict keys $on_path] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    incr fixed
  }
}
set touched_limit [expr {int(0.05 * $logic)}]
set added_limit   [expr {int(0.01 * $logic)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $report w]
puts $stream [format "%-28s %s" level $level]
puts $stream [format "%-28s %s" mode $mode]
puts $stream [format "%-28s %s" database $::env(MARGIN_DB)]
puts $stream [format "%-28s %.2f" period_ps $::core_period]
puts $stream [format "%-28s %.1f" setup_uncertainty_ps [expr {ceil(0.3 * $::core_period) / 10.0}]]
puts $stream [format "%-28s %.1f" wns_ps $wns]
puts $stream [format "%-28s %.1f" tns_ps $tns]
puts $stream [format "%-28s %d" failing_endpoints [llength $failing]]
dict for {kind count} $kinds {
  puts $stream [format "%-28s %d" "  $kind" $count]
}
dict for {bin count} $bins {
  puts $stream [format "%-28s %d" "  missing_$bin" $count]
}
puts $stream [format "%-28s %d" instances $logic]
puts $stream [format "%-28s %d" on_failing_data_paths [dict size $on_path]]
puts $stream [format "%-28s %d" "  clock_cells" $data_clock_cells]
puts $stream [format "%-28s %d" "  fixed_or_macro" $fixed]
puts $stream [format "%-28s %d" on_their_clock_paths [dict size $clock_tree]]
puts $stream [format "%-28s %d" distinct_in_all [dict size $all_cells]]
puts $stream [format "%-28s %d" touch_limit_5pct $touched_limit]
puts $stream [format "%-28s %d" add_limit_1pct $added_limit]
close $stream

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > [file rootname $report].paths
puts [format "b0_margin %s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints, %d of %d instances on failing paths" \
  $level $mode $wns $tns [llength $failing] [dict size $on_path] $logic]
