# ============================================================================
# shift_groups_bad.tcl : top netlist with two tap muxes' test clocks swapped
# ============================================================================

# Arguments: cell models, top netlist, top module, two partition numbers,
# output netlist. The partitions must be in different shift groups other
# than group 0, whose tap muxes take test_clk_0 through the core trunk.
source [file join [file dirname [info script]] .. shift netlist.tcl]

lassign $argv models source_netlist top first second output

netlist::read_models $models
netlist::read_netlist $source_netlist
netlist::index_drivers

# ----------------------------------------------------------------------------
# Tap mux of a partition
# ----------------------------------------------------------------------------
# Inverters count as buffers here, because the trunks repeat with pairs
# of them and the swap needs only the port that a mux input comes from
proc is_buffer {cell} {
  regexp {^(BUF|HB|INV)} $cell
}

# Follows a bit back through buffers, inverters and assigns; returns the
# first driver that is none of these, as {port name} or {cell instance}
proc source_of {module bit} {
  while {1} {
    if {![info exists netlist::driver($module,$bit)]} {
      return [list undriven $bit]
    }
    set driver $netlist::driver($module,$bit)
    switch -- [lindex $driver 0] {
      port {
        return [list port $bit]
      }
      assign {
        set bit [lindex $driver 1]
        continue
      }
    }
    set instance [lindex $driver 0]
    set cell $netlist::type($module,$instance)
    if {![is_buffer $cell]} {
      return [list cell $instance]
    }
    set bit [lindex [dict get $netlist::pins($module,$instance) A] 0]
  }
}

# Returns {mux_instance test_pins test_net test_port}
proc tap_mux {top partition} {
  set name "\\g_partition\[$partition\].u_partition"
  if {![info exists netlist::pins($top,$name)]} {
    error "swap: no instance $name in $top"
  }
  set clock [lindex [dict get $netlist::pins($top,$name) clk] 0]
  lassign [source_of $top $clock] kind mux
  if {$kind ne "cell"} {
    error "swap: clk of $name comes from $kind $mux, not a mux cell"
  }

  # Test inputs are those that reach a test_clk port through buffers only
  set cell $netlist::type($top,$mux)
  set pins {}
  set nets {}
  set port ""
  dict for {pin bits} $netlist::pins($top,$mux) {
    if {$netlist::direction($cell,$pin) ne "input"} {
      continue
    }
    lassign [source_of $top [lindex $bits 0]] kind reached
    if {$kind eq "port" && [string match test_clk_* $reached]} {
      lappend pins $pin
      lappend nets [lindex $bits 0]
      set port $reached
    }
  }
  if {![llength $pins] || [llength [lsort -unique $nets]] != 1} {
    error "swap: $mux ($cell) of partition $partition has no single test clock input"
  }
  list $mux $pins [lindex $nets 0] $port
}

lassign [tap_mux $top $first] first_mux first_pins first_net first_port
lassign [tap_mux $top $second] second_mux second_pins second_net second_port
if {$first_port eq $second_port} {
  error "swap: partitions $first and $second both take $first_port"
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# Escaped names keep the space that ends them
proc written {name} {
  expr {[string index $name 0] eq "\\" ? "$name " : $name}
}

proc reconnect {text mux pins net} {
  regsub -all {[^A-Za-z0-9_ ]} [written $mux] {\\&} quoted
  if {![regexp -indices "\\s$quoted\\s*\\(" $text match]} {
    error "swap: no instance $mux in the netlist text"
  }
  set start [lindex $match 0]
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  foreach pin $pins {
    if {![regsub "\\.$pin\\s*\\(\[^)\]*\\)" $statement ".$pin\([written $net]\)" statement]} {
      error "swap: $mux has no $pin pin"
    }
  }
  string replace $text $start $end $statement
}

set handle [open $source_netlist]
set text [read $handle]
close $handle

set text [reconnect $text $first_mux $first_pins $second_net]
set text [reconnect $text $second_mux $second_pins $first_net]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "swap: partition $first ($first_mux [join $first_pins ,]) now on $second_port,\
      partition $second ($second_mux [join $second_pins ,]) now on $first_port"
