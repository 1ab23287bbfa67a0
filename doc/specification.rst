.. ===========================================================================
.. specification.rst : matcher architecture, floorplan and clocking
.. ===========================================================================

==========================================
Subscription matcher: specification
==========================================

1 Design
========

The subscription matcher decides, for each normalized market-data event,
which of up to 4,096 subscribers receive it. It sits behind a feed handler in
the content router, and the die carries four matchers, one per feed port. The
feed handler abuts the matcher's west edge, and the distributor that takes
its output lies across the die to the east. Software loads the subscription
tables over AHB-Lite on the fabric clock.

Subscriptions are clustered two levels deep, first by attribute and then by
value range. The matcher is a top level (``matcher``) holding eight identical
hardened partitions (``match_partition``), each with one eighth of the
subscriptions in one 64x256 directory SRAM and four 256x128 leaf SRAMs. The
design is built in ASAP7 at 1.0 GHz.

Ports, beat and table formats, registers, resets and the behaviour seen at
the ports are specified in *Subscription matcher: interface* and are not
repeated here.

The main figures are listed in the table below.

=====================================  =========================================
Item                                   Value
=====================================  =========================================
Core clock (``core_clk``)              1.0 GHz
Fabric clock (``fabric_clk``)          400 MHz, asynchronous to the core clock
Test clocks (``test_clk_0`` to ``3``)  200 MHz
Subscribers                            4,096 (12-bit IDs)
Partitions                             8, in two rows of four
Predicate lanes per partition          ``LANES`` = 4 (section 3.1)
Event slots per partition              4 (section 3.2)
Throughput in the rated case           one event per 64/LANES cycles (62.5 M/s)
First match in the latency case        at most 24 core cycles
SRAMs                                  8 directory (64x256), 32 leaf (256x128)
Planned instances (synthesized)        25,000 per partition, 17,000 in the top
Die (estimate, section 5)              598 x 299 um
=====================================  =========================================

2 Data flow and units
=====================

2.1 Event path
--------------

An event is three 128-bit beats of sixteen 24-bit attributes, with
``event_last`` on the third beat. The top checks the beat count, gives each
well-formed event an 8-bit tag and broadcasts each beat unassembled as two
64-bit halves. All eight partitions see the same bus. Each partition runs a
two-level descent on its tables. The attribute index selects directory
words, each directory word holds four cluster descriptors, and each matching
cluster names a run of leaf words whose two predicates are tested. The top
merges the eight result streams in event order, removes duplicates and packs
four subscriber IDs into each output beat.

2.2 Partition
-------------

The partition contains the units below, in pipeline order. The predicate
lanes, the CAM and the packer form the match stage (``match_stage``).

===========================  ========================================================
Unit                         Function
===========================  ========================================================
``event_buffer``             Assembles the six halves of an event into one of four
                             event slots. A table write that targets the partition
                             also takes a slot. An abort frees the partly filled
                             slot. One credit is returned for each freed slot,
                             and four after reset.
``descent``                  Holds the attribute index (16 entries in flops,
                             cleared by reset), reads one directory word a cycle,
                             compares the four descriptors of each word and pushes
                             the matching clusters.
``cluster_queue``            FIFO of event slot, leaf base (10 bits) and word count
                             (6 bits), taking up to four pushes a cycle.
``bank_scheduler``           Expands queued clusters in address order, up to four
                             leaf words a cycle, into four per-bank word queues
                             (bank = leaf address bits 1:0). Each cycle up to
                             LANES/2 banks pop their head word while it belongs to
                             the oldest event in the leaf stage. Expansion and pick
                             close in one cycle.
``leaf_ram`` x 4             The 256x128 leaf banks.
``predicate_lane`` x LANES   Selects the predicate's attribute from the event and
                             checks low <= value <= high. Two lanes serve one leaf
                             word.
``dedup_cam``                Per-event CAM of 32 subscriber IDs with four lookups a
                             cycle. Repeats within one cycle are removed too.
``result_packer``            Packs IDs four to a beat and marks the last beat of
                             each event. A skid buffer sits at the port.
``table_writer``             Joins the halves of a table write and applies it in
                             event order (section 2.4).
===========================  ========================================================

SRAMs are reached only through the wrappers ``directory_ram`` and
``leaf_ram``, which hold the chip enables off in test modes.

2.3 Top level
-------------

The top contains the units below. They are placed along the spine in the
same west-to-east order.

=====================  =====================================================
Unit                   Function
=====================  =====================================================
``clock_reset``        Root clock muxes, reset synchronizers and the reset
                       pipeline to the partitions.
``ahb_slave``          AHB-Lite slave and registers on the fabric clock.
``table_loader``       Staging registers, command handshake into the core
                       domain, counters and their snapshot to the fabric
                       side.
