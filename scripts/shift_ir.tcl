# ============================================================================
# shift_ir.tcl : static drop of one level, shift and workload
# ============================================================================
#
# IR_LEVEL is landing, partition or top, and IR_CASE is shift or workload.
# landing reads the top's grid and writes where its M7 straps cross each
# partition; partition and top then measure the drop against the level's
# budget and leave each instance's voltage for the sum of the levels.
# CHECK_EDIT may name a script that is sourced after the design is read,
# to break the grid on purpose.

set level   $::env(IR_LEVEL)
set results $::env(IR_RESULTS)
set case    shift
if {[info exists ::env(IR_CASE)]} {
  set case $::env(IR_CASE)
}
set label   ir:$level
set failed  0
if {$case ni {shift workload}} {
  puts "CHECK FAIL $label:case $case shift_or_workload"
  exit 1
}

proc verdict {ok name figure limit} {
  puts [format "CHECK %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $::label:$name $figure $limit]
  if {!$ok} {
    incr ::failed
  }
}

proc require {path} {
  if {![file readable $path]} {
    puts "CHECK FAIL $::label:inputs missing:$path readable"
    exit 1
  }
  return $path
}

# Drivers without parasitics, less tie cells and outputs that drive no pin
proc unannotated_drivers {report} {
  set count 0
  foreach line [split $report \n] {
    if {[string match "Found*partially*" $line]} {
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    incr count [expr {[llength $loads] > 0}]
  }
  return $count
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

file mkdir $results
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$level eq "partition"} {
  source $::env(FLOW_DIR)/setup.tcl
  read_def [require $::env(IR_DEF)]
  source $platform/setRC.tcl
} else {
  require $::env(PARTITION_LEF)
  require $::env(PARTITION_LIB)
  source flow/matcher/libraries.tcl
  read_def [require $::env(IR_DEF)]
  set_wire_values
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Landing of the top's M7 straps on the partitions
# ----------------------------------------------------------------------------
# One line per partition: its name, lower left corner, orientation, and
# the centre and width of each M7 strap over it by net, in the partition's
# own coordinates. Both
# orientations of the floorplan (R0 and MX) keep x.
if {$level eq "landing"} {
  set output [open $results/landing.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "match_partition"} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      puts "CHECK FAIL $label:orientation [$inst getName]:$orient R0_or_MX"
      exit 1
    }
    set straps {}
    foreach net_name {VDD VSS} {
      set found {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
            continue
          }
          if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} {
            continue
          }
          if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} {
            continue
          }
          dict set found [format %.4f [microns [expr {([$wire xMin] + [$wire xMax]) / 2 - [$box xMin]}]]] \
                         [format %.4f [microns [expr {[$wire xMax] - [$wire xMin]}]]]
        }
      }
      if {![llength $found]} {
        puts "CHECK FAIL $label:straps [$inst getName]:no_M7_$net_name M7_over_partition"
        exit 1
      }
      lappend straps $net_name $found
    }
    puts $output [list [string map {\\ ""} [$inst getName]] [microns [$box xMin]] [microns [$box yMin]] $orient $straps]
  }
  close $output
  set landed [llength [split [string trim [exec cat $results/landing.txt]] \n]]
  verdict [expr {$landed == 8}] partitions ${landed}_landed 8
  exit [expr {$failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The workload case takes its power from the sign-off run, but the solver
# still needs the constraints: without them it ignored the instance powers
# given to it and solved the same drop for every set of currents.
read_spef [require $::env(IR_SPEF)]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "CHECK FAIL $label:parasitics unreadable_report drivers"
  exit 1
}
set unannotated [unannotated_drivers $annotation]
verdict [expr {$unannotated <= $::env(UNANNOTATED_LIMIT)}] parasitics \
  ${unannotated}_unannotated <=$::env(UNANNOTATED_LIMIT)

if {$level eq "partition"} {
  read_sdc [require $::env(PARTITION_SDC)]
} else {
  read_sdc [require $::env(TOP_SDC)]
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set scene [sta::cmd_scene]
set cells {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] getName] ne "match_partition"} {
    lappend cells $cell
  }
}

