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
set geometry(channel)            7.776
set geometry(slices)             8

# Logic band along the south edge, under the slices
set geometry(band_height)        45.36
set geometry(halo)               2.0

# Band regions: instance pattern, centre as a share of the die width, width,
# and the instances of the unit that are left free. The completion merge's
# holding registers take one slice each and are left to stand between their
# slice and the merge, so that the 300 um from slice 0 or 7 to the centre is
# split over two register stages.
set geometry(regions) {
  {u_group_merge0*     0.25   70.0  {}}
  {u_group_merge1*     0.75   70.0  {}}
  {u_cpl_merge*        0.50   50.0  {u_cpl_merge.held_*}}
  {u_page_dist0*       0.12   40.0  {}}
  {u_page_dist1*       0.88   40.0  {}}
  {u_csr*              0.955  40.0  {}}
}

# Transmit stages, at a third and two thirds of the width
set geometry(tx_stages) {
  {u_tx_pipe.stage_a*  0.333  24.0  {}}
  {u_tx_pipe.stage_b*  0.667  24.0  {}}
}
