.. ===========================================================================
.. runs.rst : table of the matcher's runs
.. ===========================================================================

==================================
Subscription matcher: runs
==================================

1 Table of runs
===============

Each row below is one run of a level's flow. Slacks are at the slow corner
(SS, 0.63 V, 100 C) in functional mode, with 5% OCV, 10% on the SRAMs and 30
ps of setup uncertainty, and ideal clocks before the clock tree. Hold before
the clock tree is shown for information only. Overflow is from a trial global
route with a quarter of each layer held back. Cells are standard cells with
taps after placement; area is the die area.

===  ===============  ========  =====  =====  ========  =========  =====  ==========  ======  ==========================
Run  Level            Stage     WNS    TNS    Hold      Overflow   DRC    Area um2    Cells   Record
                                ps     ps     ps        tracks
===  ===============  ========  =====  =====  ========  =========  =====  ==========  ======  ==========================
001  match_partition  synth     -304   .      .         .          .      .           27,035  lanes (LANES 4, six slots)
001  match_partition  synth     -163   .      .         .          .      .           24,827  lanes (LANES 4, four slots)
002  match_partition  place     +31.9  0.0    .         .          .      23,219.8    30,095  partition placement
003  matcher          place     +71.9  0.0    -34.9     689        .      204,415     32,073  top placement
005  match_partition  final     +26.0  0.0    +13.0     0          0      23,219.8    29,409  partition routed (p_full2)
005  match_partition  final     +17.2  0.0    +9.7      0          0      23,219.8    28,851  partition pins apart (p_full3)
006  matcher          final     +5.9   0.0    +5.2      4          93     209,952.0   35,283  top routed (t_full1)
005  match_partition  final     +17.4  0.0    +8.4      0          0      23,219.8    28,662  final partition (p_full5)
006  matcher          final     +35.7  0.0    +10.9     4          4      209,952.0   39,061  final top, ECO (t_full3)
009  match_partition  final     +17.4  0.0    +8.4      0          0      23,219.8    28,662  release 1.0, SIGNOFF PASS
009  matcher          final     +20.7  0.0    +12.9     2          0      209,952.0   38,299  release 1.0, SIGNOFF OPEN
011  match_partition  final     +42.2  0.0    +10.3     2          0      23,219.8    29,610  release 1.1, SIGNOFF PASS
011  matcher          final     +55.7  0.0    +15.6     4          0      209,952.0   32,553  release 1.1, SIGNOFF PASS
012  match_partition  final     +42.2  0.0    +6.4      .          .      23,219.8    .       hold at misses (slack only)
012  matcher          final     +39.5  0.0    +14.9     .          .      209,952.0   .       hold at misses (slack only)
013  match_partition  final     +42.2  0.0    +8.5      2          0      23,219.8    28,678  release 1.2, SIGNOFF PASS
013  matcher          final     +49.2  0.0    +8.0      18         0      209,952.0   32,336  release 1.2, SIGNOFF PASS
014  partition (8L)   synth     -418   .      .         .          .      .           30,363  eight lanes, trial
014  matcher (8L)     synth     -117   .      .         .          .      .           23,204  eight lanes, trial
014  partition (8L)   place     +29.9  0.0    .         .          .      25,322.6    36,882  eight lanes, core at 53%
014  matcher (8L)     place     +82.8  0.0    -19.6     .          .      227,812.5   32,497  eight lanes, first outline
014  partition (8L)   final     +58.0  0.0    +10.6     0          0      25,322.6    39,419  first pass (flow figures)
014  matcher (8L)     final     +72.5  0.0    +20.3     5          0      227,812.5   .       first pass (flow figures)
018  partition (8L)   final     +8.4   0.0    +8.9      0          0      25,322.6    35,914  derivative, FAIL on lock
018  matcher (8L)     final     +29.2  0.0    +16.7     1          0      227,812.5   36,680  derivative, FAIL on lock
019  partition (8L)   final     +20.1  0.0    +8.5      0          0      25,322.6    35,678  scan_en tree, FAIL on lock
019  matcher (8L)     final     +28.9  0.0    +17.9     4          0      227,812.5   34,708  scan_en tree, FAIL on lock
020  match_partition  final     +15.0  0.0    +10.2     0          0      23,219.8    28,929  RTL b2e3a6e, SIGNOFF PASS
020  matcher          final     +9.8   0.0    +19.5     0          0      209,952.0   33,331  RTL b2e3a6e, SIGNOFF PASS
020  partition (8L)   final     +20.1  0.0    +8.5      0          0      25,322.6    35,678  RTL b2e3a6e, SIGNOFF PASS
020  matcher (8L)     final     +24.2  0.0    +19.3     7          0      227,812.5   34,437  RTL b2e3a6e, SIGNOFF PASS
021  match_partition  final     +15.0  0.0    +10.2     0          0      23,219.8    28,929  RTL 59af6ef, SIGNOFF PASS
021  matcher          final     +65.7  0.0    +17.5     1          0      209,952.0   31,813  RTL 59af6ef, SIGNOFF PASS
021  matcher (8L)     final     +15.9  0.0    +20.0     6          0      227,812.5   36,158  RTL 59af6ef, slack only
===  ===============  ========  =====  =====  ========  =========  =====  ==========  ======  ==========================

Rows marked (8L) are the eight-lane derivative's levels
(``match_partition_lanes8`` and ``matcher_lanes8``). Runs 015 and 016
(its partition tree and top trunk trials) and 017 (its return path, no
layout) are recorded apart; run 019 gives its scan_en trees and routed test
trunks. Run 008 (top clock trials in a scratch copy) and run 010 (shift timing
and hold repair, on working layouts) are recorded apart. Run 012 gives
sign-off's slack check only, on working layouts. The final rows'
overflow is that of the stage's own global route, against the capacity
left after the share kept back (run 013's top: 18 single tracks on edges
with free tracks, routed with no marker). Run 004
(mutants, no layout) caught 19 of 30 mutants over all modules and 18 of
20 in control logic. Run 007 declares the RTL freeze, run 020 a new one
of both builds (commit ``b2e3a6e``), laid out again, and run 021 another
(commit ``59af6ef``, the tops only). Run 021's rows are those of the
four-lane release run; its partitions' layouts are run 020's, byte for
byte, and the eight-lane top's row gives sign-off's slack check alone. Final-stage rows
give sign-off's figures: setup at SS and hold at FF with extracted wires,
and placed cells without fill.

A dot marks a figure that the stage does not give. DRC counts start with
detailed routing.
