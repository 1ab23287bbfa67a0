# ============================================================================
# final.tcl : fillers, extraction and hand-off files of the top
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(MATCHER_RESULTS)/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(MATCHER_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set results $::env(MATCHER_RESULTS)
set reports $::env(MATCHER_REPORTS)

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction and threshold swaps
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, so one SPEF serves every
# corner. A short that detailed routing left is counted below, and the
# extraction keeps its result despite it, so that timing can still be read.
# Setup that the extracted wires still miss is mended by threshold swaps
# alone: the three flavours of a cell share one layout, so the routes stay
# as they are, and the wires are extracted again after the swaps.

# The mux selects are static, but their long nets are held to the slew
# limit: the select buffers and the gate ahead of them take their SLVT twin
# (select_1's input read 323 ps against 320 at sign-off in RVT).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match select_* [$inst getName]]} {
    continue
  }
  set cells [list $inst]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  foreach cell $cells {
    set twin [regsub {_(R|L)$} [[$cell getMaster] getName] _SL]
    if {$twin ne [[$cell getMaster] getName]} {
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster [[ord::get_db] findMaster $twin]
      $cell setDoNotTouch $kept
    }
  }
}
extract_routed $results/6_final.spef
puts [format "final: setup WNS %.1f ps before threshold swaps" [worst_slack -max]]
# Sign-off read the match_ready port path 13 ps worse than the flow does,
# so the swaps aim a wider margin than repair at the tree.
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $::env(TOP_FINAL_SETUP_MARGIN)
extract_routed $results/6_final.spef
puts [format "final: setup WNS %.1f ps, hold WNS %.1f ps at %s" [worst_slack -max] [worst_slack -min] $corner]

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $reports/6_final_antennas.rpt]
puts "final: $drc_count routing rule violations, $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $results/6_final.v