``event_ingress``      Input register, beat count check, tags, and one
                       credit count per partition. It sends an event's first
                       half, or a table write, only while each target
                       partition has a free slot. Counts start at zero after
                       reset.
``broadcast_pipe``     Two register stages along the spine to the four column
                       taps (64 data bits, control and valid, no
                       backpressure). The credits return through registers
                       as well.
``clock_mux`` x 8      One per partition at its column tap (section 4).
``merge_node`` x 4     One per column, chained from west to east. Each merges
                       its column's two partitions with the stream from the
                       west, event by event, at up to two beats a cycle.
``match_dedup``        Per-event CAM of 32 IDs across partitions with eight
                       lookups a cycle, compaction into four-ID beats, tag,
                       last flag and the output register.
=====================  =====================================================

2.4 Table writes
----------------

Table writes share the broadcast bus with event halves and are ordered with
the events as *Subscription matcher: interface*, section 7.1 states. A write
takes a slot in each partition that it targets, so it is flow controlled by
the same credits as an event. A directory word is joined from four halves
and a leaf word from two, and each is written once, because the SRAMs have
no write mask. An index or directory write is applied once all earlier
events have finished their descent. A leaf write is applied once all earlier
events have issued their leaf reads. Writes therefore cost a bulk load little
throughput, and no later event reads old contents.

A staging or command write while a command is pending gets an ERROR response
and is counted. The AHB bus thus does not wait on the match output.

2.5 Malformed events and aborts
-------------------------------

A beat is broadcast before its event is known to be well formed. When the
top drops a short or long event after sending some of its halves, it sends an
abort (kind 2 on ``bcast_ctrl``) in place of the next half. Each partition
then frees the partly filled slot and returns its credit, so no number of bad
events can drain the credits.

2.6 Duplicates and overflow
---------------------------

Duplicate removal is exact while an event has at most 32 distinct IDs in a
partition and at most 32 at the top. Beyond that, every matching subscriber
is still delivered at least once, an ID may repeat, and the event is counted
in OVERFLOW.

3 Rates and latency
===================

3.1 Rated case
--------------

The rated case is an event whose descent reads at most eight directory words
and 32 leaf words spread evenly over the four banks, and for which the
partitions report at most 16 result beats in all, with ``match_ready`` high.
The matcher then takes one event every 64/LANES cycles.

The number of predicate lanes was set by a trial synthesis of the partition
at LANES = 4, 6 and 8, which gave 27,035, 34,331 and 30,978 cells against
the planned 25,000 (run 001). LANES = 4 comes nearest, so the rated rate is
one event per 16 cycles, or 62.5 million events per second. The work of a
rated event at each stage is given in the table below. The leaf banks and
the predicate lanes set the rate, and the other stages have room to spare.

=========================  ==================================  ============
Stage                      Work per event                      Cycles
=========================  ==================================  ============
Broadcast bus              6 halves at one a cycle             6
Directory SRAM             8 words at one a cycle              8
Leaf banks                 32 words, LANES/2 = 2 banks         16
                           popping a cycle
Predicate lanes            64 predicates on 4 lanes            16
Partition CAM              32 IDs at four a cycle              8
Return path                16 partition beats at two a cycle   8
Top CAM                    64 reported IDs at eight a cycle    8
=========================  ==================================  ============

The per-bank word queues make an even spread over the banks sufficient,
whatever the clusters' start banks and order. An in-order pick from the
cluster queue would not keep the rate, since two layouts found in the review
of the plan take twice the rated time and more with it. When fewer than four
banks pop in a cycle, the pick starts after the last bank served, so that no
bank is left to drain alone at the end of an event.

A subscriber matched in two partitions is reported twice, and the rated case
counts reported IDs. At most 32 IDs split over eight partitions give at most
15 partition beats (one partition with 29 IDs sends 8 beats and the other
seven send a last beat each), which is inside the 16 beats that the return
path carries in 8 cycles.

3.2 Event slots
---------------

A slot is held from the cycle in which ingress sends an event's first half
until its credit is back at ingress. At one event per T = 64/LANES cycles the
partition needs at least (credit loop)/T slots, or the rate falls to one
event per (credit loop)/(slots) cycles.

The worst order of the banks within the rated case sets the loop. Eight
directory words hold, in order, eight 3-word clusters (banks 0 to 2), eight
1-word clusters (bank 3) and, in the last word, one 32-word cluster. Event A
matches only the 32-word cluster and event B all the others, in turn. Each
reads 32 words, eight per bank, and B's bank-3 words come last out of its
expansion. The loop of B is counted in the table below for LANES = 4.

