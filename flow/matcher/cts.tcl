# ============================================================================
# cts.tcl : clock trunks, leaf trees and balancing of the top
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/3_place.odb
read_sdc $::env(MATCHER_SDC)
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

set row_height 0.27
set site_width 0.054

# ----------------------------------------------------------------------------
# Floorplan facts
# ----------------------------------------------------------------------------
# Partitions, their tap muxes (the drivers of their clock pins) and the
# spine between the rows
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set spine_bottom 0.0
set spine_top    1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_partition"} {
    continue
  }
  regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
  set partition($index) $inst
  set mux($index) [driver_of [[$inst findITerm clk] getNet]]
  set box [$inst getBBox]
  if {$index % 2} {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  }
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

for {set column 0} {$column < 4} {incr column} {
  set box [[$partition([expr {2 * $column}]) findITerm clk] getBBox]
  set tap_x($column) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set core_mux   [$block findInst u_clock_reset.u_core_clock_mux/_03_]
set fabric_mux [$block findInst u_clock_reset.u_fabric_clock_mux/_03_]
set core_net   [[$core_mux findITerm Y] getNet]
set fabric_net [[$fabric_mux findITerm Y] getNet]

# Each mux's shift group, from the test clock pin that drives its A2
for {set index 0} {$index < 8} {incr index} {
  set port [lindex [[[$mux($index) findITerm A2] getNet] getBTerms] 0]
  regexp {^test_clk_(\d)$} [$port getName] -> mux_group($index)
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# With TOP_SCAN_EN_TREE, scan_en reaches the top's flops, the partitions'
# pins and the mux select gate through a tree built by place
# (enable_tree.tcl) below its port buffer, in place of the chains of the
# placement's design repair. It is legalised before the clock cells are
# placed by hand.
if {$::env(TOP_SCAN_EN_TREE)} {
  source [file join [file dirname [info script]] .. partition enable_tree.tcl]
  rebuild_enable_tree [enable_tree_root scan_en] scan_en_tree \
    $::env(TOP_SCAN_EN_LEAF_BUFFER) $::env(TOP_SCAN_EN_LEAF_FANOUT) \
    $::env(TOP_SCAN_EN_NODE_BUFFER) $::env(TOP_SCAN_EN_NODE_FANOUT)
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Cell placement by hand
# ----------------------------------------------------------------------------
# A clock cell goes to the first site at or east of x in the row at y that
# no fixed cell covers. Movable cells are ignored, since the legalizer moves
# them off the clock cells, which are fixed.
set blocked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || !([$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
                             || [string match TAPCELL* [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / round($row_height * $dbu)}]} \
      {$row * round($row_height * $dbu) < [$box yMax]} {incr row} {
    dict lappend blocked $row [list [$box xMin] [$box xMax]]
  }
}

proc place_clock_cell {inst x y} {
  set site  [expr {round($::site_width * $::dbu)}]
  set pitch [expr {round($::row_height * $::dbu)}]
  set row   [expr {int($y / $::row_height)}]
  set left  [expr {round($x * $::dbu / $site) * $site}]
  set width [[$inst getMaster] getWidth]
  set spans {}
  if {[dict exists $::blocked $row]} {
    set spans [lsort -integer -index 0 [dict get $::blocked $row]]
  }
  foreach span $spans {
    lassign $span span_left span_right
    if {$span_left < $left + $width && $span_right > $left} {
      set left [expr {(($span_right + $site - 1) / $site) * $site}]
    }
  }
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $left [expr {$row * $pitch}]
  $inst setPlacementStatus FIRM
  dict lappend ::blocked $row [list $left [expr {$left + $width}]]
}

set clock_cells {}
proc new_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm Y] connect $output
  place_clock_cell $buffer $x $y
  lappend ::clock_cells $buffer
  return $output
}

# Moves pins onto a net
proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# ----------------------------------------------------------------------------
# Buffered straight wires
# ----------------------------------------------------------------------------
# Buffers stand at equal steps from the start, the first one on the start
# point, so the net out of the last one ends at the far point. A count
# given overrides the one from the spacing, and a first master the one of
# the first stage.
proc stage_count {length spacing} {
  expr {max(1, int(ceil($length / $spacing - 1e-6)))}
}

proc buffered_wire {prefix master source x0 y0 x1 y1 spacing {count 0} {first ""}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [stage_count $length $spacing]
  }
  set net    $source
  for {set step 0} {$step < $count} {incr step} {
    set share [expr {double($step) / $count}]
    set index [llength [lsearch -all -glob [lmap cell $::clock_cells { $cell getName }] ${prefix}_*]]
    set cell [expr {$step == 0 && $first ne "" ? $first : $master}]
    set net [new_buffer ${prefix}_$index $cell $net \
      [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    lappend ::trunk_nets($prefix) $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Sinks off the root nets
# ----------------------------------------------------------------------------
# Core flops go to the column whose tap is nearest in x, fabric flops to the
# fabric branch; the partition muxes take their tap nets.
set column_flops [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[lsearch -exact [array get mux] $inst] >= 0} {
    continue
  }
  set x [microns [lindex [$inst getLocation] 0]]
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - $tap_x($column)) < abs($x - $tap_x($best))} {
      set best $column
    }
  }
  dict lappend column_flops $best $iterm
}
set fabric_flops {}
foreach iterm [$fabric_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fabric_flops $iterm
  }
}

