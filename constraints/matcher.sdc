# ============================================================================
# matcher.sdc : top-level constraints for func, shift and capture
# ============================================================================
#
# Units are ps and fF. The mode comes from SIGNOFF_MODE (func when unset).

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
#            test_mode  scan_en
array set mode_table {
  func       {0          0}
  shift      {1          1}
  capture    {1          0}
}
if {![info exists mode_table($mode)]} {
  error "matcher.sdc: unknown mode $mode"
}
lassign $mode_table($mode) test_mode_value scan_en_value

# Static test controls, held for the whole mode
set_case_analysis $test_mode_value [get_ports test_mode]

# In shift, scan_en is held at the loads of its buffer tree rather than at
# the port, and clock gates' SE pins are left free. The gates' Liberty gives
# the rising CLK to GCLK arc no condition beside falling arcs with one, and
# the timer drops that rising arc once SE is a constant 1, which would
# leave the partitions' gated flops with no shift paths wherever both
# levels are timed together. The gates pass the clock in shift.
proc scan_enable_loads {} {
  set loads [dict create]
  set frontier [list [get_nets scan_en] 1]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net value]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"} {
        continue
      }
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend frontier [get_nets -of_objects $output] $value
      } elseif {[regexp {^INV} $master]} {
        lappend frontier [get_nets -of_objects $output] [expr {1 - $value}]
      } else {
        dict lappend loads $value $pin
      }
    }
  }
  return $loads
}

