# ============================================================================
# placed_netlist.tcl
# Netlists of a placed DEF for the equivalence check
# ============================================================================

foreach lef $::env(EQ_LEFS) {
  read_lef $lef
}
read_def $::env(EQ_DEF)

# Taps, fillers and decaps have no function and no timing view.
set physical_only {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_only $::env(EQ_NETLIST)

# Copy without the scan outputs
set block [ord::get_db_block]
foreach name $::env(EQ_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $physical_only $::env(EQ_NETLIST_COMPARED)
