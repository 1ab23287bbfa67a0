# ============================================================================
# eco.tcl : hold repair of the routed top in one test mode at FF
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(MATCHER_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block   [ord::get_db_block]
set reports $::env(MATCHER_REPORTS)

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# Sign-off read seven fabric-to-core staging paths 12 ps short of hold at
# FF in shift and capture after routing, where the flow had met them at the
# tree with its margin. The routed design is repaired here on extracted
# wires, one test mode a session, and the touched nets are routed again.
# Only endpoints under the margin take buffers; the margin covers the
# difference between this extraction and sign-off's on the same layout.

# In the test modes the fabric branch and the core trunk both carry
# test_clk_0, the fabric's through a chain of delay buffers and the core's
# along the trunk's long wires. On paths between them this extraction read
# hold up to 24.6 ps better than sign-off's at FF, against 8 ps on every
# other kind of path, so their capture flops take more hold uncertainty
# here than the constraints give.
if {$::env(SIGNOFF_MODE) ne "func"} {
  set crossing [crossing_clock_pins]
  set_clock_uncertainty -hold $::env(TOP_ECO_CROSSING_UNCERTAINTY) $crossing
  puts [format "eco %s %s: %d flops capture across the fabric and core branches" \
    $::env(SIGNOFF_MODE) $corner [llength $crossing]]
}
routed_hold_repair $::env(TOP_ECO_HOLD_MARGIN)

set drc_report [file normalize $reports/5_eco_$::env(SIGNOFF_MODE)_drc.rpt]
detailed_route -check_only -output_drc $drc_report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts [format "eco %s %s: SI hold timed at %d of %d scan flops" $::env(SIGNOFF_MODE) $corner {*}[scan_hold_count]]
puts [format "eco %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::env(SIGNOFF_MODE) $corner \
  [worst_slack -max] [worst_slack -min]]

write_db  $::env(MATCHER_RESULTS)/$::env(ECO_OUTPUT).odb
write_def $::env(MATCHER_RESULTS)/$::env(ECO_OUTPUT).def
