# ============================================================================
# match_partition.sdc : partition constraints for func, shift and capture
# ============================================================================
#
# Units are ps and fF. The mode comes from SIGNOFF_MODE (func when unset).
# PARTITION_VIEWS=1 leaves out the port drivers, for the timing views, so
# that no view counts a driving cell into its arcs.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
set port_drivers 1
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "1"} {
  set port_drivers 0
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
#            period  test_mode  scan_en
array set mode_table {
  func     {1000     0          0}
  shift    {5000     1          1}
  capture  {5000     1          0}
}
if {![info exists mode_table($mode)]} {
  error "match_partition.sdc: unknown mode $mode"
}
lassign $mode_table($mode) period test_mode_value scan_en_value

# Static test controls, held for the whole mode
set_case_analysis $test_mode_value [get_ports test_mode]

# In shift, scan_en is held at the scan flops rather than at the port. The
# clock gates' Liberty gives the rising CLK to GCLK arc no condition beside
# falling arcs with one, and the timer drops that rising arc once SE is a
# constant 1, which would leave the gated flops, four fifths of the
# partition, with no shift paths. The gates pass the clock in shift, and
# their SE pins stay free here, so that their rising arc is timed as in
# func.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
} else {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-die variation, and twice that on the typical-only SRAM views
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# Every port faces a register or a clock buffer of the top across at most
# about 80 um of spine and channel wire (0.17 fF/um plus one flop input).
set functional_inputs [get_ports {rst_n partition_id* bcast_valid bcast_ctrl* bcast_data* result_ready}]
set functional_outputs [get_ports {bcast_credit result_valid result_data*}]
set scan_inputs [get_ports scan_in*]
# In shift scan_en is held at the flops, not at the port, so the port
# takes the scan ports' budget and its paths to the clock gates are timed
if {$mode eq "shift"} {
  set scan_inputs [concat $scan_inputs [get_ports scan_en]]
}
set scan_outputs [get_ports scan_out*]

if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 15 [all_outputs]

# ----------------------------------------------------------------------------
# Broadcast and result interface
# ----------------------------------------------------------------------------
# The broadcast pipe's last stage, the reset pipeline and the merge node's
# ready sit in registers at the column tap, in the spine beside the pin
# edge. An input arrives 250 ps after the mean clock edge: clock to output
# at SS (60 ps), up to 80 um of wire with one repeater (110 ps), and 80 ps
# for the skew between the top's tree and the partition's. The early
# figure is the fast clock to output alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 250 $functional_inputs
set_input_delay {*}$outside -min 20  $functional_inputs

# partition_id is tied to the partition's number at the top and never
# switches, so its paths are only bounded, at two periods, and have no
# hold check.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports partition_id*]
# Static tie, see above
set_false_path -hold -from [get_ports partition_id*]

# Results and credits are captured by the merge node's and the ingress
# credit path's registers at the same tap, so the same 250 ps of wire,
# setup and skew are reserved outside. No hold time is reserved there.
set_output_delay {*}$outside -max 250 $functional_outputs
set_output_delay {*}$outside -min 0   $functional_outputs

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------
# The scan ports meet the top's scan ports on the die edge, which the
# partition abuts, so a fifth of the period is left to the tester side.
#
# In shift the timer also checks hold at every scan flop's D pin, although
# SE then selects SI and no D value is captured until capture mode, which
# times those paths itself. The checks are kept: leaving them out would be
# a false path inside one clock, and they cost few hold cells.
set scan_budget [expr {$period / 5}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 20           $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs
