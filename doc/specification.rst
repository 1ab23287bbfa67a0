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

Two builds are made from the same RTL. The released build has four
predicate lanes and four event slots per partition and takes one event
every 16 cycles in the rated case (62.5 million events per second). The
eight-lane derivative (``make VARIANT=lanes8``, define ``MATCHER_LANES8``)
has eight lanes and six slots and takes one event every 8 cycles (125
million events per second). Its modules keep the names ``match_partition``
and ``matcher``, and its sign-off levels are ``match_partition_lanes8`` and
``matcher_lanes8``. Clocks, modes, ports and shift groups are the same in
both builds. Where a figure depends on the build, this specification gives
both, the released one first.

Ports, beat and table formats, registers, resets and the behaviour seen at
the ports are specified in *Subscription matcher: interface* and are not
repeated here.

The main figures of both builds are listed in the table below.

=====================================  ============================  ============================
Item                                   Released build                Eight-lane derivative
=====================================  ============================  ============================
Core clock (``core_clk``)              1.0 GHz                       1.0 GHz
Fabric clock (``fabric_clk``)          400 MHz, asynchronous to      400 MHz, asynchronous to
                                       the core clock                the core clock
Test clocks (``test_clk_0`` to ``3``)  200 MHz                       200 MHz
Subscribers                            4,096 (12-bit IDs)            4,096 (12-bit IDs)
Partitions                             8, in two rows of four        8, in two rows of four
Predicate lanes per partition          ``LANES`` = 4 (section 3.1)   ``LANES`` = 8 (section 3.1)
Event slots per partition              4 (section 3.2)               6 (section 3.2)
Throughput in the rated case           one event per 64/LANES        one event per 64/LANES
                                       cycles (62.5 M/s)             cycles (125 M/s)
First match in the latency case        at most 24 core cycles        at most 24 core cycles
                                                                     (section 3.5)
SRAMs                                  8 directory (64x256),         8 directory (64x256),
                                       32 leaf (256x128)             32 leaf (256x128)
Planned instances (synthesized)        25,000 per partition,         30,400 per partition,
                                       17,000 in the top             17,000 in the top
Die (section 5)                        598 x 299 um (estimate)       675.0 x 337.5 um
=====================================  ============================  ============================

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
                             event slots (six in the derivative). A table write
                             that targets the partition also takes a slot. An
                             abort frees the partly filled slot. One credit is
                             returned for each freed slot, and one for each slot
                             after reset.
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
and 32 leaf words spread evenly over the four banks and which matches at
most 32 subscribers, with ``match_ready`` high. The matcher then takes one
event every 64/LANES cycles, within the limit on repeats of section 3.4.

The number of predicate lanes was set by a trial synthesis of the partition
at LANES = 4, 6 and 8, which gave 27,035, 34,331 and 30,978 cells against
the planned 25,000 (run 001). LANES = 4 comes nearest, so the rated rate is
one event per 16 cycles, or 62.5 million events per second. The eight-lane
derivative takes one event per 8 cycles, or 125 million events per second.
The work of a rated event at each stage is given in the table below for
both builds. At LANES = 4 the leaf banks and the predicate lanes set the
rate, and the other stages have room to spare.

=========================  ==================================  =========  =========
Stage                      Work per event                      Cycles,    Cycles,
                                                               LANES = 4  LANES = 8
=========================  ==================================  =========  =========
Broadcast bus              6 halves at one a cycle             6          6
Directory SRAM             8 words at one a cycle              8          8
Cluster expansion          32 words at four a cycle            8          8
Leaf banks                 32 words, LANES/2 banks popping     16         8
                           a cycle
Predicate lanes            64 predicates on LANES lanes        16         8
Partition CAM              32 IDs at four a cycle              8          8
Return path                16 partition beats at two a cycle   8          8
Top CAM                    64 reported IDs at eight a cycle    8          8
=========================  ==================================  =========  =========

At LANES = 8 every stage but the broadcast bus runs full, and so does the
match output, which sends the event's 32 IDs in 8 beats at one a cycle
(section 3.5). Each stage must therefore overlap consecutive events without
a bubble, since a cycle lost at any stage lowers the rate.