dict for {column pins} $column_flops {
  foreach pin $pins {
    $pin disconnect
  }
}
foreach pin $fabric_flops {
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Each clock pin that reaches the root muxes directly gets a buffer beside
# it, since sign-off wants a buffer between every port and its logic; the
# test trunks of the other test clocks start with a repeater of their own.
foreach port {core_clk fabric_clk test_clk_0} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [lsearch -all -inline -not [$port_net getITerms] NULL]
  set box [[$block findBTerm $port] getBBox]
  set buffered [new_buffer ${port}_buffer $::env(TOP_PIN_BUFFER) $port_net 0.3 [microns [$box yMin]]]
  move_pins $loads $buffered
}

# ----------------------------------------------------------------------------
# Functional trunk
# ----------------------------------------------------------------------------
# North along the west strip to the spine, then a balanced tree along the
# spine: the middle of the four taps, the middle of each pair, the taps.
# Every tap lies the same length of wire and the same number of stages
# from the root mux, so the western taps match the eastern ones. With
# inverters as repeaters (about half a buffer's delay a stage in SLVT),
# the inverters from the root to a tap must be even in number, so the west
# leg takes one more where their sum is odd.
# Each leg out of a fork starts with a smaller inverter, since two inputs
# at the end of one segment slowed the fork's net by some 10 ps.
# TOP_TRUNK_ROWS moves the spine legs that many rows off the centre row.
# The spine's middle rows carry most of its M6 signal routing, and a trunk
# there found no free track along a whole segment and jogged around the
# signal wires at some 30 vias a segment.
set trunk_master  $::env(TOP_TRUNK_BUFFER)
set trunk_spacing $::env(TOP_TRUNK_SPACING)
set trunk_x       $::env(TOP_TRUNK_X)
set trunk_y       [expr {$spine_centre + ($::env(TOP_TRUNK_ROWS) + 0.5) * $row_height}]
lassign [$core_mux getLocation] root_x root_y
set root_y [microns $root_y]

set middle  [expr {($tap_x(0) + $tap_x(3)) / 2}]
set pair_01 [expr {($tap_x(0) + $tap_x(1)) / 2}]
set leg_west   [stage_count [expr {abs($trunk_y - $root_y)}] $trunk_spacing]
set leg_centre [stage_count [expr {abs($middle - $trunk_x)}] $trunk_spacing]
set leg_pair   [stage_count [expr {abs($middle - $pair_01)}] $trunk_spacing]
set leg_tap    [stage_count [expr {abs($pair_01 - $tap_x(0))}] $trunk_spacing]
set trunk_stages [expr {$leg_west + $leg_centre + $leg_pair + $leg_tap}]
set inverters    [expr {$trunk_stages - ($::env(TOP_TRUNK_FIRST) ne "" ? 1 : 0)}]
if {[string match INV* $trunk_master] && $inverters % 2} {
  incr leg_west
  incr trunk_stages
}
puts "trunk: $trunk_stages stages of $trunk_master to each tap, first stage [expr {$::env(TOP_TRUNK_FIRST) ne "" ? $::env(TOP_TRUNK_FIRST) : $trunk_master}] (west $leg_west, centre $leg_centre, pair $leg_pair, tap $leg_tap)"

# A buffer may take the first stage, whose small input keeps the root mux
# fast
set west [buffered_wire trunk_core $trunk_master $core_net $trunk_x $root_y $trunk_x $trunk_y $trunk_spacing \
  $leg_west $::env(TOP_TRUNK_FIRST)]
