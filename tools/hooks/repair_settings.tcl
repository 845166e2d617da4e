# ============================================================================
# repair_settings.tcl
# Price of speed and port buffers in the top's repairs
# ============================================================================

# Percent of area that 1% of period is worth. The top's band has room: the
# route repair of the third pass stopped with 62,916 um2 free, 759% of the
# cells (RSZ-9933), at the default of 1.2.
set_opt_config -area_per_period 10

# Every port keeps a buffer of its own, which the repairs may size. Held at
# the size that placement gave them, the parser inputs' buffers stayed
# BUFx2 at 56.5 ps and missed setup into the slices by 13.9 ps.
set_opt_config -keep_port_buffers 1
