# ============================================================================
# flat_design.tcl
# Top and slices linked flat, with parasitics
# ============================================================================

# The caller defines fail and sets FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF and FLAT_SDC.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  if {![file exists $::env($name)] || ![file size $::env($name)]} {
    fail "missing input $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Timing needs no LEF, so the design is linked from Liberty alone. Tap and
# fill cells, which have no Liberty view, become empty boxes.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design rxc_top

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "rxc_slice"} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances found, 8 expected"
}

# A net that crosses a slice's edge is one net flat, and keeps the
# parasitics of the file read last. The top's file is read last because its
# wire to the slice's pin is far longer than the slice's own stub to its
# input buffer, which is lost.
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints see each slice through its timing view. Flat, the
# slices' memories appear with a typical view only, so they get the same
# 10% that the slice's own constraints give them.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late  1.10 $macros
