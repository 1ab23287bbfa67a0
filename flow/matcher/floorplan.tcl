# ============================================================================
# floorplan.tcl : top outline, partition rows, pins and spine regions
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(MATCHER_NETLIST)
link_design matcher

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Nets inside the clock mux wrappers keep the wrapper's name and a '/',
# which a SPEF reader takes for a hierarchy divider, so that a flat session
# finds no parasitics for them. They take a '_' instead.
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first / $name] >= 0} {
    $net rename [string map {/ _} $name]
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_partition"} {
    continue
  }
  if {![regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "partition instance [$inst getName] has no g_partition index"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  error "expected 8 match_partition instances, found [dict size $partitions]"
}

set master [[dict get $partitions 0] getMaster]
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Column origins sit on a 0.432 um grid, the common multiple of the site
# width (0.054) and the M5 pitch (0.048), so every partition's pins stay on
# the top's tracks in both orientations.
set site_width  0.054
set row_height  0.270
set column_grid 0.432

set strip_limit  $::env(TOP_STRIP_LIMIT)
set strip_least  6.0
set spine_rows   $::env(TOP_SPINE_ROWS)
set spine        [expr {$spine_rows * $row_height}]

# The partitions stand off the north and south die edges by a strip of
# rows that holds the buffers of their scan ports, which sit on the die
# edge facing each partition's scan pins.
set edge_rows    $::env(TOP_EDGE_ROWS)
set edge_strip   [expr {$edge_rows * $row_height}]

# 2:1 needs 3v + both strips = 4 (h - w) + 4e + 24 for edge strips e. A
# vertical channel keeps at least 2 um, and the west and east strips share
# what is left, up to 12 um each.
set channel_target [expr {max(2.0, (4.0 * ($height - $width) + 4.0 * $edge_strip) / 3.0)}]
set column_pitch   [expr {ceil(($width + $channel_target) / $column_grid - 1e-6) * $column_grid}]
set channel        [expr {$column_pitch - $width}]

set die_height [expr {2 * $height + $spine + 2 * $edge_strip}]
set die_width  [expr {round(2 * $die_height / $site_width) * $site_width}]
set strips     [expr {$die_width - 3 * $column_pitch - $width}]
set west_strip [expr {floor(min($strip_limit, $strips / 2) / $column_grid) * $column_grid}]
set east_strip [expr {$strips - $west_strip}]
if {$east_strip > $strip_limit || $west_strip < $strip_least} {
  set west_strip [expr {floor(min($strip_limit, max($strip_least, $strips / 2)) / $column_grid) * $column_grid}]
  set east_strip [expr {floor(min($strip_limit, max($strip_least, $strips - $west_strip)) / $site_width) * $site_width}]
  set die_width  [expr {$west_strip + 3 * $column_pitch + $width + $east_strip}]
  puts "WARNING: a partition of $width x $height um gives no 2:1 outline with strips of $strip_least to $strip_limit um"
}

puts [format "outline %.3f x %.3f um (aspect %.4f): partition %.3f x %.3f, spine %.3f, channels %.3f, strips %.3f / %.3f, edge strips %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $width $height $spine $channel $west_strip $east_strip $edge_strip]

suppress_message PPL 70

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------
# partition p = 2c + r, north row (r = 1) mirrored about x
set spine_bottom [expr {$edge_strip + $height}]
set spine_top    [expr {$spine_bottom + $spine}]
dict for {index inst} $partitions {
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  set x      [expr {$west_strip + $column * $column_pitch}]
  if {$row == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $edge_strip] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  dict set column_centre $column [expr {$x + $width / 2}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The y halo keeps two rows clear of the partitions' pin edges for pin
# access from the spine; the x halo keeps the same clearance beside them.
# The vertical channels then lose their rows and taps, so that they carry
# only wires and straps.
set halo_x [expr {4 * $row_height}]
set halo_y [expr {2 * $row_height}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

set channel_spans {}
for {set column 1} {$column < 4} {incr column} {
  set right [expr {round(($west_strip + $column * $column_pitch) * $dbu)}]
  lappend channel_spans [list [expr {$right - round($column_pitch * $dbu) + round($width * $dbu)}] $right]
}
proc in_channel {box} {
  foreach span $::channel_spans {
    lassign $span left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      return 1
    }
  }
  return 0
}
set channel_rows 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
set channel_taps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr channel_taps
  }
}
puts "vertical channels: $channel_rows rows and $channel_taps taps removed"

# The edge strips' rows run the whole width, across the channels' ends, and
# timing repair once put a buffer there. Hard blockages keep the channels to
# wires and straps above and below the spine.
foreach span $channel_spans {
  lassign $span left right
  odb::dbBlockage_create $block $left 0 $right [expr {round($spine_bottom * $dbu)}]
  odb::dbBlockage_create $block $left [expr {round($spine_top * $dbu)}] $right [expr {round($die_height * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# M4 at twelve tracks, event and match pins centred on the spine
set pin_pitch    0.576
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_column {names edge_x start} {
  set y $start
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y + $::pin_pitch}]
  }
  return $y
}

# event stream and AHB, north of it
set event_ports [concat [port_names event_valid] [port_names event_ready] [port_names event_last] [port_names event_data*]]
set ahb_ports   [port_names h*]
set event_start [expr {$spine_centre - [llength $event_ports] * $pin_pitch / 2}]
set next        [place_column $event_ports 0 $event_start]
place_column $ahb_ports 0 [expr {$next + 2 * $pin_pitch}]

# top chains and static test controls, south of the event pins
set chains {}
foreach chain {32 33 34 35 36} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_ports [concat {test_mode scan_en} $chains]
place_column $test_ports 0 [expr {$event_start - ([llength $test_ports] + 2) * $pin_pitch}]

# clock entry and resets at the southwest corner, beside the root muxes
set root_ports {core_clk test_clk_0 fabric_clk test_clk_1 test_clk_2 test_clk_3 core_rst_n fabric_rst_n}
place_column $root_ports 0 1.0

# match stream on the east edge
set match_ports [concat [port_names match_valid] [port_names match_ready] [port_names match_data*]]
place_column $match_ports $die_width [expr {$spine_centre - [llength $match_ports] * $pin_pitch / 2}]

# Partition chains: each top scan port lies on the die edge facing its
# partition's own scan pin, across the edge strip, where placement gives it
# a port buffer. The RTL leaves these ports tied, so the ties come off their
# nets first.
proc join_scan_pin {iterm bterm} {
  set top_net [$bterm getNet]
  foreach other [$top_net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      $other disconnect
      if {![llength [lsearch -all -inline -not [lmap pin [$driver getITerms] { $pin getNet }] NULL]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $iterm connect $top_net
}

dict for {index inst} $partitions {
  foreach port {scan_in scan_out} {
    for {set bit 0} {$bit < 4} {incr bit} {
      set chain [expr {4 * $index + $bit}]
      set iterm [$inst findITerm "$port\[$bit\]"]
      join_scan_pin $iterm [$block findBTerm "$port\[$chain\]"]

      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set box   [$iterm getBBox]
      set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y     [expr {$index % 2 ? $die_height : 0.0}]
      place_pin -pin_name "$port\[$chain\]" -layer [[$shape getTechLayer] getName] \
        -location [list $x $y] -pin_size [list [microns [$box dx]] [microns [$box dy]]] -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped before the regions are made, because a swapped flop is a new
# instance and would drop out of its region's group.
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops $block

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# Units keep to the spine in data-flow order, west to east: ingress, a merge
# node at each column, then deduplication and egress, with each column's
# broadcast and reset taps under its partitions' broadcast pins. The placer
# fences every other cell out of a region, so each is sized to its members
# at half density. Placement releases all but the tap regions after its
# first pass.
set region_fill 0.5
set claimed     [dict create]

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# registers by name, then their fan-in cones back to the next register
proc unit_members {pattern} {
  set members {}
  set front {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      lappend front $inst
      dict set ::claimed [$inst getName] 1
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          if {[dict exists $::claimed [$driver getName]] || [[$driver getMaster] isBlock]
              || [is_register $driver] || [$driver getPlacementStatus] eq "FIRM"} {
            continue
          }
          dict set ::claimed [$driver getName] 1
          lappend members $driver
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return $members
}

proc members_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc unit_region {name members args} {
  if {![llength $members]} {
    puts "region $name: no members"
    return
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] instances"
  foreach box $args {
    if {[lindex $box 3] - [lindex $box 1] < $::row_height} {
      continue
    }
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    puts [format "  box %.1f x %.1f um at (%.1f, %.1f)" \
      [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [microns $x0] [microns $y0]]
  }
}

set band_bottom [expr {$spine_bottom + $halo_y}]
set band_top    [expr {$spine_top - $halo_y}]
set band        [expr {$band_top - $band_bottom}]

proc region_length {members height} {
  return [expr {max(4.0, [members_area $members] / $::region_fill / $height)}]
}

# Boxes go west to east along the spine, each centred where its unit meets
# the partitions and pushed east past the box before it.
set cursor 0.0
proc spine_box {members centre} {
  set length [region_length $members $::band]
  set left   [expr {max($::cursor, $centre - $length / 2)}]
  set ::cursor [expr {$left + $length}]
  return [list $left $::band_bottom $::cursor $::band_top]
}

proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# Broadcast taps, credit and reset pipeline registers of a column, by their
# bit: tap_data and tap_ctrl are packed 64 and 21 bits a column.
proc tap_registers {column} {
  set members {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_broadcast_pipe\.tap_(data|ctrl|valid|credit)\\?\[(\d+)\\?\]} $name -> field bit]} {
      set width [dict get {data 64 ctrl 21 valid 1 credit 2} $field]
    } elseif {[regexp {^u_clock_reset\.tap_reset_n\\?\[(\d+)\\?\]} $name -> bit]} {
      set width 2
    } else {
      continue
    }
    if {$bit / $width == $column} {
      lappend members $inst
      dict set ::claimed $name 1
    }
  }
  return $members
}

set members [unit_members {^u_event_ingress[./]}]
unit_region ingress_region $members [spine_box $members 0.0]

for {set column 0} {$column < 4} {incr column} {
  set south [dict get $partitions [expr {2 * $column}]]

  set members [tap_registers $column]
  unit_region tap_region_$column $members [spine_box $members [pin_span $south {^bcast_}]]

  set members [unit_members [format {^g_column\\?\[%d\\?\]\.u_merge_node[./]} $column]]
  set centre  [pin_span $south {^result_}]
  if {$column == 3} {
    set centre [expr {$centre - [region_length $members $band] / 2}]
  }
  unit_region merge_region_$column $members [spine_box $members $centre]
}

# deduplication: east end of the spine, then the east strip
set members  [unit_members {^u_match_dedup[./]}]
set needed   [expr {[members_area $members] / $region_fill}]
set spare    [expr {max(0.0, $needed - ($die_width - $cursor) * $band)}]
set reach    [expr {min($spare / ($east_strip - $halo_x) / 2, $band_bottom)}]
set strip_x  [expr {$die_width - $east_strip + $halo_x}]
unit_region dedup_region $members \
  [list $cursor $band_bottom $die_width $band_top] \
  [list $strip_x [expr {$band_bottom - $reach}] $die_width $band_bottom] \
  [list $strip_x $band_top $die_width [expr {$band_top + $reach}]]

set strip_rows [expr {$west_strip - $halo_x}]
set members [unit_members {^u_(ahb_slave|table_loader)[./]}]
unit_region fabric_region $members \
  [list 0 $spine_top $strip_rows [expr {$spine_top + [region_length $members $strip_rows]}]]

# ----------------------------------------------------------------------------
# Clock roots and taps
# ----------------------------------------------------------------------------
# Root muxes at the southwest corner beside core_clk; each partition's mux
# in the spine under its clock pin, found as the driver of that pin.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# first free site from x eastwards, clear of taps and endcaps
proc fix_cell {inst x y row} {
  set site [expr {round($::site_width * $::dbu)}]
  set x [expr {round($x * $::dbu / $site) * $site}]
  set y [expr {round($y * $::dbu)}]
  set cell_width [[$inst getMaster] getWidth]
  set fixed {}
  foreach other [$::block getInsts] {
    set box [$other getBBox]
    if {$other ne $inst && [$other isPlaced] && [$box yMin] <= $y && [$box yMax] > $y} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span left right
    if {$left < $x + $cell_width && $right > $x} {
      set x [expr {(($right + $site - 1) / $site) * $site}]
    }
  }
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "fixed [$inst getName] ([[$inst getMaster] getName]) at [microns $x] [microns $y]"
}

set root_row 4
foreach {port offset} {core_clk 1.0 fabric_clk 2.0} {
  set roots [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { $iterm getInst }]]
  foreach inst $roots {
    fix_cell $inst $offset [expr {$root_row * $row_height}] $root_row
  }
}

dict for {index partition} $partitions {
  set clock_net [[$partition findITerm clk] getNet]
  set mux [driver_of $clock_net]
  if {$mux eq "" || [[$mux getMaster] isBlock]} {
    continue
  }
  set clock_box [[$partition findITerm clk] getBBox]
  set x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu - [microns [[$mux getMaster] getWidth]] / 2}]
  set row [expr {int(round($spine_bottom / $row_height)) + $spine_rows / 2 - 1 + 2 * ($index % 2)}]
  fix_cell $mux $x [expr {$row * $row_height}] $row
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $::env(MATCHER_RESULTS)/2_floorplan.odb
write_def $::env(MATCHER_RESULTS)/2_floorplan.def
