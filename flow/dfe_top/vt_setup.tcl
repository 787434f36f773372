# Vt recovery of the closed top
# The target is one point above the required 35%, as in the tile, so that a later repair with LVT
# buffers keeps the top above it.
set rvt_target_pct 36

# Setup at SS and hold at FF keep 10 ps at every endpoint that had it on the closed top. An endpoint
# below that keeps its own slack, because the closed top misses at the register block.
set vt_setup_margin 10
set vt_hold_margin 10

# slew kept 5% inside the Liberty limit, as in the tile
set vt_slew_margin 5

# The top has few paths near its margins, so the batches are large to save timing updates.
set vt_batch_size 2500
