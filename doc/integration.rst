.. ===========================================================================
.. integration.rst : notes for placing the matcher on the chip
.. ===========================================================================

==========================================
Subscription matcher: integration notes
==========================================

1 Block
=======

The matcher is a hard block in ASAP7 that runs at 1.0 GHz. Its top level
(``matcher``) holds eight copies of one hardened partition
(``match_partition``) in two rows of four, with the top's own logic in the
channels between them. The die carries four matchers, one per feed port.
Each has its feed handler abutting the west edge and sends its matches east
to the distributor. The function, ports and registers are specified in
*Subscription matcher: interface*, and the architecture, floorplan and
budgets in *Subscription matcher: specification*.

The figures in these notes are those of the four-lane release run of run
021 (commit ``4588e1b``, RTL of ``59af6ef``), whose layouts are signed off
at both levels. Section 12 gives its verdict and what is still open.

2 Outline and layers
====================

The outline and layers are given in the table below, read from the routed
DEF of each level.

=============================  ================================================
Item                           Value
=============================  ================================================
Top outline                    648.000 x 324.000 um, origin at the southwest
                               corner
Partition outline              150.876 x 153.900 um
Cells and rails                M1 and M2
Signal routing                 Up to M7 at the top, up to M6 in a partition
Power                          M8 and M9 mesh over the whole outline
Obstructions in the abstract   M1 to M9 over the whole outline
=============================  ================================================

No chip-level wire may cross the block. The supply reaches it only through
the bumps of section 4.

The partitions are placed as the table below shows. Partition p = 2c + r
stands in column c from the west, in the south row for r = 0 and in the
north row for r = 1. The north row is mirrored about the x axis, so that
the pin edge of every partition faces the spine at mid-height.

=========  ======  =====  ===================  ===========
Partition  Column  Row    Origin (um)          Orientation
=========  ======  =====  ===================  ===========
0, 1       0       S, N   11.232, 2.160 and    N, FS
                          11.232, 167.940
2, 3       1       S, N   169.344, same rows   N, FS
4, 5       2       S, N   327.456, same rows   N, FS
6, 7       3       S, N   485.568, same rows   N, FS
=========  ======  =====  ===================  ===========

The channels are 11.232 um on the west, 11.556 um on the east, 7.236 um
between columns, 11.880 um for the spine and 2.160 um along the north and
south edges.

3 Pins
======

Every signal pin is a 0.084 x 0.024 um shape at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. The pins are
grouped as the table below shows. Exact positions are in the abstract.

=================================================  =====  =====  ======================  ==============================
Pins                                               Edge   Layer  Span (um)               Note
=================================================  =====  =====  ======================  ==============================
``core_clk``                                       West   M4     y = 1.020               Southwest corner
``fabric_clk``, ``test_clk_0`` to ``test_clk_3``   West   M4     y = 1.596 to 3.900      Beside ``core_clk``
``core_rst_n``, ``fabric_rst_n``                   West   M4     y = 4.476, 5.052
``test_mode``, ``scan_en``                         West   M4     y = 116.220, 116.796
``scan_in``, ``scan_out`` 32 to 36                 West   M4     y = 117.372 to 122.556  Chains of the top
``event_*``                                        West   M4     y = 124.284 to 199.164  Faces the feed handler
``h*``                                             West   M4     y = 200.892 to 256.764  AHB-Lite slave
``match_*``                                        East   M4     y = 143.004 to 180.444  Faces the distributor
``scan_in``, ``scan_out`` 4p to 4p+3, even p       South  M5     x = 79.692 to 93.660    Beside partition p in
                                                                 in column 0, and        column c
                                                                 158.112 um further
                                                                 east in each column
``scan_in``, ``scan_out`` 4p to 4p+3, odd p        North  M5     As for even p           Beside partition p in
                                                                                         column c
``VDD``, ``VSS``                                   Face   M9     Whole height            1.6 um straps, 8 um apart
                                                                                         per net, the nets 4 um apart
=================================================  =====  =====  ======================  ==============================

4 Power
=======

4.1 Bump array
--------------

