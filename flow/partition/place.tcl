# ============================================================================
# place.tcl : timing-driven placement and scan stitching at SS
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)

read_db $out/2_floorplan.odb
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched once the flops have places, then placed again from there so that
# the chain wires and the port buffers count.
source $::env(FLOW_DIR)/scan.tcl
stitch_scan_chains $block $::env(SCAN_CHAINS)

# A buffer at every switching port, so that the top sees one known driver
# and one known load at each pin
buffer_ports
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# scan_en reaches every flop and clock gate. Repair leaves the loads of a
# port under case analysis alone, so scan_en is freed for the repair and
# held low again after it, to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $out/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/reports/3_place_limits.rpt

# Worst endpoints overall and between registers, for the units' owners
report_checks -path_delay max -group_path_count 30 -format summary -sort_by_slack \
  > $out/reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 30 -format summary \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  >> $out/reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 3 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  >> $out/reports/3_place_paths.rpt

# Where each unit's named cells landed, for the floorplan record
set units [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set path [split [string map {\\ {}} [$inst getName]] .]
  if {[llength $path] < 2 || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] .]
  lassign [$inst getLocation] x y
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0 0.0}
  }
  lassign [dict get $units $unit] count x_sum y_sum
  dict set units $unit [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
}
set report [open $out/reports/3_place_units.rpt w]
puts $report [format "%-44s %7s %9s %9s" unit cells x_um y_um]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count x_sum y_sum
  puts $report [format "%-44s %7d %9.1f %9.1f" $unit $count \
    [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]]
}
close $report

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr standard_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# The core height that would give the target utilization with these cells,
# for a core narrower than tall by the set amount, on the 0.27 um row grid
set row 0.27
set narrowing $::env(PARTITION_NARROWING)
set target_area [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set target_height [expr {ceil((($narrowing + sqrt($narrowing ** 2 + 4 * $target_area)) / 2) / $row) * $row}]

set summary [open $out/reports/3_place_summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS" $setup_wns]
puts $summary [format "%-28s %10.1f ps" "setup TNS" $setup_tns]
puts $summary [format "%-28s %10.1f um2" "cells and taps" $cell_area]
puts $summary [format "%-28s %10.1f um2" "SRAMs" $macro_area]
puts $summary [format "%-28s %10.1f um2" "core area" $core_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100 * $utilization}]]
puts $summary [format "%-28s %10.3f x %.3f um" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "%-28s %10.2f um" "core height for the target" $target_height]
puts $summary [format "%-28s %10d" "standard cells and taps" $standard_cells]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt_cells / $standard_cells}]]
close $summary
report_design_area

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

# Netlist for the equivalence proof: the scan outputs, which the RTL ties
# low, and the taps, which have no function, are left out.
foreach port [get_ports scan_out*] {
  set terminal [$block findBTerm [get_name $port]]
  $terminal disconnect
  odb::dbBTerm_destroy $terminal
}
write_verilog -remove_cells $::env(TAP_CELL) $out/3_place_equiv.v
