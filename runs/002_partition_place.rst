.. ===========================================================================
.. 002_partition_place.rst : first placement of the partition
.. ===========================================================================

==================================================
Run 002: partition placed at 1.0 GHz
==================================================

1 Setup
=======

The partition was synthesized at LANES = 4 with four slots (24,827 cells,
5,619 registers, 334 clock gates), floorplanned on a core of 146.556 x
149.580 um inside a die of 150.876 x 153.900 um, given its grid (M1 and M2
rails, M5 and M6 straps, supply pins on M6), scan-swapped after the
floorplan, placed timing-driven at SS and stitched into four chains by
location (1,404 or 1,405 flops each). Commands: ``make place views
check-partition equiv-partition``.

2 Results
=========

The figures of the placed partition are listed below (from
``3_place_summary.rpt``).

==========================  ============================
Figure                      Value
==========================  ============================
Setup WNS, SS, func         +31.9 ps
Setup TNS                   0.0 ps
Utilization                 52.8% (target 53%)
Cells and taps              30,095 (4,408.7 um2)
SRAMs                       7,174.0 um2
SLVT share                  5.5% of cells (limit 32%)
Scan chains                 4, traced from scan_out to scan_in
Equivalence                 placed netlist equal to the RTL, scan_en 0
Early sign-off              PARTIAL: lock, placement, exceptions, constrained and sdc pass
==========================  ============================

The worst paths start at the bank scheduler's word-queue slot registers and
end at its per-slot pending counts (+31.9 ps), and at the cluster queue's
read pointer into the scheduler's expansion (+65 ps): the one-cycle
expansion and pick that the architecture fixes. The picture (README) shows
the leaf banks in facing pairs on the south edge with the lanes between
them and the directory at the north-west corner near the pin edge.

3 Reset port register
=====================

In earlier placements of the same RTL, the worst path ran from the ``rst_n``
port to the synchronous resets of about 5,600 flops (between +11 and -92 ps
over those runs), because the reset's tree started at the top's register.
The partition now registers ``rst_n`` at its port, and the path no longer
appears among the worst 30. Hold was not repaired at this stage; it is
repaired after the clock tree.