# ----------------------------------------------------------------------------
# Shift current
# ----------------------------------------------------------------------------
# Half the flops toggle in each shift cycle, and every other pin follows
# from them, since the inputs are held. The SRAM outputs do not switch,
# because their enables are held off, but their clock pins do.
proc shift_currents {} {
  set_power_activity -input -activity 0
  set flop_outputs {}
  foreach cell [all_registers -edge_triggered] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend flop_outputs $pin
    }
  }
  if {![llength $flop_outputs]} {
    puts "CHECK FAIL $::label:flops none flops"
    exit 1
  }

  # The top's flops all shift on test_clk_0, with group 0
  set shift_clock [expr {$::level eq "partition" ? "clk" : "test_clk_0"}]
  set_power_activity -pins $flop_outputs -activity 0.5 -clock [get_clocks $shift_clock]

  # A group's shift energy is drawn in the 1.25 ns before the next group's
  # edge, so dynamic power is scaled by the period over that window.
  # Leakage flows all the time.
  set period [get_property [get_clocks $shift_clock] period]
  set scale  [expr {$period / $::env(IR_WINDOW)}]

  set instances {}
  foreach cell $::cells {
    set inst [sta::sta_to_db_inst $cell]
    lassign [sta::instance_power $cell $::scene] internal switching leakage
    set window [expr {($internal + $switching) * $scale + $leakage}]
    set timer  [expr {$internal + $switching + $leakage}]
    set groups {}
    if {$::level eq "top" && $internal + $switching > 0} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
          if {[regexp {^test_clk_(\d)$} [get_name $clock] -> group]} {
            lappend groups $group
          }
        }
      }
      set groups [lsort -unique $groups]
    }
    # Logic without a clock of its own follows the top's flops
    if {![llength $groups]} {
      set groups 0
    }
    lappend instances [list $inst $groups $window $leakage $timer]
  }

  with_output_to_variable power_report { report_power }
  puts $power_report
  puts [format "shift window %.0f ps, switching scaled by %.1f" $::env(IR_WINDOW) $scale]
  return $instances
}

# ----------------------------------------------------------------------------
# Workload current
# ----------------------------------------------------------------------------
# Each instance draws IR_WORKLOAD_SCALE times its power in the sign-off
# run of the sustained-rate workload. Every instance must be found in that
# run, or the layout has changed since.
proc workload_currents {} {
  set stream [open [require $::env(IR_WORKLOAD_POWER)]]
  set header [split [gets $stream] \t]
  set name_column  [lsearch -exact $header instance]
  set watts_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $watts_column < 0} {
    close $stream
    puts "CHECK FAIL $::label:workload_power unreadable_header instance,total_w"
    exit 1
  }
  set watts [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set value  [lindex $fields $watts_column]
    if {![string is double -strict $value]} {
      close $stream
      puts "CHECK FAIL $::label:workload_power unparsed_line:[string range $line 0 60] numbers"
      exit 1
    }
    dict set watts [lindex $fields $name_column] $value
  }
  close $stream

  set scale $::env(IR_WORKLOAD_SCALE)
  set instances {}
  set missing {}
  foreach cell $::cells {
    set inst [sta::sta_to_db_inst $cell]
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $watts $name]} {
      lappend missing $name
      continue
    }
    set power [expr {$scale * [dict get $watts $name]}]
    lassign [sta::instance_power $cell $::scene] internal switching leakage
    set timer [expr {$internal + $switching + $leakage}]
    lappend instances [list $inst {0 1 2 3} $power $power $timer]
  }
  verdict [expr {![llength $missing]}] workload_power \
    [llength $missing]_instances_not_in_run[expr {[llength $missing] ? ":[lindex $missing 0]" : ""}] 0
  if {[llength $missing]} {
    exit 1
  }
  puts [format "workload power x%.2f from %s" $scale $::env(IR_WORKLOAD_POWER)]
  return $instances
}

if {$case eq "shift"} {
  set instances [shift_currents]
} else {
  set instances [workload_currents]
}

# Timer's power of the partitions, which the top counts whole
set block_timer [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getName] eq "match_partition"} {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    dict set block_timer $inst [expr {$internal + $switching + $leakage}]
  }
}

