# ============================================================================
# congestion.tcl : trial global route of the placed top, spine by segment
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/3_place.odb
set_wire_values

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The platform's quarter of each layer is kept back for detailed routing.
# Overflow is accepted, since the point of this run is to see where it is.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.25

set report $::env(MATCHER_REPORTS)/congestion_gcells.rpt
global_route -allow_congestion -verbose -congestion_report_file $report

# ----------------------------------------------------------------------------
# Overflow along the spine
# ----------------------------------------------------------------------------
# The spine is cut into the west end, one segment per column and the east
# end; the strips and channels off the spine count as "other".
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_partition"} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set columns [lsort -real -index 0 $columns]
set spine_bottom [tcl::mathfunc::min {*}[lmap box $columns { lindex $box 3 }]]
set spine_top    [tcl::mathfunc::max {*}[lmap box $columns { lindex $box 2 }]]
set lefts        [lsort -real -unique [lmap box $columns { format %.3f [lindex $box 0] }]]
set rights       [lsort -real -unique [lmap box $columns { format %.3f [lindex $box 1] }]]

proc segment {x y} {
  if {$y < $::spine_bottom || $y > $::spine_top} {
    return other
  }
  if {$x < [lindex $::lefts 0]} {
    return spine_west_end
  }
  for {set column 3} {$column >= 0} {incr column -1} {
    if {$x >= [lindex $::lefts $column]} {
      return [expr {$x > [lindex $::rights 3] ? "spine_east_end" : "spine_column_$column"}]
    }
  }
}

foreach name {spine_west_end spine_column_0 spine_column_1 spine_column_2 spine_column_3 spine_east_end other} {
  dict set gcells $name 0
  dict set tracks $name 0
}
set input [open $report]
set overflow 0
while {[gets $input line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> overflow]} {
    continue
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set name [segment [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr gcells $name
    dict incr tracks $name $overflow
  }
}
close $input

set summary [open $::env(MATCHER_REPORTS)/congestion_summary.rpt w]
puts $summary [format "%-16s %14s %16s" segment "gcell edges" "tracks over"]
foreach name [dict keys $gcells] {
  puts $summary [format "%-16s %14d %16d" $name [dict get $gcells $name] [dict get $tracks $name]]
}
close $summary
