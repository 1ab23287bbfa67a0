# ============================================================================
# clock_spread_bad.tcl : delay cells before partition 1's clock pin
# ============================================================================
#
# Sourced by the clock check of the top in shift after the constraints.
# Four hold buffers go between the tap mux and partition 1, which shifts
# with partition 4 in group 2, so that group's two pins spread apart.

set sink [get_pins {g_partition\[1\].u_partition/clk}]
set net  [get_nets -of_objects $sink]
set sink_name [get_full_name $sink]

disconnect_pin $net $sink
set previous $net
for {set stage 0} {$stage < 4} {incr stage} {
  set delay_cell [make_instance clock_spread_delay_$stage [get_lib_cells */HB4xp67_ASAP7_75t_R]]
  set delay_net  [make_net clock_spread_delay_net_$stage]
  connect_pin $previous clock_spread_delay_$stage/A
  connect_pin $delay_net clock_spread_delay_$stage/Y
  set previous $delay_net
}
connect_pin $previous $sink_name
puts "delayed clock pin: $sink_name"
