# ============================================================================
# enable_tree.tcl : a placed buffer tree for a static test control
# ============================================================================
# The flow holds scan_en by case analysis, so timing repair never sees its
# paths, and the design repair that buffers it for slew and fanout strings
# its loads along chains: at the eight-lane derivative's top a chain of 16
# buffers reached partition 5 and the partition's own chain another 19,
# 3.2 ns in all at SS, where the clock gates' SE pins need scan_en within
# the shift period.
#
# rebuild_enable_tree takes the net below a port buffer, removes every
# buffer and inverter below it, and drives the loads again through a tree
# built by recursive bisection of their places: leaf buffers drive up to
# leaf_fanout loads, node buffers up to node_fanout buffers, and the net
# itself drives the last level. Each buffer stands on the load of its
# group that lies nearest the group's centre, which is a placeable spot,
# and is legalised by the detailed placement that follows.

# Loads below net through buffers and inverters, with the instances
# passed. A load behind an odd count of inverters stops the flow.
proc enable_tree_loads {net} {
  set loads {}
  set stages {}
  set frontier [list $net 0]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)x} $master -> kind]} {
        lappend stages $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
          }
        }
      } elseif {$parity} {
        error "enable tree: [$inst getName]/[[$iterm getMTerm] getName] takes the inverted enable"
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $stages
}

# Groups of at most size items {object x y}, by halving along the wider
# spread
proc enable_tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  concat [enable_tree_groups [lrange $items 0 [expr {$half - 1}]] $size] \
         [enable_tree_groups [lrange $items $half end] $size]
}

proc enable_tree_spot {group} {
  set count [llength $group]
  set cx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double($count)}]
  set cy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double($count)}]
  set best ""
  foreach item $group {
    set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spot [lrange $item 1 2]
    }
  }
  return $spot
}

# The net below a port's buffer (insert_buffer numbers its name), or the
# port's own net where it has none
proc enable_tree_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ${port}_port_buffer* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc rebuild_enable_tree {net prefix leaf_cell leaf_fanout node_cell node_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [enable_tree_loads $net] loads stages

  # The old buffers and their nets go; the loads wait unconnected
  foreach iterm $loads {
    $iterm disconnect
  }
  set removed [llength $stages]
  foreach inst $stages {
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      if {[$iterm isOutputSignal] && $old ne "NULL"} {
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    odb::dbInst_destroy $inst
  }

  # Level by level from the loads up
  set items {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set cell $leaf_cell
  set size $leaf_fanout
  set level 0
  set buffers 0
  while {[llength $items] > $node_fanout || $level == 0} {
    set master [$db findMaster $cell]
    set next {}
    set index 0
    foreach group [enable_tree_groups $items $size] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        [lindex $item 0] connect $output
      }
      lassign [enable_tree_spot $group] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    puts "enable tree: $prefix level $level, [llength $next] $cell"
    set items $next
    set cell $node_cell
    set size $node_fanout
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts "enable tree: $prefix, [llength $loads] loads, $removed old stages removed,\
        $buffers buffers in $level levels, [llength $items] on [$net getName]"
}