# Totals by group, with the SRAMs apart
set group_total [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
set macro_total 0.0
set leakage_total 0.0
foreach entry $instances {
  lassign $entry inst groups window leakage
  foreach group $groups {
    dict set group_total $group [expr {[dict get $group_total $group] + $window}]
  }
  if {[[$inst getMaster] isBlock]} {
    set macro_total [expr {$macro_total + $window}]
  }
  set leakage_total [expr {$leakage_total + $leakage}]
}
puts [format "%s power: %s mW by group, SRAMs %.3f mW" $case \
  [join [lmap {group watts} $group_total { format "%d:%.3f" $group [expr {$watts * 1e3}] }] " "] \
  [expr {$macro_total * 1e3}]]

# The partition's own figures are what the top counts for each copy
if {$level eq "partition"} {
  set output [open $results/partition_power_$case.txt w]
  if {$case eq "shift"} {
    puts $output [list shift [dict get $group_total 0] idle $leakage_total]
  } else {
    puts $output [list workload [dict get $group_total 0]]
  }
  close $output
}

# Each instance's current of one set, for the drop maps
proc write_currents {tag watts_of} {
  set output [open $::results/${tag}_power.csv w]
  puts $output "Instance,X location,Y location,Power"
  foreach entry $::instances {
    lassign $entry inst groups window leakage
    set watts [{*}$watts_of $groups $window $leakage]
    if {$watts <= 0} {
      continue
    }
    set box [$inst getBBox]
    puts $output [format "%s,%.3f,%.3f,%.4e" [$inst getName] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $watts]
  }
  close $output
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each source is stretched along its strap to the nearest via from the
# layer below, because the solver drops a source that covers none of its
# nodes and makes up its own.
set supply [dict create VDD $::env(IR_VDD) VSS 0.0]

proc straps_and_vias {net_name layer_name} {
  set straps {}
  set vias   {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getTopLayer] getName] eq $layer_name} {
          lappend vias [$wire getViaXY]
        }
      } elseif {[[$wire getTechLayer] getName] eq $layer_name} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return [list $straps $vias]
}

# Box on the strap under (x, y) from the point to the strap's nearest via
proc source_box {straps vias x y} {
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set best {}
    foreach via $vias {
      lassign $via via_x via_y
      if {$via_x < $x0 || $via_x > $x1 || $via_y < $y0 || $via_y > $y1} {
        continue
      }
      set distance [expr {abs($via_x - $x) + abs($via_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $via_x $via_y]
      }
    }
    if {![llength $best]} {
      return {}
    }
    lassign $best distance via_x via_y
    if {$x1 - $x0 < $y1 - $y0} {
      return [list $x0 [expr {min($y, $via_y) - ($x1 - $x0) / 2}] $x1 [expr {max($y, $via_y) + ($x1 - $x0) / 2}]]
    }
    return [list [expr {min($x, $via_x) - ($y1 - $y0) / 2}] $y0 [expr {max($x, $via_x) + ($y1 - $y0) / 2}] $y1]
  }
  return {}
}

# The net's own pins would feed it everywhere, so they are removed and
# the sources become its only pin. The straps under the pins stay as wires.
proc feed_net {net_name layer_name boxes} {
  set net   [$::block findNet $net_name]
  set layer [$::tech findLayer $layer_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_source]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $layer {*}[lmap value $box { expr {round($value)} }]
  }
  $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------
# The solver adds the timer's own power of each instance to the power
# given to it, so that power is taken off again here.
proc set_currents {watts_of} {
  set total 0.0
  foreach entry $::instances {
    lassign $entry inst groups window leakage timer
    set watts [{*}$watts_of $groups $window $leakage]
    psm::set_inst_power $inst $::scene [expr {$watts - $timer}]
    set total [expr {$total + $watts}]
  }
  return $total
}

proc set_block_current {inst watts} {
  psm::set_inst_power $inst $::scene [expr {$watts - [dict get $::block_timer $inst]}]
}