The block is fed from one bump array on a 50 um pitch over its whole
outline: 13 columns and 6 rows, 78 bumps, centred on the outline. The
first bump stands at x = 24 um, y = 37 um, and bump (column i, row j) at
x = 24 + 50i um, y = 37 + 50j um. It carries VDD where i + j is even and
VSS where it is odd, 39 bumps per rail. Each 16 um pad lands on the M9
straps of its own net under it. Every bump must be connected, because the
drop figures below were solved with a source at each of them. Drop in the
package and above the bumps is not part of the block's budget.

4.2 Supply, power and drop
--------------------------

The block's cells are timed at the corners of section 10. Static drop is
given in percent of the typical supply of 0.7 V. The requirement allows
3% per rail at 1.25 times the power of the sustained-rate workload and in
shift, shared between the two levels as *Subscription matcher:
specification*, section 7 derives. The limits below are those that each
run applied.

The measured figures are collected in the table below, which is replaced
at each release. Every row names the run that gave it. Figures that
include SRAM power are estimates, because the SRAM models are abstract.

=========================================  ======  ===============================  ====================
Figure                                     Limit   Result                           Run
=========================================  ======  ===============================  ====================
Power of one partition, workload                   21.5 mW, of which about 14.2     021, partition
                                                   mW in the SRAMs (estimate,
                                                   run 005)
Power of the top, workload                         180.6 mW with its eight          021, top
                                                   partitions (estimate)
Drop in a partition, workload              0.48%   0.28% (1.93 mV)                  021, partition
Drop at the top's own cells, workload      1.92%   1.28% (8.97 mV)                  021, top
Both levels added, shift, worst group      3%      2.536% (VSS, group 0)            021, ``make ir``
Both levels added, workload x 1.25         3%      1.785%                           021, ``make ir``
=========================================  ======  ===============================  ====================

The power rows and the drops of one level come from the whole sign-off
runs of the four-lane build, where the top's drop counts its own cells only.
The rows with both levels added come from the project's drop check on the
same layouts.

5 Clock
=======

The requirement is an insertion delay of at most 595 ps from ``core_clk``
to every flop and a skew of at most 100 ps, at SS. The Liberty view of the
top includes the block's clock tree in its port timing. The figures at SS
are given in the table below (``make clock-check`` in run 021, on the final
layouts with their extracted wires and a 5% late derate).

===========================================  ==========================================
Figure                                       SS
===========================================  ==========================================
Insertion delay to every flop, flat          561.1 ps in func, 561.6 ps in capture,
                                             527.6 to 561.1 ps in shift
Skew over every flop, flat                   34.9 to 51.6 ps
``core_clk`` to the partition ``clk`` pins   336.3 to 370.2 ps, the pins of one clock
                                             within 18.1 ps
Partition ``clk`` pin to its flops           193.7 ps (the partition's own check, at a
                                             25 ps input slew)
``fabric_clk`` to every fabric flop          541.6 ps, skew 2.7 ps
===========================================  ==========================================

Insertion meets the specification's 570 ps by 8.4 ps at the worst
(capture) and the requirement's 595 ps by 33.4 ps. Skew meets the
specification's 80 ps in every mode.

6 Test clock controller
=======================

The modes, the shift groups and the scan chains are specified in
*Subscription matcher: interface*, section 9. The controller must meet the
rules of the table below, which the block's test-mode timing assumes.

=================================  ========================================================
Item                               Rule
=================================  ========================================================
Test clocks                        Four clocks of 5.0 ns period and 50% duty cycle
Shift                              ``test_clk_g`` rises 1.25 g ns after ``test_clk_0``
                                   (0, 1.25, 2.50 and 3.75 ns)
Capture                            Every flop runs on ``test_clk_0``. ``test_clk_1`` to
                                   ``test_clk_3`` are held low.
Functional mode                    All four test clocks are held low
``core_clk``, ``fabric_clk``       Held low in shift and capture
Change of ``scan_en``              All four test clocks stopped low, and at least 5 ns
                                   from the change to the next rising edge
``test_mode``                      Constant through a test session
Tester inputs                      Change 1.0 to 2.0 ns after the rising edge of the clock
                                   that times them
Tester outputs                     Strobed 1.0 ns before the next rising edge
=================================  ========================================================

