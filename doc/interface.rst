.. ===========================================================================
.. interface.rst : ports, formats, registers, resets and test modes
.. ===========================================================================

==========================================
Subscription matcher: interface
==========================================

1 Function
==========

The matcher receives normalized market-data events and returns, for each
event, the IDs of the subscribers whose subscriptions match it. An event
carries sixteen 24-bit attributes. A subscription is a leaf word holding one
subscriber ID and two range predicates on attributes. Subscriptions are held
in eight partitions, and each partition finds its matches by a two-level
descent: an attribute index selects directory words, each directory word
holds four cluster descriptors with a value range, and each matching cluster
names a run of leaf words whose predicates are tested.

All numbers in this document are decimal unless written with ``0x``. Bit 0
is the least significant bit.

2 Ports
=======

2.1 Top level (``matcher``)
---------------------------

The ports of the top level are listed in the table below. All inputs are
sampled on the rising edge of their clock.

================  ====  =====  ==========  ===============================================
Port              Dir   Width  Clock       Description
================  ====  =====  ==========  ===============================================
core_clk          in    1      .           Core clock, 1.0 GHz
core_rst_n        in    1      async       Core reset, active low
fabric_clk        in    1      .           AHB clock, 400 MHz, asynchronous to core_clk
fabric_rst_n      in    1      async       Fabric reset, active low
event_valid       in    1      core        Event beat valid
event_ready       out   1      core        Event beat accepted when both are high
event_last        in    1      core        Last beat of an event
event_data        in    128    core        Event beat
match_valid       out   1      core        Match beat valid
match_ready       in    1      core        Match beat taken when both are high
match_data        out   64     core        Match beat (section 5)
hsel              in    1      fabric      AHB-Lite slave select
haddr             in    16     fabric      Byte address
htrans            in    2      fabric      Transfer type
hwrite            in    1      fabric      Write when high
hsize             in    3      fabric      Transfer size; only 32-bit (2) is accepted
hburst            in    3      fabric      Ignored
hprot             in    4      fabric      Ignored
hmastlock         in    1      fabric      Ignored
hready            in    1      fabric      Previous transfer complete on the bus
hwdata            in    32     fabric      Write data
hrdata            out   32     fabric      Read data
hreadyout         out   1      fabric      Slave ready
hresp             out   1      fabric      0 OKAY, 1 ERROR
test_mode         in    1      static      Test modes; 0 in functional operation
scan_en           in    1      static      Scan shift enable; 0 in functional operation
test_clk_0..3     in    1      .           Test clocks, one per shift group
scan_in           in    37     test        Scan chain inputs
scan_out          out   37     test        Scan chain outputs
================  ====  =====  ==========  ===============================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. In the RTL
the scan outputs are tied low; the chains are stitched in the layout.

2.2 Partition (``match_partition``)
-----------------------------------

The partition's ports are listed below. All run on ``clk``.

==============  ====  =====  ===================================================
Port            Dir   Width  Description
==============  ====  =====  ===================================================
clk             in    1      Core clock, or its shift group's test clock
rst_n           in    1      Synchronous reset, active low
partition_id    in    3      Partition number, tied at the top
bcast_valid     in    1      Broadcast word valid
bcast_ctrl      in    21     Broadcast control (section 3)
bcast_data      in    64     Broadcast data half
bcast_credit    out   1      One-cycle pulse for each event slot freed
result_valid    out   1      Result beat valid
result_ready    in    1      Result beat taken when both are high
result_data     out   54     Result beat (section 5)
test_mode       in    1      Test modes
scan_en         in    1      Scan shift enable
scan_in         in    4      Scan chain inputs
scan_out        out   4      Scan chain outputs
==============  ====  =====  ===================================================

3 Broadcast bus
===============

The top sends event halves, table write halves and aborts to every
partition over one 64-bit bus with no backpressure. The control word is
described in the table below.

=========  ======  =========================================================
Field      Bits    Meaning
=========  ======  =========================================================
address    9:0     Table word address (index 0-15, directory 0-63, leaf 0-1023)
target     12:10   Target partition of a table write
all        13      Table write to every partition
table_sel  15:14   0 attribute index, 1 directory, 2 leaf
half       18:16   Half index: 0-5 of an event, 0-3 of a directory word, 0-1 of a leaf word, 0 of an index entry
kind       20:19   0 event half, 1 table write half, 2 abort
=========  ======  =========================================================

An event is sent as halves 0 to 5 in order, half k carrying event bits
64k+63 to 64k. A table write is sent as its halves in order, half k
carrying bits 64k+63 to 64k of the table word. The halves of one event or
one write are sent without any other broadcast word between them, but not
necessarily in consecutive cycles.