# Worst drop of the net in volts over the level's own cells and over the
# partitions, each with the instance that sees it. The solver ties a
# partition's pins to one node, so the partition's row is the top's drop
# where it lands.
proc solve {net_name tag} {
  set file $::results/[string map {: _} $tag]_$net_name.csv
  file delete $file
  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $net_name -voltage_file $file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    puts "CHECK FAIL $::label:$tag:$net_name solver_error:[string map {" " _} $message] solved"
    exit 1
  }
  if {[regexp {PSM-007[123]} $log]} {
    puts "CHECK FAIL $::label:$tag:$net_name sources_off_grid sources_on_nodes"
    exit 1
  }
  if {![file readable $file]} {
    puts "CHECK FAIL $::label:$tag:$net_name no_voltage_file voltages"
    exit 1
  }
  set nominal [dict get $::supply $net_name]
  set stream [open $file]
  set header [split [gets $stream] ,]
  set name_column    [lsearch -glob $header *Instance*]
  set voltage_column [lsearch -glob $header *Voltage*]
  if {$name_column < 0 || $voltage_column < 0} {
    close $stream
    puts "CHECK FAIL $::label:$tag:$net_name unreadable_voltage_file Instance,Voltage"
    exit 1
  }
  set cells     {0.0 none}
  set landings  {0.0 none}
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields  [split $line ,]
    set voltage [string trim [lindex $fields $voltage_column]]
    if {![string is double -strict $voltage]} {
      close $stream
      puts "CHECK FAIL $::label:$tag:$net_name unparsed_line:[string range $line 0 60] numbers"
      exit 1
    }
    incr rows
    set drop [expr {abs($voltage - $nominal)}]
    set name [string trim [lindex $fields $name_column]]
    if {[regexp {u_partition$} $name]} {
      if {$drop > [lindex $landings 0]} {
        set landings [list $drop $name]
      }
    } elseif {$drop > [lindex $cells 0]} {
      set cells [list $drop $name]
    }
  }
  close $stream
  if {!$rows} {
    puts "CHECK FAIL $::label:$tag:$net_name no_instances voltages"
    exit 1
  }
  return [concat $cells $landings]
}

proc percent {drop} {
  return [expr {100.0 * $drop / $::env(IR_VDD)}]
}

# The partition's budget covers all its cells. At the top, the budget
# covers the drop where each partition lands, and the top's own cells,
# which no partition drop adds to, are held to their own limit.
proc judge {tag} {
  foreach net_name {VDD VSS} {
    lassign [solve $net_name $tag] drop where landing_drop landing
    set share [percent $drop]
    if {$::level eq "partition"} {
      verdict [expr {$share <= $::env(IR_LIMIT)}] $tag:$net_name [format %.3f%% $share] <=$::env(IR_LIMIT)%
      puts [format "  %.2f mV at %s" [expr {$drop * 1e3}] $where]
      continue
    }
    set landing_share [percent $landing_drop]
    verdict [expr {$landing_share <= $::env(IR_LIMIT)}] $tag:$net_name:landing \
      [format %.3f%% $landing_share] <=$::env(IR_LIMIT)%
    puts [format "  %.2f mV at %s" [expr {$landing_drop * 1e3}] $landing]
    verdict [expr {$share <= $::env(IR_CELL_LIMIT)}] $tag:$net_name:cells \
      [format %.3f%% $share] <=$::env(IR_CELL_LIMIT)%
    puts [format "  %.2f mV at %s" [expr {$drop * 1e3}] $where]
  }
}

# Solves that feed only the sum of the levels
proc record {tag} {
  foreach net_name {VDD VSS} {
    lassign [solve $net_name $tag] drop where
    puts [format "%s %s: %.3f%%, %.2f mV at %s" $tag $net_name [percent $drop] [expr {$drop * 1e3}] $where]
  }
}

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [dict get $supply $net_name]
}

proc window_watts {groups window leakage} {
  return $window
}

proc leakage_watts {groups window leakage} {
  return $leakage
}

proc no_watts {groups window leakage} {
  return 0.0
}

# With no current at all the grid must stay at its supply. A drop here
# means the solver no longer adds the timer's power, and every figure
# below would be short by that power.
proc calibrate {} {
  set_currents no_watts
  dict for {inst timer} $::block_timer {
    set_block_current $inst 0.0
  }
  lassign [solve VDD calibration] drop where
  verdict [expr {$drop < 1e-5}] calibration:VDD [format %.4fmV [expr {$drop * 1e3}]] <0.01mV
  if {$drop >= 1e-5} {
    exit 1
  }
  file delete $::results/calibration_VDD.csv
}