The per-bank word queues make an even spread over the banks sufficient,
whatever the clusters' start banks and order. An in-order pick from the
cluster queue would not keep the rate, since two layouts found in the review
of the plan take twice the rated time and more with it. When fewer than four
banks pop in a cycle, the pick starts after the last bank served, so that no
bank is left to drain alone at the end of an event.

A subscriber matched in several partitions is reported by each of them.
At LANES = 8 a partition sends only full beats but the last, so a
partition with k IDs sends at most 1 + k/4 beats. Without repeats, at most
32 IDs split over eight partitions give at most 15 partition beats (one
partition with 29 IDs sends 8 beats and the other seven send a last beat
each), which is inside the 16 beats that the return path carries in 8
cycles. At LANES = 4 a partition also sends its event's first beat as soon
as it has an ID, for the latency of section 3.3, and packs the rest, so a
partition with k IDs sends at most 2 + k/4 beats. 32 IDs then give at most
21 partition beats (one partition with 10 IDs, three with 6 and four with
1), inside the 32 that the return path carries in 16 cycles.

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
a slot too. The partition has four slots. At LANES = 8 (T = 8) the same
loop is about 36 cycles unloaded and about 42 behind another event's
32-word cluster. Five slots cover 40 cycles, which is too few, and six
cover 48, so the derivative's partition has six slots. The 3-bit credit
count allows at most seven. The bank_layouts run measures the rate of this order.

The queues behind the descent have the same depths in both builds. A rated
event puts at most 8 words in a bank, and a bank pops one word a cycle, so
16 entries hold the words of the event being read and those of the next.
Expansion can therefore run one event ahead of the leaf reads. The figures
of both builds are given in the table below.

===============================================  ============  ============
Item                                             LANES = 4     LANES = 8
===============================================  ============  ============
Event period T in the rated case                 16 cycles     8 cycles
Credit loop of the worst bank order              about 40      about 36, or
                                                 cycles        42 loaded
Event slots                                      4             6
Cycles covered by the slots                      64            48
Word queue of each leaf bank                     16 entries    16 entries
Cluster queue                                    32 entries    32 entries
Order queues of the event buffer and scheduler   8 entries     8 entries
===============================================  ============  ============

At LANES = 8 the bank_layouts and rated_pace runs measure 8.000 cycles per
event, and layout (d) 7.923 against its bound of 8.0 (section 9.1).

3.3 Latency
-----------

Latency counts from the cycle in which the last input beat is accepted to the
cycle in which ``match_valid`` rises with that event's first ID. The latency
case is a descent that reads one directory word in each partition and finds
one matching cluster whose words lie in distinct banks. In the released
build the first result beat of an event leaves with the IDs found so far,
in the partitions and at the top, so a cluster of three or four words, which
is read over two cycles, does not wait for its second cycle. Its budget is
shown in the table below. The derivative packs results by the stricter rule
of section 3.5, which also gives its budget.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
Top input register                                     1
Second half of the last beat                           1
Broadcast pipeline to the partition port               2
Partition port register to the first leaf read         8
Leaf read                                              1
Match stage to the result port register                4
Merge chain (up to four nodes, column 0)               4
Deduplication, packing and output register             3
Total (requirement 24)                                 24
=====================================================  ======

The merge chain row is the worst case, for a match in column 0. A matching
attribute in the last beat is the worst case of the descent, because its
value reaches the partitions last. The directed tests (``make directed``)
measure 24 cycles in column 0 and 23, 22 and 21 in columns 1 to 3, with
clusters of one to four words, in the released build. The stage figures
were read from a trace of the three-word case in partition 0.

3.4 Outside the rated case
--------------------------

An event outside the rated case takes longer but is processed correctly.
More directory words, more leaf words or an uneven spread over the banks cost
cycles in proportion. Events with more than 32 distinct IDs are handled as
section 2.6 states.

Repeats across partitions set the one limit within the rated case. An
event's reported IDs count a subscriber matched in n partitions n times.
By the beat counts of section 3.1, R reported IDs take at most 16 + R/4
partition beats at LANES = 4 and 8 + R/4 at LANES = 8, so the rate holds
up to 64 and 32 reported IDs, which fill the 32 and 16 beats that the
return path carries in one event period. More repeats can slow an event.
Removing up to 224 repeats in 16 cycles (32 subscribers each reported by
all eight partitions, 256 reported IDs) would need 16 CAM lookups a cycle
at the top, which is not provided, and in the derivative the same repeats
in 8 cycles would need 32. The README lists this limit.

