# ============================================================================
# check_vt_share.tcl
# Share of SLVT standard cells in a placed DEF
# ============================================================================

lassign $argv def_file limit_percent

if {$def_file eq "" || ![file readable $def_file]} {
  puts "FAIL vt_share: no readable DEF ($def_file)"
  exit 1
}
if {$limit_percent eq ""} {
  set limit_percent 35
}

# ----------------------------------------------------------------------------
# Count components by flavour
# ----------------------------------------------------------------------------

# Taps, fillers and decaps are physical-only and are left out. Macros and
# hardened blocks have no flavour suffix and are counted apart.
set physical_only {TAPCELL* FILLER* DECAP*}
set count [dict create R 0 L 0 SL 0]
set skipped 0
set macros 0
set in_components 0

set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  if {!$in_components} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
    }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
    continue
  }

  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {$physical} {
    incr skipped
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr count $flavour
  } else {
    incr macros
  }
}
close $channel

if {!$in_components} {
  puts "FAIL vt_share: $def_file has no COMPONENTS section"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
puts [format "%-10s %8s %8s" flavour cells share]
foreach flavour {R L SL} {
  set cells [dict get $count $flavour]
  set share [expr {$total > 0 ? 100.0 * $cells / $total : 0.0}]
  puts [format "%-10s %8d %7.2f%%" $flavour $cells $share]
}
puts [format "%-10s %8d" total $total]
puts [format "%-10s %8d" physical $skipped]
puts [format "%-10s %8d" macros $macros]

if {$total == 0} {
  puts "FAIL vt_share: no standard cells in $def_file"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $count SL] / $total}]
set verdict [expr {$slvt_share <= $limit_percent ? "PASS" : "FAIL"}]
puts [format "%s vt_share: SLVT %.2f%% of %d standard cells, limit %s%% (%s)" \
  $verdict $slvt_share $total $limit_percent $def_file]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
