# ============================================================================
# test_modes_swap_bad.sed : top with test_mode and scan_en swapped
# ============================================================================
#
# Applied to matcher.sv. The root clock selects, the reset bypass and the
# SRAM enables follow scan_en, so capture runs on the functional clocks.

s/(test_mode)/(swapped_scan_en)/
s/(scan_en)/(test_mode)/
s/(swapped_scan_en)/(scan_en)/
