# ============================================================================
# clock_check_bad.tcl : delay cells before one flop's clock pin
# ============================================================================
#
# Sourced by the clock check of the partition or of the flat design after
# the constraints. Four hold buffers go between the clock net and the latest
# sink of clk or core_clk, which must then stay the latest and break the
# skew limit in the partition and the requirement's insertion when flat.

set clock [expr {$::scope eq "flat" ? "core_clk" : "clk"}]
set latest {}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $latest] || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin]
  }
}
set sink [lindex $latest 1]
set net  [get_nets -of_objects $sink]
set sink_name [get_full_name $sink]

disconnect_pin $net $sink
set previous $net
for {set stage 0} {$stage < 4} {incr stage} {
  set delay_cell [make_instance clock_check_delay_$stage [get_lib_cells */HB4xp67_ASAP7_75t_R]]
  set delay_net  [make_net clock_check_delay_net_$stage]
  connect_pin $previous clock_check_delay_$stage/A
  connect_pin $delay_net clock_check_delay_$stage/Y
  set previous $delay_net
}
connect_pin $previous $sink_name
puts "delayed clock pin: $sink_name"
