# ============================================================================
# pdn.tcl
# Power grid of the slice
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M1 rails are doubled on M2, as the kit's cells expect, and the M5
# straps are the slice's supply pins, which the top's M6 mesh lands on.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Extra strap pairs
# The west macro column draws its current through M4 bars that the regular
# pitch crosses only twice, and the cells east of the last regular pair are
# fed along their rails alone. Three pairs over the column and one by the
# east edge bring the static drop from 0.95% to 0.44%.
set block [ord::get_db_block]
set east_offset [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron] - 1.12}]
foreach offset [list 1.6 2.9 4.2 $east_offset] {
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset \
    -number_of_straps 1
}
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Memories
# The macros' supply bars run on M4 under the straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
