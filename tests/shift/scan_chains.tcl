# ============================================================================
# scan_chains.tcl : trace the stitched scan chains of a netlist
# ============================================================================

source [file join [file dirname [info script]] netlist.tcl]

set options {-top "" -access ports -out . -models {} -netlist {} -partition match_partition}
set key ""
foreach word $argv {
  if {[string match -* $word]} {
    set key $word
    if {$key ni {-models -netlist}} {
      dict set options $key ""
    }
    continue
  }
  if {$key in {-models -netlist}} {
    dict lappend options $key $word
  } else {
    dict set options $key $word
  }
}
set top       [dict get $options -top]
set access    [dict get $options -access]
set out       [dict get $options -out]
set partition [dict get $options -partition]

foreach file [dict get $options -models] {
  netlist::read_models $file
}
foreach file [dict get $options -netlist] {
  netlist::read_netlist $file
}
netlist::index_drivers

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc is_scan_flop {cell} {
  expr {[info exists netlist::direction($cell,SI)] &&
        ([info exists netlist::direction($cell,QN)] || [info exists netlist::direction($cell,Q)])}
}

proc is_flop {cell} {
  expr {[info exists netlist::direction($cell,CLK)] &&
        ([info exists netlist::direction($cell,QN)] || [info exists netlist::direction($cell,Q)])}
}

