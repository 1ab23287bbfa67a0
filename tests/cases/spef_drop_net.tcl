# ============================================================================
# spef_drop_net.tcl : a SPEF copy with its first net left out
# ============================================================================
#
# Run as tclsh spef_drop_net.tcl IN.spef OUT.spef. The first *D_NET block
# whose net has a driver is left out of the copy, so exactly one driver of
# the design has no parasitics.

lassign $argv source target
set input  [open $source]
set output [open $target w]
fconfigure $input  -buffersize 1048576
fconfigure $output -buffersize 1048576

set dropped ""
set block {}
proc flush_block {} {
  global block output dropped
  if {![llength $block]} {
    return
  }
  set driven [expr {[lsearch -regexp $block {^\*[IP] \S+ O\M}] >= 0}]
  if {$dropped eq "" && $driven} {
    set dropped [lindex [lindex $block 0] 1]
  } else {
    puts $output [join $block \n]
  }
  set block {}
}

while {[gets $input line] >= 0} {
  if {[string match "\*D_NET *" $line]} {
    flush_block
    lappend block $line
  } elseif {[llength $block]} {
    lappend block $line
    if {[string match "\*END*" $line]} {
      flush_block
    }
  } else {
    puts $output $line
  }
}
flush_block
close $input
close $output

if {$dropped eq ""} {
  puts stderr "spef_drop_net: no driven net in $source"
  exit 1
}
puts "left out net $dropped"
