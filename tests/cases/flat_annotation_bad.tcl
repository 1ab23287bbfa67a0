# ============================================================================
# flat_annotation_bad.tcl : flat parasitics with one boundary net left out
# ============================================================================
#
# Run as tclsh flat_annotation_bad.tcl FLAT.spef BAD.spef. The copy loses the
# net driven by the first output buffer of partition 7, so exactly one
# driver of the flat design is left without parasitics.

lassign $argv source target
set input  [open $source]
set output [open $target w]
fconfigure $input  -buffersize 1048576
fconfigure $output -buffersize 1048576

# Name map keys of partition 7's output buffers
set section header
set buffers [dict create]
while {[gets $input line] >= 0} {
  if {[string match "\*D_NET *" $line]} {
    break
  }
  if {[string match "\*NAME_MAP*" $line]} {
    set section map
  } elseif {$section eq "map" && [regexp {^(\*\d+) g_partition\\\[7\\\]\\\.u_partition/(output\d+)$} $line -> key name]} {
    dict set buffers $key $name
  }
  puts $output $line
}
if {![dict size $buffers]} {
  puts stderr "flat_annotation_bad: no output buffer of partition 7 in the name map"
  exit 1
}

# The first net driven by one of them stays out of the copy
set dropped {}
set block [list $line]
while {[gets $input line] >= 0} {
  if {![string match "\*D_NET *" $line]} {
    lappend block $line
    continue
  }
  if {$dropped eq "" && [regexp -line {^\*I (\*\d+):Y O } [join $block \n] -> key] && [dict exists $buffers $key]} {
    set dropped "[lindex $block 0 1] driven by [dict get $buffers $key]/Y"
  } else {
    puts $output [join $block \n]
  }
  set block [list $line]
}
puts $output [join $block \n]
close $input
close $output

if {$dropped eq ""} {
  puts stderr "flat_annotation_bad: no net driven by an output buffer of partition 7"
  exit 1
}
puts "left out: net $dropped"