set centre [buffered_wire trunk_core $trunk_master $west $trunk_x $trunk_y $middle $trunk_y $trunk_spacing $leg_centre]
foreach {first second} {0 1 2 3} {
  set pair_x [expr {($tap_x($first) + $tap_x($second)) / 2}]
  set pair [buffered_wire trunk_core $trunk_master $centre $middle $trunk_y $pair_x $trunk_y $trunk_spacing \
    $leg_pair $::env(TOP_TRUNK_FORK)]
  foreach column [list $first $second] {
    set tap_net($column) [buffered_wire trunk_core $trunk_master $pair $pair_x $trunk_y \
      $tap_x($column) $trunk_y $trunk_spacing $leg_tap $::env(TOP_TRUNK_FORK)]
  }
}

# Root and partition muxes in SLVT like every other clock cell; the core
# root mux came out of synthesis in RVT at 59 ps, against 37 in SLVT
foreach inst [concat [lmap index {0 1 2 3 4 5 6 7} { set mux($index) }] $core_mux $fabric_mux] {
  $inst swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL]]
}
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index / 2}]
  move_pins [list [$mux($index) findITerm B2] [$mux($index) findITerm C2]] $tap_net($column)
}

# Tap buffers between each mux and its partition's clock pin. The mux
# alone drove the pin at about 65 ps of slew, which slowed the mux itself
# and the first stage of the partition's tree.
for {set index 0} {$index < 8} {incr index} {
  set clock_pin [$partition($index) findITerm clk]
  set mux_net   [[$mux($index) findITerm Y] getNet]
  lassign [$mux($index) getLocation] mux_x mux_y
  set tap_buffer [odb::dbInst_create $block [$db findMaster $::env(TOP_TAP_BUFFER)] tap_buffer_$index]
  set tap_output [odb::dbNet_create $block tap_buffer_${index}_out]
  [$tap_buffer findITerm A] connect $mux_net
  [$tap_buffer findITerm Y] connect $tap_output
  move_pins [list $clock_pin] $tap_output
  place_clock_cell $tap_buffer [expr {[microns $mux_x] + 1.0}] [microns $mux_y]
  lappend clock_cells $tap_buffer
}

# Mux selects: one net from the gate of test_mode and scan_en runs 460 um
# along the spine to all eight muxes, which repair leaves unbuffered, since
# it is constant in every mode. Each column's muxes get a buffer at their
# tap, chained outwards from the gate.
set select_net [[$mux(0) findITerm B1] getNet]
set select_gate_x [microns [lindex [[driver_of $select_net] getLocation] 0]]
set select_pins [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} {
    set x [microns [lindex [[$iterm getInst] getLocation] 0]]
    set best 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - $tap_x($column)) < abs($x - $tap_x($best))} {
        set best $column
      }
    }
    dict lappend select_pins $best $iterm
  }
}
set select_y [expr {$spine_centre - 5.5 * $row_height}]
set westwards [lsort -integer -decreasing [lmap column {0 1 2 3} {
  expr {$tap_x($column) < $select_gate_x ? $column : [continue]} }]]
set eastwards [lsort -integer [lmap column {0 1 2 3} {
  expr {$tap_x($column) >= $select_gate_x ? $column : [continue]} }]]
foreach columns [list $westwards $eastwards] {
  set source $select_net
  foreach column $columns {
    set source [new_buffer select_$column $::env(TOP_SELECT_BUFFER) $source \
      [expr {$tap_x($column) - 4.0}] $select_y]
    move_pins [dict get $select_pins $column] $source
  }
}

# ----------------------------------------------------------------------------
# Register branches
# ----------------------------------------------------------------------------
# Each column's top flops hang on a delay chain at the tap, so that they
# are clocked inside the partitions' window; the chain starts at a guess
# and is trimmed once the trees stand.
set delay_master $::env(TOP_DELAY_BUFFER)
set chain_start  $::env(TOP_CHAIN_START)

proc delay_chain {prefix source x y count} {
  set net $source
  for {set step 0} {$step < $count} {incr step} {
    set net [new_buffer ${prefix}_$step $::delay_master $net [expr {$x + 1.0 * $step}] $y]
  }
  return $net
}

