# ============================================================================
# floorplan_bad.tcl : top with an unmirrored partition and a wide channel
# ============================================================================
#
# Sourced by the floorplan check after the placed top is read. Partition 1
# loses its mirror and partition 2 moves 20 um east, so the orientation,
# channel and keep-out checks must fail.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_partition"} {
    continue
  }
  $inst setPlacementStatus PLACED
  if {[regexp {g_partition\\?\[1\\?\]} [$inst getName]]} {
    $inst setOrient R0
  }
  if {[regexp {g_partition\\?\[2\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 20 * $dbu}] $y
  }
}