Each partition holds four event slots. A slot is taken by the first half of
an event, and by the first half of a table write that targets the
partition. Writes to other partitions are ignored and take no slot. The top
keeps a credit count for each partition and sends a first half only when
every partition that it goes to has a free slot. A partition returns a
credit (a one-cycle pulse on ``bcast_credit``) when a slot is freed, and
returns four credits, one per cycle, after its reset ends. The top's counts
start at zero.

An abort frees the slot of the event that is partly sent, and the partition
returns its credit. The top sends an abort when it drops a malformed event
after sending some of its halves (section 4.2).

4 Operation
===========

4.1 Matching
------------

For each event, each partition performs the following descent on its own
tables:

1. For each attribute a from 0 to 15 whose index entry has a word count
   n > 0, the directory words first, first+1, ... first+n-1 (modulo 64)
   are read.
2. In each word read, each descriptor with a word count c > 0 and
   low <= value(a) <= high is a matching cluster, where value(a) is event
   bits 24a+23 to 24a, compared as unsigned numbers.
3. For each matching cluster, the leaf words base, base+1, ... base+c-1
   (modulo 1024) are read. A leaf word matches when its valid bit is set
   and both of its predicates hold: low <= value(attribute) <= high.
4. The subscriber ID of each matching leaf word is reported. A subscriber
   is reported once per partition for each event, as long as the partition
   reports at most 32 distinct IDs for that event.

The top merges the partitions' reports for each event and removes IDs that
more than one partition reported, as long as at most 32 distinct IDs are
seen for the event. The event's output is the set of distinct subscriber
IDs reported by all partitions.

Beyond 32 distinct IDs in a partition or at the top, every matching
subscriber is still delivered at least once, but an ID may be delivered
more than once for that event, and the event is counted in the OVERFLOW
register.

A cluster that appears several times in the directory words read, or a
leaf word that lies in several matching clusters, is read each time, and
the repeats are removed as above.

4.2 Event input
---------------

An event is three beats. Beat k carries event bits 128k+127 to 128k, and
``event_last`` must be high on the third beat and low on the others.
Attribute a is event bits 24a+23 to 24a.

A malformed event is dropped whole and counted in the MALFORMED register:

* ``event_last`` high on the first or second beat (short event) ends it;
* a third beat with ``event_last`` low (long event) starts a drop that lasts
  up to and including the next beat with ``event_last`` high.

A dropped event produces no output and takes no tag. The next beat after
the dropped one starts a new event.

The feed must complete every event that it starts, because the matcher has
no time-out for an event whose beats stop and a table write waits while an
event is partly sent to the partitions. The order of table writes and
events is that of section 7.1. After a core reset, the first beat accepted
starts a new event, so the remaining beats of an event cut short by the
reset form a malformed event and are dropped.

``event_ready`` is low while the core domain is in reset, until every
partition has returned its credits after reset, while a beat waits to be
broadcast (the bus carries one half per cycle, so a beat needs two cycles),
and while no partition slot is free.

4.3 Match output
----------------

Events leave in the order in which they were accepted. Each well-formed
event produces one or more match beats, and exactly one of them has the
last flag set; an event with no match produces a single last beat with no
valid slot. Within an event, the order of the IDs and the way they are
packed into beats are free: any slot of any beat may be empty, and the bench
must compare the set of delivered IDs.

The tag of an event is the number of well-formed events accepted before it
since the core reset ended, modulo 256.

``match_valid`` stays high and ``match_data`` stays stable until
``match_ready`` is high. An event's first beat leaves with the IDs found so
far. At LANES = 4 a later partial beat leaves as soon as no further ID of
its event can join it in the next cycle, and at LANES = 8 only the event's
last beat is partial.

4.4 Rates and latency
---------------------

The rated case is an event whose descent reads at most eight directory
words and 32 leaf words spread evenly over the four banks (eight per bank)
and which matches at most 32 subscribers, with ``match_ready`` held high.
The matcher then accepts one event every 64/LANES cycles (16 cycles at
LANES = 4). Repeats across partitions set the one limit within the rated
case. The rate holds for events with up to 64 reported IDs at LANES = 4
and 32 at LANES = 8, where a subscriber matched in n partitions counts n
times, and more repeats can slow an event. Outside the rated case the event
takes longer. Every event is processed correctly.

The latency case is an event whose descent reads one directory word in
each partition, finds one matching cluster in one partition, and reads its
leaf words from distinct banks. The first match beat of such an event
leaves at most 24 core cycles after the cycle in which its last beat was
accepted, whichever attribute matches. With matching clusters in several
partitions the first match may take longer.

