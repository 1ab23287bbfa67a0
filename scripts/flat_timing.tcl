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

# Worst path of each side, one line each
set summary [open $reports/worst_${mode}_$corner.rpt w]
foreach side {max min} name {setup hold} {
  set found  [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]]
  if {![llength $ranked]} {
    puts $summary "$name: no paths"
    continue
  }
  set path [lindex $ranked 0 1]
  set line [format "%-5s %s %s slack %.1f ps from %s to %s" $name $mode $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $summary $line
  puts $line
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