set branch_row_y [expr {$spine_centre - 3.5 * $row_height}]
for {set column 0} {$column < 4} {incr column} {
  set branch_net($column) [delay_chain chain_$column $tap_net($column) [expr {$tap_x($column) + 2.0}] \
    $branch_row_y $chain_start]
  move_pins [dict get $column_flops $column] $branch_net($column)
}

# Fabric branch: its chain climbs the west strip from the fabric mux to the
# middle of the fabric flops, because the fabric tree must arrive in the
# core window too.
set fabric_ys [lsort -real [lmap pin $fabric_flops { microns [lindex [[$pin getInst] getLocation] 1] }]]
set fabric_y  [lindex $fabric_ys [expr {[llength $fabric_ys] / 2}]]
lassign [$fabric_mux getLocation] fabric_x fabric_root_y
set fabric_root_y [microns $fabric_root_y]
set fabric_count  $::env(TOP_FABRIC_CHAIN_START)
set net $fabric_net
for {set step 0} {$step < $fabric_count} {incr step} {
  set y [expr {$fabric_root_y + ($fabric_y - $fabric_root_y) * $step / ($fabric_count - 1.0)}]
  set net [new_buffer fabric_chain_$step $delay_master $net $::env(TOP_FABRIC_X) $y]
}
set fabric_branch $net
move_pins $fabric_flops $fabric_branch

# ----------------------------------------------------------------------------
# Test clock trunks
# ----------------------------------------------------------------------------
# A mux takes its test clock on A2 and C1. Group 0 shifts on test_clk_0,
# which the root mux already puts on the functional trunk in both test
# modes, so partitions 0 and 5 take it from their taps. The mux still gives
# select ? test_clk_0 : trunk, because its select implies test_mode, and the
# top's flops and these partitions then share one clock path in shift as in
# capture.
for {set index 0} {$index < 8} {incr index} {
  if {$mux_group($index) == 0} {
    move_pins [list [$mux($index) findITerm A2] [$mux($index) findITerm C1]] $tap_net([expr {$index / 2}])
  }
}

# Thin trunks from the other test clock pins to the taps of their groups'
# partitions, on the default rule: north in the west strip, then east
# along the spine, each on its own row.
set thin_master  $::env(TOP_THIN_BUFFER)
set thin_spacing $::env(TOP_THIN_SPACING)

# With inverters, each leg of a thin trunk has an even count, so that every
# tap along it sees the clock in phase
proc thin_count {length} {
  set count [stage_count $length $::thin_spacing]
  if {[string match INV* $::thin_master] && $count % 2} {
    incr count
  }
  return $count
}
for {set group 1} {$group < 4} {incr group} {
  set port_net [[$block findBTerm test_clk_$group] getNet]
  set members {}
  for {set index 0} {$index < 8} {incr index} {
    if {$mux_group($index) == $group} {
      lappend members $index
    }
  }
  set members [lsort -command {apply {{a b} { expr {$a / 2 - $b / 2} }}} $members]
  foreach index $members {
    [$mux($index) findITerm A2] disconnect
    [$mux($index) findITerm C1] disconnect
  }

  set x [lindex $::env(TOP_THIN_X) $group]
  set y [expr {$spine_centre + (2 * $group + 2.5) * $row_height}]
  set box [[$block findBTerm test_clk_$group] getBBox]
  set bottom [microns [$box yMin]]
  set net [buffered_wire trunk_test$group $thin_master $port_net $x $bottom $x $y $thin_spacing \
    [thin_count [expr {abs($y - $bottom)}]]]
  set from $x
  foreach index $members {
    set column [expr {$index / 2}]
    set net [buffered_wire trunk_test$group $thin_master $net $from $y $tap_x($column) $y $thin_spacing \
      [thin_count [expr {abs($tap_x($column) - $from)}]]]
    move_pins [list [$mux($index) findITerm A2] [$mux($index) findITerm C1]] $net
    set from $tap_x($column)
  }
}

