# ============================================================================
# check_floorplan.tcl : placed or routed levels against the floorplan
# ============================================================================
#
# CHECK_EDIT may name a script that alters the design before the checks.

set level    $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
set failed   0

proc verdict {ok name text} {
  if {$ok} {
    puts "CHECK PASS $::level:$name  $text"
  } else {
    puts "CHECK FAIL $::level:$name  $text"
    incr ::failed
  }
}

# The pin's net and the port's net are one, or meet at a single buffer
# A port joins a pin through buffers alone: the port buffer, and on the
# routed layout the hold buffers that repair put on some scan links
proc joined_by_buffer {pin_net port_net} {
  if {$pin_net eq "NULL" || $port_net eq "NULL"} {
    return 0
  }
  set nets [list $pin_net]
  for {set depth 0} {$depth <= 8} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq $port_net} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && $other_net ne $net && [$other getSigType] eq "SIGNAL"} {
            lappend next $other_net
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 settings "$name is not set"
    return ""
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "top"} {
  read_lef $::env(PARTITION_LEF)
} else {
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram_256x128.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die    [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set tolerance 0.01

# Standard cells, macros and the SLVT share. Fill cells of a routed layout
# count for none of the figures below.
set cells  {}
set macros {}
set fill   0
set slvt   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fill
  } else {
    lappend cells $inst
    incr slvt [string match *_SL [$master getName]]
  }
}
puts "FIGURE $level:cells [llength $cells] cells and [llength $macros] macros, $fill fill cells left out"
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict [expr {$share <= 32.0}] slvt_share [format "%.1f%% of %d cells (at most 32%%)" $share [llength $cells]]

