# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by placement, per clock domain
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set sync_patterns $::env(SCAN_SYNC_PATTERNS)
set chain_limit $::env(SCAN_CHAIN_MAX)
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Clock domains: port, first chain, number of chains
set domains $::env(SCAN_DOMAINS)

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return unknown
    }
    set net $next
  }
  return unknown
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 120 "The design has no scan port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set flops [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set skip 0
  foreach pattern $sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $root $inst
}
if {$unplaced > 0} {
  utl::error FLW 121 "$unplaced scan flops are not placed yet."
}
foreach root [dict keys $flops] {
  if {[lsearch -exact [dict keys $domains] $root] < 0} {
    utl::error FLW 122 "[llength [dict get $flops $root]] scan flops are clocked from $root, which has no chains."
  }
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

# Flops are ordered in a snake over bands of ten rows and cut into equal
# runs, so that each chain keeps to one stretch of the die. A level whose
# scan pins are all on one edge orders them in columns instead: each chain
# takes a column of equal count, rises along its west half and returns
# along its east half, so that it starts and ends next to its pins.
set band [expr {10 * 0.27 * $units}]
set order_style [expr {[info exists ::env(SCAN_ORDER_STYLE)] ? $::env(SCAN_ORDER_STYLE) : "rows"}]
set order_file [open $::env(SCAN_ORDER_FILE) w]
puts $order_file "chain\tposition\tinstance\tclock\tx_um\ty_um\tinversions"

dict for {root setting} $domains {
  lassign $setting first count
  if {![dict exists $flops $root]} {
    utl::warn FLW 123 "No scan flops on $root, chains $first to [expr {$first + $count - 1}] stay empty."
    continue
  }
  set total [llength [dict get $flops $root]]
  set length [expr {int(ceil(double($total) / $count))}]

  if {$order_style eq "columns"} {
    set by_x {}
    foreach inst [dict get $flops $root] {
      lassign [$inst getLocation] x y
      lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set by_x [lsort -integer -index 0 $by_x]
    set keyed {}
    for {set start 0} {$start < $total} {incr start $length} {
      set column [lrange $by_x $start [expr {$start + $length - 1}]]
      set half [expr {([llength $column] + 1) / 2}]
      set rising [lsort -integer -increasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
      set falling [lsort -integer -decreasing -index 1 [lrange $column $half end]]
      foreach entry [concat $rising $falling] {
        lappend keyed [list 0 0 [lindex $entry 2]]
      }
    }
  } else {
    set keyed {}
    foreach inst [dict get $flops $root] {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
  }

  # Chains over the limit are still stitched, so that the layout goes on and
  # the floorplan check reports them
  if {$length > $chain_limit} {
    utl::warn FLW 124 "$total flops on $root need chains of $length, over the limit of $chain_limit."
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set members [lrange $keyed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    foreach entry $members {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
      lassign [$inst getLocation] x y
      puts $order_file [format "%d\t%d\t%s\t%s\t%.3f\t%.3f\t%d" $index $position [$inst getName] $root \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $position]
      incr position
    }

    # The chain's last QN drives the scan output through a buffer of its own,
    # after whatever drove the port in the netlist is cut off.
    set out_net [port_net $block "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    if {[llength $members] > 0} {
      lassign [[lindex $members end 2] getLocation] x y
      $out_buffer setLocation $x $y
      $out_buffer setPlacementStatus PLACED
    }
    puts "Scan chain $index: $position flops on $root"
  }
}
close $order_file

# Cells that drove a scan output in the netlist and now drive nothing
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
