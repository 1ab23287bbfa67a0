.. ===========================================================================
.. 015_lanes8_partition_tree.rst : derivative partition clock tree trials
.. ===========================================================================

==================================================
Run 015: partition clock tree at eight lanes
==================================================

1 Cause
=======

On run 014's partition the latest clock sink came 206.6 ps after the
partition's clock pin at SS (25 ps input slew, no port driver, 5% late
derate), in six tree levels with 1,400 clock buffers. Its path is given
below.

=====================================  =========  =========================
Stage                                  Arrival    Note
=====================================  =========  =========================
Pin to the root buffer (wire)          7.3 ps     18 x 65 um
Root BUFx12f                           44.2 ps    fanout 3
BUFx12f                                77.8 ps    fanout 10
Leaf BUFx12f                           112.3 ps   fanout 14
Clock gate ICGx2                       139.2 ps   one 16-bit word
BUFx12f behind the gate                171.4 ps   net of 59 x 52 um
BUFx4 to the flop                      206.6 ps
=====================================  =========  =========================

404 clock gates drive 5,325 of the 6,772 flops, with 1,186 buffers behind
them. The event buffer's gates each drive a 16-bit word whose registers
lie 55 to 77 um apart, so the tree builder hung a two-level subtree behind
each, and the whole tree was balanced to those branches. The pin sits at
the centre of the north edge, 3.5 um from the sinks' centroid in x, so
moving it gains nothing.

2 Trials
========

Each trial ran from the tree to the final stage on run 014's placement.
"Latest" is the clock check's measure from the pin.

=====  ====================================  =========  ======  ========  ===========
Trial  Change                                Latest     Skew    Setup SS  Hold SS/FF
=====  ====================================  =========  ======  ========  ===========
base   none                                  206.6 ps   41.4    +58.0     +2.6/+10.6
T1     the tree builder's own gate cloning   192.7      25.5    +78.6     +11.0/+9.0
T2     gates split at 30 um                  191.4      21.7    +109.4    +6.5/+10.3
T4     split at 30, larger root and buffers  205.6      29.8    +64.6     +5.0/+10.4
T5     split at 45 um                        186.2      23.7    +69.1     -1.5/+8.4
T6     split at 60 um                        196.9      31.0    +116.9    -4.4/+9.4
T7     split at 40 um                        182.1      21.6    +84.8     +7.5/+8.0
T9     split at 40, BUFx16f root             193.0      25.3    +113.1    +1.6/+10.8
T10    split at 40, skew aim 35 ps           188.1      38.4    +62.7     +5.5/+10.0
=====  ====================================  =========  ======  ========  ===========

Setup and hold are the flow's, in ps. SS hold is given for the broadcast
input paths, which sign-off judges at FF only.

3 Result
========

A clock gate whose registers span more than ``CTS_GATE_SPAN`` is copied
before the tree is built, one copy for each group of registers within the
span, each placed at its group's centre on the same clock and enable. At
40 um, 170 gates became 564 copies, the clock buffers fell from 1,400 to
357 and those behind gates from 1,186 to 60. The derivative uses 40 um;
the four-lane build keeps 0 (off), and its tree stage rebuilds to the same
database (md5 of ``4_cts.odb``). On the four-lane release's placement the
same split read 195.1 -> 177.9 ps, as a trial only.

The split was tried only in func mode; shift and capture were judged in
the closure run.
