# ============================================================================
# port_buffers.tcl
# Scan enable tree and input port buffers
# ============================================================================

# Test mode and scan enable are constants in both modes of the constraints,
# and the timer gives a constant net no slew, so repair leaves the scan_en
# tree as it is although it misses the slew limit once extracted. The case
# analysis is lifted for this repair and set again to the main mode's. With
# a slew margin of 20%, twelve scan enable pins still read 1.6 ps over the
# limit once extracted.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -case_ports -slew_margin 35 -cap_margin 20
set_case_analysis 0 $test_ports

# Input buffers
# Every input but the clocks must meet a buffer first. Setup repair can
# remove such a buffer where the port drives one load, so each one is held,
# unless the level's repairs keep port buffers by a setting of their own and
# may size them (PORT_BUFFERS_SIZED).
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered 0
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set buffered 1
      set buffer [[lindex $loads 0] getInst]
    }
  }
  if {!$buffered} {
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name input_buffer_$name -net_name input_buffer_${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    incr added
  }
  if {![info exists ::env(PORT_BUFFERS_SIZED)]} {
    $buffer setDoNotTouch 1
  }
}
utl::info FLW 170 "Input buffers added: $added"
