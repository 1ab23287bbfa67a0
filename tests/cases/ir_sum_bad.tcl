# ============================================================================
# ir_sum_bad.tcl : partition without M5 to M6 vias at its busiest corner
# ============================================================================
#
# Sourced by the partition's drop run after the design is read. The VDD
# vias from M5 to M6 inside the box below are removed, so the cells there
# reach M6 along the M5 straps only. The box holds the adder cluster that
# sets the partition's worst drop in shift.

set box_um  {70.0 118.0 118.0 154.0}
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
lassign [lmap value $box_um { expr {round($value * $dbu)} }] left bottom right top
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} {
      continue
    }
    lassign [$wire getViaXY] x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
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
