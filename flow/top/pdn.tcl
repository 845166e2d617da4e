# ============================================================================
# pdn.tcl
# Power grid of the top
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, band straps and meshes
# M5 serves the band and the channels only, since the slices take M1 to M5.
# The M6 and M7 mesh runs over the slices, and the M8 and M9 mesh carries
# the bumps, which stand on each rail's own 50 um grid where its M9 straps
# cross every second of its M8 straps. M8 carries no signal, so its straps
# run at 25 um for each rail: at 50 um the band's own cells under the group
# merges dropped 3.84% on VDD and 2.85% on VSS against 2.0%, most of it on
# the way down from the nearest M8 strap; at 25 um they drop 1.92% and 1.76%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4   -offset 0.3   -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8  -offset 1.0   -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8  -offset 1.0   -spacing 0.128
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 25.0  -offset 5.0   -spacing 10.9
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 50.0  -offset 5.0   -spacing 23.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Each slice's M5 supply pins are joined from the M6 straps above them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rxc_slice -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M5 M6}
