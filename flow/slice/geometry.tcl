# ============================================================================
# geometry.tcl
# Outline, macro plan and margins of the slice
# ============================================================================

# Outline. The width is a multiple of 0.432 um and the height of 2.16 um,
# so that sites, rows and the pin tracks of M3, M4 and M5 meet the edges.
# The width is chosen so that the top is twice as wide as tall, and is never
# below what the south pins need.
set geometry(min_width)          72.144
set geometry(width_step)         0.432
set geometry(top_aspect)         2.0
set geometry(utilization)        0.62

# The outline is held at the one solved for 62% at RTL freeze, which the
# limits fix. Later RTL changes raise the utilization inside it instead.
set geometry(frozen_outline)     {85.536 289.440}
set geometry(site_width)         0.054
set geometry(row_height)         0.270
set geometry(height_step)        2.160
set geometry(macro_step)         0.048
set geometry(macro_gap)          0.096

# Growth from the synthesized netlist to the placed and routed slice
set geometry(repair_share)       0.03
set geometry(clock_share)        0.02
set geometry(hold_per_input)     3
set geometry(hold_buffer)        BUFx2_ASAP7_75t_R
set geometry(tap_cell)           TAPCELL_ASAP7_75t_R
set geometry(tap_distance)       25.0

# Keep-out around macros, and the band in front of each pin edge that is
# held at half density for the hold buffers of the macro inputs
set geometry(halo)               2.0
set geometry(hold_band)          4.0
set geometry(hold_band_density)  50

# Logic band along the south edge, under the south macros, for the egress
# and the pins of the south edge
set geometry(egress_band)        16.32

# Stacked macros are kept apart by at least the 72 nm that M4 wants beside
# their full-size obstructions. A macro height that is not a multiple of
# the step (28.0 um) otherwise leaves a 32 nm gap, which the router flags.
#
# Macro columns: name, edge, end, master, instance patterns in stacking order
# from the end. The west columns are mirrored so that their pins, which the
# macros have on their own west edge, face the logic.
#
# The header staging stands in the north half, on the east edge. With it in
# the south beside the egress queue, the 36 um channel between the two
# columns had to carry the egress datapath and about 1,500 header macro pins,
# and global routing overflowed by 22,000 tracks at the channel's mouth.
set geometry(columns) {
  {flow        west north fakeregfile_128x64 {*u_ctx* *ctx* *u_pfd* *u_fill* *fill*}}
  {header      east north fakeram7_64x256    {*u_hdr* *stage* *hdr*}}
  {egress      west south fakeregfile_64x64  {*u_queue* *queue* *egress*}}
}

# Units and registers whose ports on the south edge leave them little of
# the period. The first stage of each setting stands by the pins, and its
# second stage by the logic that reads it.
set geometry(south_units) {
  u_regs.*
  enable_q*
  hdr_base_pin_q*
  hdr_bits_pin_q*
  idle_timeout_pin_q*
}
