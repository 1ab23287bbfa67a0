.. ===========================================================================
.. 012_partition_hold.rst : partition hold repair at its misses, release verdict
.. ===========================================================================

======================================================
Run 012: partition hold repair and the release verdict
======================================================

1 Setup
=======

Both levels were built from an empty stage state in one working copy with
the flow of ``85b37d6`` (four threads a stage, about ten minutes for both
levels). Sign-off figures come from ``signoff run ... --only slack`` on
those layouts (``build/signoff/p12_slack``, ``build/signoff/t12_slack``).
This is not a release run: no whole sign-off, drop check or hand-off was
run on these layouts, and ``runs/signoff.csv`` was not renewed.

2 Partition hold by kind
========================

``make hold-kinds-partition`` gives the flow's func hold slack at FF by
kind of path, on the flow's extraction, for the detailed route before its
repair (``5_2_detail``) and for the routed stage. The table below gives the
endpoints under 25 ps before the repair. The routed stage reads the same,
since the repair added no cell.

============  ====  =====  ======  =======  =======  =======  =====
Kind          <0    0-5    5-10    10-15    15-20    20-25    All
============  ====  =====  ======  =======  =======  =======  =====
scan_leaf     0     0      0       1        31       274      306
scan_leaves   0     0      1       263      1,043    1,480    2,787
port          0     0      22      52       9        3        86
memory        0     0      0       0        0        1        1
data          0     0      0       0        4        5        9
============  ====  =====  ======  =======  =======  =======  =====

``scripts/hold_compare.py`` sets the flow's slack beside sign-off's at each
endpoint. On release 1.1's routed partition (func at FF, 2,254 endpoints
under 25 ps) the flow read at most 2.4 ps above sign-off (a scan link) and
0.9 ps on port paths; the shift and capture runs give the same figures,
since the partition has one clock in every mode. On this run's layout the
figures are the same (3,189 endpoints, at most +2.4 ps). The routed
repair's margin is therefore 8 ps (2.4 ps and 5 ps for another layout),
and the repair now buffers only the endpoints under it.

3 Hold buffers by stage
=======================

The partition's hold buffers by stage are given in the table below
(release 1.1 against this run, counts from the stage logs).

=============================  ===========  ===========
Stage                          Run 011      Run 012
=============================  ===========  ===========
Tree, 10 ps margin             288          288
Global route, 10 ps margin     403          403
Routed repair                  932          0
All hold buffers               1,623        691
=============================  ===========  ===========

The routed repair found no endpoint under its margin in its own session
and added nothing. That session loads both corners, and it read the
scan_in port paths about 4 ps better than a session of FF alone: 22 port
endpoints lie between 5.8 and 8 ps at FF in the single-corner listing, and
were left as they were. Sign-off still meets hold there, but with less in
hand than release 1.1.

Sign-off on this run's layouts is given in the table below.

=======================  ==============  ==============
Figure                   Release 1.1     Run 012
=======================  ==============  ==============
Partition setup, SS      +42.2 ps        +42.2 ps
Partition hold, FF       +10.3 ps        +6.4 ps
Top setup, SS            +55.7 ps        +39.5 ps
Top hold, FF             +15.6 ps        +14.9 ps
=======================  ==============  ==============

The partition's worst hold, +6.4 ps at FF in func, shift and capture, is
``scan_in[0]`` to the first lane's value register, a port path. Flat
timing at FF on the same layouts (``make flat-timing``'s FF runs only)
reads hold +9.7 ps in func, shift and capture (+13.0 ps in release 1.1),
boundary hold +29.8 to +31.2 ps, and 49,227 of 49,227 SI checks timed in
shift. The SS runs of flat timing were not made on these layouts.

4 Release verdict
=================

``make signoff`` now runs sign-off without ``--record``, so sign-off's
record check compares each run with the committed ``runs/signoff.csv``;
``make signoff-record`` renews that file. Each own check leaves its log
and exit status, and ``scripts/release_verdict.py`` ends the run with one
line: RELEASE PASS, RELEASE OPEN where every failing item matches a
``checks:`` row of ``signoff/pending``, or RELEASE FAIL. ``make
release-verdict-bad`` gives it a listed insertion miss (OPEN, exit 0) and
then an unlisted flat setup failure, on which it ends as below (exit 1).

::

   listed  clock-check: clock_check:flat:func:SS:core_clk:insertion (pending)
   FAILED  flat-timing: flat_timing:func:SS:setup not in the pending list
   RELEASE FAIL: 1 unlisted failures, 1 listed, of 3 runs

5 Not run
=========

No release run was made with this flow. The whole sign-off of either
level, ``make signoff-record``, the drop check, the clock check, flat
timing at SS, the hand-off files and the shift simulations were not run on
these layouts.

6 Second mutant draw
====================

Two bench tests were added: bank layout (d) (24 one-word clusters in
banks 0 to 2, held to 2 x 24 / LANES = 12 cycles per event) and CAM
neighbours (32 distinct IDs, then IDs one bit away from them, against the
model). Each fails on a hand-made copy of its survivor (frozen pick
rotation: 16.000 cycles per event against 12; one CAM entry bit written on
every store: ID 338 missing in event 49). With them sign-off's mutants
check gives the figures in the table below.

=========  ============  ============
Draw       All modules   Control
=========  ============  ============
Default    26 of 30      20 of 20
Seed 2     24 of 30      20 of 20
=========  ============  ============

The six other survivors of the seed 2 draw pass every bench run on
hand-made copies. By reading the RTL none shows at a port: an address bit
from a window entry that the descent never fills, a partition overflow
flag that the top's own CAM makes redundant, an invalid packer slot, two
tap mux selects that change only the shift clock of a partition (the RTL
ties scan_out low), and empty groups pushed into an empty window. None of
these is proved.

Because the partition's cell count and hold slack moved, the committed
``runs/signoff.csv`` must be renewed by ``make signoff-record`` before the
release run, in a commit of its own.
