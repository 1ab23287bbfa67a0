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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The event buffer's clock gates each drive a word of registers spread over
# 55 to 77 um; split at 40 um, each copy drives its registers directly
# (latest sink 206.6 -> 182.1 ps from the pin at SS, run 015)
CTS_GATE_SPAN         = 40

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------
# The design repair's chains took scan_en 1.52 ns into the split clock
# gates (flat shift setup at SS -434.1 ps through partition 5, run 018):
# a tree built by place in their stead
SCAN_EN_TREE          = 1
