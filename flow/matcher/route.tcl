# ============================================================================
# route.tcl : global and detailed routing of the top
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(MATCHER_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block   [ord::get_db_block]
set reports $::env(MATCHER_REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 keeps back part of its tracks for the ways into cell pins, and M5 and
# M7 for the power straps' vias. M3, M4 and M6 keep none, so that the
# spine's horizontal tracks carry the broadcast and the merge streams; a
# quarter held back on every layer left 689 tracks of overflow at the
# spine's east end.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set gcell_report $reports/5_global_route_gcells.rpt
file delete -force $gcell_report
global_route -allow_congestion -verbose -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
  -congestion_report_file $gcell_report

source [file join [file dirname [info script]] spine_congestion.tcl]
set overflow [spine_congestion $block $gcell_report $reports/5_global_route_spine.rpt]
puts "global route: $overflow tracks over capacity"
# A few single tracks over the adjusted capacity, on edges that still have
# free tracks, are left to the detailed router; more means a crowded spine
# that the placement must relieve first.
if {$overflow > $::env(TOP_OVERFLOW_LIMIT)} {
  write_db $::env(MATCHER_RESULTS)/5_1_global_route.odb
  error "global route overflows by $overflow tracks: see $reports/5_global_route_spine.rpt"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup and hold are repaired again on the routed estimates, and the moved
# cells are routed again incrementally. A partition view without a tree
# gives no timing worth repairing, as at the clock tree. Slew and load were
# repaired at the tree; a second repair here buffered some 3,500 nets into
# the partitions for edge rates that no limit asks for.
estimate_parasitics -global_routing
global_route -start_incremental

# The test trunks are padded again on the global routes, which read their
# thin wires far closer to the extracted figures than the placement did.
# The same routes read the wide functional trunk slow (some 45 ps at a tap
# against the extracted wires, at SS), so the test trunks aim that much
# ahead.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::test_pads 100
set muxes {}
for {set index 0} {$index < 8} {incr index} {
  set tap_buffer [$block findInst tap_buffer_$index]
  foreach iterm [[[$tap_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend muxes [$iterm getInst]
    }
  }
}
balance_test_trunks $muxes $::env(TOP_DELAY_STAGE) $::env(TOP_DELAY_BUFFER) "global route" \
  $::env(TOP_TRUNK_ROUTE_LEAD)
estimate_parasitics -global_routing
# Hold was repaired with its margin at the tree, so here only ends that
# miss are mended: a margin at this step also padded some 2,000 ends that
# met, and the buffers crowded the spine at column 3.
if {[partition_insertion] > 0.0} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
}
detailed_placement
file delete -force $gcell_report
global_route -end_incremental -allow_congestion -congestion_report_file $gcell_report
set overflow [spine_congestion $block $gcell_report $reports/5_global_route_spine_repaired.rpt]
puts "global route after repair: $overflow tracks over capacity"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and its library no diode
# cell, so the global routes are only checked here; the router cures what
# it finds with bridges.
check_antennas -report_file $reports/5_global_route_antennas.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $::env(TOP_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(TOP_SIGNAL_LAYERS) -] 1] \
  -verbose 1

# Markers at the partitions' pin edges are mended in place. Nets that still
# carry one lose their wires and are routed again, with another seed, up to
# three times.
set markers [finish_routing]
puts "detailed route: $markers markers left after the repair of pin edges"
set drc_report [file normalize $reports/5_route_drc.rpt]
detailed_route -check_only -output_drc $drc_report

proc marked_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

for {set round 1} {$round <= 3} {incr round} {
  set names [marked_nets $drc_report]
  if {![llength $names]} {
    break
  }
  foreach name $names {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -or_seed $round -verbose 0
  detailed_route -check_only -output_drc $drc_report
  puts "detailed route: round $round rerouted [llength $names] nets: $names"
}

check_antennas -report_file $reports/5_route_antennas.rpt

write_db  $::env(MATCHER_RESULTS)/5_route.odb
write_def $::env(MATCHER_RESULTS)/5_route.def
