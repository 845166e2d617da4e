# ============================================================================
# write_start_db.tcl
# The routed A0 slice as a database that sign-off reads, for B0's [frozen]
# ============================================================================

# The B0 slice's [frozen] table compares its final layout with the routed
# A0 slice. The A0 slice's DEF cannot be that start while the slice's ECO
# changes nothing: its B0 DEF is then the same file, content for content,
# and sign-off stops the check ("frozen.start is the final layout itself").
# The layout flow's own database of the A0 slice is written in a schema
# newer than the open OpenROAD that sign-off runs reads (0.139 against
# 0.129). This script reads the A0 slice's DEF into that open OpenROAD
# (EXTRACT_EXE in eco/eco.mk) and writes it as its database, which
# [frozen] then compares with the B0 DEF item by item.
#
# Environment: START_LEFS (technology LEF first), START_DEF, START_DB
# (output).

foreach name {START_LEFS START_DEF START_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: write_start_db.tcl needs $name"
    exit 1
  }
}
foreach file [concat $::env(START_LEFS) $::env(START_DEF)] {
  if {![file exists $file]} {
    puts "Error: write_start_db.tcl: missing input $file"
    exit 1
  }
}

foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "Error: write_start_db.tcl: no cells read from $::env(START_DEF)"
  exit 1
}
write_db $::env(START_DB)
puts "write_start_db: [llength [$block getInsts]] cells, [llength [$block getNets]] nets written to $::env(START_DB)"
