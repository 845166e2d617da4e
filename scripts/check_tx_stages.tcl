# ============================================================================
# check_tx_stages.tcl
# Register stages of the transmit bus in a netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist of a layout database
# ----------------------------------------------------------------------------

if {[info exists ::env(TX_LAYOUT)]} {
  read_db $::env(TX_LAYOUT)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TX_NETLIST)
  exit 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
foreach lef [expr {[info exists ::env(TX_EXTRA_LEFS)] ? $::env(TX_EXTRA_LEFS) : ""}] {
  read_lef $lef
}

if {![file readable $::env(TX_NETLIST)]} {
  puts "FAIL tx_stages: no readable netlist $::env(TX_NETLIST)"
  exit 1
}
read_verilog $::env(TX_NETLIST)
link_design $::env(TX_TOP)
set block [ord::get_db_block]

set width $::env(TX_WIDTH)
set clock_port $::env(TX_CLOCK)
set scan_enable_port $::env(TX_SCAN_ENABLE)

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Buffers and inverters pass the bus on. Flip-flops must be rising-edge cells
# with a D pin, and their scan twins add SE and SI.
set cell_class [dict create]

proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc class_of {inst} {
  global cell_class
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $cell_class $name]} {
    return [dict get $cell_class $name]
  }

  set inputs [signal_pins $master INPUT]
  set outputs [signal_pins $master OUTPUT]
  set class [list other "" 0]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    if {[regexp {^(BUFx|HB[0-9])} $name]} {
      set class [list buffer [lindex $outputs 0] 0]
    } elseif {[regexp {^(INVx|CKINVDC)} $name]} {
      set class [list buffer [lindex $outputs 0] 1]
    }
  } elseif {[regexp {^(DFFH|SDFH)} $name] && "D" in $inputs && "CLK" in $inputs
            && [llength $outputs] == 1 && [lindex $outputs 0] in {Q QN}} {
    set output [lindex $outputs 0]
    set class [list flop $output [expr {$output eq "QN"}]]
  }
  dict set cell_class $name $class
  return $class
}

# ----------------------------------------------------------------------------
# Walks through buffers and inverters
# ----------------------------------------------------------------------------

# Every load reached from a net: flip-flop D pins, scan inputs, output
# ports and anything else, each with the inversions on its way.
proc walk_forward {net} {
  set reach [dict create flops {} scan 0 ports {} others {} buffers 0]
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict lappend reach ports [list [$bterm getName] $parity]
      }
    }

    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lassign [class_of $inst] kind output inverts
      if {$kind eq "buffer"} {
        dict incr reach buffers
        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL"} {
          dict lappend reach others "[$inst getName] with its output open"
        } else {
          lappend queue [list $next [expr {$parity ^ $inverts}]]
        }
      } elseif {$kind eq "flop" && $pin eq "D"} {
        dict lappend reach flops [list $inst $parity]
      } elseif {$kind eq "flop" && $pin eq "SI"} {
        dict incr reach scan
      } else {
        dict lappend reach others "[$inst getName]/$pin ([[$inst getMaster] getName])"
      }
    }
  }
  return $reach
}

# The source of a net back through buffers and inverters: a port, a cell or
# nothing, with the inversions on the way.
proc trace_back {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "" $parity]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $parity]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName] $parity]
    }
    set inst [$driver getInst]
    lassign [class_of $inst] kind output inverts
    if {$kind ne "buffer"} {
      return [list cell "[$inst getName] ([[$inst getMaster] getName])" $parity]
    }
    set input [lindex [signal_pins [$inst getMaster] INPUT] 0]
    set net [[$inst findITerm $input] getNet]
    set parity [expr {$parity ^ $inverts}]
  }
  return [list loop [$net getName] $parity]
}

# ----------------------------------------------------------------------------
# Bad copy: one bit's second stage bypassed
# ----------------------------------------------------------------------------

# The flip-flop that drives tx_out of the bit is taken out, and the loads of
# its output are joined to the net at its D pin.
if {[info exists ::env(TX_BYPASS_BIT)]} {
  set bit $::env(TX_BYPASS_BIT)
  set port [$block findBTerm "tx_out\[$bit\]"]
  set net [$port getNet]
  set flop ""
  while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "FAIL tx_bypass: no flip-flop drives tx_out\[$bit\]"
      exit 1
    }
    lassign [class_of $driver] kind output inverts
    if {$kind eq "flop"} {
      set flop $driver
    } elseif {$kind eq "buffer"} {
      set input [lindex [signal_pins [$driver getMaster] INPUT] 0]
      set net [[$driver findITerm $input] getNet]
    } else {
      puts "FAIL tx_bypass: tx_out\[$bit\] is driven by [$driver getName]"
      exit 1
    }
  }

  set data_net [[$flop findITerm D] getNet]
  set output_net [[$flop findITerm $output] getNet]
  puts "INFO tx_bypass: removed [$flop getName], joined [$output_net getName] to [$data_net getName]"
  foreach iterm [$flop getITerms] {
    $iterm disconnect
  }
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $data_net
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $data_net
  }
  odb::dbInst_destroy $flop
  write_verilog $::env(TX_BYPASS_NETLIST)
  exit 0
}

