# ============================================================================
# lanes8.mk : eight-lane derivative top-level settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# Rail stacks with 32 nm M6 pads, and the spine trunk two rows inside the
# spine's south edge, where its M6 tracks are least used (run 016: flat
# insertion 613.9 -> 574.0 ps at SS, the partition's tree unchanged). The
# row must lie within the spine's full-width rows.
TOP_STACK_NARROW_PADS = 1
TOP_TRUNK_ROWS        = -19

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The east strip (663.1 to 675.0 um) holds the top's worst own cells, at
# the spine's east end. Besides its straps at 666.9 um (VSS) and 672.3 um
# (VDD), one of each net halves the rail to the next strap and to the die
# edge; east of the last tap, clear of the trunk.
TOP_EAST_STRAPS       = VDD 664.5 VSS 674.1

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------
# The design repair's chain of 16 buffers took scan_en 1.68 ns to
# partition 5's pin (run 018): a tree built by place in its stead
TOP_SCAN_EN_TREE      = 1

# ----------------------------------------------------------------------------
# Test trunks
# ----------------------------------------------------------------------------
# With the scan_en tree, detailed routing left partition 7's test_clk_1 pin
# 43.6 ps behind partition 2's at SS (pins of one clock within 30 ps): the
# trunks are padded again on the routed top
TOP_TRUNK_ECO         = 1
