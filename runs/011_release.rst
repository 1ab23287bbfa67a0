.. ===========================================================================
.. 011_release.rst : release 1.1, both levels from one make signoff
.. ===========================================================================

==================================================
Run 011: release 1.1
==================================================

1 Setup
=======

``make signoff`` ran once on a clean clone of commit ``e255057`` with an
empty build folder, alone on this machine (15 cores, 48 GiB) but for a CI
check in its first 25 minutes. It built both levels from RTL to GDS and
then ran three streams side by side: the whole sign-off runs of both
levels with ``--record``, the drop check and the hand-off files; the flat
timing and clock checks; and the simulations, coverage and the floorplan
check. Before the top's sign-off run began, two comments were added to
the top's constraints (commits ``c95d092`` and ``3e949e2``, sign-off's
exceptions check wants a reason right above each case analysis) and pulled
into the clone with the file's date kept, so that no layout was rebuilt;
the top's sign-off read them. Two earlier attempts of the run were ended
on purpose: one failed the partition's constrained check (scan_en without
an input delay in shift, fixed in ``31c668e``), the other the partition's
record item (the figures of release 1.0, fixed by ``--record``).

The run took 8,369 s (139.5 minutes) from the empty build folder, of which
the build of both levels took about 7 minutes and the top's sign-off run
about 60 minutes (its DRC alone 3,618 s beside the other streams). The
machine's used memory, sampled every 15 s, peaked at 29.4 GiB once the CI
check had ended, and at 41.7 GiB while it ran. ``make signoff`` exited with
2: its streams reported the flat timing check (the shift runs, section 3)
and the clock check (the listed insertion misses) as failed; everything
else passed. ``make handoff-files`` wrote 22 files with their manifest;
the manifest names the clone at ``0c4296d`` with two paths changed, since
the fix of section 3 had been pulled into the clone for the reruns while
the hand-off was being written.

2 Verdicts
==========

The whole sign-off runs give the verdicts in the table below.

====================  ===============  =====================================
Level                 Verdict          Notes
====================  ===============  =====================================
``match_partition``   SIGNOFF PASS     27 checks; mutants 28 of 30, 17 of 20
``matcher``           SIGNOFF PASS     28 checks; mutants 26 of 30, 20 of 20
====================  ===============  =====================================

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), which
was committed after the run. Sign-off's own drop, at the workload's power
over each level's own cells, is 0.27% (1.90 mV) in the partition and 1.29%
(9.03 mV) at the top; DRC in the sampled windows, LVS, routing, equivalence,
crossings and gate-level simulation pass at both levels.

3 Timing in all three modes
===========================

Worst slack by level, mode and corner from sign-off (5% OCV, extracted
wires, each corner in a session of its own) is given in the table below,
in ps.

=========  =======  ===========  ===========  ===========  ===========
Mode       Corner   Partition    Partition    Top setup    Top hold
                    setup        hold
=========  =======  ===========  ===========  ===========  ===========
func       SS       +42.2        +19.4        +55.7        +52.3
func       FF       +384.7       +10.3        +223.0       +15.6
shift      SS       +2,956.5     +19.4        +406.8       +52.3
shift      FF       +3,431.6     +10.3        +764.1       +19.8
capture    SS       +3,659.0     +19.4        +1,882.2     +52.3
capture    FF       +3,828.7     +10.3        +2,375.8     +19.8
=========  =======  ===========  ===========  ===========  ===========

Every scan flop has an SI hold check in sign-off's shift runs at SS and FF:
5,620 of 5,620 in the partition and 4,267 of 4,267 at the top (the
``slack`` lines of ``timing/shift/CORNER/sta.tsv``).

Flat timing across both levels (``make flat-timing``, one stitched SPEF a
corner, every driver annotated, port budgets from the top's reference
register) is given below.

=========  =======  ==========  ==========
Mode       Corner   Setup ps    Hold ps
=========  =======  ==========  ==========
func       SS       +43.0       +33.8
func       FF       +223.5      +13.0
shift      SS       +390.2      +33.8
shift      FF       +755.3      +13.0
capture    SS       +1,886.2    +33.8
capture    FF       +2,385.1    +13.0
=========  =======  ==========  ==========

The five worst setup paths at SS in func are one path in five partition
copies, ``u_cluster_queue.read_pointer[1]`` to
``u_bank_scheduler.spread_address_store[35]`` (+43.0 ps, inside a
partition); the worst hold paths are scan links inside a partition
(``u_cluster_queue.entry_count[124]`` to ``entry_count[79]/SI``, +33.8 ps
at SS). The per-run lists are in ``worst_MODE_CORNER.rpt``. In shift all
49,227 scan flops have an SI hold check at SS and FF.

In the release run itself the two shift runs failed setup by up to
2,951 ps, from the scan_en port (timed in the tester's window of
test_clk_0) to clock gates of partitions in shift groups 1 to 3. Only the
flat design has these paths; scan_en changes with the test clocks stopped
(interface, section 9), and commit ``0c4296d`` makes them false in the
flat check. The six runs above were made again with that commit on the
same layouts, after the release run's flat timing stream (19.7 minutes,
two at a time).

4 Clock
=======

The clock check on the routed design gives the figures below at SS (flat,
stitched SPEF, 5% late derate; the top's segment from the top alone with
the partitions as views).

