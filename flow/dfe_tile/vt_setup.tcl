# Vt recovery of the closed tile
# The target is one point above the required 35%, so that a later hold fix with LVT buffers keeps
# the tile above it.
set rvt_target_pct 36

# The top reads hold inside a tile 4 to 6 ps worse than the tile alone, so the swaps keep 10 ps of hold
# as well as the setup margin.
set vt_hold_margin 10

# Slew is kept 5% inside the Liberty limit. The slicer constant nets cross all four engines on INVx1
# drivers and reach 340 ps at SS when those drivers are RVT, against a limit of 320 ps.
set vt_slew_margin 5