# ----------------------------------------------------------------------------
# Stages of every bit
# ----------------------------------------------------------------------------

set bus_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^tx_in\[[0-9]+\]$} [$bterm getName]]} {
    incr bus_bits
  }
}
if {$bus_bits != $width} {
  puts "FAIL tx_stages: the netlist has $bus_bits bits of tx_in, not $width"
}

set failed {}
set stage_flops {}
set most_buffers 0
for {set bit 0} {$bit < $width} {incr bit} {
  set port [$block findBTerm "tx_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failed "bit $bit: tx_in\[$bit\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set parity 0
  set problem ""
  while {$problem eq ""} {
    set reach [walk_forward $net]
    set most_buffers [expr {max($most_buffers, [dict get $reach buffers])}]
    set ports {}
    foreach entry [dict get $reach ports] {
      if {![string match "scan_out*" [lindex $entry 0]]} {
        lappend ports $entry
      }
    }
    set loads [dict get $reach flops]
    set stage [expr {[llength $flops] + 1}]

    if {[llength [dict get $reach others]] > 0} {
      set problem "logic after stage [llength $flops]: [join [lrange [dict get $reach others] 0 2] {, }]"
    } elseif {[llength $loads] > 1} {
      set problem "stage $stage is [llength $loads] flip-flops"
    } elseif {[llength $loads] == 1 && [llength $ports] > 0} {
      set problem "stage [llength $flops] drives both a flip-flop and [lindex $ports 0 0]"
    } elseif {[llength $loads] == 1} {
      lassign [lindex $loads 0] flop path_parity
      lassign [class_of $flop] kind output inverts
      lappend flops $flop
      set parity [expr {$parity ^ $path_parity ^ $inverts}]
      set net [[$flop findITerm $output] getNet]
      if {$net eq "NULL"} {
        set problem "output of [$flop getName] is open"
      } elseif {[llength $flops] > 4} {
        set problem "more than four stages"
      }
    } elseif {[llength $ports] == 0} {
      set problem "no connection after stage [llength $flops]"
    } elseif {[llength $ports] > 1 || [lindex $ports 0 0] ne "tx_out\[$bit\]"} {
      set problem "stage [llength $flops] reaches [join [lmap entry $ports {lindex $entry 0}] {, }]"
    } else {
      set parity [expr {$parity ^ [lindex $ports 0 1]}]
      break
    }
  }

  if {$problem eq "" && [llength $flops] != 2} {
    set problem "[llength $flops] register [expr {[llength $flops] == 1 ? "stage" : "stages"}]"
  }
  if {$problem eq "" && $parity} {
    set problem "tx_out is inverted"
  }
  if {$problem ne ""} {
    lappend failed "bit $bit: $problem"
  } else {
    lappend stage_flops {*}$flops
  }
}

set shown 20
foreach line [lrange $failed 0 [expr {$shown - 1}]] {
  puts "FAIL tx_stages: $line"
}
if {[llength $failed] > $shown} {
  puts "FAIL tx_stages: and [expr {[llength $failed] - $shown}] more bits"
}
set passed [expr {$width - [llength $failed]}]
puts "INFO tx_stages: at most $most_buffers buffers and inverters after one stage"

# ----------------------------------------------------------------------------
# Clock and scan enable of the stage flip-flops
# ----------------------------------------------------------------------------

# A rising-edge flip-flop must see the clock port with no inversion, and a
# scan flip-flop takes D only while its SE pin follows scan_en.
proc source_text {source} {
  lassign $source kind name parity
  return "$kind $name[expr {$parity ? ", inverted" : ""}]"
}

set clock_faults {}
set enable_faults {}
foreach flop $stage_flops {
  set source [trace_back [[$flop findITerm CLK] getNet]]
  if {$source ne [list port $clock_port 0]} {
    lappend clock_faults "[$flop getName] from [source_text $source]"
  }
  set enable [$flop findITerm SE]
  if {$enable ne "NULL"} {
    set source [trace_back [$enable getNet]]
    if {$source ne [list port $scan_enable_port 0]} {
      lappend enable_faults "[$flop getName] from [source_text $source]"
    }
  }
}

set flop_count [llength $stage_flops]
foreach {name faults source} [list tx_clock $clock_faults $clock_port tx_scan_enable $enable_faults $scan_enable_port] {
  foreach line [lrange $faults 0 9] {
    puts "FAIL $name: $line"
  }
  if {$flop_count == 0} {
    puts "FAIL $name: no stage flip-flop was found to check"
  } elseif {[llength $faults] == 0} {
    puts "PASS $name: the $flop_count flip-flops of both stages are on $source"
  } else {
    puts "FAIL $name: [llength $faults] of $flop_count flip-flops are not on $source"
  }
}

if {[llength $failed] == 0 && $bus_bits == $width} {
  puts "PASS tx_stages: $passed of $width bits pass exactly two register stages"
} else {
  puts "FAIL tx_stages: $passed of $width bits pass exactly two register stages"
}

if {[llength $failed] > 0 || $bus_bits != $width || $flop_count == 0
    || [llength $clock_faults] > 0 || [llength $enable_faults] > 0} {
  puts "TX STAGES FAIL"
  exit 1
}
puts "TX STAGES PASS"
exit 0
