.. ===========================================================================
.. 003_top_place.rst : first placement of the top level
.. ===========================================================================

==================================================
Run 003: top level placed at 1.0 GHz
==================================================

1 Setup
=======

The top was synthesized with the partition as a black box timed by its
placed SS view (23,319 cells), floorplanned as a 639.4 x 319.7 um outline
with the eight partitions in two rows of four, the north row mirrored, a
spine of 11.88 um and vertical channels of 4.2 um, given an M7 strap layer
on the partitions' M6 supply pins and an M8 and M9 mesh fed from a 13 x 7
bump array on a 50 um pitch, and placed timing-driven at SS with the spine
units first guided into west-to-east order. Commands: ``make place-top
congestion-top check-floorplan``.

2 Results
=========

The figures of the placed top are listed below (from
``3_place_summary.rpt`` and the trial global route).

==============================  ================================
Figure                          Value
==============================  ================================
Setup WNS, SS, func             +71.9 ps (-75.5 ps before repair)
Setup TNS                       0.0 ps
Hold WNS, ideal clocks          -34.9 ps (repaired after the tree)
Standard cells                  32,073
SLVT share                      5.1% of cells
Trial global route overflow     689 tracks on 682 gcell edges
Floorplan check                 0 failed (outline 2:1, channels at most 12 um, pins, mirroring)
Early sign-off                  PARTIAL: lock, placement, exceptions, constrained and sdc pass
==============================  ================================

The median positions of the spine units follow the data flow: ingress at
1.6 um, merge nodes at 154, 218, 377 and 498 um, deduplication at 630 um.
The trial route's overflow lies mostly on the spine at column 3 (377 of the
tracks), where the fourth merge node meets the deduplication, and in the
east strip. The west end and column 0 carry none, which leaves the
broadcast's spine tracks free. This overflow is the first item for the
global route of the top.