========================================================  ======
Segment                                                   Cycles
========================================================  ======
Remaining five halves after the first                     5
Port register and slot to the first directory read        3
First directory read to the last leaf read (about)        24
Leaf read to the last compare and the slot release        5
Credit return through the top's registers to ingress      3
Credit loop                                               40
========================================================  ======

At LANES = 4 (T = 16) three slots cover 48 cycles, and four slots cover 64,
which leaves 24 cycles for a table write among events, since a write takes
a slot too. The partition has four slots. At LANES = 8 the same loop is
about 36 cycles against T = 8, so four slots would run at about nine cycles
per event and five or more would be needed; a change of LANES therefore
needs the slot count derived again. The bank_layouts run measures the rate
of this order.

3.3 Latency
-----------

Latency counts from the cycle in which the last input beat is accepted to the
cycle in which ``match_valid`` rises with that event's first ID. The latency
case is a descent that reads one directory word in each partition and finds
one matching cluster whose words lie in distinct banks. A partial result beat
leaves as soon as no further ID of its event can join it in the next cycle,
in the partitions and at the top. The budget is shown in the table below.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
Top input register                                     1
Second half of the last beat                           1
Broadcast pipeline to the partition port               2
Partition port register to the first leaf read         7
Leaf read                                              1
Match stage to the result port register                4
Merge chain (up to four nodes, column 0)               4
Deduplication, packing and output register             3
Total (requirement 24)                                 23
=====================================================  ======

The merge chain row is the worst case, for a match in column 0. A matching
attribute in the last beat is the worst case of the descent, because its
value reaches the partitions last.

3.4 Outside the rated case
--------------------------

An event outside the rated case takes longer but is processed correctly.
More directory words, more leaf words or an uneven spread over the banks cost
cycles in proportion. When repeats across partitions push the reports past
32 partition beats per event (two a cycle for 16 cycles), the event runs
below the rate. Removing up
to 224 repeats in 16 cycles (32 subscribers each reported by all eight
partitions) would need 16 CAM lookups a cycle at the top, which is not
provided. The README
lists this limit. Events with more than 32 distinct IDs are handled as
section 2.6 states.

4 Clocks, modes and test
========================

4.1 Clocks
----------

The clocks are listed in the table below.

===================  =========  ======================================================
Clock                Period     Use
===================  =========  ======================================================
``core_clk``         1.0 ns     Core domain of the top and all partition flops in func
``fabric_clk``       2.5 ns     AHB slave and staging registers, asynchronous to core
``test_clk_0``       5.0 ns     All flops in capture, the top and group 0 in shift
``test_clk_1`` to 3  5.0 ns     Partitions of groups 1 to 3 in shift
===================  =========  ======================================================

The fabric and core domains cross only through the command handshake and
the status and counter snapshot paths, each through two-flop synchronizers
(``sync_cell``) with bounded delay.

4.2 Modes
---------

The three modes are set by two inputs, as the table below shows.

=======  =========  =======  =================================================
Mode     test_mode  scan_en  Clock of the flops
=======  =========  =======  =================================================
func     0          0        ``core_clk``, and ``fabric_clk`` in the fabric domain
shift    1          1        ``test_clk_g`` in group g, ``test_clk_0`` in the top
capture  1          0        ``test_clk_0`` everywhere, through the core trunk
=======  =========  =======  =================================================

With ``test_mode`` high the root muxes put ``test_clk_0`` on the core trunk
and on the fabric tree. Each partition's clock mux at its column tap selects
its group's test clock only while ``test_mode`` and ``scan_en`` are both
high, and the trunk otherwise. In capture all partitions therefore run on
``test_clk_0`` through the same trunk as the top's core flops, and the fabric
flops take it through the fabric tree, balanced into the same window. A
capture across the separately routed test clock pins would depend on their
alignment at the chip level within the 8 ps hold uncertainty, which no
sign-off run can show.

``scan_en`` may change only while all four test clocks are low, because the
tap muxes switch between two clocks when it does.

In test modes the reset synchronizers pass the reset pins straight through,
since scan flops (``SDFH*``) have no asynchronous reset and the design resets
synchronously. Integrated clock gates take ``scan_en`` on their test enable.
The SRAM chip enables are held off.

4.3 Shift groups
----------------

Shift runs in four groups, staggered so that the flops of only one group
switch at a time. Group g is clocked by ``test_clk_g``, which rises at
1.25 g ns in each 5.0 ns period. The groups pair partitions diagonally to
spread the shift current, as the table below shows. Partition p = 2c + r
stands in column c from the west, in the south row for r = 0.

=====  ===========  ==============  ======================
Group  Clock        Rising edge     Flops
=====  ===========  ==============  ======================
0      test_clk_0   0 ns            partitions 0 and 5, top
1      test_clk_1   1.25 ns         partitions 2 and 7
2      test_clk_2   2.50 ns         partitions 4 and 1
3      test_clk_3   3.75 ns         partitions 6 and 3
=====  ===========  ==============  ======================

