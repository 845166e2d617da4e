# ============================================================================
# check_scan_shift.tcl
# Netlist of a placed level for scan shift
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
foreach lef [split [expr {[info exists ::env(SCAN_EXTRA_LEFS)] ? $::env(SCAN_EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

read_def $::env(SCAN_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
