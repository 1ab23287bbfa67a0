# ============================================================================
# lanes8.mk : eight-lane derivative partition settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core from the placed area at 53% (run 014: 5,498 um2 of cells and taps
# and 7,174 um2 of SRAMs), on the row and site grids, 3 um narrower than
# tall as in the four-lane build
PARTITION_CORE_WIDTH  = 153.306
PARTITION_CORE_HEIGHT = 156.33
