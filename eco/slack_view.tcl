# ============================================================================
# slack_view.tcl
# Setup slack of a round's layout at the slow corner, as sign-off times it
# ============================================================================

# Run by the open OpenROAD that sign-off runs, in a session of its own, on
# the round's DEF and its parasitics (flow/common/extract_def.tcl), with
# the slow corner alone loaded, as sign-off loads one corner a session. The
# layout tool's timer reads an output's port budget otherwise than
# sign-off's (it takes the reference register's early clock arrival, with
# reconvergence credit, where sign-off takes the late one without: 55 ps
# apart on the closed A0 top's host0_wdata[31], seventh pass), so the ECO's
# own timing spent its rounds on host outputs that sign-off passes and
# left input and transmit paths that sign-off fails. This view ranks the
# round's cells as sign-off would.
#
# Environment: VIEW_LEFS, VIEW_DEF, VIEW_SPEF, VIEW_LIBS, VIEW_SDC,
# VIEW_PERIOD (ps), VIEW_MARGIN (ps), VIEW_OUT and, optionally,
# VIEW_PROPOSALS. Writes VIEW_OUT: a
# header line "wns_ps tns_ps failing" and one line "cell slack_ps" for
# each cell with an output pin on a path under the margin.

foreach name {VIEW_LEFS VIEW_DEF VIEW_SPEF VIEW_LIBS VIEW_SDC VIEW_PERIOD VIEW_MARGIN VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: slack_view.tcl needs $name"
    exit 1
  }
}

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set ::core_period $::env(VIEW_PERIOD)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set margin $::env(VIEW_MARGIN)

# Every path under the margin, one per endpoint, and the cells along it
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set failing 0
set worst [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr failing
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $worst $cell] || $slack < [dict get $worst $cell]} {
      dict set worst $cell $slack
    }
  }
}

set stream [open $::env(VIEW_OUT).new w]
puts $stream [format "%.1f %.1f %d" $wns $tns $failing]
dict for {cell slack} $worst {
  puts $stream [list $cell [format %.2f $slack]]
}
close $stream
file rename -force $::env(VIEW_OUT).new $::env(VIEW_OUT)
puts "slack_view.tcl: setup [format %.1f $wns] ps, [format %.1f $tns] ps in all, $failing endpoints under 0, [dict size $worst] cells under $margin ps"

# Moves and sizes for the round, where asked (eco/view_proposals.tcl)
if {[info exists ::env(VIEW_PROPOSALS)] && $::env(VIEW_PROPOSALS) ne ""} {
  source [file join [file dirname [file normalize [info script]]] view_proposals.tcl]
}
