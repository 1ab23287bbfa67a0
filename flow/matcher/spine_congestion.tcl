# ============================================================================
# spine_congestion.tcl : global-route overflow by spine segment
# ============================================================================

# The spine is cut into the west end, one segment per column and the east
# end; the strips and channels off the spine count as "other". Reads the
# router's congestion report and writes a table of gcell edges and tracks
# over capacity by segment. Returns the total of tracks over.
proc spine_congestion {block report summary_file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "match_partition"} {
      set box [$inst getBBox]
      lappend columns [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        expr {$value / double($dbu)}
      }]
    }
  }
  set columns [lsort -real -index 0 $columns]
  set spine_bottom [tcl::mathfunc::min {*}[lmap box $columns { lindex $box 3 }]]
  set spine_top    [tcl::mathfunc::max {*}[lmap box $columns { lindex $box 2 }]]
  set lefts        [lsort -real -unique [lmap box $columns { format %.3f [lindex $box 0] }]]
  set rights       [lsort -real -unique [lmap box $columns { format %.3f [lindex $box 1] }]]

  set names {spine_west_end spine_column_0 spine_column_1 spine_column_2 spine_column_3 spine_east_end other}
  foreach name $names {
    dict set gcells $name 0
    dict set tracks $name 0
  }

  # The router writes its report only when some edge is over capacity
  set overflow 0
  set total    0
  if {![file exists $report]} {
    set output [open $summary_file w]
    puts $output "no congestion report: no gcell edge over capacity"
    close $output
    return 0
  }
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> overflow]} {
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$y < $spine_bottom || $y > $spine_top} {
      set name other
    } elseif {$x < [lindex $lefts 0]} {
      set name spine_west_end
    } elseif {$x > [lindex $rights 3]} {
      set name spine_east_end
    } else {
      set name spine_column_0
      for {set column 3} {$column > 0} {incr column -1} {
        if {$x >= [lindex $lefts $column]} {
          set name spine_column_$column
          break
        }
      }
    }
    dict incr gcells $name
    dict incr tracks $name $overflow
    incr total $overflow
  }
  close $input

  set output [open $summary_file w]
  puts $output [format "%-16s %14s %16s" segment "gcell edges" "tracks over"]
  foreach name $names {
    puts $output [format "%-16s %14d %16d" $name [dict get $gcells $name] [dict get $tracks $name]]
  }
  puts $output [format "%-16s %14d %16d" total [tcl::mathop::+ {*}[dict values $gcells]] $total]
  close $output
  return $total
}
