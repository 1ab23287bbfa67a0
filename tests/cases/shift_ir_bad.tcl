# ============================================================================
# shift_ir_bad.tcl : partition with its east VDD straps cut from M6
# ============================================================================
#
# Sourced by the partition's drop run in shift after the design is
# read. The VDD vias between M5 and M6 over the east half are removed, so
# that half reaches its M6 sources only along the rails.

set block    [ord::get_db_block]
set die      [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set removed  0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] || [$wire xMin] < $middle_x} {
      continue
    }
    set via [$wire getBlockVia]
    if {$via eq "NULL"} {
      set via [$wire getTechVia]
    }
    if {[[$via getTopLayer] getName] eq "M6"} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "removed $removed VDD vias from M5 to M6"
