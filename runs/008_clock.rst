.. ===========================================================================
.. 008_clock.rst : top clock path rebuilt for the 570 ps budget
.. ===========================================================================

==================================================
Run 008: top clock path
==================================================

1 Starting point
================

On the layouts of run 006 (commit ``64ee8bf``), insertion at every flop was
594.3 ps at SS against the requirement's 595 ps and the specification's own
budget of 570 ps, and skew 82.6 ps against 80 ps. The top's segment to the
partition pins took 397 to 408 ps. The path to the farthest partition, at
SS with the flow's extraction, read as below.

================================  ========  ==========================================
Segment                           ps        Note
================================  ========  ==========================================
Pin buffer (BUFx6f)               17        one known load at the pin
Root mux (OA222x2)                34
Trunk, 7 BUFx16f every 160 um     307       729 um; 36 ps of wire at the last fork
Tap mux (OA222x2) into the pin    61        66 ps of slew at the partition pin
Top flops, latest                 594.3     aimed at the middle of the view's window
================================  ========  ==========================================

Two causes stood out. Most of a trunk stage's time was the wire's
resistance into the next input, and the forks put two inputs at the end of
one segment. The top's own flops were the latest sinks of all, because the
register branches aimed at the middle of the window that the partition's
view gives, and the fabric branch 30 ps later still.

2 Trials
========

Each trial took the top from the floorplan to the final extraction in a
scratch copy (about three minutes on four threads), with the partition of
run 005. Pins are the eight partition ``clk`` pins at SS, the flow's
extraction, 5% late derate; shift pins are measured from each group's own
edge.

=====  ===========================================  ==============  ==============  ================
Trial  Change                                       func pins ps    shift pins ps   Kept
=====  ===========================================  ==============  ==============  ================
1      INVx13 every 100 um, BUFx12f after tap mux   395.5 - 400.3   .               yes
2      BUFx16f behind the root mux, inverter test   396.7 - 403.6   375.3 - 410.8   yes
       trunks, branches at a fifth of the window
3      no pin buffers, test hold margin 15 ps       373.6 - 383.1   353.5 - 389.5   yes
4      INVx8 at the start of each leg out of a      369.7 - 373.5   348.9 - 386.5   yes
       fork
5      test trunks 35 ps ahead at global route      368.1 - 370.9   330.3 - 377.1   no: groups 44 ps
                                                                                    apart
6      double spacing on the test trunks            375.7 - 382.5   363.7 - 389.4   yes
7      INVx8 trunk, INVx6 at forks                  369.5 - 371.8   357.9 - 378.7   yes
=====  ===========================================  ==============  ==============  ================

The partition's own tree was tried too: its latest clock tree path is
182 ps in its view with clusters of 20 sinks, 206 ps with 30 and 208 ps with
12, and 184 ps with a 40 ps slew aim and no BUFx4. It stays as it was. A
trunk at the kit's next width, 0.16 um, was not tried again: in run 006 it
jogged around the grid's via stacks in the spine and read slower at
sign-off than in the flow.

3 Result
========

Trial 7 is the design. In its own extraction the func pins lie within 2.3
ps of each other and each shift group's two pins within 18 ps; the latest
partition flop comes at about 561 ps (pin plus the view's 182 ps) and the
top's flops at 550 ps at most. The figures of the routed design of this
commit are in the release record and in ``make clock-check``.

Test-mode hold was repaired at the tree with a 40 ps margin, which put a
buffer on nearly every scan link of the top in shift and again in capture.
With 15 ps at the tree and the routed ECO stage for what routing takes, hold
buffers fell from 10,406 to 3,996 and the top's cells from 39,061 to 32,392
(trial 7, ``scripts/cell_breakdown.py``).