3.5 Return path and latency at eight lanes
------------------------------------------

At LANES = 8 the partitions take one event every 8 cycles, and the return
path and the match output carry a rated event with no cycle to spare. A
beat without IDs would cost one of those cycles, so the derivative packs
results by a stricter rule than section 3.3. An event with n IDs at the top
leaves in exactly max(1, ceil(n/4)) match beats. Every beat but the last
holds four IDs, and the last flag is set on the final ID beat. A beat
without IDs is sent only for an event that has no ID at that point of the
path, and then as the event's single beat. An event of 32 IDs therefore
leaves in 8 match beats, one a cycle.

The rule rests on one property of every stream on the return path. A
partition port and the west input of a merge node each end an event on a
beat that holds an ID, or send one empty beat for an event without IDs
there. Each stage keeps this property for the stage after it, as the table
below shows.

===========================  ========================================================
Unit                         Eight-lane rule
===========================  ========================================================
``result_packer``            A beat leaves once an ID beyond it arrives, so it is
                             full, or with the event's end, when it carries the
                             last flag. IDs are otherwise held until one of the two
                             occurs.
``merge_node``               An empty beat is taken without a lane and only marks
                             its input as done. An ID beat leaves at once when
                             another ID beat of the event is sure to follow,
                             because its input has not ended or another input's
                             ID beat waits for a lane. Otherwise it is kept until
                             the next ID beat is taken or the event completes, and
                             then takes the last flag. A final beat that finds
                             both lanes taken leads the next cycle's pair.
``match_dedup``              A full beat leaves before the event's end only while
                             another new ID of the event is in the packer or kept
                             by the lookup stage. The final beat leaves with the
                             event's end and the last flag. The packer holds 16
                             IDs, so the lookup stage can run ahead of groups of
                             partial beats.
===========================  ========================================================

The released build keeps the rule of section 3.3. The rule is chosen from
LANES in the RTL's package, and the four-lane netlists of both levels are
unchanged by it. The return-beats testbench checks the eight-lane rule at
the rated pace (section 9.1).

In the latency case the matching cluster has at most four words in distinct
banks, which the eight-lane pick reads in one cycle. The partition's end
therefore reaches the packer with its IDs, and the packer does not wait. At
a merge node the ID beat of a match in column c waits for the ends of the
columns west of it, which arrive with the latency of a match in column 0.
The first match of every column therefore takes the column-0 time, 24
cycles in each of the four columns. The derivative's budget is shown in the
table below, with cycles counted as in section 3.3.

=======================================================  ======
Stage                                                    Cycles
=======================================================  ======
Top input register                                       1
Second half of the last beat                             1
Broadcast pipeline (spine and column tap)                2
Partition port register                                  1
Descent (directory read, range compare, cluster push)    3
Pick (queue head, expansion, bank queue, issue)          4
Leaf read                                                1
Lanes (word register, predicate lanes, hit register)     2
Partition CAM (pass register)                            1
Packer (result port register)                            1
Merge chain (four nodes, column 0)                       4
Top (input queue, lookup register, output register)      3
Total (requirement 24)                                   24
=======================================================  ======

The total equals the requirement, so a register added on this path to cut
a long path must be paid for by a cycle removed elsewhere on it. No
register has been added, because placed timing met the period without a
cut in the RTL (section 8).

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
stages and the command handshake in both domains. A third synchronizer in
the core domain takes the two pins combined, so that it is asserted only
while both are low. It alone clears the core's record of a table write
that has started, which either reset alone keeps so that the write is sent
again. The effect of each reset alone is stated in *Subscription matcher:
interface*, section 8.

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
vertical channels hold no rows. The edge strips' rows run the whole width,
so hard placement blockages cover each vertical channel's span in them.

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

The derivative's outline is derived in the same way from the placed area
of its first layout (run 014), 5,498 um2 of cells and taps and 7,174 um2 of
SRAMs. At 53% that gives a partition core of 153.306 x 156.330 um, 3 um
narrower than tall, and the top follows at 2:1 with every channel under
12 um. The outlines of both builds are compared in the table below, with
the die-area goals of their sign-off configurations.

