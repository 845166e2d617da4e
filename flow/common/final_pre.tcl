# ============================================================================
# final_pre.tcl
# Layer resistance check before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The slice has no wire above M5, so the values are set only if one is found.
set block [ord::get_db_block]
set upper {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M6 M7 M8 M9}} {
        lappend upper [$net getName]
        break
      }
    }
  }
}
if {[llength $upper] > 0} {
  utl::warn FLW 170 "Supply wires above M5 on [lsort -unique $upper]; M8 and M9 get the extraction rules' resistance."
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
} else {
  utl::info FLW 171 "No supply wire above M5."
}
