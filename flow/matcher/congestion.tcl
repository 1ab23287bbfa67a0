# ============================================================================
# congestion.tcl : trial global route of the placed top, spine by segment
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/3_place.odb
set_wire_values

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The platform's quarter of each layer is kept back for detailed routing.
# Overflow is accepted, since the point of this run is to see where it is.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.25

set report $::env(MATCHER_REPORTS)/congestion_gcells.rpt
file delete -force $report
global_route -allow_congestion -verbose -congestion_report_file $report

# ----------------------------------------------------------------------------
# Overflow along the spine
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] spine_congestion.tcl]
spine_congestion $block $report $::env(MATCHER_REPORTS)/congestion_summary.rpt
