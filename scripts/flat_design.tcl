# ============================================================================
# flat_design.tcl : both levels linked flat with stitched parasitics
# ============================================================================
#
# Sourced by the flat checks, which define verdict and require. The design
# is linked flat because the hierarchical link keys a parasitic network by
# the flat net, while a pin inside a partition looks it up by the top's
# hierarchical net, so no net that crosses a partition pin is annotated.

source $::env(FLOW_DIR)/setup.tcl
read_verilog [require $::env(FLAT_PARTITION_NETLIST)]
read_verilog [require $::env(FLAT_TOP_NETLIST)]
link_design matcher

read_spef [require $::env(FLAT_SPEF)]

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
# Each line holds a partition copy, its pin, the pin's direction and the
# partition's own pins on that net. Names keep their escaped brackets, so
# the lines are split on blanks rather than read as Tcl lists.
set boundary [dict create]
set pin_file [open [require $::env(FLAT_BOUNDARY)]]
while {[gets $pin_file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 4} {
    verdict 0 boundary "unreadable:$line" "partition pin lines"
    exit 1
  }
  lassign $fields instance port direction
  set pins {}
  foreach name [lrange $fields 3 end] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      verdict 0 boundary "missing:$name" "partition pin lines"
      exit 1
    }
    lappend pins $pin
  }
  dict set boundary $instance $port $pins
}
close $pin_file

set partitions [lsort -dictionary [dict keys $boundary]]
if {[llength $partitions] != 8} {
  verdict 0 partitions [llength $partitions] 8
  exit 1
}

# Partition p's own clock pins, and the top's cell that drives them
proc partition_clock_pins {index} {
  return [dict get $::boundary [lindex $::partitions $index] clk]
}

proc partition_clock_driver {index} {
  set net [get_nets -of_objects [lindex [partition_clock_pins $index] 0]]
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# After the tree, the port budgets follow the mean clock arrival
set propagated [expr {![info exists ::env(CHECK_PROPAGATED)] || $::env(CHECK_PROPAGATED) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}

# The top's constraints stop test_clk_0 at the clock pins of the partitions
# outside group 0. The flat netlist has no such pins, and the timer crashes
# on set_sense with no pins, so those lines are passed over while the file
# is read and the stop is set again on the tap mux output below.
rename set_sense sdc_set_sense
proc set_sense {args} {
  if {[llength [lindex $args end]]} {
    sdc_set_sense {*}$args
  }
}
read_sdc [require $::env(TOP_SDC)]
rename set_sense {}
rename sdc_set_sense set_sense

if {$propagated} {
  set_propagated_clock [all_clocks]
}

# In shift, test_clk_0 stops at the tap muxes of the partitions outside
# group 0, as the constraints stop it at their clock pins.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set index 0
  foreach group $::env(SHIFT_GROUPS) {
    if {$group != 0} {
      set driver [partition_clock_driver $index]
      if {[llength $driver] != 1} {
        verdict 0 shift_stop:$index "[llength $driver]_drivers" 1
        exit 1
      }
      set_sense -type clock -stop_propagation -clocks [get_clocks test_clk_0] $driver
    }
    incr index
  }
}

# The flat design also joins the top's scan_en port to the clock gates of
# the partitions, which the top's constraints never see, since there the
# partitions are views with scan_en held at their pins.
#
# scan_en changes only while the test clocks are stopped, and the next edge
# follows at least 5 ns later (interface, section 9), so its paths to the
# gates of groups 1 to 3 are bounded by 5 ns from the port's arrival, where
# the constraints place the change, less each gate's setup, which the timer
# takes from the gate's Liberty at the corner. The clock's latency to the
# gate only adds time and is left out.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  # The port's arrival counts from the clock's arrival at the reference
  # register, which only a full update of the arrivals gives
  sta::find_timing
  set scan_enable [get_ports scan_en]
  set scan_enable_pin [sta::get_port_pin $scan_enable]
  set scan_enable_change [expr {min([get_property $scan_enable_pin arrival_max_rise], \
                                    [get_property $scan_enable_pin arrival_max_fall])}]
  if {![string is double -strict $scan_enable_change] || abs($scan_enable_change) > 1e6} {
    verdict 0 scan_en_change "${scan_enable_change}ps" arrival_at_port
    exit 1
  }
  set scan_enable_bound [expr {$scan_enable_change + 5000}]
  set_max_delay $scan_enable_bound -ignore_clock_latency -from $scan_enable \
    -to [get_clocks {test_clk_1 test_clk_2 test_clk_3}]
}