proc repeater {cell} {
  if {[regexp {^(BUF|HB)} $cell]} {
    return buffer
  }
  if {[regexp {^INV} $cell]} {
    return inverter
  }
  return ""
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Walks from a bit in the module at the bottom of frames towards the chain's
# input. frames lists {parent_module instance} from the top down. Returns a
# dict: status, end (the scan input bit reached), flops (input first) and
# inversions. The chain ends at a module input once frames is down to floor
# levels.
proc trace {module frames bit floor} {
  set flops {}
  set inversions 0
  set seen {}

  while {1} {
    set here "[netlist::path $frames {}]|$bit"
    if {[dict exists $seen $here]} {
      return [dict create status "loop at $bit" end "" flops $flops inversions $inversions]
    }
    dict set seen $here 1

    if {[string match "1'b*" $bit]} {
      return [dict create status "tied to $bit" end "" flops $flops inversions $inversions]
    }
    if {![info exists netlist::driver($module,$bit)]} {
      return [dict create status "undriven net $bit" end "" flops $flops inversions $inversions]
    }
    set source $netlist::driver($module,$bit)

    # module input: up a level, or the end of the chain at the bottom frame
    if {[lindex $source 0] eq "port"} {
      if {[llength $frames] == $floor} {
        return [dict create status ok end $bit flops $flops inversions $inversions]
      }
      lassign [lindex $frames end] parent instance
      set frames [lrange $frames 0 end-1]
      lassign $netlist::port_bit($module,$bit) port position
      set bit [lindex [dict get $netlist::pins($parent,$instance) $port] $position]
      set module $parent
      continue
    }

    if {[lindex $source 0] eq "assign"} {
      set bit [lindex $source 1]
      continue
    }

    lassign $source instance pin position
    set cell $netlist::type($module,$instance)

    # hierarchical instance: down into its output port
    if {[info exists netlist::defined($cell)]} {
      lappend frames [list $module $instance]
      set bit [lindex [netlist::port_bits $cell $pin] $position]
      set module $cell
      continue
    }

    if {[is_scan_flop $cell]} {
      set flops [linsert $flops 0 [netlist::path $frames $instance]]
      if {$pin eq "QN"} {
        incr inversions
      }
      set bit [lindex [dict get $netlist::pins($module,$instance) SI] 0]
      continue
    }

    switch -- [repeater $cell] {
      buffer {
        set bit [lindex [dict get $netlist::pins($module,$instance) A] 0]
      }
      inverter {
        incr inversions
        set bit [lindex [dict get $netlist::pins($module,$instance) A] 0]
      }
      default {
        set name [netlist::path $frames $instance]
        return [dict create status "reaches $cell $name" end "" flops $flops inversions $inversions]
      }
    }
  }
}

# Flops of the design below a module, counted through the hierarchy
proc count_flops {module} {
  set scan 0
  set plain 0
  foreach instance $netlist::instances($module) {
    set cell $netlist::type($module,$instance)
    if {[info exists netlist::defined($cell)]} {
      lassign [count_flops $cell] below_scan below_plain
      incr scan $below_scan
      incr plain $below_plain
    } elseif {[is_scan_flop $cell]} {
      incr scan
    } elseif {[is_flop $cell]} {
      incr plain
    }
  }
  list $scan $plain
}

# ----------------------------------------------------------------------------
# Chains to trace
# ----------------------------------------------------------------------------
# Each entry: chain number, module, frames, output bit, input bit expected,
# and the testbench's names of the chain's input and output. With -access
# pins each partition instance's chains are traced and driven at its own
# scan pins, for a top whose partition chains are not yet on its ports.
set chains {}
if {$access eq "ports"} {
  set index 0
  foreach bit [lreverse [netlist::port_bits $top scan_out]] {
    lappend chains [list $index $top {} $bit "scan_in\[$index\]" \
                      "scan_in\[$index\]" "scan_out\[$index\]"]
    incr index
  }
} else {
  foreach instance $netlist::instances($top) {
    if {$netlist::type($top,$instance) ne $partition} {
      continue
    }
    if {![regexp {\[(\d+)\]} $instance -> number]} {
      error "scan: no partition number in $instance"
    }
    set index 0
    foreach bit [lreverse [netlist::port_bits $partition scan_out]] {
      set chain [expr {4 * $number + $index}]
      set name "dut.$instance .scan_out\[$index\]"
      lappend chains [list $chain $partition [list [list $top $instance]] $bit "scan_in\[$index\]" \
                        "dut.$instance .scan_in\[$index\]" $name]
      incr index
    }
  }
  set chains [lsort -integer -index 0 $chains]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $out
set report [open [file join $out chains.rpt] w]
set order  [open [file join $out chains.order] w]
set bench  [open [file join $out chains.svh] w]

set on_chains 0
set longest 0
set faults 0
set rows {}
foreach entry $chains {
  lassign $entry chain module frames bit expected drive_name observe_name
  set result [trace $module $frames $bit [llength $frames]]
  set status [dict get $result status]
  set length [llength [dict get $result flops]]
  if {$status eq "ok" && [dict get $result end] ne $expected} {
    set status "starts at [dict get $result end]"
  }
  if {$status ne "ok"} {
    incr faults
    set stitched 0
  } else {
    set stitched $length
    incr on_chains $length
  }
  set longest [expr {max($longest, $stitched)}]
  set inverting [expr {[dict get $result inversions] % 2}]
  lappend rows [list $chain $stitched $length [dict get $result inversions] $status \
                  [lindex [dict get $result flops] 0] [lindex [dict get $result flops] end]]
  set position 0
  foreach flop [dict get $result flops] {
    incr position
    puts $order "$chain $position $flop"
  }
  lappend checkers [list $chain $stitched $inverting $drive_name $observe_name]
}

lassign [count_flops $top] scan_flops plain_flops
if {$access eq "pins"} {
  set scope "partition instances"
  lassign [count_flops $partition] per_partition
  set expected_on_chains [expr {$per_partition * [llength $chains] / 4}]
} else {
  set scope "design"
  set expected_on_chains $scan_flops
}

puts $report [format "%-6s  %-8s  %-6s  %-10s  %s" Chain Stitched Flops Inversions Status]
foreach row $rows {
  lassign $row chain stitched length inversions status first last
  puts $report [format "%-6d  %-8d  %-6d  %-10d  %s" $chain $stitched $length $inversions $status]
}
puts $report ""
puts $report "scan flops in the design:      $scan_flops"
puts $report "flops without scan:            $plain_flops"
puts $report "scan flops on traced chains:   $on_chains (of $expected_on_chains in the $scope)"
puts $report "longest chain:                 $longest"
puts $report "shift cycles per pattern:      $longest"
close $report
close $order

# ----------------------------------------------------------------------------
# Checker instances
# ----------------------------------------------------------------------------
# A chain that could not be traced still gets a checker, with a stitched
# length of 0, so that the simulation shows what its output does.
puts $bench "localparam int LONGEST = $longest;"
puts $bench "localparam int SHIFTS  = [expr {$longest > 0 ? $longest + 256 : 4096}];"
puts $bench ""
foreach entry $checkers {
  lassign $entry chain stitched inverting drive_name observe_name
  if {$access eq "ports"} {
    set drive "scan_in\[$chain\]"
    set observe "scan_out\[$chain\]"
  } else {
    set drive "probe_in\[$chain\]"
    set observe "$observe_name"
    puts $bench "initial force $drive_name = probe_in\[$chain\];"
  }
  puts $bench "chain_checker #(.CHAIN($chain), .STITCHED($stitched), .INVERTING(1'b$inverting), .SHIFTS(SHIFTS),"
  puts $bench "                .GROUP(CHAIN_GROUP\[$chain\]), .STOPS(STOP_CYCLES > 0)) u_chain_$chain ("
  puts $bench "  .clock       (test_clock\[CHAIN_GROUP\[$chain\]\]),"
  puts $bench "  .stopped     (stopped),"
  puts $bench "  .scan_in     ($drive),"
  puts $bench "  .scan_out    ($observe ),"
  puts $bench "  .finished    (finished\[$chain\]),"
  puts $bench "  .passed      (passed\[$chain\]),"
  puts $bench "  .stop_passed (stop_passed\[$chain\])"
  puts $bench ");"
  puts $bench ""
}
close $bench

# Missing coverage is a fault as well, but one the simulation cannot show
if {$on_chains != $expected_on_chains} {
  incr faults
}
puts "scan: [llength $chains] chains, $on_chains of $expected_on_chains scan flops on them, $faults faults"
exit [expr {$faults > 0}]
