# ============================================================================
# extract_def.tcl
# Parasitics of a routed DEF, extracted in a session of its own
# ============================================================================

# Sign-off extracts a level from its DEF, read into a fresh database by the
# open OpenROAD, with the cut layers priced at the values below (ohms; the
# technology LEF gives them none; the top's routing script sets the same in
# its database, flow/top/grt_pre.tcl). This script does the same, run by the
# same open OpenROAD (EXTRACT_EXE in eco/eco.mk and scripts/timing_checks.mk).
# Its extraction keeps each straight wire as one piece with its capacitance
# at both ends, where the layout flow's own extraction, from its database or
# from the same DEF, cuts the wire into pieces of about 50 ohms; on a long
# net the same total resistance and capacitance then give another delay.
# The transmit hop stage_a[66] to stage_b[66] of the sixth pass's B0 top
# read +9.4 ps from the layout flow's extraction and -9.9 ps from
# sign-off's (seventh pass; 36 against 47 ps of wire on one 150 um net).
# On the slice this script wrote a file equal, but for its header, to
# sign-off's.
#
# Environment: EXTRACT_LEFS (technology LEF first), EXTRACT_DEF,
# EXTRACT_RULES (extraction rules) and EXTRACT_SPEF (output).

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: extract_def.tcl needs $name"
    exit 1
  }
}
foreach file [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)] {
  if {![file exists $file]} {
    puts "Error: extract_def.tcl: missing input $file"
    exit 1
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set layer [$tech findLayer $cut]
  if {$layer eq "NULL"} {
    puts "Error: extract_def.tcl: no cut layer $cut in the technology"
    exit 1
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
file delete -force $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  puts "Error: extract_def.tcl wrote no parasitics"
  exit 1
}
puts "extract_def.tcl: [llength [[ord::get_db_block] getNets]] nets of $::env(EXTRACT_DEF) extracted into $::env(EXTRACT_SPEF)"
