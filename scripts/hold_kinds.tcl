# ============================================================================
# hold_kinds.tcl : hold endpoints and hold buffers by kind of path
# ============================================================================
#
# One routed stage of a level (HOLD_LEVEL, matcher or match_partition), one
# mode and one corner a session, timed on the flow's extraction as its
# routed repair times it. HOLD_NAMES_IN names a file
# of the instances of an earlier stage: the cells that are new here are then
# traced to the endpoints that they delay.

set level $::env(HOLD_LEVEL)
if {$level eq "matcher"} {
  source flow/matcher/libraries.tcl
  set results $::env(MATCHER_RESULTS)
  set sdc $::env(MATCHER_SDC)
} else {
  source $::env(FLOW_DIR)/setup.tcl
  set results $::env(BUILD_DIR)
  set sdc $::env(PARTITION_SDC)
}

set stage   $::env(HOLD_STAGE)
set reports $::env(HOLD_REPORTS)
set limit   $::env(HOLD_LIMIT)
set label   $level:$stage:$::env(SIGNOFF_MODE):$corner

read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$level eq "matcher"} {
  set_wire_values
} else {
  source $platform/setRC.tcl
}
extract_as_repair
file mkdir $reports

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# scan_leaf       scan link between flops on one clock leaf net
# scan_leaves     scan link between leaves of one clock
# scan_clocks     scan link between two clocks (shift groups)
# boundary        path from or to a partition pin
# port            path from or to a port of the level
# crossing        path between the fabric clock's branch and the core's
# memory          path from or to an SRAM pin
# gate            a clock gate's enable
# data            a flop's D pin or any other data pin
proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc on_partition {pin} {
  return [expr {[get_property [cell_of $pin] ref_name] eq "match_partition"}]
}

proc clock_leaf {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {![llength $clock_pin]} {
    return ""
  }
  return [get_full_name [get_nets -of_objects $clock_pin]]
}

proc kind {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[on_partition $start] || [on_partition $end]} {
    return boundary
  }
  set start_fabric [string match *fabric_chain* [clock_leaf [cell_of $start]]]
  set end_fabric   [string match *fabric_chain* [clock_leaf [cell_of $end]]]
  if {$start_fabric != $end_fabric} {
    return crossing
  }
  if {[string match fakeram* [get_property [cell_of $start] ref_name]]
      || [string match fakeram* [get_property [cell_of $end] ref_name]]} {
    return memory
  }
  if {[string match ICG* [get_property [cell_of $end] ref_name]]} {
    return gate
  }
  if {[get_property $end lib_pin_name] ne "SI"} {
    return data
  }
  if {[get_name $start_clock] ne [get_name $end_clock]} {
    return scan_clocks
  }
  if {[clock_leaf [cell_of $start]] eq [clock_leaf [cell_of $end]]} {
    return scan_leaf
  }
  return scan_leaves
}

set kinds {scan_leaf scan_leaves scan_clocks boundary port crossing memory gate data}
set bins  {0 5 10 15 20 25}

# ----------------------------------------------------------------------------
# Endpoints under the limit
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set counts [dict create]
set listing [open $reports/hold_kinds_$::env(SIGNOFF_MODE)_$corner.$stage.txt w]
foreach path $paths {
  set slack [get_property $path slack]
  set kind  [kind $path]
  set bin   [expr {$slack < 0 ? "<0" : [expr {int($slack / 5) * 5}]}]
  dict incr counts $kind,$bin
  dict incr counts $kind,all
  puts $listing [format "%-12s %8.2f  %s  <-  %s" $kind $slack \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $listing

puts [format "hold %s: %d endpoints under %s ps, worst %.1f ps" $label [llength $paths] $limit [worst_slack -min]]
puts [format "%-12s %6s %6s %6s %6s %6s %6s %6s" kind <0 0-5 5-10 10-15 15-20 20-25 all]
foreach kind $kinds {
  set row [list $kind]
  foreach bin [list <0 {*}[lrange $bins 0 end-1]] {
    lappend row [expr {[dict exists $counts $kind,$bin] ? [dict get $counts $kind,$bin] : 0}]
  }
  lappend row [expr {[dict exists $counts $kind,all] ? [dict get $counts $kind,all] : 0}]
  puts [format "%-12s %6s %6s %6s %6s %6s %6s %6s" {*}$row]
}

# ----------------------------------------------------------------------------
# Instances, and where the new ones sit
# ----------------------------------------------------------------------------
set names [lsort [lmap cell [get_cells *] { get_full_name $cell }]]
set out [open $reports/instances.$stage.txt w]
puts $out [join $names \n]
close $out

if {[info exists ::env(HOLD_NAMES_IN)] && $::env(HOLD_NAMES_IN) ne ""} {
  set file [open $::env(HOLD_NAMES_IN)]
  set before [dict create]
  foreach name [split [read $file] \n] {
    dict set before $name 1
  }
  close $file

  # A new cell counts once, by the kind of the worst hold path into the
  # endpoints that its output reaches through other new cells
  set added [dict create]
  set placed [dict create]
  set end_kind [dict create]
  foreach name $names {
    if {[dict exists $before $name]} {
      continue
    }
    dict incr added [get_property [get_cells $name] ref_name]
    set frontier [list [get_cells $name]]
    set worst ""
    set worst_slack 1e9
    while {[llength $frontier]} {
      set cell [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set load_cell [cell_of $load]
        if {![dict exists $before [get_full_name $load_cell]]} {
          lappend frontier $load_cell
          continue
        }
        set key [get_full_name $load]
        if {![dict exists $end_kind $key]} {
          set end_paths [find_timing_paths -path_delay min -through $load -group_path_count 1]
          if {[llength $end_paths]} {
            set end_path [lindex $end_paths 0]
            dict set end_kind $key [list [kind $end_path] [get_property $end_path slack]]
          } else {
            dict set end_kind $key [list untimed 1e9]
          }
        }
        lassign [dict get $end_kind $key] kind slack
        if {$worst eq "" || $slack < $worst_slack} {
          set worst $kind
          set worst_slack $slack
        }
      }
    }
    dict incr placed [expr {$worst eq "" ? "unloaded" : $worst}]
  }
  puts "new cells by master: [lsort -stride 2 -index 1 -integer -decreasing $added]"
  puts "new cells' endpoints by kind: $placed"
}
