.. ===========================================================================
.. 007_rtl_freeze.rst : RTL freeze of both levels
.. ===========================================================================

==================================================
Run 007: RTL freeze
==================================================

1 Freeze
========

The RTL of both levels is frozen at commit ``bd7876f`` (AHB response
register cleared by the fabric reset alone), the last change to ``rtl/``.
That change came from the four-state reset run of the top netlist, which
left ``hresp`` and every register read unknown after reset. From here on a
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit, and CI runs the coverage check.

2 Outlines and cell counts
==========================

The outlines and cell counts at the freeze are listed below. Synthesized
cells are sign-off's count of the synthesized netlist, scan flops included;
placed cells are sign-off's count of the final layout, with taps, clock
tree, hold and port buffers, without fill.

=================  ==============================  ===========  ===========  ===========
Level              Die (um)                        Area (um2)   Synthesized  Placed
=================  ==============================  ===========  ===========  ===========
match_partition    150.876 x 153.900               23,219.8     24,999       28,662
matcher            648.000 x 324.000               209,952.0    23,196       39,061
=================  ==============================  ===========  ===========  ===========

The figures come from the whole runs ``build/signoff/p_full5`` and
``build/signoff/t_full3``, on the layouts of commit ``64ee8bf``. The
top's outline grew from 639.4 x 319.7 um (run 003) when the partitions moved 2.16 um off the north and south die
edges for the scan port buffers (run 006).

3 Coverage at the freeze
========================

Line and branch coverage over every bench run and unit bench, from
Verilator (``make coverage-check``), is listed below. No point is excluded.

=================  ================  ================
Level              Lines             Branches
=================  ================  ================
matcher            1,206 of 1,206    385 of 385
match_partition    700 of 700        211 of 211
=================  ================  ================

Verilator counts blocks and branch arms, not expression outcomes, so full
coverage here says less than it seems: the workload run alone reached about
95% of lines and 91% of branches. Sign-off's own coverage check passes at
both levels (``p_full5``, ``t_full3``).