The staggered clocks are never all low together, so the controller must
stop them for each change of ``scan_en``. The stop is needed because the
partition clock muxes switch between the trunk and the group clocks when
``scan_en`` changes, and because ``scan_en`` is held constant in each
mode rather than timed as a path. A chain's ``scan_in`` and ``scan_out``
are timed by its group's clock in shift and by ``test_clk_0`` in capture.
Every other input and output, the resets included, is timed by
``test_clk_0`` in both test modes.

The block has 37 chains, whose stitched order with its inversions is read
from the final netlist. The SRAM chip enables are held off in the test
modes, so scan does not test the SRAMs, and the block has no memory test.

7 Resets
========

Both resets are asynchronous, active low and synchronized inside the
block. Each must be held low for at least 20 ns with both clocks running,
which is 20 core cycles and 8 fabric cycles, and may be asserted alone at
any time. The effect of each reset alone is given in *Subscription
matcher: interface*, section 8, and the reasons for the length in
*Subscription matcher: specification*, section 4.4.

At power-up both resets are held low together for at least 20 ns with
both clocks running, and may then be released in either order. The SRAM
contents are undefined at power-up and are kept through resets, so
software must write every directory and leaf word that an index entry can
reach before it writes that entry. After a core reset ``event_ready``
stays low until every partition has returned its credits, and the match
stream may end inside an event, so the distributor must drop a partial
event at that point.

The two resets may follow each other in either order and at any spacing.
A table write that had started reaches every partition that it targets,
but after a fabric reset STATUS no longer tells whether a command that had
not started was written, so the driver writes again every command whose
end it did not see before the fabric reset. Pins low together count as
both resets together, which also end a started write without sending it
again.

In the test modes the synchronizers are bypassed and the reset pins act
directly. A test mode is left through both resets in the order given in
*Subscription matcher: interface*, section 9.2.

8 Port timing
=============

The port budgets are given in the table below. Each is the part of the
clock period that the logic outside the block may use, counted from the
mean clock arrival at the top's own registers, with a minimum of 0 ps.
The partitions' flops do not count toward that mean. The hand-off SDC
gives the reference as the clock pin of the top-level register nearest
the mean, and a chip-level run that links the partitions flat must keep
that pin, or its own mean moves later, since most of the partitions'
flops take their clock later than the top's port registers.

=============  ==============  ======  ======  =====================================
Ports          Clock           Input   Output  Outside the block
=============  ==============  ======  ======  =====================================
``event_*``    ``core_clk``    400 ps  400 ps  Feed handler at the west edge
``match_*``    ``core_clk``    500 ps  500 ps  Distributor across the die to the east
``h*``         ``fabric_clk``  1.1 ns  1.1 ns  AHB-Lite bus
=============  ==============  ======  ======  =====================================

The block was timed with every input driven by a BUFx4 cell and with
output loads of 4 fF on ``event_ready``, 8 fF on the match outputs, 6 fF
on the AHB outputs and 4 fF on ``scan_out``. In functional mode both
resets are bounded to one period of their own clock, and the scan ports to
one test period. In the test modes every port is timed to the tester
window of section 6.

9 Pins to tie or drive
======================

The pins in the table below need care at integration.

=============================================  ==================================================
Pin                                            Requirement
=============================================  ==================================================
``test_mode``, ``scan_en``                     0 in functional operation
``test_clk_0`` to ``test_clk_3``               From the test clock controller, low when unused
``scan_in``                                    0 in functional operation
``scan_out``                                   To the tester, or left open
``hready``                                     The bus's multiplexed HREADY, not the
                                               ``hreadyout`` of this block alone
``hsel``                                       From the AHB decoder
``hburst``, ``hprot``, ``hmastlock``           Ignored by the block, may be tied
``hsize``                                      Only 32-bit transfers are accepted
``event_last``                                 Driven on the third beat of each event
``match_ready``                                Driven by the distributor. Holding it low stops
                                               the events once the partitions' slots fill.
=============================================  ==================================================

10 Hand-off views
=================

10.1 Files
----------

``make handoff`` brings the layouts and views of both levels up to date
and gathers them in ``build/handoff``, one folder a level. The files of
each level are listed in the table below, with ``LEVEL`` standing for
``matcher`` or ``match_partition``.

