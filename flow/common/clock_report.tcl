# ============================================================================
# clock_report.tcl
# Clock insertion and port slack of a timed level
# ============================================================================

# Insertion is each register's clock arrival midway between early and
# late, counted from the clock's pin, as the port budgets count it.
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set times [lsort -real [dict values $pins]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion core_clk %s registers %d min %.1f mean %.1f max %.1f skew %.1f" \
    $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Worst setup and hold slack of the paths from inputs and to outputs
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    foreach {side ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
      if {$side eq "inputs"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -corner $corner -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -corner $corner -group_path_count 1]
      }
      set worst inf
      foreach path $paths {
        set worst [expr {min($worst, [$path slack])}]
      }
      if {$worst ne "inf"} {
        set worst [format %.1f [sta::time_sta_ui $worst]]
      }
      puts "port $kind slack $corner $side $worst"
    }
  }
}