proc top_layer {range} {
  return [lindex [split $range -] end]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Signal pins and signal wires stay at or below the level's top layer
proc check_layers {limit} {
  set highest [layer_level $limit]
  set above {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
          lappend above [$bterm getName]
        }
      }
    }
  }

  # Wires are read from the DEF's regular nets, since decoding every wire
  # of a routed level through the database takes the better part of an hour
  set def [open $::env(CHECK_DEF)]
  set section {}
  set net {}
  set levels [dict create]
  while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END)\M} $line -> keyword]} {
      set section [expr {$keyword eq "NETS" ? "nets" : ""}]
      continue
    }
    if {$section ne "nets"} {
      continue
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      if {![dict exists $levels $layer]} {
        set found [$::tech findLayer $layer]
        dict set levels $layer [expr {$found eq "NULL" ? 0 : [$found getRoutingLevel]}]
      }
      if {[dict get $levels $layer] > $highest && [lindex $above end] ne $net} {
        lappend above $net
      }
    }
  }
  close $def
  verdict [expr {![llength $above]}] routing_layers \
    "signal pins and wires at or below $limit[expr {[llength $above] ? ", above: [lrange $above 0 4]" : ""}]"
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Every port matching the pattern touches the named edge of the die
proc check_side {name pattern edge} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr count
    lassign [pin_box [$bterm getName]] x0 y0 x1 y1
    switch $edge {
      west  { set ok [expr {$x0 ne "" && $x0 <= $::tolerance}] }
      east  { set ok [expr {$x0 ne "" && $x1 >= $::width - $::tolerance}] }
      south { set ok [expr {$x0 ne "" && $y0 <= $::tolerance}] }
      north { set ok [expr {$x0 ne "" && $y1 >= $::height - $::tolerance}] }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  verdict [expr {$count && ![llength $wrong]}] pins/$name \
    "$count ports on the $edge edge[expr {[llength $wrong] ? ", elsewhere: [lrange $wrong 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
if {$level eq "top"} {
  set aspect [expr {$width / $height}]
  verdict [expr {abs($aspect - 2.0) <= 0.02}] outline [format "%.3f x %.3f um, aspect %.4f (2:1 within 1%%)" $width $height $aspect]

  set partitions [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "match_partition"
        && [regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
  verdict [expr {[dict size $partitions] == 8}] partitions "[dict size $partitions] instances of match_partition"

  # Rows, columns, orientation and abutment
  set box_of [dict create]
  set wrong  {}
  dict for {index inst} $partitions {
    set box [$inst getBBox]
    dict set box_of $index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set row [expr {$index % 2}]
    set orient [$inst getOrient]
    if {($row == 0 && $orient ne "R0") || ($row == 1 && $orient ne "MX")} {
      lappend wrong "$index:$orient"
    }
  }
  verdict [expr {![llength $wrong]}] orientation \
    "south row R0, north row mirrored MX[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

  # Each row stands off its die edge by the edge strip of scan port buffers
  set edge_strip [expr {[setting TOP_EDGE_ROWS] * 0.27}]
  set stray {}
  dict for {index box} $box_of {
    lassign $box x0 y0 x1 y1
    set row [expr {$index % 2}]
    if {($row == 0 && abs($y0 - $edge_strip) > $tolerance) || ($row == 1 && abs($height - $y1 - $edge_strip) > $tolerance)} {
      lappend stray $index
    }
  }
  verdict [expr {![llength $stray] && [dict size $box_of] == 8}] abutment \
    [format "south row %.3f um off the south edge, north row as far off the north edge%s" $edge_strip \
      [expr {[llength $stray] ? ", not: $stray" : ""}]]

  # Channels: every channel a plain strip of at most the strip limit
  set limit [setting TOP_STRIP_LIMIT]
  if {[dict size $box_of] == 8 && $limit ne ""} {
    set widths [dict create]
    for {set column 0} {$column < 4} {incr column} {
      lassign [dict get $box_of [expr {2 * $column}]] south_left south_bottom south_right south_top
      lassign [dict get $box_of [expr {2 * $column + 1}]] north_left north_bottom north_right north_top
      if {abs($south_left - $north_left) > $tolerance} {
        dict set widths "column_$column" -1
      }
      if {$column == 0} {
        dict set widths west $south_left
      } else {
        set west_right [lindex [dict get $box_of [expr {2 * $column - 2}]] 2]
        dict set widths "vertical_$column" [expr {$south_left - $west_right}]
      }
      if {$column == 3} {
        dict set widths east [expr {$width - $south_right}]
      }
      dict lappend spine_gap spine [expr {$north_bottom - $south_top}]
      dict lappend spine_gap south $south_bottom
      dict lappend spine_gap north [expr {$height - $north_top}]
    }
    dict set widths south_strip [tcl::mathfunc::max {*}[dict get $spine_gap south]]
    dict set widths north_strip [tcl::mathfunc::max {*}[dict get $spine_gap north]]
    dict set widths spine [tcl::mathfunc::max {*}[dict get $spine_gap spine]]
    dict set widths spine_least [tcl::mathfunc::min {*}[dict get $spine_gap spine]]
    set bad {}
    dict for {name value} $widths {
      if {$value <= 0 || $value > $limit + $tolerance} {
        lappend bad $name
      }
    }
    verdict [expr {![llength $bad]}] channels \
      "[join [lmap {name value} $widths { format {%s %.3f} $name $value }] {, }] um (0 to $limit)[expr {[llength $bad] ? ", out: $bad" : ""}]"
  }

  # Keep-outs: no cell on a partition, within two rows of its pin edge, or
  # in a vertical channel
  set halo 0.54
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    dict for {index partition_box} $box_of {
      lassign $partition_box x0 y0 x1 y1
      if {$right > $x0 + $tolerance && $left < $x1 - $tolerance && $top > $y0 - $halo + $tolerance && $bottom < $y1 + $halo - $tolerance} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  if {[dict size $box_of] == 8} {
    for {set column 1} {$column < 4} {incr column} {
      set left  [lindex [dict get $box_of [expr {2 * $column - 2}]] 2]
      set right [lindex [dict get $box_of [expr {2 * $column}]] 0]
      set south [lindex [dict get $box_of 0] 3]
      set north [lindex [dict get $box_of 1] 1]
      foreach inst $cells {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $left + $tolerance && [um [$box xMin]] < $right - $tolerance
            && ([um [$box yMax]] <= $south + $tolerance || [um [$box yMin]] >= $north - $tolerance)} {
          lappend intruders [$inst getName]
        }
      }
    }
  }
  verdict [expr {![llength $intruders]}] keepouts \
    "[llength $intruders] cells on a partition, within $halo um of its edge or in a vertical channel[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"

  # Pin sides
  check_side event  {^event_} west
  check_side ahb    {^h}      west
  check_side test   {^(test_|scan_en$|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$)} west
  check_side top_chains {^scan_(in|out)\[3[2-6]\]$} west
  check_side match  {^match_} east
  lassign [pin_box core_clk] x0 y0 x1 y1
  verdict [expr {$y0 ne "" && $y1 <= 0.1 * $height}] pins/core_clk_corner \
    [format "core_clk at y %.1f um (southwest corner: the lowest tenth of the west edge)" [expr {$y0 eq "" ? -1 : $y0}]]

  # Partition chains on the die edge next to their partition, on its pins
  set wrong {}
  dict for {index inst} $partitions {
    lassign [dict get $box_of $index] partition_left partition_bottom partition_right partition_top
    foreach port {scan_in scan_out} {
      for {set bit 0} {$bit < 4} {incr bit} {
        set name "$port\[[expr {4 * $index + $bit}]\]"
        lassign [pin_box $name] x0 y0 x1 y1
        set edge_ok [expr {$x0 ne "" && (($index % 2 == 0 && $y0 <= $tolerance) || ($index % 2 == 1 && $y1 >= $height - $tolerance))}]
        set iterm [$inst findITerm "$port\[$bit\]"]
        set pin   [$iterm getBBox]
        set facing [expr {$x0 ne "" && [um [$pin xMin]] < $x1 + 2.0 && [um [$pin xMax]] > $x0 - 2.0}]
        set joined [joined_by_buffer [$iterm getNet] [[$block findBTerm $name] getNet]]
        if {!$edge_ok || !$facing || !$joined || $x0 < $partition_left || $x1 > $partition_right} {
          lappend wrong $name
        }
      }
    }
  }
  verdict [expr {![llength $wrong] && [dict size $partitions] == 8}] pins/partition_chains \
    "scan ports 0 to 31 on the die edge facing their partition's pins, buffers alone between[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"

  set layers [setting TOP_SIGNAL_LAYERS]
  verdict [expr {[top_layer $layers] eq "M7"}] layer_setting "signal layers $layers (top M7; M8 and M9 carry power)"
  check_layers M7
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
if {$level eq "partition"} {
  set aspect [expr {$width / $height}]
  verdict [expr {$aspect >= 0.9 && $aspect <= 1.1}] outline [format "%.3f x %.3f um, aspect %.3f (near-square, 0.9 to 1.1)" $width $height $aspect]

  set core [$block getCoreArea]
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  verdict [expr {$utilization >= 51.0 && $utilization <= 55.0}] utilization \
    [format "%.1f%% of the core (53%% within 2 points)" $utilization]

  # Keep-outs: no cell on an SRAM; leaf banks in facing pairs
  set overlaps {}
  set mirrored 0
  set leaves   0
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
      incr leaves
      incr mirrored [expr {[$macro getOrient] in {MY MX R180}}]
    }
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]
          && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
        lappend overlaps [$inst getName]
      }
    }
  }
  verdict [expr {![llength $overlaps] && [llength $macros] == 5}] keepouts \
    "[llength $macros] SRAMs, [llength $overlaps] cells on them"
  verdict [expr {$leaves == 4 && $mirrored == 2}] macro_orientation "$mirrored of $leaves leaf banks mirrored (one of each facing pair)"

  # Functional pins on the spine edge with the clock at its centre, scan
  # pins on the die edge
  check_side functional {^(?!scan_(in|out)\[)} north
  check_side scan       {^scan_(in|out)\[}   south
  lassign [pin_box clk] x0 y0 x1 y1
  verdict [expr {$x0 ne "" && abs(($x0 + $x1) / 2 - $width / 2) <= 5.0}] pins/clk_centre \
    [format "clk at x %.1f of %.1f um (within 5 um of the centre)" [expr {$x0 eq "" ? -1 : ($x0 + $x1) / 2}] $width]

  # Chains: each scan input drives a cell and each scan output has a driver
  set open {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      lappend open [$bterm getName]
    }
  }
  verdict [expr {![llength $open]}] chains "scan ports joined to cells[expr {[llength $open] ? ", open: $open" : ""}]"

  set layers [setting SIGNAL_LAYERS]
  verdict [expr {[top_layer $layers] eq "M6"}] layer_setting "signal layers $layers (top M6)"
  check_layers M6
}

puts "CHECK $level: $failed failed"
if {$failed} {
  exit 1
}
