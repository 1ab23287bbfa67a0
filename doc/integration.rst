.. ===========================================================================
.. integration.rst : notes for placing the matcher on the chip
.. ===========================================================================

==========================================
Subscription matcher: integration notes
==========================================

1 Block
=======

The matcher is delivered as a hard block in ASAP7, about 598 x 299 um (an
estimate until the synthesized area fixes the outline). It routes signals on
M1 to M7 and carries a power mesh on M8 and M9, fed from bumps over its
whole outline. The die carries four matchers, one per feed port, each with
its feed handler abutting the west edge and its output running east to the
distributor. Its function, ports and registers are specified in
*Subscription matcher: interface*, and its architecture and budgets in
*Subscription matcher: specification*.

2 Pins
======

The pins are placed by function, as the table below shows. Partition
p = 2c + r stands in column c from the west, in the south row for r = 0 and
in the north row for r = 1. Exact positions and layers are in the LEF.

=====================================  ================  ===========================
Pins                                   Edge              Note
=====================================  ================  ===========================
``core_clk``                           west              At the southwest corner
``fabric_clk``                         west
``core_rst_n``, ``fabric_rst_n``       west
``event_*``                            west              Faces the feed handler
``h*``                                 west              AHB-Lite slave
``test_clk_0`` to ``test_clk_3``       west
``test_mode``, ``scan_en``             west
``scan_in``, ``scan_out`` 32 to 36     west              Chains of the top
``scan_in``, ``scan_out`` 4p to 4p+3   south (even p),   Next to partition p
                                       north (odd p)
``match_*``                            east              Runs to the distributor
=====================================  ================  ===========================

3 Clocks
========

The clock inputs are listed in the table below. The insertion delay inside
the block is at most 595 ps from the pin to any flop, and the Liberty view
gives the port timing with the block's clock tree included.

================  =========  ==============================================
Pin               Period     Source and entry
================  =========  ==============================================
``core_clk``      1.0 ns     Chip clock generator, entering at the southwest
                             corner next to it
``fabric_clk``    2.5 ns     AHB clock, asynchronous to ``core_clk``
``test_clk_g``    5.0 ns     Test clock controller, one phase per shift group
================  =========  ==============================================

The block's timing allows 30 ps of setup and 8 ps of hold uncertainty on the
core and test clocks, and 75 ps on the fabric clock. Jitter and the chip's
clock skew at the pins must fit inside these figures.

4 Resets
========

Both resets are asynchronous and active low, and are synchronized inside
the block. Each must be held low for at least 20 ns with both clocks
running, which is 20 core cycles and 8 fabric cycles. Either may be asserted
alone at any time, with the outcome given in *Subscription matcher:
interface*, section 8.

A core reset clears the attribute indexes while the SRAMs keep their
contents, so nothing matches until software writes the indexes again. At
power-up the SRAM contents are undefined, and software must write each
directory and leaf word that an index entry can reach before it writes that
entry. After a core reset ``event_ready`` stays low until all partitions
have returned their four credits. A core reset may also end the match stream
inside an event, so the distributor must drop a partial event at that point.

In test modes the reset synchronizers are bypassed and the reset pins drive
the synchronous resets directly. The tester should then change them only
while the test clocks are stopped, as for ``scan_en``.

5 Test
======

5.1 Test clock controller
-------------------------

The controller drives four phases of one 200 MHz clock, one per shift group,
as the table below shows. In shift ``test_clk_g`` rises 1.25 g ns after
``test_clk_0``. Capture uses only ``test_clk_0``, which reaches all flops
through the core trunk, so ``test_clk_1`` to ``test_clk_3`` may be held low
or keep running in capture.

=====  ==============  ===========  ======================
Group  Clock           Shift edge   Flops
=====  ==============  ===========  ======================
0      ``test_clk_0``  0 ns         Partitions 0 and 5, top
1      ``test_clk_1``  1.25 ns      Partitions 2 and 7
2      ``test_clk_2``  2.50 ns      Partitions 4 and 1
3      ``test_clk_3``  3.75 ns      Partitions 6 and 3
=====  ==============  ===========  ======================

The modes are selected as the table below shows. ``test_mode`` stays
constant through a test session.

=======  =============  ===========
Mode     ``test_mode``  ``scan_en``
=======  =============  ===========
func     0              0
shift    1              1
capture  1              0
=======  =============  ===========

