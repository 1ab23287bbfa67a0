# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================
#
# The stock scan commands fail on this kit, so both steps edit the database
# directly. ASAP7's scan flop SDFH has only QN, like the DFFHQN that
# synthesis maps to, so every functional net stays as it is and each chain
# inverts at every stage.

# Port net, made if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold, in place, with SE on
# scan_en and SI looped to its own QN until the chains are stitched. The
# test enables of the clock gates move to scan_en as well.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for $master"
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$pin isSpecial]} {
        lappend connections [[$pin getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable

    # A register kept without readers has no output net yet, and the chain
    # needs one
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    if {$status ne "NONE"} {
      $flop setOrient $orientation
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set test_enable [$inst findITerm SE]
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  }

  remove_unloaded_ties $block
  global_connect
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
}

# Tie cells whose outputs lost every reader to the scan edits
proc remove_unloaded_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL" &&
          ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The flops are cut into as many vertical strips as there are chains, by x,
# so that chain i serves the strip nearest its own scan pins. Within a
# strip the chain climbs the west half and comes back down the east half,
# in bands of rows taken in alternate directions, and both of its ends stay
# near the south edge where the scan pins are.
proc band_order {flops band ascending} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    if {!$ascending} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc stitch_scan_chains {block chains} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(10 * $dbu)}]

  set by_x {}
  foreach flop [scan_flops $block] {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set total [llength $by_x]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }

  # Scan pins in x order, so chain order follows the strips
  set ports {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    lappend ports [list [[$pin getBBox] xMin] $chain]
  }
  set chain_order [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]

  set first 0
  set lengths {}
  foreach chain $chain_order {
    set count [expr {($total - $first) / ($chains - [llength $lengths])}]
    set strip_flops [lrange $by_x $first [expr {$first + $count - 1}]]
    incr first $count

    set half [expr {[llength $strip_flops] / 2}]
    set order [concat \
      [band_order [lrange $strip_flops 0 [expr {$half - 1}]] $band 1] \
      [band_order [lrange $strip_flops $half end] $band 0]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie and joins the last flop's output net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        set tie [$pin getInst]
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
    lappend lengths [llength $order]
  }
  puts "scan: chains of [join $lengths {, }] flops"
}
