.. ===========================================================================
.. 001_lanes.rst : trial synthesis of the partition and the choice of LANES
.. ===========================================================================

==================================================
Run 001: trial synthesis and predicate lanes
==================================================

1 Purpose
=========

The specification plans about 25,000 synthesized cells per partition and
leaves the number of predicate lanes open between 4 and 8 until a trial
synthesis gives the area. The partition was synthesized flat at the slow
corner (SS, ideal clocks, wire load by fan-out) with LANES set to 4, 6 and
8, from the RTL of commit 930b55e with only the package constant changed.

2 Results
=========

The figures below are synthesis estimates before any layout. Area includes
the five SRAMs (7,022 um2 by their Liberty views, 7,174 um2 by their LEF
outlines).

=====  ======  =========  =========  =============  ============================
LANES  Cells   Registers  Area um2   Worst slack    Source
=====  ======  =========  =========  =============  ============================
8      30,978  6,771      11,695.7   -352.7 ps      flat synthesis, default run
6      34,331  6,588      11,858.0   -47.3 ps       flat synthesis, trial copy
4      27,035  6,405      11,251.7   -303.9 ps      flat synthesis, trial copy
=====  ======  =========  =========  =============  ============================

The cell count does not follow the lane count alone, because synthesis
spends more cells on speed where it comes closer to the clock (LANES = 6).
With every module kept apart (LANES = 8), the units count as follows.

=================  ======  ========
Unit               Cells   Area um2
=================  ======  ========
event_buffer       9,801   1,465.0
match_stage        9,581   1,388.7
bank_scheduler     6,246   886.4
cluster_queue      3,497   537.0
descent            2,698   369.5
table_writer       1,262   169.9
SRAMs (5)          15      7,022.0
total              33,109  11,839.4
=================  ======  ========

3 Decision
==========

LANES = 4 comes nearest to the planned 25,000 cells (27,035), so the
package sets LANES to 4. The rated rate becomes one event per 16 cycles
(62.5 million events per second), and the goal on lanes times cycles per
event (at most 64) is unchanged. Most of the excess over the plan is the
six event slots of 384 bits each, which the slot count of the
specification requires.

At LANES = 4 the bank scheduler's unit bench then hung in its random run.
The cause was the bench's own model of the descent, which let the cluster
queue overfill; the RTL counts its pushes exactly. The bench now counts
them the same way and fails on any overfill, and a directed case fills the
queue while the match stage stalls. The scheduler's pick, which searched
the banks from bank 0, now starts after the last bank served, so that no
bank drains alone at the end of an event when fewer than four banks pop
per cycle.

==========================  ============  ============
Bench (LANES = 4)           Before        After
==========================  ============  ============
bank_scheduler_tb           1 failed      0 failed
S1 paired, cycles/event     16.00         16.00
S1 grouped, cycles/event    16.00         16.00
Alternating, cycles/event   16.00         16.00
match_partition_tb          0 failed      0 failed
==========================  ============  ============

At LANES = 6 the scheduler needs 11 cycles for 32 words (three a cycle),
not 10.67, because one leaf-stage cycle carries one event. LANES = 6 is not
used.

4 Slot count
============

The six slots of the specification were derived for LANES = 8. At LANES = 4
the credit loop of the worst bank order (about 40 cycles) needs three slots
at 16 cycles per event, so the partition was synthesized and simulated with
four slots as well.

==============================  ======  =========  =========  ===========
LANES 4, from commit 085627d    Cells   Registers  Area um2   Worst slack
==============================  ======  =========  =========  ===========
six slots                       32,158  6,407      11,568.1   -37.6 ps
four slots                      24,827  5,619      10,748.9   -162.7 ps
==============================  ======  =========  =========  ===========

The six-slot figure differs from the 27,035 of section 2 only by the
changed bank pick, which moved synthesis to a faster and larger netlist.
Synthesized counts therefore move by several thousand cells with the slack
that synthesis reaches, and the count is judged again after the layout
meets timing.

With four slots the partition bench passed (19,251 checks, 0 failed) at
16.00 cycles per event in the two S1 layouts and in the alternating layout
of the worst bank order. The package sets four slots.
