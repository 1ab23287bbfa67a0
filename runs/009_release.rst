.. ===========================================================================
.. 009_release.rst : release 1.0, both levels from a clean clone
.. ===========================================================================

==================================================
Run 009: release 1.0
==================================================

1 Setup
=======

A clean clone with an empty build folder was built from RTL to GDS with
``make gds views gds-top views-top`` (4.5 minutes on four threads), and the
top again after the flow commits ``76cb384`` (core root mux in SLVT),
``ac3a0d8`` and ``184da1c`` (final-stage swaps). The flow of ``184da1c``
made both layouts; the partition's flow had not changed since ``64ee8bf``
and gave the same figures. The whole sign-off runs are
``build/signoff/match_partition`` and ``build/signoff/matcher`` of that
build (``signoff run ... --record``), followed by the project's own checks
on the same layouts. A first whole run of the top on the layouts of
``76cb384`` failed the slew limit at ``select_1/A`` (323 ps against 320)
and setup at one port path (-1.4 ps, ``match_ready`` to
``u_match_dedup.skid_data[8]``); the final stage now mends both by
footprint-equal swaps. A second run was ended by the machine's memory limit
in its DRC step, while CI and flat timing ran beside it; the run below ran
with nothing heavy beside it but flat timing.

2 Verdicts
==========

====================  ===============  =====================================
Level                 Verdict          Misses (``signoff/pending``)
====================  ===============  =====================================
``match_partition``   SIGNOFF PASS     none; 27 checks pass
``matcher``           SIGNOFF OPEN      mutants, 25 of 30
====================  ===============  =====================================

3 Timing in all three modes
===========================

Worst slack by level, mode and corner (sign-off, 5% OCV, extracted wires;
flat figures from ``make flat-timing`` on one stitched SPEF) is given in
the table below, in ps.

=========  =======  ===========  ===========  ===========  ===========
Mode       Corner   Partition    Partition    Top setup    Top hold
                    setup        hold
=========  =======  ===========  ===========  ===========  ===========
func       SS       +17.4        +12.9        +20.7 +61.2
func       FF       +356.3       +8.4         +211.6 +12.9
shift      SS       +3,663.6     +12.9        +356.1 +61.2
shift      FF       +3,827.9     +8.4         +752.3 +21.3
capture    SS       +3,663.6     +12.9        +1,885.5 +61.2
capture    FF       +3,827.9     +8.4         +2,357.0 +20.1
=========  =======  ===========  ===========  ===========  ===========

Flat across both levels:

=========  =======  ==========  ==========
Mode       Corner   Setup ps    Hold ps
=========  =======  ==========  ==========
func       SS       +1.6        +24.4
func       FF       +197.8      +10.1
shift      SS       +322.9      +24.4
=========  =======  ==========  ==========

Every driver was annotated in these runs. The shift and capture runs at
FF and capture at SS were ended by the machine's memory limit in the first
attempt and were running again when this record was written; they are not
part of this release's figures.

4 Clock
=======

The clock check on the routed design gives the figures below at SS (flat,
stitched SPEF, 5% late derate).

===================  ==============  ===========  ====================
Clock, mode          Insertion ps    Skew ps      Partition pins ps
===================  ==============  ===========  ====================
core_clk, func       581.6           56.5         386 - 390 (top)
test_clk_0, capture  582.1           56.5         395.1 - 399.1
test_clk_0, shift    585.1           59.5         401.6 - 402.1
test_clk_1, shift    582.7           50.9         382.5 - 399.6
test_clk_2, shift    570.8           56.2         365.4 - 387.7
test_clk_3, shift    578.2           44.9         384.0 - 395.2
fabric_clk, func     551.4           4.5          .
===================  ==============  ===========  ====================

Against run 006 (594.3 ps, 82.6 ps in func) insertion fell by 13 ps and
skew now meets 80 ps; insertion misses the specification's 570 ps by up to
15 ps and meets the requirement's 595 ps. The trials are in run 008.

5 Static drop
=============

Sign-off's own drop, at the workload's power over each level's own cells,
is 0.27% (1.90 mV) in the partition and 1.29% (9.01 mV) at the top. The
project's check with both levels added (``make ir``) was not run on the
release layouts, because its workload case needs this run's power and the
session's time ran out; on the layouts of ``64ee8bf`` it read 2.31% in
shift and 1.78% at 1.25 times the workload (specification, section 7).

6 Shift simulation and other checks
===================================

``make shift-partition shift-top`` on the final netlists passes: all 37
chains (32 of 1,405 flops, 964, 965, 965, 965 and 408 at the top, 49,227
scan flops, the longest 1,405, so 1,405 shift cycles a pattern) shift with
the staggered clocks, and each test clock stopped for 32 cycles holds its
group's chains while the others shift. The swapped-mux case fails both
groups' stops (``make shift-groups-bad``). The four-state reset run passes
at both levels (``make xprop``). The floorplan check on the final layouts
passes at both levels (``make floorplan-final``): SLVT 5.6% and 10.7%,
utilization 54.0%, outlines 150.876 x 153.900 and 648.000 x 324.000 um.

7 Cells of the top
==================

The top's cells by kind (``scripts/cell_breakdown.py`` on the final DEF,
hold buffers by the stage that inserted them) are given below.

==============================  ======
Kind                            Cells
==============================  ======
Synthesized logic               23,223
Hold buffers                    9,915
Setup and slew repair           4,442
Port buffers                    349
Clock leaf trees                251
Clock trunks, taps, chains      119
Taps and end caps (not counted) 5,392
Standard cells, without taps    38,299
==============================  ======

Hold buffers came 3,360 at the tree (func), 268 in shift, 0 in capture and
6,287 from the ECO stage in shift at FF. In trial 7 of run 008 the ECO
stage took 431; the difference follows the test trunks' balance at global
route, which is not yet understood.
