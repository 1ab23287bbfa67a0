.. ===========================================================================
.. 020_rtl_fix.rst : table writes and packing fixed, both builds laid out
.. ===========================================================================

=====================================================================
Run 020: table writes through resets, four-lane packing, both builds
=====================================================================

1 Run
=====

Three faults were found in the RTL of both builds at commit ``94ed7c8``
(design review W1 to W3). A table write whose COMMAND had ended with
``busy`` clear could still sit in the broadcast registers or in a
partition's slot behind earlier events, so a core reset or a shift session
lost it in some partitions. At four lanes, the packing rule held a
partition's first beat for the second cycle of a three- or four-word
cluster (first match after 25 cycles), and sent each of a partition's IDs
as its own beat with an empty last beat behind them (20 cycles an event
with 32 matched subscribers).

The fix is commit ``b2e3a6e``, a new RTL freeze of both builds. Ingress
counts, for each targeted partition, the credits owed when a write starts
plus the write's own, and ends the command once every target has returned
them; the event order makes that proof that the SRAM has the word. A core
reset aborts a command only if none of its write had left the core, and
one that had is sent again after the reset. At four lanes an event's first
beat leaves with the IDs it has, in the partition and at the top, and
later beats wait until full or the event ends. The eight-lane partition
synthesizes to the same netlist as before (compared byte for byte).

The directed tests (``make directed``, ``tests/directed``) were run on the
RTL of ``94ed7c8`` and on the fixed RTL, in both builds, as given in the
table below.

=====================================  ========================  ========================
Test                                   ``94ed7c8``               ``b2e3a6e``
=====================================  ========================  ========================
reset_idle, 127 core resets after a    47 (four lanes) and 52    0 wrong in both builds
leaf write's COMMAND                   (eight) with the old
                                       word and aborted clear
reset_busy, 19 resets 0 to 9 ns after  19 of 19 mixed, both      19 of 19 new word
busy clears, partition 0 busy          builds
shift_busy, the same with a shift      7 of 7 mixed, both        7 of 7 new word
session and its exit resets            builds
Latency, clusters of 1 to 4 words      25 cycles with 3 or 4     24 at most (21 to 24 by
(four lanes)                           words                     column)
Rate, 32 matched subscribers (four     20.000 cycles an event    16.000
lanes)
Latency and rate (eight lanes)         24 cycles, 8.000          24 cycles, 8.000
=====================================  ========================  ========================

Both levels of both builds were laid out again by ``make gds views
gds-top views-top`` and ``make VARIANT=lanes8 gds views gds-top
views-top`` from the files of commit ``7d4738f``, with four threads, and
judged by a whole ``signoff run`` of each level with ``--record``, one run
at a time, against the renewed lock (the bench with the layout (d) bound
of design review D1). The four-lane top's global route ended with no edge
over capacity, for which the router writes no report, and the route
stage had stopped on the missing file; commit ``7d4738f`` reads a missing
report as no overflow. The project's own checks ran on the routed layouts
with the scripts of commit ``2f24112`` (the 595 ps insertion item and the
scan_en bound of W4 and W5).

2 Sign-off
==========

The last lines of the four runs are given below.

.. code-block:: text

   SIGNOFF PASS match_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS matcher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS match_partition_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS matcher_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of every level are given in the table below.

=============================  ==============  ==============  ==============  ==============
Figure                         Partition, 4    Top, 4 lanes    Partition, 8    Top, 8 lanes
                               lanes                           lanes
=============================  ==============  ==============  ==============  ==============
Setup slack, SS                +15.0 ps        +9.8 ps         +20.1 ps        +24.2 ps
Hold slack, FF, func           +10.2 ps        +20.7 ps        +8.5 ps         +19.3 ps
Hold slack, FF, shift and      +10.2 ps        +19.5 ps        +8.5 ps         +20.3 ps
capture
Synthesized cells              25,020          23,486          30,925          26,469
Placed cells (no fill, taps)   28,929          33,331          35,678          34,437
Power (workload)               21.49 mW        180.53 mW       23.05 mW        193.79 mW
Static drop                    0.28% (1.93     1.28% (8.97     0.33% (2.28     1.25% (8.72
                               mV)             mV)             mV)             mV)
