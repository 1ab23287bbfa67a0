# ============================================================================
# flat_scan_enable_bad.tcl : scan_en slowed by 5 ns at the top's port
# ============================================================================
#
# Sourced by the flat timing check in shift after the constraints. The
# buffers on the port's net take 5 ns more, a whole bound, which must break
# it at the clock gates of groups 1 to 3 on any layout.

set loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
foreach load $loads {
  set cell   [get_cells -of_objects $load]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set_assigned_delay -cell -from $load -to $output 5000
  puts "slowed scan_en at [get_full_name $load]"
}