5 Beat formats
==============

The match beat (``match_data``) has the fields below. ID k is valid when
slot valid bit k is set; invalid IDs are 0.

==========  ======  ============================================
Field       Bits    Meaning
==========  ======  ============================================
ids         47:0    ID k in bits 12k+11 to 12k
slot_valid  51:48   Valid bit of each ID
reserved    54:52   0
last        55      Last beat of the event
tag         63:56   Event tag
==========  ======  ============================================

The partition's result beat (``result_data``) has the same ID fields,
followed by ``last`` in bit 52 and ``overflow`` in bit 53. The partition
sets ``overflow`` on the last beat of an event for which its own duplicate
filter overflowed.

6 Table formats
===============

6.1 Attribute index
-------------------

Each partition has one index entry per attribute, held in flip-flops and
cleared to 0 by the core reset. An entry is written as table 0 at address a
(0 to 15) from staging bits 9:0.

=======  =====  =================================================
Field    Bits   Meaning
=======  =====  =================================================
first    5:0    First directory word
count    9:6    Number of directory words; 0 means the attribute is not searched
=======  =====  =================================================

6.2 Directory word
------------------

Each partition has 64 directory words of 256 bits in the directory SRAM.
Descriptor d lies in bits 64d+63 to 64d and has the fields below.

=======  =====  =================================================
Field    Bits   Meaning
=======  =====  =================================================
low      23:0   Lowest matching attribute value
high     47:24  Highest matching attribute value
base     57:48  First leaf word of the cluster
count    63:58  Number of leaf words; 0 marks an empty descriptor
=======  =====  =================================================

6.3 Leaf word
-------------

Each partition has 1024 leaf words of 128 bits. Leaf address l lies in bank
l mod 4 at row l / 4.

==========  =======  ===============================================
Field       Bits     Meaning
==========  =======  ===============================================
valid       0        The word holds a subscription
subscriber  12:1     Subscriber ID
attribute0  16:13    First predicate's attribute
low0        40:17    First predicate's lowest value
high0       64:41    First predicate's highest value
attribute1  68:65    Second predicate's attribute
low1        92:69    Second predicate's lowest value
high1       116:93   Second predicate's highest value
reserved    127:117  Written as 0
==========  =======  ===============================================

The SRAM contents are undefined at power-up and are kept through resets.
Software writes every directory and leaf word that an index entry can
reach before it writes that entry.

7 Registers
===========

The registers are reached over AHB-Lite on ``fabric_clk``. Only 32-bit
transfers at word-aligned addresses are accepted, and any other size or
alignment gets ERROR. The response is OKAY unless this section says ERROR.
A transfer answered with OKAY has one wait state. ERROR follows the wait
state as the two-cycle AHB-Lite response, so ``hreadyout`` is low for two
cycles, ``hresp`` is high from the second, and the transfer completes in
the third. A write answered with ERROR changes no register but ERRORS.
Reads of addresses not listed return 0, and so do bits that no table
lists. Writes to read-only or unlisted addresses are ignored.

=======  ==========  ====  ======================================================
Address  Name        Type  Description
=======  ==========  ====  ======================================================
0x00     STAGE0      RW    Staging bits 31:0 of a table word
...      ...         RW    STAGEk at 0x00 + 4k holds bits 32k+31 to 32k
0x1C     STAGE7      RW    Staging bits 255:224
0x20     COMMAND     RW    Table write command; a write starts it
0x24     STATUS      RO    Command and domain status
0x28     EVENTS      RO    Well-formed events accepted, 32 bits, wraps
0x2C     MALFORMED   RO    Malformed events dropped, 16 bits, wraps
0x30     OVERFLOW    RO    Events with more than 32 distinct IDs in a partition or at the top, 16 bits, wraps
0x34     ERRORS      RO    ERROR responses given, 16 bits, wraps
0x38     ID          RO    0x4D540100 + LANES
=======  ==========  ====  ======================================================

EVENTS, MALFORMED and OVERFLOW are counted in the core domain and copied
into the fabric domain continuously. EVENTS and MALFORMED count an event at
most 32 ns after the beat that ends it is accepted, and OVERFLOW at most
32 ns after the event's last match beat is first offered. A fabric reset
holds the copies, and the 32 ns then count from the rise of
``fabric_rst_n``. The copies read 0 while ``core_reset`` is set.

The COMMAND register has the fields below.

=========  ======  ============================================================
Field      Bits    Meaning
=========  ======  ============================================================
address    9:0     Table word address. Bits above the table's size are ignored
                   (index bits 3:0, directory bits 5:0).