Mutants, all / control         28 of 30, 17    26 of 30, 20    26 of 30, 19    26 of 30, 19
                               of 20           of 20           of 20           of 20
Coverage, lines / branches     100% / 100%     100% / 100%     100% / 100%     100% / 100%
Bench                          15 of 15        20 of 20        15 of 15        20 of 20
=============================  ==============  ==============  ==============  ==============

The top's worst setup path (+9.8 ps, run 013: +49.2) runs from the
``match_ready`` port, in its input budget, to the enables of the output
register's 64 data flops; the new first-beat term of the packer is not on
it. The eight-lane partition's layout is that of run 019 (same netlist,
same files); its whole run was repeated against the renewed lock. The
tops' runs take the directed tests as an extra bench in their coverage and
mutant runs.

3 Clock
=======

The clock check at SS, every flop and every mode, is given in the table
below against each build's budget and the requirement's 595 ps.

==============================  ==========================  ==========================
Item                            Four lanes (budget)         Eight lanes (budget)
==============================  ==========================  ==========================
Insertion, flat, func           588.1 ps (570)              548.7 ps (580)
Insertion, flat, capture        588.6 ps (570)              549.2 ps (580)
Insertion, flat, shift          559.6 to 591.7 ps (570)     547.0 to 552.3 ps (580)
Requirement's 595 ps            met by 3.3 ps               met by 42.7 ps
Skew, flat                      35.4 to 55.7 ps (80)        35.1 to 43.2 ps (80)
Pins of one clock               2.6 to 13.9 ps apart (30)   0.6 to 14.8 ps apart (30)
Top segment to the pins         368.4 to 400.3 ps (385)     367.6 to 372.9 ps (390)
Partition tree from its pin     193.7 ps (185)              181.8 ps (190)
``fabric_clk``                  550.1 ps, skew 5.5 ps       548.1 ps, skew 4.9 ps
==============================  ==========================  ==========================

At four lanes the budget items miss as in release 1.2 (run 013: 592.8 ps
func, up to 593.6 in shift, top segment up to 401.0, tree 195.1 ps) and
stay listed in ``signoff/pending`` with these figures. At eight lanes
every item meets its budget. The requirement's 595 ps, now an item that no
pending row covers, passes in every mode of both builds.

4 Flat timing and own checks
============================

Flat timing across both levels passes every item in both builds, as given
in the table below. The scan_en bound times every clock gate of shift
groups 1 to 3.

=================================  ==========================  ==========================
Item                               Four lanes                  Eight lanes
=================================  ==========================  ==========================
Setup, SS, func / shift / capture  +7.5 / +179.4 / +1,642.5    +13.6 / +285.4 / +1,740.4
                                   ps                          ps
Hold, FF, every mode               +9.8 ps                     +8.7 ps
Shift hold timed (SI pins)         49,265 of 49,265            60,489 of 60,489
scan_en to gates, groups 1 to 3    2,100 of 2,100 timed,       5,844 of 5,844 timed,
                                   +2,075.0 ps SS, +3,472.2    +2,829.6 ps SS, +3,827.2
                                   ps FF                       ps FF
=================================  ==========================  ==========================

The worst flat setup path lies inside a partition (cluster queue occupancy,
+15.0 ps in the partition's own run), as in run 013.

The shift simulation passes through all 4 partition chains and all 37 top
chains in both builds, the four-state reset runs pass at both levels, and
the floorplan check passes every item (four lanes: SLVT 6.4% and 12.6%,
partition 54.1%; eight lanes: SLVT 3.2% and 22.8%, partition 54.8%). The
drop check of both levels added passes, as given in the table below
(limit 3% per rail, partition share 0.8%, landing 2.2%).

=================================  ==========================  ==========================
Item                               Four lanes                  Eight lanes
=================================  ==========================  ==========================
Shift, worst group                 2.535% (group 0, VSS)       2.667% (group 3, VDD)
Workload x 1.25                    1.785%                      1.869%
Partition's own share              0.752%                      0.792%
Top at a landing                   1.788%                      1.972%
=================================  ==========================  ==========================

5 Not run
=========

The release run of one commit (``make signoff`` on a clean clone, and
``make release-lanes8``) was not run on these layouts for either build.
The hand-off files were not written again.
