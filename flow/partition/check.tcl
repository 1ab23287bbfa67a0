# ============================================================================
# check.tcl : placed partition against constraints, macros and supplies
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(BUILD_DIR)
read_db $out/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any message while the SDC is read means a name that matches nothing or a
# command that did not apply.
with_output_to_variable sdc_log {
  read_sdc $::env(PARTITION_SDC)
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}

with_output_to_variable setup_log {
  check_setup -verbose
}
puts -nonewline $setup_log
foreach line [split $setup_log \n] {
  if {[regexp {^Warning|^\[WARNING} $line]} {
    lappend failures "check_setup: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Inside the die, fixed, on the manufacturing grid and apart
set die [$block getDieArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
if {$grid <= 0} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] further supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan output, through the buffers and
# inverters that repair added, to its scan input. Every scan flop must lie
# on exactly one chain.
proc chain_source {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list logic [$driver getName]]
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

set on_chain [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    lassign [chain_source $net] kind found
    if {$kind ne "flop"} {
      break
    }
    if {[dict exists $on_chain [$found getName]]} {
      lappend failures "scan: [$found getName] lies on two chains"
      break
    }
    dict set on_chain [$found getName] $chain
    set net [[$found findITerm SI] getNet]
  }
  if {$kind ne "port" || $found ne "scan_in\[$chain\]"} {
    lappend failures "scan: chain $chain does not reach scan_in\[$chain\] ($kind $found)"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $on_chain] != $scan_flops} {
  lappend failures "scan: [dict size $on_chain] of $scan_flops scan flops are on a chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL ($mode) $failure"
  }
  exit 1
}
puts "CHECK PASS ($mode) constraints, macros, supplies and [dict size $on_chain] flops on $::env(SCAN_CHAINS) chains"
