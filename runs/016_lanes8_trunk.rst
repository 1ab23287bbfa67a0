.. ===========================================================================
.. 016_lanes8_trunk.rst : derivative top clock trunk trials
.. ===========================================================================

==================================================
Run 016: top clock trunk on the derivative outline
==================================================

1 Cause
=======

The path to the latest partition pin (partition 5) of run 014's routed top,
at SS with the flow's extraction, is given below.

=============================  =======  ========  ======================
Stage                          Before   After     M6-M7 vias, before and
                               ps       ps        after
=============================  =======  ========  ======================
Pin buffer BUFx6f              18.0     18.0
Root mux OA222x2               39.5     39.5
BUFx16f, 85 um of M7           32.2     31.8      2, 2
INVx8 west                     20.7     20.1      2, 2
INVx8 spine, three stages      87.6     74.7      84, 8
INVx8 into the fork            32.1     26.4      36, 8
INVx6 pair leg                 40.9     32.3      12, 0
INVx8 into the fork            32.2     25.1      20, 0
INVx6 tap leg                  38.7     34.8      33, 41
Tap mux OA222x2                57.9     57.0
Tap buffer BUFx12f             23.8     23.6
Partition pin                  423.6    383.3
=============================  =======  ========  ======================

Every M6 spine segment zig-zagged with 20 to 36 vias and up to 25 um of
detour, jogging before each M7 strap. The rails' via stacks carry a 54 nm
M6 pad with a 54 nm fill over the whole 0.52 um V6 bar. That shape takes
M6's wide-metal spacing (0.072 um), which leaves no track past both
rails' stacks in most rows. Once the stacks were cleared, the trunk still
jogged around signal wires in the spine's middle rows, where 43 to 60% of
the M6 tracks are used, against about 34% near the spine's south edge.
Release 1.2's top has the same jogs.

2 Trials
========

All trials used run 014's synthesis, floorplan and partition. "Top" is the
clock check's top segment in func at SS, "flat" its worst flop.

=====  =============================================  =============  ============
Trial  Change                                         Top ps         Flat ps
=====  =============================================  =============  ============
base   run 014                                        398.2 - 406.1  613.9
t1b    stack pads trimmed to the bar, fill removed    379.1 - 390.6  594.9
t2a    t1b, INVx13 trunk and INVx8 legs               380.0 - 391.8  .
t2b    t1b, fork legs two rows north                  385.7 - 393.2  .
t3n    t1b, trunk 18 rows north                       372.0 - 381.0  .
t3s    t1b, trunk 19 rows south                       363.3 - 367.4  574.0
t5     t1b, trunk 17 rows south                       369.1 - 371.9  .
t6     t3s, INVx8 tap legs                            365.6 - 371.9  .
=====  =============================================  =============  ============

The tree stage's own lines do not show these gains, since placement sees
no vias or jogs: judge them after routing. In t3s the flat check read
571.5 ps in func, 574.0 in shift (group 0; 557.9 to 562.8 for groups 1 to
3) and 572.0 in capture, pin spread 4.1 ps, skew at most 54.6 ps, with
the partition of run 014 (206.5 ps from its pin). Detailed routing ended
with no marker; global routing started 4 tracks over (10 after repair).
The flow's setup at SS fell from +72.5 to +26.7 ps on ``match_ready`` into
the deduplication's output register, since the grid change moved the
placement.

3 Result
========

t3s is the derivative's setting (``TOP_STACK_NARROW_PADS = 1``,
``TOP_TRUNK_ROWS = -19``); the four-lane build keeps both off, and its
grid and tree stages rebuild to the same databases (md5). A 0.16 um trunk
was not tried again: between stacks it needs about 0.34 um of a 0.27 um
row. Sign-off DRC and drop had not seen the trimmed pads at this point;
the closure run is their first judgement.
