# ============================================================================
# grt_pre.tcl
# Routing layers and capacity of the top
# ============================================================================

# Repair settings that the place-and-route tool keeps in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# The slices block M1 to M5 over their area, so the band and the channels
# carry the lower layers, and the long links run on M6 and M7.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
source $::env(LAYER_PARASITICS_FILE)

# The technology LEF gives the cut layers no resistance, so the extraction
# after routing priced every via at zero, while the platform's estimate
# prices them at the values below (ohms). Sign-off read the long links
# 17 to 27 ps later than the flow's extraction (a 26 fF net into slice 7's
# wr_ready: -4.9 ps in the flow, -31.3 ps at sign-off; -12.1 ps from the same
# wires extracted with vias at zero). The values are kept in the database's
# technology, so the repair after routing and the final report extract with
# them.
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set layer [$tech findLayer $cut]
  if {$layer eq "NULL"} {
    utl::error FLW 186 "No cut layer $cut in the technology."
  }
  $layer setResistance $ohms
}
utl::info FLW 187 "Cut layer resistances set for extraction: V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm."

# Constant output ports get a tie cell each (flow/top/tie_split.tcl)
source [file join [file dirname [info script]] tie_split.tcl]

# The M7 supply straps are cut across the slices' south pin edges before any signal
# is routed (flow/top/pdn_post.tcl). Done here rather than after the grid
# is built, so that placement and the clock tree stay as they were: with
# the cut grid in place from the floorplan on, placement went another way
# and lost 21 to 54 ps on the host data outputs.
source [file join [file dirname [info script]] pdn_post.tcl]
