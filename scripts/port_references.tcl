# ============================================================================
# port_references.tcl : the top's port reference registers by clock
# ============================================================================
#
# One mode and one corner a session, with the partitions as their timing
# views, as the top's own sign-off times it. Writes a line of clock and
# reference pin for each clock, or a dash for a clock without one (ideal
# clocks before the tree), for the flat checks to read.

source flow/matcher/libraries.tcl
read_verilog $::env(FLAT_TOP_NETLIST)
link_design matcher
read_spef $::env(FLAT_TOP_SPEF)
if {$::env(CHECK_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(PORT_REFERENCES)
read_sdc $::env(TOP_SDC)

set out [open $::env(PORT_REFERENCES_OUT) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {[info exists ::port_reference_pins($clock)]} {
    puts $out [list $clock $::port_reference_pins($clock)]
  } else {
    puts $out [list $clock -]
  }
}
close $out
