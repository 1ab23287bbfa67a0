# ============================================================================
# trunk_eco.tcl : test clock trunks padded again on the routed top, at SS
# ============================================================================
# The route stage pads each test trunk to the functional trunk on the
# global routes. The detailed router then jogs the trunks' M6 legs between
# M6 and M7 wherever the spine's tracks are taken, which slows a long leg
# by up to some 15 ps; at the eight-lane top this left partition 7's
# test_clk_1 pin 43.6 ps behind partition 2's at SS after routing (pins of
# one clock within 30 ps). Here the trunks are measured on the extracted
# routed wires with the slow corner alone and padded again, with no lead,
# and the changed nets are routed again in place.

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(MATCHER_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block   [ord::get_db_block]
set reports $::env(MATCHER_REPORTS)

source [file join [file dirname [info script]] clock_balance.tcl]
set ::test_pads 200
set muxes {}
for {set index 0} {$index < 8} {incr index} {
  set tap_buffer [$block findInst tap_buffer_$index]
  foreach iterm [[[$tap_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend muxes [$iterm getInst]
    }
  }
}

route_edits_open
extract_as_repair
balance_test_trunks $muxes $::env(TOP_DELAY_STAGE) $::env(TOP_DELAY_BUFFER) "routed" 0.0
set result [route_edits [list -ext_model_file $platform/rcx_patterns.rules -exact]]
puts "trunk eco: routed the edits: $result"
route_edits_close
# Measured again on the new wires; a stage of 1e9 ps pads nothing
extract_as_repair
balance_test_trunks $muxes 1e9 $::env(TOP_DELAY_BUFFER) "padded" 0.0

set drc_report [file normalize $reports/5_trunk_eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report
puts "trunk eco: [wiring_faults] wiring faults"

write_db  $::env(MATCHER_RESULTS)/5_1_trunk.odb
write_def $::env(MATCHER_RESULTS)/5_1_trunk.def
