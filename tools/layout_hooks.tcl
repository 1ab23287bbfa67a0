# ============================================================================
# layout_hooks.tcl : layout steps that use the router's own commands
# ============================================================================
#
# Sourced by the layout scripts of both levels through LAYOUT_HOOKS, so that
# they keep to OpenROAD's commands and name none of the router's own.

# Repair on extracted wires
# The router's loop repairs on its own extraction, routes the changed nets
# again and takes back a round that made things worse. Hold is repaired only
# at the endpoints under the margin: padding the rest put 932 buffers into
# the routed partition for one endpoint.
proc routed_repair {hold_margin} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only]
}

# The top's ECO repairs hold alone, and only at the endpoints under the
# margin. Without -hold_missed_only the repair also pads endpoints that
# already meet it, which put some 6,000 buffers on the routed top for 17
# endpoints.
proc routed_hold_repair {hold_margin} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -skip_design
}

# Extraction
# The timer sees an extraction only once it is read back.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}

# Extraction as the routed repair does it, for reports on its input
proc extract_as_repair {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -exact -for_timing
}

# Clock tree
proc even_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Routing
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Markers at pin edges mended in place, then nets rerouted with new seeds;
# returns the markers left
proc finish_routing {} {
  return [finish_route]
}

# Opens, shorts and dangling wires; returns their count
proc wiring_faults {} {
  return [check_wiring]
}

# Edits of a routed design routed in place: the first call opens the
# incremental session before the edits, the second places the changed
# cells, routes the changed nets in detail and extracts, and the session is
# closed by the global router's end of increment
proc route_edits_open {} {
  follow_edits
}

proc route_edits {extract_args} {
  return [follow_edits -detailed -extract_args $extract_args]
}

proc route_edits_close {} {
  global_route -end_incremental
}
