# ============================================================================
# handoff_sdc.tcl : one mode's constraints resolved for hand-off
# ============================================================================
#
# HANDOFF_STEP=write reads the routed level with the project's constraints
# for SIGNOFF_MODE and writes them out as plain SDC with its slacks beside
# it. HANDOFF_STEP=load reads that SDC alone into a new session and fails
# unless the slacks come out the same.

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(SIGNOFF_MODE)
set step    $::env(HANDOFF_STEP)
set sdc     $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
set label   handoff_sdc:$level:$mode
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

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed level at every hand-off corner
# ----------------------------------------------------------------------------
# One extraction serves every corner, so the same SPEF is read for each.
switch $level {
  match_partition {
    source $::env(FLOW_DIR)/setup.tcl
  }
  matcher {
    require $::env(PARTITION_LEF)
    require $::env(PARTITION_LIB)
    source flow/matcher/libraries.tcl
  }
  default {
    verdict 0 level $level "match_partition|matcher"
    exit 1
  }
}
read_verilog [require $::env(HANDOFF_NETLIST)]
link_design $level
foreach corner_name $corners {
  read_spef -corner $corner_name [require $::env(HANDOFF_SPEF)]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port delays refer to the register nearest the mean clock arrival of the
# routed tree, which the project's constraints find only once the tree is
# marked as built. The written SDC names that register's pin.
if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc [require $::env(HANDOFF_SOURCE_SDC)]
  set_propagated_clock [all_clocks]
} else {
  read_sdc [require $sdc]
}

# ----------------------------------------------------------------------------
# Slacks by corner
# ----------------------------------------------------------------------------
set measured {}
foreach corner_name $corners {
  foreach {side path} {setup max hold min} {
    set worst [worst_slack -corner $corner_name -$path]
    set total [total_negative_slack -corner $corner_name -$path]
    dict set measured $corner_name:$side:wns [format %.2f $worst]
    dict set measured $corner_name:$side:tns [format %.2f $total]
  }
}
dict set measured clocks [llength [all_clocks]]

# Slacks summed over the ports and over the register inputs, so that a
# constraint lost off the critical paths still shows. Each sum may drift by
# the written digits, 0.01 ps a pin.
proc slack_sums {name pins} {
  foreach side {setup hold} property {slack_max slack_min} {
    set total 0.0
    set unconstrained 0
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {abs($slack) > 1e20} {
        incr unconstrained
      } else {
        set total [expr {$total + $slack}]
      }
    }
    dict set ::measured $name:$side:sum [format %.2f $total]
    dict set ::measured $name:$side:unconstrained $unconstrained
  }
  dict set ::tolerance $name [expr {0.01 * [llength $pins]}]
}
set tolerance {}
slack_sums ports [get_ports *]
slack_sums registers [all_registers -data_pins]
dict for {name value} $measured {
  puts "FIGURE $label:$step:$name $value"
}

# ----------------------------------------------------------------------------
# Write, or compare with what the write step measured
# ----------------------------------------------------------------------------
if {$step eq "write"} {
  write_sdc -no_timestamp -digits 3 $sdc.body
  set channel [open $sdc.body]
  set body [read $channel]
  close $channel
  file delete $sdc.body

  # Derates that each corner's copy of an SRAM library repeats are kept once
  set seen {}
  set lines {}
  foreach line [split $body \n] {
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend lines $line
  }
  set body [join $lines \n]

  set channel [open $sdc w]
  puts $channel "# $level constraints, mode $mode"
  puts $channel "#"
  puts $channel "# Resolved from $::env(HANDOFF_SOURCE_SDC) with SIGNOFF_MODE=$mode on the"
  puts $channel "# routed netlist and its extraction. Times are in ps, capacitances in fF."
  puts $channel "# Clocks are propagated. Port delays refer to the clock pin of the register"
  puts $channel "# nearest the mean clock arrival at the corners [join $corners {, }], and one"
  puts $channel "# file serves every corner."
  puts $channel ""
  puts -nonewline $channel $body
  close $channel

  set channel [open $figures w]
  puts $channel $measured
  close $channel
  puts "CHECK PASS $label:written [file size $sdc]_bytes >0"
  exit
}

set channel [open [require $figures]]
set expected [read $channel]
close $channel
dict for {name value} $expected {
  if {![dict exists $measured $name]} {
    verdict 0 $name missing $value
  } else {
    set figure [dict get $measured $name]
    set allowed 0.05
    if {[string match *:sum $name]} {
      set allowed [dict get $tolerance [lindex [split $name :] 0]]
    }
    verdict [expr {abs($figure - $value) <= $allowed}] $name $figure $value
  }
}
if {$failed} {
  exit 1
}
