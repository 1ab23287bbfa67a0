# ============================================================================
# cts.tcl : partition clock tree, SRAM clock pins and repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)

read_db $out/3_place.odb
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# The platform estimates clock wires at the M1 value; the tree is routed on
# M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the five SRAMs on a macro tree of their own,
# clocked well before the registers. They are taken off the clock net here
# and hung on the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  if {$::env(CTS_SRAM_DETACH)} {
    $pin disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates split by place
# ----------------------------------------------------------------------------
# A gate whose registers lie further apart than CTS_GATE_SPAN drives them
# through a subtree of its own, two levels that the whole tree is then
# balanced to. Such a gate is copied, one copy for each group of registers
# within the span, each on the same enable and placed at its group's
# centre. 0 keeps the gates as synthesis left them.
proc span_groups {points span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || max($dx, $dy) <= $span} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  concat [span_groups [lrange $points 0 [expr {$half - 1}]] $span] \
         [span_groups [lrange $points $half end] $span]
}

if {$::env(CTS_GATE_SPAN) > 0} {
  set span [expr {round($::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
  set split_gates 0
  set gate_copies 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
    set groups [span_groups $points $span]
    if {[llength $groups] < 2} {
      continue
    }
    incr split_gates
    set index 0
    foreach group $groups {
      set copy $gate
      if {$index > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
        foreach pin {CLK ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$copy findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gated getName]_part$index"]
        [$copy findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr gate_copies
      }
      set xs [lmap point $group { lindex $point 1 }]
      set ys [lmap point $group { lindex $point 2 }]
      $copy setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
                        [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  detailed_placement
  puts "cts: $split_gates clock gates split by place, $gate_copies copies"
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# With SCAN_EN_TREE, scan_en reaches its flops and the gates, the split
# copies among them, through a tree built by place (enable_tree.tcl), in
# place of the chains of the placement's design repair. The route stage
# puts the port buffer ahead of it.
if {$::env(SCAN_EN_TREE)} {
  source $::env(FLOW_DIR)/enable_tree.tcl
  rebuild_enable_tree [enable_tree_root scan_en] scan_en_tree \
    $::env(SCAN_EN_LEAF_BUFFER) $::env(SCAN_EN_LEAF_FANOUT) \
    $::env(SCAN_EN_NODE_BUFFER) $::env(SCAN_EN_NODE_FANOUT)
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr half

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the leaf net whose driver lies nearest its clock pin, so
# that it is clocked within the registers' window.
proc leaf_nets {block clock_net} {
  set leaves {}
  set queue [list $clock_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach out_term [[$iterm getInst] getITerms] {
          if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
            lappend queue [$out_term getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

set leaves [leaf_nets $block $clock_net]
foreach pin [expr {$::env(CTS_SRAM_DETACH) ? $sram_pins : {}}] {
  lassign [[$pin getInst] getLocation] x y
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    lassign [driver_location $net] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
even_clock_tree $::env(CTS_MAX_SKEW)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is padded a little past zero for the top's flat timing, which reads
# hold inside a partition a few ps worse than the partition alone.
estimate_parasitics -placement
# The static test controls are freed for repair_design, which leaves nets
# under case analysis alone, so that their trees keep the slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach lib_corner $corners {
  report_checks -path_delay max -corner $lib_corner -group_path_count 5 -fields {slew cap} \
    > $out/reports/4_cts_setup_$lib_corner.rpt
  report_checks -path_delay min -corner $lib_corner -group_path_count 5 \
    > $out/reports/4_cts_hold_$lib_corner.rpt
}
report_clock_skew > $out/reports/4_cts_skew.rpt
report_clock_latency > $out/reports/4_cts_latency.rpt
foreach pin $sram_pins {
  report_checks -from [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == clk"] \
    -format full_clock_expanded -corner SS >> $out/reports/4_cts_latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_cts_limits.rpt

set summary [open $out/reports/4_cts_summary.rpt w]
foreach lib_corner $corners {
  puts $summary [format "%-28s %10.1f ps" "setup WNS $lib_corner" [worst_slack -max -corner $lib_corner]]
  puts $summary [format "%-28s %10.1f ps" "hold WNS $lib_corner" [worst_slack -min -corner $lib_corner]]
}
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr clock_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}
puts $summary [format "%-28s %10d" "clock tree cells" $clock_buffers]
puts $summary [format "%-28s %10d" "hold cells" $hold_buffers]
puts $summary [format "%-28s %10d" "instances" [llength [$block getInsts]]]
close $summary

write_db  $out/4_cts.odb
write_def $out/4_cts.def
