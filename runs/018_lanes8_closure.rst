.. ===========================================================================
.. 018_lanes8_closure.rst : derivative layouts, sign-off and own checks
.. ===========================================================================

==================================================
Run 018: eight-lane derivative, first closure
==================================================

1 Run
=====

Both derivative levels were built by ``make VARIANT=lanes8 gds views
gds-top views-top`` from the files of commit ``b82e534`` (RTL frozen at
``35e044d``), in a build folder emptied of the derivative's earlier
layouts, and judged by a whole ``signoff run`` of each level with
``--record`` and by the project's own checks on the routed layouts (``make
VARIANT=lanes8 clock-check flat-timing shift-partition shift-top xprop
floorplan-final``). Tree and trunk settings are those of runs 015 and 016.
A first top sign-off run beside the partition's was ended by the
machine's memory limit during its DRC; the top's run was repeated alone.
The last lines of the two runs are given below.

.. code-block:: text

   SIGNOFF FAIL match_partition_lanes8 (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail match_partition: build/signoff/match_partition_lanes8/report.json says FAIL
   PASS  drc          3 of 3 items passed, 3601 s
   SIGNOFF FAIL matcher_lanes8 (not signed off): 27 passed; failed: lock, levels; not applicable: frozen, antenna, rebuilt, faults, record

2 Sign-off
==========

The partition's run ends in SIGNOFF FAIL with lock as its only failing
check (27 checks pass), and the top's with lock and levels (27 checks
pass; levels needs the partition's run to pass): the bench file differs from the locked copy by the
corrected layout (d) bound until the lock is renewed, and the sign-off
command refuses a pending row for lock ("the lock can't be left open").
The figures of both levels are given in the table below.

==========================================  ==================  ==================
Figure                                      match_partition     matcher
                                            _lanes8             _lanes8
==========================================  ==================  ==================
Verdict                                     FAIL on lock alone  FAIL on lock and
                                                                levels alone
Setup slack, SS, every mode                 +8.4 ps             +29.2 ps
Hold slack, FF, every mode                  +8.9 ps             +16.7 ps (func
                                                                +20.2 ps)
Synthesized cells                           30,925              26,287
Placed cells (no fill or taps)              35,914              36,680
Die area                                    25,322.6 um2        227,812.5 um2
Utilization                                 54.7%               .
Power (workload)                            23.34 mW            196.30 mW
Static drop                                 0.33% (2.32 mV)     1.26% (8.83 mV)
Mutants, all / control                      26 of 30, 19 of 20  26 of 30, 19 of 20
Coverage, lines / branches                  100% / 100%         100% / 100%
Bench                                       20 of 20, 8.000     20 of 20
                                            cycles an event,
                                            first match 24
==========================================  ==================  ==================

The partition's sign-off setup slack (+8.4 ps) is well under the flow's
final figure (+25.8 ps) and under the four-lane partition's +42.2 ps; the
deeper result queue of run 017 cost about 18 ps in the flow.

3 Clock
=======

The clock check at SS, every flop and every mode, is given in the table
below against the derivative's budget.

==============================  ==================================  ========
Item                            Measured                            Budget
==============================  ==================================  ========
Insertion, flat, func           567.2 ps (fabric_clk 567.7)         580 ps
Insertion, flat, capture        568.1 ps                            580 ps
Insertion, flat, shift          559.3 to 575.0 ps (group 3 worst)   580 ps
Skew, flat                      35.4 to 44.9 ps (fabric 4.8)        80 ps
Pins of one clock               1.6 to 13.5 ps apart                30 ps
Top segment to the pins         366.5 to 382.2 ps                   390 ps
Partition tree from its pin     195.2 ps (skew 24.6)                190 ps
==============================  ==================================  ========

Every flop meets the derivative's 580 ps, 20 ps or more under the
requirement's 595 ps. The partition's own share misses by 5.2 ps: its tree
read 182.1 ps in the trial of run 015, and the result queue that grew to
12 beats after it moved the tree; that item is listed. At FF the flat
insertion is 355.8 to 406.9 ps.

4 Flat timing and own checks
============================

Flat timing across both levels gives setup +12.1 ps at SS and hold +9.7 ps
at FF in func, hold +9.7 ps (FF) and +32.0 ps (SS) in shift, setup +1,653
ps and hold +32.0 ps at SS in capture, and every one of the 60,460 scan
flops' shift hold timed. One class fails: in shift at SS, scan_en into
the clock gates of partition 5 reads -434.1 ps, as the path below shows.

.. code-block:: text

   2000.0 2544.1 ^ input external delay
     8   20.0   91.6   59.9 2605.5 ^ scan_en_port_buffer354/Y (BUFx4_ASAP7_75t_R)
     ... 13 repair buffers of the top to partition 5 (670 ps to partition 0)
     3   19.6   91.6   88.9 4312.4 ^ g_partition[5].u_partition/scan_en_port_buffer6350/Y
     ... 17 stages of the partition's own scan_en tree (1,520 ps)
                            5750.8   data arrival time   (required 5316.8)

The top drives scan_en through a chain of repair buffers along the die,
and inside the partition the enable reaches the clock gates, now split by
place into 564 copies, through a chain of buffers and inverters. Partition
0, at the start of the top's chain, meets by 575.7 ps. The partition's own
run and the top's run against the partition's view both pass, since each
meets its own budget. The fix is a buffer tree for scan_en at both levels,
which needs a new layout of both; the item is listed.

The shift simulation passes through all 4 partition chains and all 37 top
chains, the four-state reset runs pass at both levels (six credits after
reset), and the floorplan check passes every item (partition 157.6 x
160.7 um, 54.7%, SLVT 4.0%; top 675.0 x 337.5 um at 2.000, channels 2.16
to 11.93 um, SLVT 21.6% of 42,301 cells).

The project's drop check (``make VARIANT=lanes8 ir``), with the power of
both sign-off runs, passes every item. Both levels added, at every
instance, read 2.209% to 2.662% in the shift groups (worst group 3, VDD)
and 1.892% in the workload at 1.25 times its power, against 3% per rail.
The top's own cells read at most 1.442% (workload, VDD) and 0.839% to
1.388% in shift, against release 1.2's 1.968% in shift group 0, with the
two east-strip straps; the landing reads at most 1.974% (shift group 0,
VSS) against 2.2%; the partition reads at most 0.783% (shift, column 1,
VDD) against 0.8%.

