# ============================================================================
# place.tcl : timing-driven global placement of the top at SS
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/2_power.odb
read_sdc $::env(MATCHER_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Barred as in the partitions: the smallest drive strengths, and flops and
# gates that scan insertion owns.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The partition chains meet their top ports by abutment, so those nets must
# stay bare. The static test controls are held by case analysis, which
# buffer_ports skips, so each gets its own buffer beside its pin.
for {set chain 0} {$chain < 32} {incr chain} {
  set_dont_touch [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A first pass inside the floorplan's spine regions sets the west-to-east
# order of the units. The regions fence out every other cell, repair
# buffers included, so all but the column taps (registers alone) are then
# released and the timing-driven pass goes on from those places. It also makes room for wires, because the
# spine's east end, where deduplication meets the east strip, is the most
# crowded part of the channels.
global_placement -density $::env(TOP_PLACE_DENSITY)

foreach region [$block getRegions] {
  if {![string match tap_region_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
global_placement -timing_driven -routability_driven -incremental -density $::env(TOP_PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on placed wires. Pins and logic are kept, so the netlist
# stays easy to prove against the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $::env(MATCHER_REPORTS)
estimate_parasitics -placement
report_design_area

# Summary: slack, channel use and where each unit landed along the spine
set die        [$block getDieArea]
set row_area   0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area  0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(u_[a-z_]+|g_column\\?\[\d\\?\]\.u_merge_node)[./]} [$inst getName] -> unit]} {
    lappend unit_x($unit) [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
}

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-24s %10.1f x %.1f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-24s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %10.1f ps" "hold WNS (no tree)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-24s %10d" "standard cells" $cells]
puts $summary [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-24s %10.1f %%" "channel row use" [expr {100.0 * $cell_area / $row_area}]]
foreach unit [lsort [array names unit_x]] {
  set xs [lsort -real $unit_x($unit)]
  puts $summary [format "%-24s %10.1f um median x, %.1f to %.1f (10%% to 90%%)" [string map {\\ ""} $unit] \
    [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs [expr {[llength $xs] / 10}]] [lindex $xs [expr {[llength $xs] * 9 / 10}]]]
}
close $summary

proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$::block findITerm [get_full_name $pin]] getBBox]
  }
  return [format "(%.1f, %.1f)" \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set output [open $reports/3_place_worst.rpt w]
puts $output [format "%-8s  %-60s  %-16s  %-60s  %-16s" slack startpoint at endpoint at]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  puts $output [format "%8.1f  %-60s  %-16s  %-60s  %-16s" [get_property $path slack] \
    [get_full_name $start] [location $start] [get_full_name $end] [location $end]]
}
close $output

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt

write_db  $::env(MATCHER_RESULTS)/3_place.odb
write_def $::env(MATCHER_RESULTS)/3_place.def