# ----------------------------------------------------------------------------
# Trunk rules
# ----------------------------------------------------------------------------
# Double spacing on the functional trunk and the test trunks, on M6 and M7.
# On the default rule the test trunks came in some 15 ps behind the
# functional one at the far column, with no pad left to take out. The kit's width tables have no double width (M6 and
# M7 go from 0.032 to 0.16 um), and the router writes a width that the table
# lacks as a taper without its spacing. The next width in the table, 0.16 um,
# jogged around the grid's via stacks in the spine, and the sign-off
# extraction read it some 70 ps slower than the router's own, so the trunk
# keeps the least width unless TOP_TRUNK_WIDTH names one.
if {$::env(TOP_TRUNK_WIDTH) ne ""} {
  create_ndr -name trunk_rule -width $::env(TOP_TRUNK_WIDTH) -spacing *2
} else {
  create_ndr -name trunk_rule -spacing *2
}
foreach net [concat $trunk_nets(trunk_core) $trunk_nets(trunk_test1) $trunk_nets(trunk_test2) $trunk_nets(trunk_test3)] {
  assign_ndr -ndr trunk_rule -net [$net getName]
}
route_on_layers $::env(TOP_TRUNK_LAYERS) [lmap net $trunk_nets(trunk_core) { $net getName }]
for {set group 1} {$group < 4} {incr group} {
  route_on_layers $::env(TOP_THIN_LAYERS) [lmap net $trunk_nets(trunk_test$group) { $net getName }]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# The builder works below the branch nets only and leaves the trunks and
# chains as placed.
set_wire_rc -clock -layer M5
detailed_placement
set branch_names [concat [lmap column {0 1 2 3} { $branch_net($column) getName }] [$fabric_branch getName]]
clock_tree_synthesis \
  -clk_nets $branch_names \
  -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -buf_list $::env(TOP_CTS_BUFFERS) \
  -max_skew $::env(TOP_CTS_MAX_SKEW) \
  -max_slew $::env(TOP_CTS_MAX_SLEW) \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------
# The top's flops aim at the partitions' own flops: the mean arrival at the
# eight clock pins plus a share of the way from the earliest to the latest
# clock tree path that the partition's view gives. The share sits low in
# that window, so that the fabric branch's lag still ends inside it. Each
# register branch takes or loses delay
# buffers at the head of its chain until its mean arrival meets that aim.
# The fabric branch is nearly all buffers, where the core's path to the
# taps is mostly wide wire, so the fabric tree runs faster than the core's
# at FF (about 45 ps when both meet at SS), and test-mode hold from the
# fabric flops into the core flops missed there. It aims a lag behind the
# core at SS, so that the two trees meet in between.
# A view written before the partition's tree has no insertion and the load
# of every flop on its clock pin, so the aim then comes from the taps, a
# typical mux delay and the planned insertion instead.
proc arrival {pin} {
  get_property $pin arrival_max_rise
}
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
  }
  expr {$sum / max(1, [llength $iterms])}
}
proc partition_pin_arrivals {} {
  lmap index {0 1 2 3 4 5 6 7} { arrival [get_pins [$::partition($index) getName]/clk] }
}

set partition_insertion [partition_insertion $::env(TOP_BRANCH_SHARE)]
set view_has_tree [expr {$partition_insertion > 0.0}]
if {!$view_has_tree} {
  puts "WARNING: the partition's view has no clock tree; the top aims at the planned insertion"
}
proc tap_arrivals {} {
  lmap index {0 1 2 3 4 5 6 7} { arrival [get_pins [$::mux($index) getName]/B2] }
}
proc balance_target {} {
  if {$::view_has_tree} {
    set pins [partition_pin_arrivals]
    return [expr {[tcl::mathop::+ {*}$pins] / 8.0 + $::partition_insertion}]
  }
  set taps [tap_arrivals]
  expr {[tcl::mathop::+ {*}$taps] / 8.0 + $::env(TOP_PLANNED_MUX_DELAY) + $::env(TOP_PLANNED_INSERTION)}
}

# Each chain's head is the input pin of its first buffer
proc chain_head {source} {
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [string match chain_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [string match fabric_chain_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  error "cts: no delay chain on [$source getName]"
}

proc grow_chain {prefix head count} {
  set inst [$head getInst]
  lassign [$inst getLocation] x y
  set pins [list $head]
  set source [$head getNet]
  set new_source [odb::dbNet_create $::block ${prefix}_head_[incr ::grown]]
  move_pins $pins $new_source
  set net $source
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::delay_master] ${prefix}_pad_$::grown\_$step]
    [$buffer findITerm A] connect $net
    set net [expr {$step == $count - 1 ? $new_source : [odb::dbNet_create $::block ${prefix}_pad_$::grown\_$step\_out]}]
    [$buffer findITerm Y] connect $net
    place_clock_cell $buffer [expr {[microns $x] - 1.0 * ($step + 1)}] [microns $y]
    lappend ::clock_cells $buffer
  }
}