======================================  ==================================================
File                                    Content
======================================  ==================================================
``LEVEL.gds``                           Routed layout with the cells' layouts. The top's
                                        holds the partition's. The kit's SRAMs have no
                                        layout and stay empty cells.
``LEVEL_synth.v``                       Synthesized netlist, before scan insertion
``LEVEL.v``                             Final netlist, with scan chains stitched
``LEVEL.lef``                           Abstract with signal pins, supply pins and
                                        obstructions
``LEVEL_SS.lib`` to ``LEVEL_FF.lib``    Timing views in functional mode at SS (0.63 V,
                                        100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
                                        with the clock tree, written without port drivers
``LEVEL.spef``                          Extracted parasitics of the final layout
``LEVEL_MODE.sdc``                      Constraints of each mode (``func``, ``shift`` and
                                        ``capture``) as plain SDC, in ps and fF, with
                                        propagated clocks
``manifest.json`` and ``SHA256SUMS``    Path, size and SHA-256 of every file, the commit
                                        and state of the tree, the make target and log
                                        of the run that wrote each file, and the sign-off
                                        runs that read the same file
======================================  ==================================================

The platform has one set of extraction rules, so each level has one SPEF,
which sign-off reads at every corner. The project's constraints take their
mode from the environment. The hand-off SDC of each mode is written from
them on the routed netlist with its extraction at SS, TT and FF, and is
then read back alone, and ``make handoff`` fails unless the read-back
gives the same slacks at each corner. Its port delays refer to the clock
pin of the top-level register nearest the mean clock arrival of the top's
own registers, at every corner (section 8). The
Liberty views hold functional timing only, so test-mode timing at the
chip level is run from the netlist, the SPEF and the shift or capture SDC.

10.2 The partition's views at the top
-------------------------------------

The top treats the partition as a macro, as the table below shows.

==========================  ===========================================================
Step of the top             Partition view
==========================  ===========================================================
Synthesis                   SS Liberty view, as a black box
Floorplan and placement     Abstract and SS Liberty view
Clock tree                  SS and FF Liberty views. The top's register branches aim
                            at the partition's clock insertion read from the SS view.
Hold repair after routing   FF Liberty view
Top views                   The partition's view of the same corner
GDS                         The partition's routed GDS, placed in each copy
Flat timing, clock check    The partition's final netlist and SPEF in each copy,
                            linked with the top's
==========================  ===========================================================

The abstract's obstructions are notched around each signal pin so that
the top's wires can land on it.

11 Known limitations
====================

The block has the limitations below, which the chip must accept or work
around.

- The block has four predicate lanes in each partition, which gives one
  event every 16 core cycles in the rated case, 62.5 million events per
  second at 1.0 GHz.
- The first match of an event in the latency case leaves exactly 24
  cycles after its last input beat, the limit itself, with no margin.
- An event whose repeats across partitions exceed the limit in reported
  IDs of *Subscription matcher: specification*, section 3.4 runs below the
  rated rate. It is still processed correctly.
- Duplicate removal is exact up to 32 distinct IDs per event in a
  partition and at the top. Beyond that every matching subscriber is still
  delivered at least once, an ID may repeat, and the event is counted in
  OVERFLOW, so the distributor must tolerate repeated IDs in such an
  event.
- A malformed event is dropped and counted in MALFORMED, and the next beat
  starts a new event.
- The SRAMs are the kit's abstract models. They have no layout in the GDS,
  typical-only timing views taken with a 10% derate at every corner, and
  estimated power.

12 Release status
=================

The release run of run 021 (``make signoff`` on a clean clone of commit
``4588e1b``, RTL of ``59af6ef``) ends in RELEASE OPEN. The whole sign-off
run of each level ends in SIGNOFF PASS, the partition's with 29 checks and
the top's with 30, and 26 of the top's 30 mutants are caught against the
bar of 85%. The project's own checks fail only on the plan's budget for
the partition's own clock tree, which stays open in the sign-off pending
list. It is given in the table below, with its figures in section 5. The
eight-lane derivative's new top has had no whole sign-off run or release
run.

======================================  =====================================================
Item                                    Cause
======================================  =====================================================
Partition tree                          193.7 ps from the partition's pin against the
                                        plan's 185 ps. The whole insertion meets 570 ps.
======================================  =====================================================