target     12:10   Target partition
all        13      Write to every partition
table_sel  15:14   0 attribute index, 1 directory, 2 leaf; 3 gives ERROR
=========  ======  ============================================================

The STATUS register has the fields below.

==========  ====  ================================================================
Field       Bit   Meaning
==========  ====  ================================================================
busy        0     A command is pending
core_reset  1     The core domain is in reset or not yet ready
aborted     2     The last command was ended by a core reset without being
                  written. Cleared by the next command.
recovering  3     The fabric domain waits after its own reset for the handshake to go idle
==========  ====  ================================================================

``core_reset`` is set at most 8 ns after ``core_rst_n`` falls and clears at
most 6 ns after ``event_ready`` first rises after the reset.

A write to COMMAND copies the staging registers and the command into the
core domain, which sends the table write onto the broadcast bus between
two events. ``busy`` is set by the write and clears once every partition
that the command targets has written the word into its table. A target
partition writes the word only after the events that it received before
the write have finished with that table, so ``busy`` can stay set for as
long as those events take. A command that ends in functional operation with ``aborted``
clear is in the tables of every partition that it targets. A directory or
leaf word then stays there through resets and test modes, and an index
entry until the next core reset. A write to a staging register or to
COMMAND is answered with ERROR, and is not carried out, while ``busy``,
``core_reset`` or ``recovering`` is set.

7.1 Order of table writes and events
------------------------------------

A table write takes its place in the order of events at the point where it
is sent on the broadcast bus, and every event sees the tables as left by
all table writes placed before it and by none placed after it. An event
whose last beat was accepted before the COMMAND write precedes the table
write. An event whose first beat is accepted after ``busy`` has cleared
follows it. For any other event the order is free, but the event sees
either all of the table write or none of it.

8 Resets
========

Both reset inputs are asynchronous and active low, and are synchronized
inside the matcher. Each must be held low for at least 20 ns with both
clocks running (20 core cycles and 8 fabric cycles). Either reset may be
asserted alone at any time.

A domain's ports stop at the first rising edge of its clock after its reset
pin falls, or at the second when the pin falls too close to the first for
the reset to reach the domain's flops. A transfer at that edge may still
complete, and an event beat taken there is lost. After it the domain's
ports take nothing: ``event_ready`` and ``match_valid`` are low, and
``hreadyout`` is high except in a held data phase.

A core reset alone:

* ends every event in flight: events not yet delivered whole are lost, and
  the match stream may end inside an event;
* clears the attribute indexes (so nothing matches until they are written
  again), the credits, the tag and the core domain's counters (EVENTS,
  MALFORMED, OVERFLOW);
* holds ``event_ready`` and ``match_valid`` low until the core domain is
  ready again;
* ends a pending command whose table write has not yet started onto the
  broadcast bus, with ``busy`` clear and ``aborted`` set, and the write
  reaches no partition;
* keeps a command whose write has started pending, sends the write again
  once the core domain is ready, and ends the command as usual;
* sets ``core_reset`` in STATUS while it lasts.

Software therefore polls ``busy`` after a core reset as for any command,
and writes the command again only when it ends with ``aborted`` set.

A fabric reset alone:

* resets the AHB slave and ERRORS; the staging registers and the command
  fields are kept, so that a command already crossing is taken whole, and
  COMMAND reads 0 until it is written again;
* lets a table write that the core domain has already taken complete, and
  a write that has started is sent again after a later core reset as if the
  command were still pending;
* sets ``recovering`` until the command handshake is idle, and staging and
  command writes get ERROR while it is set;
* records an address phase that is selected while the slave is still in
  reset, and carries it out when the reset ends, holding ``hreadyout`` low
  in its data phase until then;
* holds a transfer whose data phase it cuts in the same way and carries it
  out when the reset ends, and an ERROR that the transfer then gets counts
  in ERRORS.

Events and matches are not affected by a fabric reset.

Resets one after the other, whose pins are never low at the same time, act
in turn as each does alone, however soon the second follows the first. A
table write that has started onto the broadcast bus before either of them
therefore reaches every partition that it targets, and ``busy`` or
``recovering`` stays set until it has. A command whose write had not
started is written in every partition that it targets or in none. The
fabric reset clears ``aborted`` and ends the handshake, so STATUS no longer
tells which. Software therefore writes again, once ``busy``, ``core_reset``
and ``recovering`` are clear, every command whose end it did not see before
a fabric reset. The end is seen by a STATUS read with ``busy`` clear after
the COMMAND write.

