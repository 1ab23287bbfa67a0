# ============================================================================
# hold_eco.tcl : hold repair of the routed partition at FF alone
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)

read_db $out/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Hold on extracted wires, one corner loaded
# ----------------------------------------------------------------------------
# The route stage's repair runs with SS and FF loaded. There the port
# budgets, which count from the mean clock arrival, read the scan_in port
# paths about 4 ps better at FF than a session of FF alone, as sign-off's
# is, so 22 port endpoints between 5.8 and 8 ps were left unrepaired
# (run 012). This stage repairs hold again with FF alone, at the same
# margin and only at the endpoints under it. The fillers come out first
# and go back in after.
remove_fillers
routed_hold_repair $::env(ROUTED_HOLD_MARGIN)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set wiring_faults [wiring_faults]
detailed_route -check_only -output_drc $out/reports/5_3_hold_check.rpt
check_antennas -report_file $out/reports/5_3_hold_antenna.rpt

# The database and DEF are written before extraction, which would drop
# the router's patches.
write_db  $out/5_3_hold.odb
write_def $out/5_3_hold.def

extract_as_repair
set summary [open $out/reports/5_3_hold_summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "hold WNS $corner after eco" [worst_slack -min]]
puts $summary [format "%-28s %10.1f ps" "setup WNS $corner after eco" [worst_slack -max]]
puts $summary [format "%-28s %10s" "wiring faults" $wiring_faults]
close $summary
