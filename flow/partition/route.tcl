# ============================================================================
# route.tcl : partition global and detailed routing with repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# scan_en port buffer
# ----------------------------------------------------------------------------
# scan_en switches between the test modes, but the flow holds it by case
# analysis, which buffer_ports skips, so it gets its own buffer beside its
# pin. It goes in after the tree, so that the placement and the tree stay
# those of the flow without it.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
detailed_placement

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $out/reports/5_congestion.rpt
estimate_parasitics -global_routing
# The static test controls are freed for repair_design, which leaves nets
# under case analysis alone, so that their trees keep the slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/reports/5_congestion.rpt

estimate_parasitics -global_routing
set grt_setup [worst_slack -max]
set grt_hold  [worst_slack -min]
write_db $out/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/reports/5_route_drc.rpt -verbose 1
write_db $out/5_2_detail.odb
routed_repair $::env(ROUTED_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set wiring_faults [wiring_faults]
detailed_route -check_only -output_drc $out/reports/5_route_check.rpt
check_antennas -report_file $out/reports/5_antenna.rpt

set summary [open $out/reports/5_route_summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS at global route" $grt_setup]
puts $summary [format "%-28s %10.1f ps" "hold WNS at global route" $grt_hold]
puts $summary [format "%-28s %10s" "wiring faults" $wiring_faults]
close $summary

# The database and DEF are written before extraction, which would drop
# the router's patches.
write_db  $out/5_route.odb
write_def $out/5_route.def