Partition p has chains 4p to 4p+3, the top's core flops have chains 32 to
35 and its fabric flops chain 36. No chain crosses a group, and each ends on
separate top-level ``scan_in`` and ``scan_out`` bits. Functional paths between
groups remain and are timed in shift at their offsets, at SS and FF. Their
hold checks lie a full group offset apart. The top's fabric flops run on
``test_clk_0`` in test modes, and their tree is balanced into the core tree's
window so that the staging bits and synchronizer inputs keep hold.

4.4 Resets
----------

Both reset pins are asynchronous, active low and synchronized inside the
top. Partitions take a synchronous ``rst_n`` from the core reset through a
two-register pipeline per partition, whose last register stands at the
column tap. The minimum reset length is 20 ns with both clocks running (20
core cycles, 8 fabric cycles). That is long enough for the reset to pass
the synchronizers and the partition pipeline and to clear all register
stages and the command handshake in both domains. The effect of each
reset alone is stated in *Subscription matcher: interface*, section 8.

5 Floorplan
===========

5.1 Outline
-----------

The top is a 2:1 rectangle with the partitions in two rows of four, the
north row mirrored about the x axis, so that the pin edge of each partition
faces a horizontal spine channel at mid-height. The partitions stand e =
2.16 um (eight rows) off the north and south die edges, in edge strips that
hold only the buffers of the partitions' scan ports, because every port
that switches needs a buffer of the top's own. The channels are a 12 um
spine, 12 um west and east strips, the edge strips and vertical channels v
between the columns. All channels are plain and at most 12 um wide, and the
vertical channels hold no rows.

For a partition w wide and h tall the outline is

    W = 4w + 3v + 24,  H = 2h + 12 + 2e.

The 2:1 ratio W = 2H then needs w = h - 0.75v + e, so the partitions are
slightly taller than wide. A partition of placed area A (standard cells with
taps and hold buffers, plus SRAMs) at 53% utilization of its core then has

    h (h - 0.75v) = A / 0.53.

The figures below are estimates and will be replaced by the synthesized
area. The SRAM area comes from the LEFs, as the table below shows.

===============================  ========================  ==========
Macro                            Size (um)                 Area (um2)
===============================  ========================  ==========
Directory, ``fakeram7_64x256``   33.25 x 46.80             1,556
Leaf bank, ``fakeram_256x128``   16.72 x 84.00 (x 4)       5,618
SRAM per partition                                         7,174
===============================  ========================  ==========

With v = 4 um the floorplan is drawn at h = 143.5 um and w = 140.5 um, giving
a die of 598 x 299 um. That outline holds A = 0.53 x 20,162 = 10,686 um2, or
about 3,500 um2 of cells, taps and hold buffers beside the SRAMs. An estimate
of 3,900 um2 would give h = 146 um and a die of 608 x 304 um, so each 100 um2
of cell area moves h by about 0.65 um and the die height by 1.3 um.

5.2 Partition
-------------

The partition is drawn as a south-row partition. Its functional pins sit on
the north edge, facing the spine, with the clock pin at the centre, four
M5 tracks apart. Its scan pins sit on the south edge, which faces the die
edge across the edge strip, where each meets the top's scan port through
one buffer, so no chain wire runs along the spine. The directory SRAM stands
near the pin edge beside the event buffer and descent, with a halo of at most
5 um toward the leaf banks (46.8 + 5 + 84 = 135.8 um of the 143.5 um height).
The four leaf banks stand in two facing pairs, one bank of each pair
mirrored, because all SRAM pins lie on one side edge on M4. The predicate
lanes sit in the channel between each pair, and the CAM and packer lie back
toward the pin edge. Each SRAM input has room for about five hold buffers.
Routing uses M1 to M6.

5.3 Top
-------

The spine holds all top logic in west-to-east data-flow order, with ingress
at the west end, the broadcast pipeline and the merge nodes along it, and
deduplication and egress at the east end. The west strip holds the event and
AHB pins, the test clocks and controls, and the clock entry and root mux at
the southwest corner. The east strip holds the match pins. Routing uses M1
to M7, and M8 and M9 carry power only.

The spine is busiest between columns 0 and 1. Its load there is estimated in
the table below, against the horizontal tracks of a 12 um channel (M4 at
48 nm, 250 tracks, and M6 at 64 nm, 187 tracks), of which about 328 remain
after the global-route adjustment.

===============================================  =========
Wires between columns 0 and 1                    Count
===============================================  =========
Broadcast data, control and valid                86
Merge stream, two beats of 54 bits, handshake    111
Credits and resets of columns 1 to 3             12
Static controls                                  2
Clock trunks with double width and spacing       about 12
Total (about two thirds of 328 tracks)           about 223
===============================================  =========

