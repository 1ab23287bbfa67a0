# ============================================================================
# clock_check.tcl : clock insertion delay and skew by level and mode
# ============================================================================
#
# CLOCK_SCOPE is partition, top or flat, at one mode and one corner a
# session. Delays are judged at the slow corner and reported at the others.
# CHECK_EDIT may name a script that is sourced after the constraints, to
# break the tree on purpose.

set scope   $::env(CLOCK_SCOPE)
set mode    $::env(SIGNOFF_MODE)
set corner  $::env(CORNER)
set reports $::env(CHECK_REPORTS)
set judged  [expr {$corner eq "SS"}]
set label   clock_check:$scope:$mode:$corner
set failed  0

proc verdict {ok name figure limit {judged 1}} {
  if {!$judged} {
    puts [format "FIGURE %s %s (%s at SS)" $::label:$name $figure $limit]
    return
  }
  puts [format "CHECK %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $::label:$name $figure $limit]
  if {!$ok} {
    incr ::failed
  }
}

proc require {path} {
  if {![file readable $path]} {
    puts "CHECK FAIL $::label:inputs missing:$path readable"
    exit 1
  }
  return $path
}

proc limit {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "CHECK FAIL $::label:limits $name:unset number"
    exit 1
  }
  return $::env($name)
}

