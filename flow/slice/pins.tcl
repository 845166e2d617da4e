# ============================================================================
# pins.tcl
# Length of the slice's pin shapes
# ============================================================================

# The top reaches each south and north pin of the slice from outside: an
# M3 pin only along M3, since the slice's obstruction covers M2 and M4, and
# an M5 pin along M5 or by a via up to M6. At the shortest length that the
# layers allow (0.037 um on M3, 0.084 um on M5), one M6 track crossed each
# M5 pin, so that neighbouring pins' vias met on it, and the top's router
# left about 1,100 shorts and spacing markers on M6 along the slices' edges.
# Pins 0.3 um long are crossed by four M6 tracks.
set_pin_length -hor_length 0.3 -ver_length 0.3