Both resets together (both pins low at the same time, for any length) end
a pending command without setting ``aborted``. A write that had started may
then be left in some of its partitions only, so software writes again every
command whose end it has not seen before it sends events that read the
word.

The AHB slave leaves the fabric reset at the second rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises, or at the third when the pin
rises within the synchronizer's setup window. An address phase sampled at
the first rising edge after the pin rises therefore completes after two
wait states with OKAY and three with ERROR (one more in the second case),
and later transfers have the usual timing.

9 Test modes
============

The three modes are set by ``test_mode`` and ``scan_en`` as the table below
shows.

=======  =========  =======  ==================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ==================================================
func     0          0        core_clk and fabric_clk
shift    1          1        test_clk_g for the partitions of group g, test_clk_0 for the top
capture  1          0        test_clk_0 for every flop
=======  =========  =======  ==================================================

The shift groups are: group 0, partitions 0 and 5 and the top; group 1,
partitions 2 and 7; group 2, partitions 4 and 1; group 3, partitions 6 and
3. Partition p = 2c + r stands in column c from the west, in the south row
for r = 0. In shift, test_clk_g rises 1.25 g ns after test_clk_0, all with
a 5 ns period.

``scan_en`` may change only while all four test clocks are stopped low.
Because the staggered shift clocks are never all low together, the test
clock controller stops them for each change of ``scan_en`` and leaves at
least 5 ns before the next edge.

Scan chains: partition p has chains 4p to 4p+3 (``scan_in`` and
``scan_out`` bits), the top's core flops have chains 32 to 35 and its
fabric flops chain 36. Each chain lies within one shift group.

In both test modes the tester changes each input between 1.0 and 2.0 ns
after the rising edge of the test clock that times it (a fifth and two
fifths of the period), and strobes each output 1.0 ns before the next
edge. A chain's ``scan_in`` and ``scan_out`` are timed by its group's test
clock in shift and by ``test_clk_0`` in capture.

9.1 Behaviour in the test modes
-------------------------------

``test_mode`` alone holds the chip enable of every SRAM off, without
passing through any flop, and makes the reset pins act directly, without
their synchronizers. The table below gives what each test mode does to the
flops, the SRAMs and the ports.

=======  ==============================================  =======================  ===============================================
Mode     Flops                                           SRAMs                    Ports
=======  ==============================================  =======================  ===============================================
shift    Each takes the previous flop of its chain at    Neither read nor         Only ``scan_out`` is defined. Events, matches
         each edge of its clock, so their state before   written, words kept      and AHB transfers are not defined.
         shift is lost
capture  Each takes its functional next state once at    Neither read nor         Register accesses and table commands are
         each edge of ``test_clk_0``, with the core      written, words kept      carried out, but table writes leave the
         and fabric domains as one domain                                         directory and leaf words unchanged. The
                                                                                  matches of an event are not defined.
=======  ==============================================  =======================  ===============================================

No SRAM word changes in either test mode. A command that is still pending
(``busy`` set) when a test mode is entered may therefore reach some
partitions and not others, and software writes it again afterwards. A
command that has ended with ``aborted`` clear is in the SRAMs already.

9.2 Return to functional operation
----------------------------------

A test mode is left through both resets, applied as follows:

1. Stop the test clocks, set ``scan_en`` to 0 and pull ``core_rst_n`` and
   ``fabric_rst_n`` low.
2. Give at least four rising edges of ``test_clk_0``.
3. Stop ``test_clk_0``, set ``test_mode`` to 0 with both resets still low,
   and hold them low for the minimum length of section 8 with ``core_clk``
   and ``fabric_clk`` running.

The resets must act in capture, while the chip enables are still held off.
A partition's reset passes through three registers (two in the top and
one at the partition's port), so its flops take the reset at the fourth
edge, and the SRAM enables, which are driven by reset flops, are then off.
If ``test_mode`` falls before the partitions have taken the reset, they run
from the shifted state on the core clock and can write any SRAM word.

Once the resets end, the matcher is in the state of the table below, which
is that of a power-up reset except for the SRAMs.

=====================================  ======================================================
Item                                   State after the resets
=====================================  ======================================================
Directory and leaf words               As written before the test mode was entered
Attribute indexes                      0, so nothing matches until they are written again
EVENTS, MALFORMED, OVERFLOW, ERRORS    0
STATUS                                 0 once the core domain is ready
COMMAND                                Reads 0
STAGE0 to STAGE7                       Not defined, because the fabric reset keeps them.
                                       Every staging register of a command is written again.
Event tag                              0 for the first event
=====================================  ======================================================
