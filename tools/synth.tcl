# ============================================================================
# synth.tcl : synthesis of the partition and the top
# ============================================================================
#
# Everything that differs between the two levels comes from the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top       [setting SYNTH_TOP]
set out       [setting SYNTH_OUT]
set platform  [setting PLATFORM_DIR]
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef
file mkdir $out

set_thread_count [setting SYNTH_THREADS 1]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. The standard cells come first, since the first library
# sets the time unit (ps), and the macro views last.
set cell_libs {}
foreach vt [setting SYNTH_VT_LIST "LVT RVT SLVT"] {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
set macro_libs [setting SYNTH_MACRO_LIBS]

# Flops only where a scan twin exists (DFFHQN maps to SDFH at scan
# insertion), so DFFHQx4, the set/reset flop, falling-edge flops and latches
# are barred. The scan flops themselves are left to scan insertion.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF*
}

# The top's reset synchronizers are its only flops with an asynchronous
# clear. They are bypassed in test modes and stay out of the chains.
if {[setting SYNTH_ASYNC_CLEAR 0]} {
  set dont_use [lsearch -all -inline -not $dont_use DFFASRHQN*]
}
read_liberty -dont_use $dont_use {*}$cell_libs {*}$macro_libs

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach lef [setting SYNTH_MACRO_LEFS] {
  read_lef $lef
}
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity, so that the sign-off rtl and
# equivalence checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

if {[setting SYNTH_RESET] ne ""} {
  set_reset_inputs [setting SYNTH_RESET]
}

# Enables become integrated clock gates only where they pay. Their test
# enable is tied low here and moved to scan_en at scan insertion.
set_clock_gating -auto

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# A build with every module kept serves only to count cells by unit, since
# the flat build renames most gates.
if {[setting SYNTH_KEEP_HIERARCHY 0]} {
  set_keep_hierarchy -all
}

set blackboxes {}
foreach module [setting SYNTH_BLACKBOX] {
  lappend blackboxes -blackbox $module
}
# Build defines select the four-lane release or the eight-lane derivative
set defines {}
foreach define [setting SYNTH_DEFINES] {
  lappend defines -define $define
}
read_rtl -top $top {*}$blackboxes {*}$defines {*}[setting SYNTH_RTL]

read_sdc -read_dir [setting SIGNOFF_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist $out/1_synth.v
write_hints $out/hints
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out/synth_results.rpt
report_estimate -path_count 20 > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.rpt
report_wns > $out/synth_wns.rpt
report_tns >> $out/synth_wns.rpt

# Cells and area by unit, one and two levels down, and the threshold mix
set units [dict create]
set area_of [dict create]
set flavours [dict create L 0 R 0 SL 0]
set standard_cells 0
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $library_cell] == 0} {
    continue
  }
  set master [get_property $cell ref_name]
  set area [get_property $library_cell area]
  set path [split [string map {/ .} [get_full_name $cell]] .]
  set depth [expr {min(2, [llength $path] - 1)}]
  if {$depth == 0} {
    set path [list "(top level)"]
    set depth 1
  }
  for {set level 1} {$level <= $depth} {incr level} {
    set unit [join [lrange $path 0 [expr {$level - 1}]] .]
    if {![dict exists $units $unit]} {
      dict set units $unit 0
      dict set area_of $unit 0.0
    }
    dict incr units $unit
    dict set area_of $unit [expr {[dict get $area_of $unit] + $area}]
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr flavours $flavour
    incr standard_cells
  }
}
set report [open $out/synth_units.rpt w]
puts $report [format "%-48s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-48s %8d %12.1f" $unit [dict get $units $unit] [dict get $area_of $unit]]
}
puts $report ""
puts $report [format "%-48s %8d" "standard cells" $standard_cells]
dict for {flavour count} $flavours {
  puts $report [format "%-48s %8d %11.1f%%" "threshold $flavour" $count [expr {100.0 * $count / max(1, $standard_cells)}]]
}
close $report

# The specification caps SLVT at 32% of the cells
set slvt_share [expr {100.0 * [dict get $flavours SL] / max(1, $standard_cells)}]
if {$slvt_share > [setting SYNTH_SLVT_CAP 32]} {
  flow_warning [format "SLVT cells are %.1f%% of the cells, over the cap" $slvt_share]
}
