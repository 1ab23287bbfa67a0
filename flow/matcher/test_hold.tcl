# ============================================================================
# test_hold.tcl : hold repair of the top in one test mode
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/$::env(HOLD_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(MATCHER_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The functional constraints leave out the paths that only the test modes
# time: the scan inputs into the first flop of each chain, shift paths
# between flops on different branches of the tree, and boundary paths of
# the partitions whose test clock comes on its own trunk. Setup in these
# modes has nanoseconds in hand; the functional setup is repaired again on
# the global routes.
# The margin is wider than the functional one, because the partitions of
# group 0 share no clock path with the top in these modes. What routing
# takes beyond it is mended by the ECO stage on the routed design: a margin
# of 40 ps here had put some 7,000 buffers on scan links that met hold.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TOP_TEST_HOLD_MARGIN)
detailed_placement
check_placement -verbose

puts [format "%s: SI hold timed at %d of %d scan flops" $::env(SIGNOFF_MODE) {*}[scan_hold_count]]
foreach lib_corner $corners {
  puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::env(SIGNOFF_MODE) $lib_corner \
    [worst_slack -max -corner $lib_corner] [worst_slack -min -corner $lib_corner]]
}

write_db  $::env(MATCHER_RESULTS)/$::env(HOLD_OUTPUT).odb
write_def $::env(MATCHER_RESULTS)/$::env(HOLD_OUTPUT).def
