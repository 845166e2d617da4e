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
# The M6 and M7 mesh runs over the whole die, and the M8 and M9 mesh
# carries the bumps, which stand on each rail's own 50 um grid on every
# fifth of its M9 and M8 straps (scripts/bump_sources.py).
#
# The slices draw 1.14 W of the top's 1.21 W, through their M5 pins. M8
# and M9 carry no signal, so each is laid at the layer's widest strap,
# 2.0 um, alternating between the rails every 5 um, each rail on a 10 um
# pitch (20% of the layer a rail). The former 1.6 um straps at 25 um (M8)
# and 50 um (M9) for each rail dropped 31.2% on VDD under the slices'
# power, 21.6% of it above M7.
#
# M6 at twice the density over the slices, where it carries little signal,
# took the drop a further 0.13% lower, but placement went another way with
# it (-26.3 ps placed, -102 ps routed), so M6 keeps the mesh's pitch there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4   -offset 0.3   -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8  -offset 1.0   -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8  -offset 1.0   -spacing 0.128
add_pdn_stripe -grid top -layer M8 -width 2.0   -pitch 10.0  -offset 5.0   -spacing 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -pitch 10.0  -offset 5.0   -spacing 3.0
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