6 Clock tree
============

The core clock enters at the southwest corner next to the chip's clock
generator. The top's tree is a designed trunk. One root mux at the corner
passes ``core_clk``, or ``test_clk_0`` in test modes, and takes the clock
pin directly. The trunk runs north along the west strip to the spine and
east along the spine as a balanced tree, with a tap at each column centre,
on M6 and M7 at double spacing. Its repeaters are SLVT inverters every
100 um (a buffer behind the root mux, a smaller inverter at the start of
each leg out of a fork), an even number to every tap, so that each tap
lies the same wire and the same stages from the root. At each tap a clock
mux for each of the column's two partitions selects the trunk, or in shift
that partition's group clock, and a buffer beside it drives the
partition's ``clk`` pin. The group clocks reach the taps on trunks of their
own, built the same way and padded with delay buffers until they arrive
with the functional trunk. The functional and capture clocks share one path
to the taps, which keeps OCV off the broadcast and result boundary paths.
The top's flops hang on delay chains at the taps and are balanced into the
partitions' window, a fifth of the way from its earliest to its latest
flop, and the fabric flops 30 ps behind them. SRAM clock pins sit on the
register tree, within its window, rather than on a macro tree of their own.

The budget at the slow corner, with the 5% late derate, is given in the
table below. It applies to every flop and SRAM of both levels in every
mode: ``core_clk`` in func, ``test_clk_0`` in capture, and in shift each
group's test clock to its own partitions (``test_clk_0`` also to the top's
flops).

=================================================================  ============================
Segment                                                            Budget
=================================================================  ============================
Clock pin through root mux, trunk, tap mux and buffer to ``clk``   385 ps, within 30 ps across
                                                                   the partition pins of one clock
Partition ``clk`` pin, driven with a 25 ps edge, to its flops      185 ps, skew 50 ps
Insertion delay (requirement 595 ps)                               570 ps
Skew at each flop, both levels (requirement 100 ps)                80 ps
=================================================================  ============================

The split follows from the partition's tree. With clusters of 20 sinks
and its clock gates at the leaves, the partition's tree has six to seven
stages and a latest path of 182 ps from its pin, and neither larger nor
smaller clusters shortened it (206 and 208 ps). Of the top's 370 ps, the
two muxes and the tap buffer take about 100 ps, and the trunk about 260 ps
for the 729 um to the farthest tap. A trunk of buffers every 160 um took
307 ps over the same way, since most of a stage's time there is the wire's
resistance into the next input.

7 Power and IR
==============

7.1 Grid
--------

The supply enters through one bump array over the whole outline. An M8 and
M9 mesh at the top spreads it, M7 straps carry it down onto each
partition's M6 pins, and each partition's own M5 and M6 straps take it to
the M1 and M2 rails of its rows. The channels of the top have no M5 or M6
straps, because the partitions' signal pins are reached on those layers,
so the rails there join the M7 straps through via stacks. The layers of
both levels are listed in the table below, with widths and pitches for
each net.

=========  =====  ==========  ===========  ===================================================
Level      Layer  Width (um)  Pitch (um)   Use
=========  =====  ==========  ===========  ===================================================
Partition  M1/M2  0.018       row          Rails along every row
Partition  M5     0.12        2.7          Straps, offset to clear the SRAM pin edges, and
                                           joined to the SRAMs' M4 supply bars
Partition  M6     0.288       5.4          Straps, which are the partition's supply pins
Top        M1/M2  0.018       row          Rails in the channels, joined to M7 by via stacks
Top        M7     0.544       10.8         Straps over the outline, landing on the partition
                                           pins through V6 arrays
Top        M8     1.6         8.0          Mesh, power only
Top        M9     1.6         8.0          Mesh, power only, fed at the bumps
=========  =====  ==========  ===========  ===================================================

The die measures 648.0 x 324.0 um. The bumps sit on a 50 um pitch, 13 x 6
= 78 of them centred on the outline (the first at x = 24 um, y = 37 um),
with VDD and VSS alternating in both directions, 39 per rail. Each 16 um
pad feeds the two M9 straps of its net under it, at four points 4 um apart
along each strap. The grid stage writes these feed points for the top's
sign-off configuration and for the drop check.

7.2 Currents
------------

Static IR drop is at most 3% of the supply (21 mV at the typical 0.7 V)
per rail, in two cases. The workload case takes each instance at 1.25
times its power in the sign-off run of the sustained-rate workload. The
shift case takes one group shifting, half its flops toggling on its test
clock, with the dynamic energy of each 5 ns period drawn in the 1.25 ns
before the next group's edge, and every other instance at its leakage. The
top's flops and their logic shift with group 0. The powers that result are
given in the table below.

