.. ===========================================================================
.. 017_lanes8_return_path.rst : eight-lane return path and its directed test
.. ===========================================================================

==================================================
Run 017: return path at eight lanes
==================================================

1 Failing case
==============

The return-beats testbench (``make VARIANT=lanes8 return-beats``) was
written from the specification and run on the RTL of commit ``0ce8ebe``
before any change. At eight lanes the partitions sent a partial beat
whenever no ID followed in the next cycle and then an empty last beat,
merge nodes passed empty beats on, and the top added an empty last beat
where the merge ended on one. Every ID was correct, but events took extra
beats and the rate fell, as the lines below from the run show.

.. code-block:: text

   CHECK FAILED at 27894500: event 0 (tag 0, spread32, spaced): 32 IDs (4 4 4 4 4 4 4 4) in 9 beats (1 empty), rule 8
   spread32: 120 events, 3840 IDs, 1006 beats, 46 over the rule, 44 empty beats in events with IDs
   CHECK FAILED at 29204500: spread32: intake 10.641 cycles per event, rated 8.000
   six14: 120 events, 1680 IDs, 581 beats, 101 over the rule, 93 empty beats in events with IDs
   CHECK FAILED at 30550500: six14: intake 10.835 cycles per event, rated 8.000
   mixed: 120 events, 2648 IDs, 740 beats, 43 over the rule, 41 empty beats in events with IDs
   BENCH FAIL

2 Fix
=====

At eight lanes the partition packer holds a partial beat until it is full
or its event ends, merge nodes take an empty beat without a lane and fold
the event's end into its last ID beat, and the top sends a full beat early
only while another new ID of the event is held (specification, section
3.5). The four-lane code stays as it was behind a constant of the package;
both four-lane levels synthesize to byte-identical netlists, and a formal
check proved the three changed modules equal to the old ones at four
lanes. Two earlier forms were dropped: keeping one beat back always cost a
cycle an event (heavy repeats at 9 cycles an event), and one let an empty
beat through, which the merge node's unit bench caught.

3 Results
=========

The locked bench's runs and the directed test before and after the fix
are given in the table below (commit ``c3bd3ce`` after, and ``35e044d``
for the return-beats figures marked final).

=================================  ==========  ==========  ==========  ===========
Figure                             L4 before   L4 after    L8 before   L8 after
=================================  ==========  ==========  ==========  ===========
Locked bench, 12 runs              pass        pass        pass        pass
cycles_per_event (workload)        16.000      16.000      8.000       8.000
first_match_cycles                 24          24          24          24
layout_d_cycles_per_event          12.000      12.000      7.923       7.923
heavy_repeats_cycles_per_event     8.000       8.000       7.118       6.618 final
return-beats spread32 intake       17.796      17.796      10.641      8.000 final
return-beats six14 intake          16.000      16.000      10.835      8.000
return-beats mixed intake          16.874      16.874      9.515       8.000
Beats over the rule (L8 phases)    .           .           190         0
=================================  ==========  ==========  ==========  ===========

At four lanes the directed test judges IDs and the single beat of an event
with no ID only, since the released rule sends partial beats; it passes
there. At eight lanes every event now leaves in exactly the beats of the
rule, with no empty beat in an event with IDs.

One item still failed after that fix: the spread32 phase's intake, 8.058
cycles an event against its bound of 8.0 plus one cycle over the window.
Each of its four kinds of 32-ID event alone ran at 8.000; alternating
pairs that include the kind with all 32 IDs in one partition lost cycles
(8.039, 8.078 and 8.019 with the other three kinds). A trace of one slow
transition showed the cause. An event whose IDs wait in the partitions
for its end leaves the top 5 to 6 cycles later than one that streams out
of a single partition during its reads. When the second follows the
first, its beats back up through the top, the merge chain and that
partition's port while the output, busy every cycle, still sends the
earlier event; the partition's result queue passed its limit of 4 beats,
its leaf reads stopped for a cycle, the slot came back late and intake
lost the cycle. Seven slots, tried in a copy, lost the same cycles. At
eight lanes the result queue is now 12 beats deep (limit 8, one event's
beats, commit ``35e044d``): spread32 runs at 8.000, as do every
alternating pair and seeds 1 to 8, and first match stays 24 cycles. The
fullest queue reaches exactly its limit, so the margin is nil; a one-cycle
idle of the top's output while its packer closes an event, found in the
same trace, is left as it is.

The unit benches pass at both builds, with eight-lane checks of beat
counts, no empty beat, 32-ID and 14-ID cases and pace (packer 18,118
checks, merge node 125,410, top 61,637, match stage 13,038 at eight
lanes). The match stage bench's directed case of an ID whose event ends a
cycle later now expects one beat after five cycles at eight lanes.

At eight lanes a match in column 1 to 3 waits at its merge node for the
ends of the columns west of it, so every column's first match takes the
column-0 time of 24 cycles, the requirement's limit.
