# ============================================================================
# flat_timing.tcl : setup and hold across both levels
# ============================================================================
#
# One mode and one corner a session. CHECK_EDIT may name a script that is
# sourced after the constraints, to break the design on purpose.

set mode    $::env(SIGNOFF_MODE)
set corner  $::env(CORNER)
set reports $::env(CHECK_REPORTS)
set label   flat_timing:$mode:$corner
set failed  0

proc verdict {ok name figure limit} {
  puts [format "CHECK %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $::label:$name $figure $limit]
  if {!$ok} {
    incr ::failed
  }
}

proc require {path} {
  if {![file readable $path]} {
    verdict 0 inputs "missing:$path" readable
    exit 1
  }
  return $path
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

file mkdir $reports
set_thread_count $::env(THREADS)

source scripts/flat_design.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every driver with a net must have its parasitic network, with every load
# on it. An output pin without a net has nothing to annotate and is listed
# apart.
set annotation $reports/parasitics_${mode}_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set section none
set counts [dict create]
set unannotated {}
set floating {}
while {[gets $report line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    dict set counts drivers $count
    set section drivers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    dict set counts loads $count
    set section loads
  } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      lappend floating $name
    } else {
      lappend unannotated $name
    }
  }
}
close $report
if {[dict size $counts] != 2 || [dict get $counts drivers] != [llength $unannotated] + [llength $floating]} {
  verdict 0 parasitics unreadable_report drivers
  exit 1
}
set limit $::env(UNANNOTATED_LIMIT)
verdict [expr {[llength $unannotated] <= $limit}] parasitics [llength $unannotated]_unannotated <=$limit
verdict [expr {[dict get $counts loads] <= $limit}] parasitic_loads [dict get $counts loads]_partially_unannotated <=$limit
puts "FIGURE $label:outputs_without_net [llength $floating]"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated  $name"
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Shift paths
# ----------------------------------------------------------------------------
# In shift every scan flop's SI pin must have a hold check, the gated flops
# of the partitions included
if {$mode eq "shift"} {
  set flops [get_cells -filter "ref_name =~ SDF*" *]
  set timed 0
  foreach flop $flops {
    set slack [get_property [get_pins -of_objects $flop -filter "name == SI"] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed
    }
  }
  verdict [expr {[llength $flops] > 0 && $timed == [llength $flops]}] scan_hold_timed \
    ${timed}_of_[llength $flops] all

  # scan_en to the clock gates of groups 1 to 3, under the bound that the
  # flat design sets from the port's arrival
  set gates {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {[lsearch -regexp $clocks {^test_clk_[123]$}] >= 0} {
      lappend gates [get_pins -of_objects $cell -filter "name == SE"]
    }
  }
  set timed 0
  foreach pin $gates {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed
    }
  }
  verdict [expr {[llength $gates] > 0 && $timed == [llength $gates]}] scan_en_gates_timed \
    ${timed}_of_[llength $gates] all

  set file $reports/scan_en_gates_${mode}_$corner.rpt
  set output [open $file w]
  puts $output [format "bound %.1f ps from scan_en, whose arrival is %.1f ps" $scan_enable_bound $scan_enable_change]
  puts $output [format "%9s  %s" slack endpoint]
  set paths {}
  if {[llength $gates]} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $gates -path_delay max \
                 -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  }
  foreach path $paths {
    puts $output [format "%9.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  close $output
  if {![llength $paths]} {
    verdict 0 scan_en_gates no_paths paths
  } else {
    set worst [get_property [lindex $paths 0] slack]
    verdict [expr {$worst >= 0}] scan_en_gates [format %.1f $worst]ps >=0ps
    puts "scan_en_gates: the ten worst paths to the clock gates of groups 1 to 3"
    puts [exec cat $file]
    report_checks -from [get_ports scan_en] -to $gates -path_delay max -fields {slew cap} >> $file
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
verdict [expr {$setup >= 0}] setup [picoseconds $setup]ps >=0ps
verdict [expr {$hold >= 0}]  hold  [picoseconds $hold]ps >=0ps
puts "setup TNS [picoseconds [sta::total_negative_slack_cmd max]] ps, hold TNS [picoseconds [sta::total_negative_slack_cmd min]] ps"

report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/hold_${mode}_$corner.rpt

# Five worst paths of each side, one line each, with the level of each end:
# top, a partition copy or a port
proc level {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  if {[regexp {^g_partition\\?\[(\d+)\\?\]\.u_partition/} $name -> index]} {
    return partition$index
  }
  return top
}

set summary [open $reports/worst_${mode}_$corner.rpt w]
foreach side {max min} name {setup hold} {
  set found  [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    puts $summary "$name: no paths"
    continue
  }
  foreach path [lrange $found 0 4] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set line [format "%-5s %s %s slack %.1f ps from %s (%s) to %s (%s)" $name $mode $corner \
      [get_property $path slack] [get_full_name $start] [level $start] [get_full_name $end] [level $end]]
    puts $summary $line
    puts $line
  }
}
close $summary

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------
# Paths through any signal pin of a partition copy, the clock pin apart.
# The partition's own pins on each pin's net stand for it.
set boundary_pins {}
dict for {instance ports} $boundary {
  dict for {port pins} $ports {
    if {$port ne "clk"} {
      lappend boundary_pins {*}$pins
    }
  }
}

proc boundary_paths {side file} {
  set found [find_timing_paths -through $::boundary_pins -path_delay $side \
               -group_path_count 10 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]]
  set paths  [lmap entry [lrange $ranked 0 9] { lindex $entry 1 }]
  set output [open $file w]
  puts $output [format "%9s  %-70s  %s" slack startpoint endpoint]
  foreach path $paths {
    puts $output [format "%9.1f  %-70s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $output
  return $paths
}

foreach side {max min} name {boundary_setup boundary_hold} {
  set file  $reports/boundary_${side}_${mode}_$corner.rpt
  set paths [boundary_paths $side $file]
  if {![llength $paths]} {
    verdict 0 $name no_paths paths
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  verdict [expr {$worst >= 0}] $name [format %.1f $worst]ps >=0ps
  puts "$name: the ten worst paths through a partition pin"
  puts [exec cat $file]
}

exit [expr {$failed ? 1 : 0}]
