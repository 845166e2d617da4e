# ============================================================================
# geometry.tcl
# Outline, slice row and logic band of the top
# ============================================================================

# Outline. Slice origins fall on multiples of 0.432 um in x and 2.16 um in
# y, so that the slices' pins meet the top's tracks.
set geometry(site_width)         0.054
set geometry(row_height)         0.270
set geometry(height_step)        2.160
set geometry(side_margin)        14.256
set geometry(north_margin)       4.86
set geometry(north_margin_density) 25
set geometry(channel)            7.776
set geometry(slices)             8

# Logic band along the south edge, under the slices. At 45.36 um, global
# routing could not pass the group merges' write buses out of the band
# under slices 1, 2, 5 and 6 (5,262 nets against 4,413 tracks). At 64.80 um
# the merges still asked for more of M4 and M6 than their width of the band
# holds (1,650 tracks over, 7.4% of the die above 100%), and detailed
# routing stopped at about 2,500 markers. At 90.72 um 73 tracks were over.
# The slices' pins reach the top's tracks at 64.80 and 90.72 um; at 86.40
# um global routing found no access to 2,280 of them.
set geometry(band_height)        90.72
set geometry(halo)               2.0

# Strip under the halo below the slices that holds no rows, so that the
# slices' south pins, about 1,000 on 82 um, can turn into the band. Global
# routing found 279% of the routable tracks asked for right under them.
set geometry(pin_breakout)       4.32

# Band regions: instance patterns, centre as a share of the die width,
# width, and the instances of the unit that are left free. Each group's
# control relay stands between its group and the register block, so that
# neither hop of the control port is over about 340 um. The register
# block's copy of the core reset stands in the second group's region, on
# the way from the core synchronizer to the block, because the 350 um
# from the centre missed recovery by 35.4 ps.
set geometry(regions) {
  {{u_page_dist0*}                                            0.13   24.0  {}}
  {{u_group_merge0* u_group0_reset_sync*}                     0.25  140.0  {}}
  {{u_ctl_relay0*}                                            0.44   20.0  {}}
  {{u_cpl_merge* u_cpl_reset_sync* u_core_reset_sync*}        0.50   50.0  {}}
  {{u_ctl_relay1*}                                            0.58   20.0  {}}
  {{u_group_merge1* u_group1_reset_sync* u_csr_reset_sync*}   0.75  140.0  {}}
  {{u_page_dist1*}                                            0.87   24.0  {}}
  {{u_csr* u_reg_reset_sync*}                                0.955   40.0  {u_csr_reset_sync*}}
}

# Transmit stages near the west and east edges. The hops from tx_in and
# to tx_out have half a period each and the hop between the stages a whole
# one, so the stages stand about 69 um from the pins. At a third and two
# thirds of the width, the 276 um hop from tx_in missed setup by 21.7 ps
# while the 215 um between the stages kept 178 ps.
set geometry(tx_stages) {
  {{u_tx_pipe.stage_a*}                                   0.09   16.0  {}}
  {{u_tx_pipe.stage_b*}                                   0.91   16.0  {}}
}

# Each slice's link (reset copy, completion stage and page count) stands
# in a strip along the top of the band, right under its slice. The units'
# regions keep below the strip.
set geometry(link_depth)         6.0
set geometry(link_pattern)       u_link

# Levels of logic in front of a unit's registers, and between them and
# its output pins, that join its region, through nets of at most this many
# pins
set geometry(fanin_depth)        8
set geometry(fanin_loads)        16
set geometry(fanout_depth)       3
set geometry(fanout_loads)       64