if {$mode eq "shift"} {
  # scan_en at its loads, the clock gates' SE pins apart
  dict for {value pins} [scan_enable_loads] {
    set_case_analysis $value $pins
  }
} else {
  # Static test control, held for the whole mode
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Clock pins that no flop uses in this mode are held low: the test
# controller parks the test clocks in func, and the root and tap muxes
# deselect core_clk, fabric_clk and, in capture, test_clk_1 to 3.
set idle_clocks [dict get {
  func    {test_clk_0 test_clk_1 test_clk_2 test_clk_3}
  shift   {core_clk fabric_clk}
  capture {core_clk fabric_clk test_clk_1 test_clk_2 test_clk_3}
} $mode]
set_case_analysis 0 [get_ports $idle_clocks]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In func the root muxes pass core_clk and fabric_clk. In shift every
# partition's tap mux passes its group's test clock, and group g rises
# 1250 g ps after group 0. In capture the tap muxes pass the trunk, so every
# flop runs on test_clk_0.
set test_period 5000
set stagger     1250

switch $mode {
  func {
    create_clock -name core_clk   -period 1000 [get_ports core_clk]
    create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold  8  [get_clocks core_clk]
    set_clock_uncertainty 75 [get_clocks fabric_clk]
  }
  shift {
    for {set group 0} {$group < 4} {incr group} {
      set rise [expr {$group * $stagger}]
      create_clock -name test_clk_$group -period $test_period \
        -waveform [list $rise [expr {$rise + $test_period / 2}]] [get_ports test_clk_$group]
    }
  }
  capture {
    create_clock -name test_clk_0 -period $test_period [get_ports test_clk_0]
  }
}
if {$mode ne "func"} {
  set_clock_uncertainty -setup 30 [get_clocks test_clk_*]
  set_clock_uncertainty -hold  8  [get_clocks test_clk_*]
}

# On-die variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Partitions timed by one typical view for every corner take twice the
# cells' derate; with slow and fast views of their own they take the same.
if {[info exists ::env(PARTITION_TYPICAL_ONLY)] && $::env(PARTITION_TYPICAL_ONLY) eq "1"} {
  set partition_cells [get_cells -filter "ref_name == match_partition" *]
  set_timing_derate -early -cell_delay 0.90 $partition_cells
  set_timing_derate -late  -cell_delay 1.10 $partition_cells
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# Every input is driven by a mid-sized buffer of the neighbouring block, the
# clock generator or the test controller (BUFx4, within the drive limit).
# Output loads: the feed handler abuts the west edge (event_ready, one flop
# input and a short wire), the distributor's input buffer sits beyond the
# east edge, and the AHB read mux and the tester pads are a short route away.
# MATCHER_VIEWS=1 leaves the drivers out for the timing views, so that no
# view counts a driving cell into its arcs.
if {![info exists ::env(MATCHER_VIEWS)] || $::env(MATCHER_VIEWS) ne "1"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set event_inputs  [get_ports {event_valid event_last event_data*}]
set event_outputs [get_ports event_ready]
set match_inputs  [get_ports match_ready]
set match_outputs [get_ports {match_valid match_data*}]
set ahb_inputs    [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs   [get_ports {hrdata* hreadyout hresp}]
set resets        [get_ports {core_rst_n fabric_rst_n}]

set_load 4 $event_outputs
set_load 8 $match_outputs
set_load 6 $ahb_outputs
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the top's own
# registers, through the register nearest that mean. A session that links
# both levels flat would count the partitions' flops into the mean, so it
# names the top's register in PORT_REFERENCES (lines of clock and pin), as
# the top's own session found it. The choice is kept for the hand-off.
proc port_reference {clock} {
  if {[info exists ::env(PORT_REFERENCES)] && $::env(PORT_REFERENCES) ne ""} {
    set file [open $::env(PORT_REFERENCES)]
    set names [dict create {*}[read $file]]
    close $file
    if {![dict exists $names $clock]} {
      error "matcher.sdc: $::env(PORT_REFERENCES) names no reference for $clock"
    }
    set words [list -clock $clock]
    if {[dict get $names $clock] ne "-"} {
      lappend words -reference_pin [get_pins [dict get $names $clock]]
    }
  } else {
    set words [at_mean_arrival $clock]
  }
  if {[lindex $words end-1] eq "-reference_pin"} {
    set ::port_reference_pins($clock) [get_full_name [lindex $words end]]
  }
  return $words
}

# ----------------------------------------------------------------------------
# Event, match and AHB interfaces
# ----------------------------------------------------------------------------
# func: the specification's budgets against the mean clock arrival at the
# registers. Test modes: the tester changes every input between a fifth and
# two fifths of the period after its clock edge, and strobes every output a
# fifth of the period before the next edge.
if {$mode eq "func"} {
  set core_outside   [port_reference core_clk]
  set fabric_outside [port_reference fabric_clk]

  set_input_delay  {*}$core_outside -max 400 $event_inputs
  set_input_delay  {*}$core_outside -min 0   $event_inputs
  set_output_delay {*}$core_outside -max 400 $event_outputs
  set_output_delay {*}$core_outside -min 0   $event_outputs

  set_input_delay  {*}$core_outside -max 500 $match_inputs
  set_input_delay  {*}$core_outside -min 0   $match_inputs
  set_output_delay {*}$core_outside -max 500 $match_outputs
  set_output_delay {*}$core_outside -min 0   $match_outputs

  set_input_delay  {*}$fabric_outside -max 1100 $ahb_inputs
  set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
  set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
  set_output_delay {*}$fabric_outside -min 0    $ahb_outputs
} else {
  set tester_outside [port_reference test_clk_0]
  set tester_budget  [expr {$test_period / 5}]
  set tester_inputs  [concat $event_inputs $match_inputs $ahb_inputs $resets]
  # In shift scan_en is held at its loads, not at the port, and is timed
  # as a tester input
  if {$mode eq "shift"} {
    lappend tester_inputs [get_ports scan_en]
  }
  set tester_outputs [concat $event_outputs $match_outputs $ahb_outputs]

  set_input_delay  {*}$tester_outside -max [expr {2 * $tester_budget}] $tester_inputs
  set_input_delay  {*}$tester_outside -min $tester_budget $tester_inputs
  set_output_delay {*}$tester_outside -max $tester_budget $tester_outputs
  set_output_delay {*}$tester_outside -min 0              $tester_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In func both resets are asynchronous and reach only their synchronizers'
# clear pins. Bound each to one period of its own domain and leave hold out,
# since the synchronizer takes care of the release. In test modes the pins
# bypass the synchronizers and are timed as tester inputs above.
if {$mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers -async_pins]
  set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [all_registers -async_pins]
  set_false_path -hold -from $resets

  # The bypass mux passes a reset pin only while test_mode is high. Its
  # consensus term keeps an arc from the pin to every synchronously reset
  # flop, though with test_mode low no edge of the pin can pass it. Those
  # paths get the bound that the test modes need, one test period.
  set_max_delay $test_period -ignore_clock_latency -from $resets -to [all_registers -data_pins]
}

# ----------------------------------------------------------------------------
# Fabric and core crossing
# ----------------------------------------------------------------------------
# The command handshake and the status path cross through two-flop
# synchronizers, and the staging and snapshot bits beside them stay still
# while a request crosses. One core period bounds every path between the
# clocks, so the held bits settle before the synchronized request can use
# them. Hold is meaningless between unrelated edges and is left out.
if {$mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Partition p owns chains 4p to 4p+3 and shifts on its group's clock; the
# top's chains 32 to 36 shift with group 0, and in capture every chain runs
# on test_clk_0. The tester keeps to the same window as on other ports.
# In shift the timer also checks hold at every scan flop's D pin, although
# SE then selects SI and no D value is captured until capture mode, which
# times those paths itself. The checks are kept: leaving them out would be
# a false path inside one clock, and after the ECO stage they cost few
# hold cells.
set shift_group {0 2 1 3 2 0 3 1}

if {$mode ne "func"} {
  for {set chain 0} {$chain < 37} {incr chain} {
    set group 0
    if {$mode eq "shift" && $chain < 32} {
      set group [lindex $shift_group [expr {$chain / 4}]]
    }
    set outside [port_reference test_clk_$group]
    set_input_delay  {*}$outside -max [expr {2 * $tester_budget}] [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min $tester_budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $tester_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0              [get_ports "scan_out\[$chain\]"]
  }
} else {
  # In func the scan ports carry nothing that is read, and the tester only
  # meets them at 200 MHz, so one test period bounds every path through them.
  set_max_delay $test_period -from [get_ports scan_in*]
  set_max_delay $test_period -to [get_ports scan_out*]
}

# In shift the tap muxes of groups 1 to 3 select their own test clock. The
# mux's consensus term still offers test_clk_0 a timing arc to the partition
# clock pin, but with the select held high no edge of test_clk_0 can pass,
# so its propagation stops there.
if {$mode eq "shift"} {
  for {set partition 0} {$partition < 8} {incr partition} {
    if {[lindex $shift_group $partition] != 0} {
      set_sense -type clock -stop_propagation -clocks [get_clocks test_clk_0] \
        [get_pins "g_partition\[$partition\].u_partition/clk"]
    }
  }
}