================================  ========================  ==========================
Item                              Released build            Eight-lane derivative
================================  ========================  ==========================
Partition die, w x h              140.5 x 143.5 um          157.626 x 160.650 um
                                  (estimate)                (25,323 um2)
Vertical channels v               4 um                      6.97 um
West and east strips              12 um                     11.66 and 11.93 um
Spine                             12 um                     11.88 um
Edge strips e                     2.16 um                   2.16 um
Top die                           598 x 299 um (estimate)   675.0 x 337.5 um
                                                            (227,813 um2)
Die-area goal, partition          at most 23,650 um2        at most 25,800 um2
Die-area goal, top                at most 210,500 um2       at most 228,500 um2
================================  ========================  ==========================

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
on M6 and M7 at double spacing. Along the spine it runs 19 rows south of
the centre row, where fewer M6 tracks are in use, past rail via stacks
whose M6 pads are trimmed to the V6 bar. Its repeaters are SLVT inverters every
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
table below for both builds. It applies to every flop and SRAM of both
levels in every mode: ``core_clk`` in func, ``test_clk_0`` in capture, and
in shift each group's test clock to its own partitions (``test_clk_0`` also
to the top's flops).

=================================================================  =========  =========
Segment                                                            LANES = 4  LANES = 8
=================================================================  =========  =========
Clock pin through root mux, trunk, tap mux and buffer to ``clk``   385 ps     390 ps
Spread across the partition ``clk`` pins of one clock              30 ps      30 ps
Partition ``clk`` pin, driven with a 25 ps edge, to its flops      185 ps     190 ps
Skew in the partition                                              50 ps      50 ps
Insertion delay (requirement 595 ps)                               570 ps     580 ps
Skew at each flop, both levels (requirement 100 ps)                80 ps      80 ps
=================================================================  =========  =========

The split follows from the partition's tree. With clusters of 20 sinks
and its clock gates at the leaves, the partition's tree has six to seven
stages and a latest path of 182 ps from its pin, and neither larger nor
smaller clusters shortened it (206 and 208 ps). Of the top's 370 ps, the
two muxes and the tap buffer take about 100 ps, and the trunk about 260 ps
for the 729 um to the farthest tap. A trunk of buffers every 160 um took
307 ps over the same way, since most of a stage's time there is the wire's
resistance into the next input.

The derivative's trunk runs about 775 um to the farthest tap, and its
partition tree is larger. Its first layout (run 014) reached 613.9
ps of insertion, with 206.6 ps of partition tree from the pin. Its budget
keeps 15 ps under the requirement at every flop in every mode and is split
between the levels as two trials measured them, and the released build
keeps neither of their changes. In the partition, a clock gate whose
registers span more than 40 um is copied before the tree is built, one copy
at the centre of each group of registers within that span, on the same
clock and enable. The event buffer's gates each drive a 16-bit word spread over 55
to 77 um, and the split took the latest sink from 206.6 to 182.1 ps from
the pin (run 015). At the top, the via stacks from the rails to M7 carry
M6 pads trimmed to the V6 bar, so that the M6 trunk passes them without a
jog, and the spine trunk runs 19 rows south of the spine's centre, where
fewer M6 tracks are in use. With run 014's partition tree that took flat
insertion from 613.9 to 574.0 ps (run 016). The four-lane top takes the
same row and pads since run 021, where its centre-row trunk had jogged
around signal wires in the east legs (flat insertion 596.4 ps in shift,
560.7 ps on the new row).

Grid additions of the derivative stay out of the spine trunk's tracks,
because via stacks there slowed the trunk by about 20 ps in a trial of the
released grid (section 7.4).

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

The derivative's die measures 675.0 x 337.5 um. Its grid has the same
layers, widths, pitches and bump pitch, with the trimmed M6 pads of section
6 on the top's rail stacks. Its top grid adds one VDD and one VSS M7
strap in the east strip, at x = 664.5 and 674.1 um (section 7.3).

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

In the derivative, leaf reads and lane activity double per cycle, and the
top's merge nodes, CAM and output run at twice the duty. The partition drew
22.76 mW at the workload's own power in a trial sign-off run (run 014),
against 21.62 mW at four lanes. The SRAMs draw 14.1 mW of it, so the partition's power
rose by about 5% rather than by half. The derivative's shift case is
counted in the same way, with its own flops in each group.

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

