# ============================================================================
# views.tcl : partition abstract and timing view for one corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)
set view_dir $out/views

read_db $out/$::env(VIEW_STAGE).odb
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl

# Wires are estimated from the placement, which is all that the views of a
# placed stage can give
estimate_parasitics -placement

if {$::env(WRITE_LEF)} {
  write_abstract_lef $view_dir/match_partition.lef
}
write_timing_model -library_name match_partition_$corner -cell_name match_partition \
  $view_dir/match_partition_$corner.lib
