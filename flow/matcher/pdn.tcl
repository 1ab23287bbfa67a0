# ============================================================================
# pdn.tcl : top power grid, partition landing and bump feed points
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/2_floorplan.odb
set_wire_values

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channel rails, M7 straps and the M8 / M9 mesh
# ----------------------------------------------------------------------------
# The channels carry no M5 or M6 straps, because the partitions' pins are
# reached from the spine on those layers. Rails join the M7 straps through
# via stacks instead.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8  -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 8.0   -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 8.0   -offset 2.0

# Extra M7 straps in the east strip, as net and x in um from the die's
# west edge. The top's worst own cell lies at the spine's east end, whose
# rail runs to a strap of its net up to 21.6 um away; a strap of the other
# net between the last two carries its current. The strip lies east of
# the spine trunk's last tap, so its via stacks leave the trunk's tracks
# free.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
foreach {net x} $::env(TOP_EAST_STRAPS) {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $die_width -offset $x -nets $net
}

# V6 and V8 cuts are spread beyond the LEF's spacing, which the kit's layout
# rules would otherwise flag (45 nm between V6 cuts where the LEF allows 34).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition landing
# ----------------------------------------------------------------------------
# Each partition brings its supply pins up on M6; the top's M7 straps cross
# them and land with via arrays, V6 cuts 78 nm apart as above.
define_pdn_grid -macro -name partition_grid -cells {match_partition} -voltage_domains CORE -halo 0
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

# The rails' stacks get a V5 via whose M6 pad is 54 nm tall, since the
# generator grows it for M6's minimum area although it joins the V6 via's
# 32 nm bar, and a 54 nm fill over the whole bar then closes the notches.
# That bar takes M6's wide-metal spacing, so in most spine rows no track
# passes both rails' stacks and the spine trunk jogs at every strap.
# TOP_STACK_NARROW_PADS = 1 trims the pad to the bar, as in the kit's own
# VIA56, and takes the fill away from these stacks.
if {$::env(TOP_STACK_NARROW_PADS)} {
  set trimmed {}
  foreach via [$block getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] eq "V5"} {
      $params setYTopEnclosure 0
      $via setViaParams $params
      lappend trimmed [$via getName]
    }
  }
  set fills 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set stacks [dict create]
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] in $trimmed} {
          dict set stacks [join [$box getViaXY] ,] 1
        }
      }
      set extra {}
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] eq "M6"} {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[dict exists $stacks $centre_x,$centre_y]} {
            lappend extra $box
          }
        }
      }
      foreach box $extra {
        odb::dbSBox_destroy $box
        incr fills
      }
    }
  }
  puts "grid: M6 pads of [join $trimmed { }] trimmed, $fills fills over them removed"
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# One bump array covers the outline, centred on it, with VDD and VSS
# alternating in both directions. A bump feeds every M9 strap of its own
# net under its pad, at four points along the strap.
set bump_pitch $::env(TOP_BUMP_PITCH)
set pad_size   $::env(TOP_PAD_SIZE)

set die        [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns    [expr {int(round($die_width / $bump_pitch))}]
set rows       [expr {int(round($die_height / $bump_pitch))}]
set first_x    [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y    [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set straps($net_name) [lsort -real -unique $straps($net_name)]
  set sources($net_name) {}
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bump_x   [expr {$first_x + $column * $bump_pitch}]
    set bump_y   [expr {$first_y + $row * $bump_pitch}]
    set fed      0
    foreach strap_x $straps($net_name) {
      if {abs($strap_x - $bump_x) > $pad_size / 2} {
        continue
      }
      foreach offset {-6.0 -2.0 2.0 6.0} {
        lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap_x [expr {$bump_y + $offset}]]
      }
      incr fed
    }
    if {!$fed} {
      error "bump at $bump_x $bump_y has no $net_name strap under its pad"
    }
  }
}

set output [open $::env(MATCHER_RESULTS)/power_sources.toml w]
puts $output "# Generated by flow/matcher/pdn.tcl from the top's power grid; do not edit."
puts $output [format "# %d x %d bumps on a %.0f um pitch, %.0f um pads, VDD and VSS alternating." \
  $columns $rows $bump_pitch $pad_size]
puts $output "# These keys belong in the \[power\] table of the top's sign-off configuration."
foreach net_name {VDD VSS} {
  puts $output "sources.$net_name = \["
  puts $output "  [join $sources($net_name) ",\n  "]"
  puts $output "\]"
}
close $output
puts "bumps: $columns x $rows, feed points VDD [llength $sources(VDD)], VSS [llength $sources(VSS)]"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(MATCHER_RESULTS)/2_power.odb
write_def $::env(MATCHER_RESULTS)/2_power.def