===================  ==============  ===========  ====================
Clock, mode          Insertion ps    Skew ps      Top segment ps
===================  ==============  ===========  ====================
core_clk, func       586.6           41.0         393.6
test_clk_0, capture  587.2           42.2         394.1
test_clk_0, shift    589.8           44.9         397.1
test_clk_1, shift    585.8           54.9         393.1
test_clk_2, shift    556.9           40.2         364.2
test_clk_3, shift    570.4           47.1         377.4
fabric_clk, func     549.2           4.6          .
===================  ==============  ===========  ====================

Insertion meets the requirement's 595 ps in every mode and misses the
specification's 570 ps by up to 19.8 ps (listed); skew meets 80 ps. The
partition's own tree reads 195.1 ps from its pin (skew 33.5 ps) against
the plan's 185 ps (listed). Sign-off's clocks check passes at both levels
(15 and 18 items).

5 Static drop
=============

The drop check adds both levels at every instance (``make ir``; every
net annotated at both levels, the partition's shift runs 0.409% to
0.501% against its 0.8% share). The sums are given in the table below,
against 3% per rail.

==================  ==========  ==========
Case                VDD         VSS
==================  ==========  ==========
Shift, group 0      2.014%      2.268%
Shift, group 1      2.198%      1.890%
Shift, group 2      1.814%      2.265%
Shift, group 3      2.201%      1.757%
Workload x 1.25     1.786%      1.778%
==================  ==========  ==========

6 Cells, outlines and other checks
==================================

The cells of both levels by kind (``scripts/cell_breakdown.py`` on the
final DEFs) are given in the table below.

==============================  ==========  ==========
Kind                            Partition   Top
==============================  ==========  ==========
Synthesized logic               24,852      23,310
Hold buffers                    1,623       4,108
Setup and slew repair           1,960       4,429
Port buffers                    155         334
Clock leaf trees                1,020       254
Clock trunks, taps, chains      0           118
Standard cells, without taps    29,610      32,553
Taps and end caps (apart)       3,048       5,392
==============================  ==========  ==========

The top's hold buffers were inserted 3,741 at the tree (func, 5 ps
margin), 174 in shift at the tree, 14 at global route and 266 by the ECO
stage in shift at FF (none in capture), 4,195 in all, of which 4,108
remain in the final layout; release 1.0 had 3,360, 268, 0 and 6,287.
The partition's came 288 at the tree and 1,335 after detailed routing,
of which the routed repair, which still pads endpoints that meet its
margin, put in 932.

``make floorplan-final`` passes at both levels: outlines 150.876 x 153.900
um (utilization 54.4%) and 648.000 x 324.000 um, channels 7.236 to 11.880
um, SLVT 7.0% and 11.8% of cells. ``make shift-partition shift-top`` on
the final netlists passes: all 37 chains (49,227 scan flops, the longest
1,405) shift with the staggered clocks, and each test clock stopped in turn
holds its group's chains while the others shift. The four-state reset runs
pass at both levels (``make xprop``), and coverage passes at 90% or more at
both levels (``make coverage-check``).

7 Mutants of the top
====================

Sign-off's draw at the top catches 26 of 30 (20 of 20 in control). The
new check in the fabric_reset run, two or three wait states for an AHB
access in the first cycle after a fabric reset (interface, section 8),
catches the mutant with the fabric reset synchronizer's first stage stuck
at 1: on a hand-made copy of the RTL with that mutation the run ends in
BENCH FAIL ("write in the first cycle after a fabric reset held for 1 wait
states, expected 2 or 3", and the same for the read). The four survivors
were examined on hand-made copies, each of which passes every bench run:

* the tap mux select term of partition 3 stuck at 0 changes only which
  test clock partition 3 shifts on, which no RTL port shows (the RTL ties
  scan_out low); the shift simulation on the netlists covers the tap muxes'
  clock choice;
* the directory SRAM's enable term stuck at 1 in ``enable & ~test_mode``
  keeps the SRAM enabled in func, where writes still need their write
  enable and read data is used only two cycles after a read, and changes
  nothing in the test modes;
* a bank_scheduler compare bit matters only at a window entry reached with
  one word ahead of two entries of zero words that do not end their event,
  which the descent never pushes. An SBY proof (abc pdr) of the module
  alone, with that as an assumption, passes, and fails at step 1 without
  it;
* a match_dedup keep bit stuck at 1 writes only the entry one past the
  kept IDs, which no count reads. Two proof attempts did not finish in 15
  to 30 minutes, so this rests on reasoning.

A draw with ``--seed 2`` catches 24 of 30. Its survivors were only read,
not simulated or proved: six look invisible at the ports (one shift-only,
like the tap mux term), and two may be catchable (a partition CAM write
enable, and the bank pick rotation frozen, which only lowers the rate).

8 Not run or changed after the run
==================================

After the run, with no change to the layouts: the flat timing runs with
the false path of ``0c4296d`` (section 3), ``make flat-shift-bad`` (which
must fail), ``make ir-bad`` (its new top run on a SPEF with one net left
out fails with ``ir:top:parasitics 1_unannotated``, as it must), and the
pictures of both levels (``make picture-doc`` and the
top's ``6_final.png``, reduced to 64 colours for the README). The
histogram and tracing of ``make hold-kinds`` were run on the working
layouts of run 010, not on these.