``scan_en`` may change only while all four test clocks are low, because the
partition clock muxes switch between the core trunk and the group clocks
when it changes. With a 50% duty cycle and a quarter-period stagger,
``test_clk_0`` or ``test_clk_2`` is high at any instant, so the controller
must stop all four clocks low around each change of ``scan_en``. It should
then wait at least one test clock period (5 ns) before the next rising edge,
because ``scan_en`` reaches the flops through a buffer tree and sign-off
holds it constant in each mode rather than timing it as a path.

5.2 Scan chains
---------------

The block has 37 chains. Partition p has chains 4p to 4p+3, the top's core
flops chains 32 to 35 and its fabric flops chain 36. Each chain lies in one
shift group and is timed to that group's clock at its ``scan_in`` and
``scan_out`` bits. The stitched order of each chain, with its inversions, is
read from the final netlist. The SRAM chip enables are held off in test
modes, so scan does not test the SRAMs, and the block has no memory test.

6 Power
=======

The block is fed from one bump array on a 50 um pitch over its whole
outline, with VDD and VSS alternating and each bump landing on the M9 straps
under its pad. On the estimated outline that is 12 x 6 = 72 bumps, 36 per
rail, and all must be connected. The block's static IR budget is 3% of
the supply per rail from the bumps to the cells, at 1.25 times the power of
the sustained-rate workload and in shift. The package and anything above the
bumps must be budgeted outside it.

The SRAMs are taken as 2.0 mW per leaf bank and 1.5 mW per directory at a
read every cycle, 76 mW for the 40 SRAMs. This and any power figure that
includes it are estimates, because the SRAM models are abstract.

7 Boundary timing
=================

The block's port budgets are given in the table below. Each is the part of
the clock period that the logic outside the block may use, counted from the
mean clock arrival at the block's port registers, with a minimum of 0 ps.

=============  ==============  ======  ======  =====================================
Ports          Clock           Input   Output  Outside the block
=============  ==============  ======  ======  =====================================
``event_*``    ``core_clk``    400 ps  400 ps  Feed handler at the west edge
``match_*``    ``core_clk``    500 ps  500 ps  Distributor across the die to the east
``h*``         ``fabric_clk``  1.1 ns  1.1 ns  AHB-Lite bus
=============  ==============  ======  ======  =====================================

8 Pins to tie or drive
======================

The pins in the table below need care at integration.

=============================================  ==================================================
Pin                                            Requirement
=============================================  ==================================================
``test_mode``, ``scan_en``                     0 in functional operation
``test_clk_0`` to ``test_clk_3``               From the test clock controller, low when unused
``scan_in``                                    0 in functional operation
``scan_out``                                   To the tester, or left open
``hready``                                     The bus's multiplexed HREADY, not the
                                               ``hreadyout`` of this block alone
``hsel``                                       From the AHB decoder
``hburst``, ``hprot``, ``hmastlock``           Ignored by the block, may be tied
``hsize``                                      Only 32-bit transfers are accepted
``event_last``                                 Driven on the third beat of each event
``match_ready``                                Driven by the distributor. Holding it low stops
                                               the events once the partitions' slots fill.
=============================================  ==================================================

9 Hand-off views
================

The views delivered for chip integration are listed in the table below. The
project's Makefile builds them from a clean checkout, out of the final
routed database of each level.

================  ==============================================================
View              Content
================  ==============================================================
GDS               The top with the eight partitions merged in
LEF               Abstract with signal pins, power pins and obstructions
Liberty           Timing views at SS and FF, with the block's clock tree
Netlist           Final Verilog netlist of the top and the partition, with scan
SPEF              Extracted parasitics of each level, per corner
SDC               Constraints for func, shift and capture
================  ==============================================================

10 Known limits
===============

The matcher keeps its rate of one event per 64/LANES core cycles only in the
rated case of *Subscription matcher: specification*, section 3.1. An event
outside it, in particular one whose repeats across partitions push the
reports past 16 beats, runs below the rate but is processed correctly.

Duplicate removal is exact up to 32 distinct IDs per event in a partition
and at the top. Beyond that every matching subscriber is still delivered at
least once, an ID may repeat, and the event is counted in OVERFLOW, so the
distributor must tolerate repeated IDs in such an event.

A malformed event is dropped and counted in MALFORMED, and the next beat
starts a new event.

Figures that rest on the SRAM models (SRAM timing, SRAM power and IR) are
estimates. Measured results and the sign-off status stand in the
README.
