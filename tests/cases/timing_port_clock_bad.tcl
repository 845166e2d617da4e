# ============================================================================
# timing_port_clock_bad.tcl
# Port register clocked behind an extra delay cell
# ============================================================================

read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]

set port [$block findBTerm $::env(BAD_PORT)]
if {$port eq "NULL"} {
  error "no port $::env(BAD_PORT)"
}

# Nearest flip-flops behind the port; of those, the first by name
set nets [list [$port getNet]]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
  set found {}
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [list [$inst getName] $inst]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[llength $found]} {
    set register [lindex [lsort -index 0 $found] 0 1]
  }
  set nets $next
}
if {$register eq ""} {
  error "no flip-flop found behind $::env(BAD_PORT)"
}

# Delay cell between the leaf clock net and the register's clock pin
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set master [[ord::get_db] findMaster $::env(BAD_DELAY_CELL)]
set delay [odb::dbInst_create $block $master port_clock_delay]
set delayed [odb::dbNet_create $block port_clock_delay_net]
$delayed setSigType CLOCK

# The mark that the B0 ECO puts on the clock nets would stop the edit. It
# is lifted in this copy only.
$clock_net setDoNotTouch 0
$clock_pin disconnect
[$delay findITerm A] connect $clock_net
[$delay findITerm Y] connect $delayed
$clock_pin connect $delayed

# Netlist without the physical cells, which have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set signals 0
    foreach terminal [$cell getMTerms] {
      if {[$terminal getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$cell getName]
    }
  }
}

puts "Delay cell $::env(BAD_DELAY_CELL) put before [$register getName]/CLK"
write_verilog -remove_cells $physical $::env(BAD_NETLIST)
