# ============================================================================
# libraries.tcl : technology, cell and partition views for the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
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
# CORNERS names several corners for the stages that repair setup and hold
# together; CORNER alone gives one, as placement and the reports need.
set corners [list $corner]
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}

proc read_corner_liberty {lib_corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $lib_corner $file
  } else {
    read_liberty $file
  }
}

foreach lib_corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_corner_liberty $lib_corner \
        [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] 0]
    }
  }
  read_corner_liberty $lib_corner [string map [list _${corner}.lib _${lib_corner}.lib] $::env(PARTITION_LIB)]
}

# Clock insertion inside the partition: the middle of the window between
# the min and max clock tree paths of its slow view at a clock slew of
# TOP_PIN_SLEW, the same for every corner's run. A view written before the
# partition's tree gives 0.
proc tree_path {text start kind slew} {
  set pattern {_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp -start $start $kind$pattern $text -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set pattern {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}
  regexp [string map [list NAME $template] $pattern] $text -> index
  set index [split $index ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc partition_insertion {{share 0.5}} {
  set lib [string map [list _$::corner.lib _SS.lib] $::env(PARTITION_LIB)]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    return 0.0
  }
  set slew $::env(TOP_PIN_SLEW)
  set earliest [tree_path $text $start min $slew]
  expr {$earliest + $share * ([tree_path $text $start max $slew] - $earliest)}
}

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

# ----------------------------------------------------------------------------
# Scan flops with a timed shift path
# ----------------------------------------------------------------------------
# Scan flops whose SI pin has a hold check, against all scan flops
proc scan_hold_count {} {
  set flops [get_cells -filter "ref_name =~ SDF*" *]
  set timed 0
  foreach flop $flops {
    set slack [get_property [get_pins -of_objects $flop -filter "name == SI"] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed
    }
  }
  return [list $timed [llength $flops]]
}

# ----------------------------------------------------------------------------
# Paths between the fabric branch and the core trunk
# ----------------------------------------------------------------------------
# Clock pins of the flops at the capture end of a path between a flop on
# the fabric clock's branch (leaf nets below fabric_chain) and one on any
# other branch
proc fabric_branch {flop} {
  set clock_pin [get_pins -quiet -of_objects $flop -filter "name == CLK"]
  if {![llength $clock_pin]} {
    return 0
  }
  return [string match *fabric_chain* [get_full_name [get_nets -of_objects $clock_pin]]]
}

proc crossing_clock_pins {} {
  set fabric [lsearch -all -inline -not [lmap flop [get_cells -filter "is_sequential == true" *] {
    expr {[fabric_branch $flop] ? $flop : ""}
  }] {}]
  set captured [dict create]

  # Fabric to another branch
  set outputs [get_pins -of_objects $fabric -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set flop [get_cells -quiet -of_objects $end]
    if {[llength $flop] && ![fabric_branch $flop]} {
      dict set captured [get_full_name $flop] $flop
    }
  }

  # Another branch to the fabric
  foreach flop $fabric {
    set inputs [get_pins -of_objects $flop -filter "name == D || name == SI"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set source [get_cells -quiet -of_objects $start]
      if {[llength $source] && ![fabric_branch $source]} {
        dict set captured [get_full_name $flop] $flop
        break
      }
    }
  }

  return [lmap flop [dict values $captured] { get_pins -of_objects $flop -filter "name == CLK" }]
}
