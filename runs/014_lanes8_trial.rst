.. ===========================================================================
.. 014_lanes8_trial.rst : eight-lane trial synthesis, placement, first pass
.. ===========================================================================

==================================================
Run 014: eight-lane trial and first layout pass
==================================================

1 Purpose
=========

The eight-lane derivative (``make VARIANT=lanes8``, LANES = 8 and six
slots) was synthesized at both levels from commit ``0ce8ebe``, before any
change for the return path, and taken from synthesis to GDS in a scratch
build to size its outline and find its long paths. The four-lane build
synthesizes from the same commit to the same netlist as release 1.2 (md5
``ea000a2c`` of ``1_synth.v``).

2 Synthesis
===========

Synthesis is flat at SS with ideal clocks. Its slack relaxes the whole
clock where one path misses by far, so it is given for comparison only:
the four-lane release read -437.9 ps here and signed off at +42.2 ps.

================  ======  =============  ===========  =====================
Level             Cells   Logic um2      Worst slack  Four-lane release
================  ======  =============  ===========  =====================
match_partition   30,363  4,659          -417.5 ps    24,999, 3,727 um2
matcher           23,204  .              -116.9 ps    23,161
================  ======  =============  ===========  =====================

The partition's units, synthesized with every module kept apart (31,896
cells), are listed below.

=========================  ======  ========
Unit                       Cells   Area um2
=========================  ======  ========
event_buffer (six slots)   9,698   1,459.9
match_stage                9,249   1,371.7
  dedup_cam                4,340   573.9
  result_packer            1,623   297.5
  eight predicate lanes    3,055   462.5
bank_scheduler             5,805   841.5
cluster_queue              3,315   523.7
descent                    2,552   362.2
table_writer               1,260   169.7
=========================  ======  ========

The requirements planned 25,000 cells for an eight-lane partition. The
measured count is 30,363, which the specification now gives as the
derivative's planned size.

3 Placement
===========

The placed timing at SS (scan flops, clock gates, 5% OCV and 30 ps
uncertainty in) met the period at both levels without any cut in the
RTL. The worst partition path runs from a predicate lane's value register
to the match stage's hit flags. The synthesis paths through the bank
scheduler's pending counts, the worst there, close at placement.

==========================================  =========  =========  ===========
Placement                                   Core um    Util       Setup WNS
==========================================  =========  =========  ===========
partition, first core                       155.4 x    51.4%      +30.5 ps
                                            158.5
partition, core at 53%                      153.3 x    52.9%      +29.9 ps
                                            156.3
top, 675.0 x 337.5 um                       .          .          +82.8 ps
==========================================  =========  =========  ===========

The second partition core is sized from the first placement's area (5,498
um2 of cells and taps and 7,174 um2 of SRAMs at 53%, 3 um narrower than
tall); its die is 157.6 x 160.7 um and the top's outline follows from it
as 675.0 x 337.5 um with 6.97 um channels and 11.7 um strips.

4 First pass to GDS
===================

Both levels went from placement to GDS with the four-lane settings.

====================================  ================  ================
Figure                                match_partition   matcher
====================================  ================  ================
Setup WNS after the tree, SS          +31.2 ps          +37.6 ps
Setup WNS, routed, SS (flow)          +58.0 ps          +72.5 ps
Hold WNS, routed, FF (flow)           +10.6 ps          +20.3 ps (ECO)
Global route overflow                 0                 5 (33 after
                                                        repair)
Detailed route markers                0                 0
Cells and taps                        39,419            .
====================================  ================  ================

A sign-off run of the partition on this layout (all checks, a working
tree whose return-path RTL had moved on) passed every check but three:
lock (the corrected bench, as expected until the lock is renewed), rtl
(the working tree's packer no longer matched the layout's netlist) and
record (no recorded figures yet). It read setup +21.1 ps at SS, hold
+10.4 ps at FF in every mode, 22.76 mW (21.62 mW at four lanes) and
0.32% static drop, and caught the mutants at both bars.

The clock was the one budget missed. The flow's tree report put the taps
at 338 to 340 ps (328 to 330 in release 1.2) and the partition pins at
411 to 421 ps, and the partition's own tree read 206.6 ps from its pin in
the clock check's terms, so flat insertion came to about 614 ps against
the 580 ps aim. Runs 015 and 016 take that up.