if {$level eq "partition"} {
  write_currents $case window_watts

  # One run for each column, since the top's strap pitch meets each
  # column at its own phase. The north copy of a column lands alike.
  set landing [open [require $::env(IR_LANDING)]]
  set columns {}
  while {[gets $landing line] >= 0} {
    lassign $line name origin_x origin_y orient straps
    if {[regexp {g_partition\[(\d+)\]} $name -> index] && $index % 2 == 0} {
      dict set columns [expr {$index / 2}] $straps
    }
  }
  close $landing
  if {[dict size $columns] != 4} {
    puts "CHECK FAIL $label:landing [dict size $columns]_columns 4"
    exit 1
  }

  foreach column $::env(IR_COLUMNS) {
    set straps [dict get $columns $column]
    foreach net_name {VDD VSS} {
      lassign [straps_and_vias $net_name M6] pins vias
      set boxes {}
      foreach {centre width} [dict get $straps $net_name] {
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          set box [source_box $pins $vias [expr {$centre * $dbu}] [expr {($y0 + $y1) / 2}]]
          if {[llength $box]} {
            lappend boxes $box
          }
        }
      }
      if {![llength $boxes]} {
        puts "CHECK FAIL $label:$case:column_$column:$net_name no_landing sources"
        exit 1
      }
      feed_net $net_name M6 $boxes
      puts "column $column: $net_name fed at [llength $boxes] landings"
    }
    if {$column eq [lindex $::env(IR_COLUMNS) 0]} {
      calibrate
    }
    set_currents window_watts
    judge $case:column_$column

    # Partitions of the other groups only leak while one group shifts
    if {$case eq "shift"} {
      set_currents leakage_watts
      record idle:column_$column
    }
  }
} else {
  # Partitions of the group draw their shift current, the rest leak
  set partition_power [exec cat [require $::env(IR_PARTITION_POWER)]]
  set partition_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "match_partition"} {
      regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
      dict set partition_insts $index $inst
    }
  }
  if {[dict size $partition_insts] != 8} {
    puts "CHECK FAIL $label:partitions [dict size $partition_insts] 8"
    exit 1
  }

  # Bump feed points of each rail
  set bumps [open [require $::env(IR_SOURCES)]]
  set points [dict create VDD {} VSS {}]
  set net_name ""
  while {[gets $bumps line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
      continue
    }
    if {[regexp {\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      dict lappend points $net_name [list $layer $x $y]
    } elseif {[string trim $line] ni {"" "]"} && ![string match #* [string trim $line]]} {
      puts "CHECK FAIL $label:sources unparsed_line:[string trim $line] points"
      exit 1
    }
  }
  close $bumps
  foreach net_name {VDD VSS} {
    set layers [lsort -unique [lmap point [dict get $points $net_name] { lindex $point 0 }]]
    if {[llength $layers] != 1} {
      puts "CHECK FAIL $label:sources $net_name:[llength [dict get $points $net_name]]_points_on_[join $layers +] one_layer"
      exit 1
    }
    lassign [straps_and_vias $net_name $layers] straps vias
    set boxes {}
    foreach point [dict get $points $net_name] {
      lassign $point layer x y
      set box [source_box $straps $vias [expr {$x * $dbu}] [expr {$y * $dbu}]]
      if {![llength $box]} {
        puts "CHECK FAIL $label:sources $net_name:$x,$y:off_strap on_strap"
        exit 1
      }
      lappend boxes $box
    }
    feed_net $net_name $layers $boxes
    puts "$net_name fed at [llength $boxes] bump points on $layers"
  }

  calibrate
  if {$case eq "workload"} {
    set_currents window_watts
    write_currents workload window_watts
    dict for {index inst} $partition_insts {
      set_block_current $inst [dict get $partition_power workload]
    }
    judge workload
  } else {
    set shift_groups $::env(SHIFT_GROUPS)
    for {set group 0} {$group < 4} {incr group} {
      proc group_watts {groups window leakage} [format {
        return [expr {%d in $groups ? $window : $leakage}]
      } $group]
      set_currents group_watts
      write_currents shift_group_$group group_watts
      dict for {index inst} $partition_insts {
        set set_name [expr {[lindex $shift_groups $index] == $group ? "shift" : "idle"}]
        set_block_current $inst [dict get $partition_power $set_name]
      }
      judge shift:group_$group
    }
  }
}

exit [expr {$failed ? 1 : 0}]
