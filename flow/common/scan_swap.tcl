# ============================================================================
# scan_swap.tcl
# Swap flip-flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set sync_patterns $::env(SCAN_SYNC_PATTERNS)

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 101 "The design has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_synchronizer {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [scan_port_net $block scan_en]
set inverter [$db findMaster INVx2_ASAP7_75t_R]

set swapped 0
set inverted 0
set kept_synchronizers 0
set without_twin {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|ASYNC|SDF)} $master_name]} {
    continue
  }
  if {[is_synchronizer $name $sync_patterns]} {
    incr kept_synchronizers
    continue
  }
  if {![regexp {^DFF(HQN|HQ)(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> kind drive vt]} {
    lappend without_twin $name
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend without_twin $name
    continue
  }

  # The scan twin has only QN, so a Q flop gets an inverter behind it
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if {$kind eq "HQN"} {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net eq "NULL"} {
    incr swapped
    continue
  }
  if {$kind eq "HQN"} {
    [$flop findITerm QN] connect $output_net
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_scan_qn]
    [$flop findITerm QN] connect $inverted_net
    set output_inverter [odb::dbInst_create $block $inverter ${name}_scan_q]
    [$output_inverter findITerm A] connect $inverted_net
    [$output_inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, $inverted of them with an output inverter"
puts "Scan swap: $kept_synchronizers synchronizer stages kept"
if {[llength $without_twin] > 0} {
  puts "Scan swap: [llength $without_twin] flip-flops have no scan twin, such as [lindex $without_twin 0]"
}

# Recreated flops lose the exceptions that named their pins, so the
# constraints are read again, and bind to the new flops by name
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