==================================================  ============  ===============
Power (mW)                                          Shift         Workload x 1.25
==================================================  ============  ===============
Partition, of its group                             34.3          27.0
Partition, of another group                         0.7           27.0
SRAMs of one partition                              11.4          17.8
Top's own cells (group 0 in shift)                  31.1          11.0
Whole matcher                                       104           227
==================================================  ============  ===============

The SRAM figures are estimates, because the SRAM models are abstract. In
the workload each SRAM draws about 2.8 mW (3.5 mW with the 1.25 margin),
more than the 2.0 mW per leaf bank and 1.5 mW per directory that the
requirement gives for a read every cycle. In shift the chip enables are
held off, but the clock pins still toggle, and the models charge their
full clock energy on every edge. That is 2.2 mW for each SRAM in the shift
window, 10.8 mW of a partition's 34.3 mW. Gating the SRAM clocks in the
test modes would take 3.4 to 3.9 mV off the top's drop at the partitions of
group 0 (run ``build/ir/t_sramclk``), but it needs an RTL change and is not
made.

7.3 Budget between the levels
-----------------------------

The drops of the two levels add only inside a partition. A cell there sees
the top's drop where its partition lands plus the partition's own drop
from its M6 pins to the cell. The solver ties all pins of a block to one
node, so the top's drop at a partition is one figure for each copy. The
top's own cells in the channels see the top's drop alone. The 3% limit is
therefore shared as in the table below, for both cases at the power that
the requirement names. At the workload's own power each share is 1.25
times smaller.

=============================================  ========  ==========================
Drop                                           Budget    At the workload's own power
=============================================  ========  ==========================
Partition, from its landings to any cell       0.8%      0.64%
Top, where a partition lands                   2.2%      1.76%
Top, at its own cells                          3.0%      2.4%
Both levels added, at every instance           3.0%      2.4%
=============================================  ========  ==========================

The split follows from the drop maps. The partition's drop is local: its
worst point in shift is a cluster of full adder, majority and XOR cells
near the pin edge (x = 93 um, y = 137 to 139 um), which draws 1.4 mW in a
10 x 10 um square, 4% of the partition's current in 0.4% of its area. Of
its 3.76 mV (column 1, VSS), 1.5 mV lies along M6 between landings,
0.8 mV in the vias from M4 to M6, 1.4 mV in the via stacks from the rails
to M4 and 0.1 mV along the rails. The top's drop at a landing grows with
the group's current and the distance to the bumps. At partition 5 in group
0 it was 12.45 mV, of which about 6.6 mV lies in the M8 and M9 mesh. Note
that the solver feeds a block's current in at the middle of each of its
pin shapes, so about 5 mV of that figure lies between the M7 straps and
that node and repeats part of the M6 drop that the partition's own run
counts. The sum is pessimistic by that share. The top's own worst cell is
at the east end of the spine, where the east strip draws 10.9 mW of the
top's 31.1 mW in shift. Its 14.45 mV split
into 4.2 mV in the mesh, 5.9 mV in the M7 strap and via stack at
x = 639.9 um and 4.3 mV along 6 um of rail to the die edge.

The sign-off command's limits (0.48% for the partition and 1.92% for the
top, at the workload's own power) were set from an earlier split of 0.6%
and 2.4%. Its top run counts the top's own cells only (8.8 mW in run
``t_full3``), not the partitions' current, so the drop where the
partitions land is judged by the project's check alone.

7.4 Results
-----------

The project's drop check (``make ir``) runs both levels in both cases, the
partition once for each column's landing, and adds the levels at every
instance. The solver adds the timing engine's own power of each instance
to the power that it is given, so the check subtracts that power again and
proves with one solve at zero current that nothing is left. The earlier
shift figures of 0.53 to 0.67% in the partition and 2.58% at the top
included that power. The worst figures of either rail are given in the
table below, for the grid of section 7.1 (run ``build/ir/run1``) and for
a trial of a denser top grid, M7 at 5.4 um and M8 and M9 2.0 um wide,
placed and routed again from the grid stage (run ``build/ir/trial_grid_C``).

=============================  ======  ===============  ===============  ===============
Drop (worst rail)              Budget  Grid of 7.1,     Grid of 7.1,     Denser trial,
                                       shift            workload x 1.25  shift
=============================  ======  ===============  ===============  ===============
Partition                      0.8%    0.54%            0.36%            0.49%
Top, at a landing              2.2%    1.78%            1.43%            1.18%
Top, own cells                 3.0%    2.07%            1.29%            1.45%
Both levels added              3.0%    2.31%            1.78%            1.60%
=============================  ======  ===============  ===============  ===============

