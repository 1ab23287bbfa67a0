.. ===========================================================================
.. 021_reset_order.rst : resets in turn, four-lane trunk row, release run
.. ===========================================================================

=====================================================================
Run 021: table writes through resets in turn, four-lane release run
=====================================================================

1 Run
=====

A fault was found in the RTL of both builds at commit ``68db38c`` (design
review W6). The core sent a started table write again after a core reset
only while the fabric side still held ``command_request``. A fabric reset
that came within about 11 ns after ``core_rst_n`` rose, or one that came
before a core reset while a partition still held the write, dropped the
request, so the partitions that had not written the word never did, and
STATUS read 0.

The fix is commit ``c9e1412`` with ``59af6ef``, a new RTL freeze of both
tops (the partition RTL is unchanged). The core takes a started write
again after its reset whether or not the request is still up, and keeps
``command_started`` until the handshake ends. Only both reset pins low
together clear it, through a third reset synchronizer in the core domain
on the two pins combined. The fabric side counts the synchronized started
flag in the handshake, so ``recovering`` or ``busy`` stays set, and
staging writes get ERROR, until the write is out. Interface section 8
states the resets in turn and the rule that software writes again every
command whose end it did not see before a fabric reset. A hold of
``event_ready`` after a core reset, in ``c9e1412``, was taken out again
in ``59af6ef``: after a core reset no event reaches a table word until an
index entry is written again, which waits for ``busy``.

The directed tests (``make directed``) were run on the RTL of ``68db38c``
and on the fixed RTL, in both builds, as given in the table below.

=====================================  ========================  ========================
Test                                   ``68db38c``               ``59af6ef``
=====================================  ========================  ========================
reset_core_fabric, fabric reset 0 to   46 of 70 mixed (four      70 of 70 ID 1000 alone,
200 ns after the core reset            lanes), 50 of 70 (eight)  both builds
reset_fabric_core, core reset 0 to     54 of 59 mixed (four      59 of 59 ID 1000 alone,
1,100 ns after the fabric reset        lanes), 45 of 59 (eight)  both builds
reset_not_started, partition 0 full    16 of 16 one ID           16 of 16 one ID, then
                                                                 1000 once written again
The tests of run 020 (three reset      pass                      pass
cases, latency, rate)
=====================================  ========================  ========================

2 Layouts
=========

Both levels of both builds were laid out again with four threads. The
partitions synthesize to the same netlists as in run 020 and their
layouts are byte-identical to run 020's (``6_final.def`` compared). The
tops were laid out three times.

#. From ``a08d28f``: sign-off's slack check gave the four-lane top +2.5 ps
   (run 020: +9.8 ps, the same path from the ``match_ready`` port) and the
   clock check 594.6 ps of flat insertion in func and 596.4 ps in shift
   group 0 at SS, over the requirement's 595 ps. The spine trunk's east
   legs jogged around signal wires on M6 (``trunk_core_11``: 19.2 um of
   M7 against 6.1 um in run 020), so partitions 4 to 7 took the clock
   some 16 ps after partitions 0 to 3. A release run started on this
   layout was stopped.
#. From ``fc7dbeb``: the four-lane top takes the derivative's trunk row,
   19 rows south of the spine's centre, and its trimmed stack pads (run
   016). Flat insertion fell to 560.7 ps. The release run started on this
   layout failed the floorplan check: timing repair had placed one buffer
   (``rebuffer724``) in the north edge strip at the end of column 0's
   vertical channel, since the edge strips' rows run the whole width. The
   run was stopped.
#. From ``28599c2``: hard placement blockages cover each vertical
   channel's span below and above the spine, in both builds. These are
   the layouts of this run.

The figures of the tops on the final layouts are given in the table below
(``signoff run --record`` of bench, size, placement, routing, slack,
constrained and exceptions, and ``make clock-check``).

=============================  ==================  ==================
Figure                         Top, 4 lanes        Top, 8 lanes
=============================  ==================  ==================
Setup slack, SS                +65.7 ps            +15.9 ps
Hold slack, FF                 +17.5 ps            +20.0 ps
Synthesized cells              23,364              26,670
Top cell area                  4,397.0 um2         5,008.2 um2
Wire length                    409,590 um          455,760 um
Flat insertion, func           561.1 ps (570)      545.7 ps (580)
Flat insertion, capture        561.6 ps            549.6 ps
Flat insertion, shift          527.6 to 561.1 ps   548.5 to 555.3 ps
Skew, flat                     34.9 to 51.6 ps     25.6 to 45.1 ps
Top segment to the pins        336.3 to 370.2 ps   366.2 to 375.8 ps
                               (385)               (390)
