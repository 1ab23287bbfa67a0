# ============================================================================
# libraries.tcl : technology, cell and partition views for the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $::env(PARTITION_LIB)

# ----------------------------------------------------------------------------
# Wire values, once the design is read
# ----------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, which stops drop
# analysis on the mesh, so they take the extraction rules' figures.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
