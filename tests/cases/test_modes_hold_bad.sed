# ============================================================================
# test_modes_hold_bad.sed : partition SRAM enables held in capture only
# ============================================================================
#
# Applied to match_partition.sv. Both SRAM wrappers see test_mode only
# while scan_en is low, so a table write in flight as shift begins lands.

s/\.test_mode    (test_mode),/.test_mode    (test_mode \& ~scan_en),/