The denser grid takes a third off the shift drop at the top, but its via
stacks in the spine slowed the clock trunk on M6 by about 20 ps (run 008),
which the clock budget of section 6 cannot spare, and the grid of section
7.1 meets every budget with 0.7% to spare. The trial is not used. Its
workload case was not run, because that power comes from a sign-off run of
the same layout. The trial's own top cells
draw 29.4 mW in shift against 31.1 mW before, since placement and buffering
were redone. The top's shift run also reads 10 drivers without parasitics,
the tap clock muxes, whose names hold a slash that the parasitics reader
takes for a level of hierarchy.

.. figure:: images/ir_partition.png

   Partition drop in its worst case, shift at the landing of column 1,
   VSS (run ``build/ir/run1``).

.. figure:: images/ir_top.png

   Top drop in its worst case, shift of group 0, VDD, with each partition
   drawn at the drop where it lands (run ``build/ir/run1``).

8 Margins and timing
====================

Sign-off timing uses the corners and margins in the table below.

==========================  =================================================
Item                        Value
==========================  =================================================
Setup corner                SS, 0.63 V, 100 C
Hold corners                SS and FF
On-chip variation           5% early and late, on cells and nets
SRAM derate                 10% (their views are typical-only)
Core and test clocks        30 ps setup and 8 ps hold uncertainty
Fabric clock                75 ps uncertainty
Modes                       func, shift and capture, each at both corners
==========================  =================================================

The layout flow repairs hold at both corners to the margins in the table
below. Each routed margin is the largest amount by which the flow's hold
slack at FF read above sign-off's on one routed layout, endpoint by
endpoint, plus 5 ps for a layout other than the one measured. The routed
repair buffers only the endpoints under its margin. At the partition it
runs twice at the same margin: in the route stage with SS and FF loaded,
and then with FF alone, as sign-off times each corner, since with both
corners loaded the port budgets, which count from the mean clock arrival,
read the scan ports' hold paths about 4 ps better at FF. The top's ECO
runs with FF alone, one test mode a session.

==============================  ==========================  =============================
Stage                           Margin                      Derivation
==============================  ==========================  =============================
Partition, tree, global route   10 ps                       Placement estimates
Partition, routed repair        8 ps                        2.4 ps flow over sign-off, +5
Top, ECO on the routed layout   20 ps                       14.7 ps flow over sign-off, +5
Top, crossings in the ECO       18 ps hold uncertainty      24.6 ps flow over sign-off
==============================  ==========================  =============================

The port budgets of the top are given in the table below. They count from
the mean clock arrival at the top's own registers, with a minimum of 0 ps.
The partitions' flops are not part of that mean, because the integrator
sees the matcher's ports against the top's clock tree, and the port paths
start and end at top-level registers. The reference is the top-level
register whose clock arrival lies nearest the mean. The hand-off SDC names
it as the ``-reference_pin`` of every port delay, and flat timing of both
levels counts from the same register.

=============  ============  =======  ===============================================
Ports          Clock         Budget   Reason
=============  ============  =======  ===============================================
``event_*``    core_clk      400 ps   The feed handler abuts the west edge
``match_*``    core_clk      500 ps   The distributor lies across the die to the east
``h*``         fabric_clk    1.1 ns   AHB-Lite inputs and outputs
=============  ============  =======  ===============================================

Each partition port is registered inside the partition and faces a register
of the top at its column tap, the broadcast pipeline's second stage on the
way in and the merge node on the way out. Each boundary path is therefore one
register-to-register hop across half the spine, and the partition's port
budgets are set in its constraints from that arrangement.

The domain crossings are bounded by a maximum delay that ignores clock
latency, and their hold checks are removed. Any other timing exception has
a written reason beside it, and none is a blanket false path. SLVT cells stay
at or below 32% of the cells at each level. The bank scheduler's expansion
and pick close in one 1.0 ns cycle, like all register-to-register paths,
which allows about 18 gate levels at SS.

Size is judged on the synthesized cell count with scan flops, against the
planned 25,000 per partition and 17,000 in the top. The placed count, with
taps, hold buffers and the clock tree, is reported beside it. The top's
eight-lookup CAM is expected to take it above 17,000.

9 Verification
==============

9.1 Testbench
-------------

The self-checking top-level testbench (``matcher_tb``) is written from
*Subscription matcher: interface* by someone other than the RTL's authors.
It checks each match beat against a reference model (set of IDs per event,
event order, tags, one last beat per event, reserved bits and empty slots at
0) and loads the tables over AHB as software would. A run passes when its
last line is BENCH PASS. A run may name several tests joined by ``+``,
which run in turn with a core reset between them. Its twelve runs hold the
tests listed in the table below.
*Subscription matcher: design review* names the run that covers each finding
of the review of the plan.