proc shrink_chain {head count} {
  for {set step 0} {$step < $count} {incr step} {
    set inst [$head getInst]
    set source [$head getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
    if {![llength $loads] || [llength [$output getITerms]] > 2} {
      return
    }
    set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $inst]
    odb::dbInst_destroy $inst
    move_pins $loads $source
    odb::dbNet_destroy $output
    set head [lindex $loads 0]
    if {![string match *chain_* [[$head getInst] getName]]} {
      return
    }
  }
}

# Delay of one chain stage, from the chain of the first column
set ::grown 0
set first_stage [get_pins chain_0_0/A]
set last_stage  [get_pins chain_0_[expr {$chain_start - 1}]/Y]
set stage_delay [expr {([arrival $last_stage] - [arrival $first_stage]) / $chain_start}]
puts [format "balance: %.1f ps a chain stage, partition insertion %.1f ps from the view" \
  $stage_delay $partition_insertion]
for {set round 0} {$round < 3} {incr round} {
  set target  [balance_target]
  puts "balance round $round: taps [join [lmap value [tap_arrivals] { format %.1f $value }] { }] ps"
  set changed 0
  foreach {name source flops} [list \
      0 $tap_net(0) [dict get $column_flops 0] 1 $tap_net(1) [dict get $column_flops 1] \
      2 $tap_net(2) [dict get $column_flops 2] 3 $tap_net(3) [dict get $column_flops 3] \
      fabric $fabric_net $fabric_flops] {
    set mean  [mean_arrival $flops]
    set aim   [expr {$target + ($name eq "fabric" ? $::env(TOP_FABRIC_LAG) : 0.0)}]
    set steps [expr {round(($aim - $mean) / $stage_delay)}]
    puts [format "balance round %d: branch %-6s mean %.1f ps, aim %.1f ps, %+d buffers" \
      $round $name $mean $aim $steps]
    set head [chain_head $source]
    if {$steps > 0} {
      grow_chain chain_$name $head $steps
      incr changed
    } elseif {$steps < 0} {
      shrink_chain $head [expr {-$steps}]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Test trunks, padded to the functional trunk at every tap
source [file join [file dirname [info script]] clock_balance.tcl]
set ::test_pads 0
balance_test_trunks [lmap index {0 1 2 3 4 5 6 7} { set mux($index) }] $stage_delay $delay_master placement
detailed_placement

# Hand-placed cells and their nets are kept from later repairs, which
# would otherwise buffer the long trunk wires with small cells.
foreach inst [concat $clock_cells [lmap index {0 1 2 3 4 5 6 7} { set mux($index) }] $core_mux $fabric_mux] {
  set_dont_touch [list [$inst getName]]
  set_dont_touch [list [[[$inst findITerm Y] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(MATCHER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Paths into and out of a partition whose view has no tree are timed against
# the load of all its flops on the clock pin, nanoseconds off, so timing is
# repaired only on a view with a tree. The static test controls are freed
# for repair_design, which leaves nets under case analysis alone, so that
# their trees into the partitions keep the pins' slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The same trees reach the reset bypass and the root muxes over long nets,
# which routing lengthens further: an INVx1 on test_mode read 367 ps of
# slew at sign-off against 320. Their inverters and buffers take at least
# the x3 size of their flavour.
proc upsize_static_tree {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)x([0-9]+|p[0-9]+)_(ASAP7_75t_\w+)$} $name -> kind size flavour]} {
        continue
      }
      if {![string is integer $size] || $size < 3} {
        set master [[ord::get_db] findMaster ${kind}x3_$flavour]
        puts "cts: [$inst getName] $name to [$master getName]"
        $inst swapMaster $master
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
foreach port {test_mode scan_en} {
  upsize_static_tree [[$block findBTerm $port] getNet]
}

if {$view_has_tree} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
} else {
  puts "WARNING: timing repair left out until the partition's view has a tree"
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set pins [partition_pin_arrivals]
puts [format "partition clock pins: %s ps" [join [lmap value $pins { format %.1f $value }] " "]]
foreach lib_corner $corners {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $lib_corner \
    [worst_slack -max -corner $lib_corner] [total_negative_slack -max -corner $lib_corner] \
    [worst_slack -min -corner $lib_corner]]
}

write_db  $::env(MATCHER_RESULTS)/4_1_cts.odb
write_def $::env(MATCHER_RESULTS)/4_1_cts.def