The derivative keeps this split at both levels. Its top grid is
strengthened where the released top's worst own cell lies rather than by a
denser mesh. That cell's drop lay mostly in the M7 strap and via stack
(5.9 mV) and in the rail to the die edge (4.3 mV), so one VDD and one VSS
M7 strap are added in the east strip, at x = 664.5 and 674.1 um. Each
halves the rail to the next strap of its net or to the die edge. Both lie
east of the trunk's last tap, clear of the spine trunk's tracks.

The sign-off command's limits (0.48% for the partition and 1.92% for the
top, at the workload's own power) were set from an earlier split of 0.6%
and 2.4%. Its top run counts the top's own cells over the top's grid only
(8.8 mW in run ``t_full3``), not the partitions' current, so the drop where
the partitions land is judged by the project's check alone. The same holds
for the derivative, whose sign-off configurations keep these limits.

7.4 Results
-----------

The project's drop check (``make ir``) runs both levels in both cases, the
partition once for each column's landing, and adds the levels at every
instance. The solver adds the timing engine's own power of each instance
to the power that it is given, so the check subtracts that power again and
proves with one solve at zero current that nothing is left. The
derivative's two levels are checked in the same way, in both cases. The earlier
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
and pick close in one 1.0 ns cycle in both builds, like all
register-to-register paths, which allows about 18 gate levels at SS.

The derivative aims at a placed setup slack at SS of at least +25 ps at
both levels. Routing and sign-off moved the released partition from +15.3
ps placed to +42.2 ps signed off, but the top can lose 20 to 45 ps to the
clock trunk and the grid. The derivative's first placement met the period
without any cut in the RTL, at +29.9 ps in the partition and +82.8 ps at
the top (run 014). With the return-path RTL of section 3.5 it placed at
+77.2 ps in the partition and +48.1 ps at the top.

Size is judged on the synthesized cell count with scan flops, against the
planned 25,000 per partition and 17,000 in the top. The placed count, with
taps, hold buffers and the clock tree, is reported beside it. The top's
eight-lookup CAM is expected to take it above 17,000. The requirements
planned 25,000 cells for an eight-lane partition, but the derivative's
partition synthesized to 30,363 (run 014), so its planned size is 30,400.
Its top synthesized to 23,204 cells against the same 17,000.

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
                  (d): 24 one-word clusters in banks 0 to 2 and none in bank 3.
                  Each layout is rated at the larger of 2 x words/LANES and the
                  words of its busiest bank (8), which for layout (d) is 12.0
                  cycles per event at LANES = 4 and 8.0 at LANES = 8. The
                  bound is printed beside each figure.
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

The derivative runs the same testbench, built with ``make VARIANT=lanes8``.
Its workload run must print ``FIGURE lanes`` 8 and
``FIGURE cycles_per_event`` of at most 8.0.

The sign-off command repeats all runs on the synthesized and final netlists
from three random start states and from all ones, and measures line and
branch coverage and mutant detection over the runs. Unit testbenches of the
bank scheduler, match stage, ingress, merge and deduplication, and the AHB
slave with the table loader, stand beside the top-level testbench. The
units of the return path (packer, merge node and top) also check the
eight-lane rule of section 3.5 when built for the derivative.

The return-beats testbench (``return_beats_tb``, run by
``make VARIANT=lanes8 return-beats``) is the directed test of that rule. It sends
120 events in each of three phases at 8 cycles per event: events of 32 IDs
spread over the partitions and over cycles, events of 14 IDs in six
partitions, and a mix that includes events without IDs. It checks each
event's IDs against the reference model, the number of match beats by the
rule, that no beat is empty but a no-ID event's own, the intake rate to
within one cycle over the window, and that the output's lag behind the
input grows by at most two event times.

9.2 Implementation checks
-------------------------

The sign-off command judges equivalence, clock-domain crossings, setup and
hold in all modes at SS and FF with extracted parasitics, port budgets,
slew, capacitance and fanout, placement, routing, the power grid, static IR
at the workload's power, DRC and LVS, at each level of both builds. Scripts
of the project cover the rest, as the table below shows.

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
until synthesis replaces it. The derivative's outline rests on its measured
placed area instead (section 5.1), but its SRAM area and power rest on the
same models. Measured results are kept with the runs and in the README,
together with whatever has not yet been run.
