# ============================================================================
# setup.tcl : technology, cells and macro views for one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(PARTITION_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# CORNERS names several corners for the stages that repair setup and hold
# together; CORNER alone gives one, as the views and reports need. The SRAM
# views are typical only, so every corner reads the same file.
set corners [list $corner]
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach lib_corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_corner_liberty $lib_corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_corner_liberty $lib_corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_corner_liberty $lib_corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_corner_liberty $lib_corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_corner_liberty $lib_corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach macro $::env(PARTITION_MACROS) {
    read_corner_liberty $lib_corner $platform/lib/NLDM/$macro.lib
  }
}