================  ================================================================
Run (+test=)      What it covers
================  ================================================================
workload          Sustained rated case, which also gives the activity for power.
                  Prints ``FIGURE cycles_per_event`` (at most 64/LANES) and
                  ``FIGURE lanes``.
latency           Latency case with the match in each of the four columns and in
                  the last beat. Prints ``FIGURE first_match_cycles`` (at most 24).
bank_layouts      The two cluster layouts of review finding S1 and the bank order
                  of section 3.2, each at 64/LANES cycles per event, and layout
                  (d): 24 one-word clusters in banks 0 to 2 and none in bank 3,
                  at 2 x 24/LANES cycles per event (LANES/2 words a cycle).
repeats           Subscribers matched in several partitions. Exact delivery, and
                  the measured rate beside the rated one.
backpressure      ``match_ready`` low for 2 us while table commands are issued.
                  ERROR responses, ERRORS, ``busy``, and no write lost or
                  reordered.
table_order       Index, directory and leaf writes among events, to one partition
                  and to all. Each event sees the tables of its place in the order.
core_reset        Core reset alone in mid-traffic and in each beat position, a beat
                  offered in the first cycle after reset, a command ended by reset.
fabric_reset      Fabric reset alone in mid-traffic and in each cycle of a command's
                  crossing, an address phase during the reset's synchronizer delay
                  with ``hready`` from another slave, the first access after reset.
reset_min         Both resets at 20 ns, alone and together, in mid-traffic.
overflow          More than 32 matches in a partition and at the top. Then
                  32 distinct IDs fill a partition's deduplication entries,
                  and IDs one bit away from them follow, bit by bit, each
                  event against the reference model.
malformed         Short and long events in each position, more than six in a row,
                  with good events between. No credit may leak.
ahb               Registers, ID, each ERROR case, ERRORS, unlisted addresses,
                  back-to-back transfers and wait states.
range_edges       Every descriptor and predicate bound, one below, on and one
                  above, with each partition's IDs its own (after latency).
partition_tables  Single-partition writes under a full event stream, every
                  attribute as the last one searched, random cluster lengths and
                  places (after table_order).
dedup             Random repeats across partitions (after repeats).
ahb_bursts        SEQ bursts with BUSY beats, IDLE with the slave selected, a
                  command sent as SEQ (after ahb).
test_modes        Capture: leaf and directory writes do not land. Shift with a
                  write to each SRAM in flight, then the exit of interface
                  section 9.2: registers, counters and indexes as after reset,
                  the SRAM words kept (after reset_min). The per-group clock
                  selection is checked by the shift simulation.
rated_pace        Rated events back to back on the workload's tables and on 32
                  one-word clusters in one partition, at most 64/LANES cycles
                  per event plus one cycle over the window (after bank_layouts).
slot_return       A directory write behind zero to three long events, its
                  effect by probes, and the same intake with match_ready low
                  before and after the writes (after malformed).
cluster_mix       Random clusters of 1 to 40 words over one partition's leaf
                  words, ranges of an eighth or a quarter of the value space,
                  match_ready high 30% of the time in half the rounds (after
                  overflow).
================  ================================================================

The sign-off command repeats all runs on the synthesized and final netlists
from three random start states and from all ones, and measures line and
branch coverage and mutant detection over the runs. Unit testbenches of the
bank scheduler, match stage, ingress, merge and deduplication, and the AHB
slave with the table loader, stand beside the top-level testbench.

9.2 Implementation checks
-------------------------

The sign-off command judges equivalence, clock-domain crossings, setup and
hold in all modes at SS and FF with extracted parasitics, port budgets,
slew, capacitance and fanout, placement, routing, the power grid, static IR
at the workload's power, DRC and LVS, at each level. Scripts of the project
cover the rest, as the table below shows.

=========================  ================================================================
Script                     What it checks
=========================  ================================================================
Shift simulation           Walks each chain through all four groups on the final netlist.
Four-state simulation      No control output is unknown after reset.
Flat timing                Setup and hold across the hierarchy, in all modes, at SS and FF.
Insertion and skew         Insertion delay and skew at each flop of both levels (section 6).
Floorplan check            Utilization, outlines, channel widths, halos, pin sides, macro
                           orientation, chains, routing layers and SLVT share.
Shift IR                   Static drop of the shift case at each level (section 7).
=========================  ================================================================

10 Estimates
============

The SRAMs are the kit's abstract models, with typical-only timing views,
and the project simulates them with behavioral models written for it
(registered read, old data on a read during a write). Figures that rest on
them are estimates: the SRAM timing arcs and their 10% derate, SRAM power
and the IR results that include it, the clock budget at the SRAM clock
pins, and the partition size, which also rests on an estimated cell area
until synthesis replaces it. Measured results are kept with the runs and in the README,
together with whatever has not yet been run.