file mkdir $reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design of the scope
# ----------------------------------------------------------------------------
# partition: its own netlist, parasitics and constraints
# top:       the top with the partitions as their timing views
# flat:      both netlists linked flat with the stitched parasitics
switch $scope {
  partition {
    source $::env(FLOW_DIR)/setup.tcl
    read_verilog [require $::env(FLAT_PARTITION_NETLIST)]
    link_design match_partition
    read_spef [require $::env(FLAT_PARTITION_SPEF)]
    # The budget counts from the pin, driven as the top's tap buffer drives
    # it. The constraints are read without their port drivers, since a
    # driving cell would add its own delay ahead of the pin.
    set ::env(PARTITION_VIEWS) 1
    read_sdc [require $::env(PARTITION_SDC)]
    set_input_transition 25 [get_ports clk]
    set limits [dict create \
      insertion [limit CLOCK_PARTITION_INSERTION_LIMIT] \
      skew      [limit CLOCK_PARTITION_SKEW_LIMIT]]
  }
  top {
    require $::env(PARTITION_LEF)
    require $::env(PARTITION_LIB)
    source flow/matcher/libraries.tcl
    read_verilog [require $::env(FLAT_TOP_NETLIST)]
    link_design matcher
    read_spef [require $::env(FLAT_TOP_SPEF)]
    read_sdc [require $::env(TOP_SDC)]
    set limits [dict create \
      insertion [limit CLOCK_SEGMENT_LIMIT] \
      spread    [limit CLOCK_PIN_SPREAD_LIMIT]]
  }
  flat {
    source scripts/flat_design.tcl
    set limits [dict create \
      insertion   [limit CLOCK_INSERTION_LIMIT] \
      requirement [limit CLOCK_INSERTION_REQUIREMENT] \
      skew        [limit CLOCK_SKEW_LIMIT] \
      spread      [limit CLOCK_PIN_SPREAD_LIMIT]]
  }
  default {
    error "CLOCK_SCOPE is partition, top or flat, not $scope"
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Insertion is the late arrival at a pin less the clock's rising edge, so
# that the shift clocks' stagger drops out, derates included. A pin that
# another clock of the mode also reaches cannot be measured for one clock
# and is counted apart.
proc insertion {pin clock} {
  set names [lsort -unique [lmap other [get_property $pin clocks] { get_name $other }]]
  if {[get_name $clock] ni $names} {
    return unclocked
  }
  if {[llength $names] > 1} {
    return mixed
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return unclocked
  }
  return [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

# Flop and SRAM clock pins on the rising edge. Clock gates drive sinks of
# their own and are left out. At the top, the partitions' clock pins are
# the sinks.
proc clock_sinks {clock} {
  if {$::scope eq "top"} {
    return [get_pins -of_objects [get_cells -filter "ref_name == match_partition" *] -filter "name == clk"]
  }
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Verdicts by clock
# ----------------------------------------------------------------------------
set output [open $reports/clock_${scope}_${mode}_$corner.rpt w]
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set counts [dict create unclocked 0 mixed 0]
  foreach pin [clock_sinks $clock] {
    set delay [insertion $pin $clock]
    if {[dict exists $counts $delay]} {
      dict incr counts $delay
      if {[dict get $counts $delay] <= 3} {
        puts "  $delay  [get_full_name $pin] ([lmap other [get_property $pin clocks] { get_name $other }])"
      }
    } else {
      lappend arrivals [list $delay [get_full_name $pin]]
    }
  }

  # At the top, pins that the clock does not reach belong to another mode
  # or group
  if {$scope eq "top"} {
    dict set counts unclocked 0
    if {![llength $arrivals]} {
      puts "$label: $name reaches no partition clock pin"
      continue
    }
  }
  incr measured
  verdict [expr {[dict get $counts mixed] == 0 && [dict get $counts unclocked] == 0}] $name:sinks \
    "[llength $arrivals]_measured_[dict get $counts mixed]_mixed_[dict get $counts unclocked]_unclocked" \
    "none_mixed_or_unclocked"
  if {![llength $arrivals]} {
    continue
  }

  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest   [lindex $arrivals end 0]
  # Each insertion item carries its limit in its name, so that a pending
  # row written for the budget cannot also cover a miss of the requirement
  foreach kind {insertion requirement} {
    if {![dict exists $limits $kind]} {
      continue
    }
    set insertion_limit [dict get $limits $kind]
    verdict [expr {$latest <= $insertion_limit}] $name:insertion_${insertion_limit}ps \
      [format %.1fps $latest] <=${insertion_limit}ps $judged
  }
  if {$scope eq "top"} {
    set spread_limit [dict get $limits spread]
    verdict [expr {$latest - $earliest <= $spread_limit}] $name:spread \
      [format %.1fps [expr {$latest - $earliest}]] <=${spread_limit}ps $judged
  } else {
    set skew_limit [dict get $limits skew]
    verdict [expr {$latest - $earliest <= $skew_limit}] $name:skew \
      [format %.1fps [expr {$latest - $earliest}]] <=${skew_limit}ps $judged
  }

  puts [format "%s: %s at %d sinks, %.1f to %.1f ps" $label $name [llength $arrivals] $earliest $latest]
  set shown [expr {$scope eq "top" ? 8 : 5}]
  foreach entry [lrange [lreverse $arrivals] 0 [expr {$shown - 1}]] {
    puts [format "  latest    %8.1f ps  %s" {*}$entry]
  }
  foreach entry [lrange $arrivals 0 [expr {min($shown, [llength $arrivals]) - 1}]] {
    puts [format "  earliest  %8.1f ps  %s" {*}$entry]
  }
  foreach entry [lreverse $arrivals] {
    puts $output [format "%-12s %8.1f  %s" $name {*}$entry]
  }

  # Flat: the partitions on this clock, at the first cells on their clock
  # pins, where the top's segment ends
  if {$scope eq "flat"} {
    set entries {}
    for {set index 0} {$index < 8} {incr index} {
      set delays [lmap pin [partition_clock_pins $index] { insertion $pin $clock }]
      if {"unclocked" in $delays || "mixed" in $delays} {
        continue
      }
      lappend entries [list [tcl::mathfunc::max {*}$delays] $index]
    }
    if {[llength $entries]} {
      set entries [lsort -real -index 0 $entries]
      set first [lindex $entries 0 0]
      set last  [lindex $entries end 0]
      set spread_limit [dict get $limits spread]
      verdict [expr {$last - $first <= $spread_limit}] $name:partition_pin_spread \
        [format %.1fps [expr {$last - $first}]] <=${spread_limit}ps $judged
      puts "FIGURE $label:$name:partition_pins [join [lmap entry $entries { format {%d:%.1fps} [lindex $entry 1] [lindex $entry 0] }] { }]"
    }
  }
}
close $output

if {!$measured} {
  puts "CHECK FAIL $label:clocks none_measured clocks"
  exit 1
}
exit [expr {$failed ? 1 : 0}]