Pins of one clock              1.9 to 18.1 ps      0.1 to 14.4 ps
Partition tree from its pin    193.7 ps (185)      181.8 ps (190)
``fabric_clk``                 541.6 ps, skew 2.7  549.2 ps, skew 7.7
=============================  ==================  ==================

At four lanes the specification's 570 ps and the top's 385 ps are met in
every mode for the first time; only the partition's own 185 ps stays in
``signoff/pending``.

3 Four-lane release run
=======================

``make signoff`` ran on a clean clone of commit ``4588e1b`` beside the
lock, with an empty build folder and an empty HOME, in 127 minutes. Its
layouts are byte-identical to the working ones that the figures of
section 2 were measured on (``6_final.def`` compared). Its last lines are
given below.

.. code-block:: text

   SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matcher: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock-check: exit 2
   listed  clock-check: clock_check:partition:func:SS:clk:insertion_185ps (pending)
   RELEASE OPEN: 1 listed failures, of 11 runs

Both levels' ``record`` checks compared the runs with ``runs/signoff.csv``
and passed. The figures of the run are given in the table below.

=============================  ==============================  ==============================
Figure                         Partition                       Top
=============================  ==============================  ==============================
Setup slack, SS                +15.0 ps                        +65.7 ps
Hold slack, FF                 +10.2 ps in every mode          +17.5 ps func, +19.7 ps shift
                                                               and capture
Synthesized / placed cells     25,020 / 28,929                 23,364 / 31,813
Power (workload)               21.49 mW                        180.56 mW
Static drop                    0.28% (1.93 mV)                 1.28% (8.97 mV)
Mutants, all / control         28 of 30, 17 of 20              26 of 30, 20 of 20
Coverage, lines / branches     100% / 100%                     100% / 100%
=============================  ==============================  ==============================

The project's own checks in the same run are given in the table below.

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
Flat timing, setup SS              +7.5 ps func (inside the partition, as in run 020), +337.3
                                   ps shift, +1,596.3 ps capture
Flat timing, hold FF               +9.8 ps in every mode; 49,265 of 49,265 SI checks; 2,100
                                   of 2,100 gates under the scan_en bound (+2,282.5 ps SS)
Clock check                        as in section 2; fails only the partition's 185 ps
                                   (listed)
Drop, both levels added            shift 2.002% to 2.536% (group 0, VSS), workload 1.785%;
                                   partition at most 0.752%, landing at most 1.426%
Shift, x-prop, coverage,           pass (4 and 37 chains, 100% coverage with no exclusion)
floorplan
Hand-off files                     written, SDC of every mode read back
=================================  ==========================================================

4 Eight-lane derivative
=======================

The derivative's partition layout is byte-identical to run 020's, whose
whole sign-off run passed. On its new top, sign-off's bench, size,
placement, routing, slack, constrained and exceptions checks (with
``--record``) and its mutants check pass, as do the early runs of both
levels, the floorplan check, the clock check and flat timing in every mode
and corner (setup +13.6 ps func, +262.3 ps shift, +1,753.8 ps capture at
SS; hold +8.7 ps at FF; 60,489 of 60,489 SI checks; 5,844 of 5,844 gates
under the scan_en bound, +2,893.7 ps SS).

5 Not run
=========

The derivative's new top had no whole sign-off run and no drop check, and
its release run (``make release-lanes8``) was not run: one whole sign-off
runs at a time, and the four-lane release run, started again twice, took
the time.

Two local runs of ``make ci`` on clean clones were ended by the kernel's
out-of-memory killer in the top's mutants check, beside sign-off and clock
check runs. A third, on a clean clone of ``86f7abf`` with an empty HOME and
nothing else running beside it after the release run, passed whole in
2,649 s (``.ci/run``, exit 0): the function checks and directed tests of
both builds, both levels to GDS with the partition's equivalence proof,
the early runs of every placed level, the floorplan, shift, x-prop and
coverage checks and each own check's failing case.
