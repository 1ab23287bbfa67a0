# ============================================================================
# final.tcl : partition extraction, timing reports and netlists
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)

# One corner a session, as the views: the first session writes the
# results and extracts, later ones read them for their corner's reports.
set report_only [expr {[info exists ::env(FINAL_REPORT_ONLY)] && $::env(FINAL_REPORT_ONLY)}]
read_db $out/[expr {$report_only ? "6_final" : "5_3_hold"}].odb
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

if {$report_only} {
  read_spef $out/6_final.spef
} else {
  write_db  $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary [open $out/reports/6_final_summary_$corner.rpt w]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $out/reports/6_final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 > $out/reports/6_final_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_limits_$corner.rpt
report_clock_latency > $out/reports/6_final_latency_$corner.rpt
puts $summary [format "%-28s %10.1f ps" "setup WNS $corner" [worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "hold WNS $corner" [worst_slack -min]]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts $summary [format "%-28s %10.3f x %.3f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10d" "cells and taps" $cells]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt_cells / $cells}]]
close $summary

if {$report_only} {
  exit
}

# ----------------------------------------------------------------------------
# Netlist for the equivalence proof
# ----------------------------------------------------------------------------
# As at placement: without the scan outputs, which the RTL ties low, and
# without taps and fillers. Nothing is written to the database after this.
foreach port [get_ports scan_out*] {
  set terminal [$block findBTerm [get_name $port]]
  $terminal disconnect
  odb::dbBTerm_destroy $terminal
}
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $out/6_final_equiv.v
