.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================================
Subscription matcher: design review
==========================================

1 Scope
=======

The plan of the matcher was reviewed before design work, against the
requirements and the plan alone. The review worked concrete cases through
the plan, recomputed its budgets and kept only faults that it could show
with a failing case. Findings S1 to S9 are serious and M1 to M8 minor. A
second review of the plan, also from the requirements and the plan alone,
added the cases R1 to R5.
All fixes below are part of *Subscription matcher: specification* and
*Subscription matcher: interface*. The eight-lane derivative of section 10
of the plan was reviewed in a further round, whose findings D1 to D4
(serious) and d1 to d5 (minor) are listed in section 3. Section 4 lists
the faults W1 to W5 found in the RTL and the checks of release 1.2 and of
the derivative at commit ``94ed7c8``, and section 5 the fault W6 found in
the RTL of both builds at commit ``68db38c``.

2 Findings
==========

Each finding is listed in the table below with its failing case, its
severity, the fix, and the testbench run (``+test=NAME``) or layout check
that covers it.

====  ========================================  ========  ======================================  ==========================
ID    Failing case                              Severity  Fix                                     Covered by
====  ========================================  ========  ======================================  ==========================
S1    Sixteen two-word clusters at bases 0, 4,  serious   Clusters expand in address order into   bank_layouts (layouts a
      ..., 28 queued ahead of eight at 2, 6,              four per-bank word queues. Each bank    and b)
      ..., 30 leave banks 2 and 3 idle behind             pops its head word while it belongs to
      an in-order pick, so 8 words per bank               the oldest event.
      take 16 cycles. Thirty-two one-word
      clusters grouped by bank take 28 to 32
      cycles.

S2    A cluster found in the eighth directory   serious   The latency case is stated exactly      latency, in each column
      word scanned arrives 7 cycles after the             (one directory word, one cluster,       and with the attribute in
      budget allows (27 against 24). A packer             distinct banks). A partial beat leaves  the last beat
      that waits for four IDs holds a lone ID             when no further ID can join it in the
      until the event ends.                               next cycle. The budget is recounted
                                                          with the half-beat broadcast.

S3    Thirty-two subscribers each matched in    serious   The rated case counts reported IDs (at  repeats
      all eight partitions give 256 reported              most 16 partition beats). Events
      IDs (64 beats, 32 cycles an event).                 beyond it run below the rate, which
      Twelve of 32 matched twice already give             the specification and the README
      17 beats against 16.                                state.

S4    With match_ready low, software keeps      serious   A table write takes an event slot in    backpressure
      issuing a leaf write about every 10                 each target partition. A command while
      cycles onto a bus without backpressure,             the previous one is pending gets ERROR
      so any finite write queue overflows and             and is counted.
      writes are lost.

S5    A core reset alone after beats 0 and 1,   serious   event_last marks the third beat.        core_reset (reset in each
      with the feed handler still presenting              Ingress checks the count and drops and  beat position), malformed
      beat 2. That beat is taken as beat 0,               counts a short or long event.
      and all later events mix two events.

S6    In test modes the fabric flops sit on a   serious   The fabric tree is balanced into the    Sign-off slack in shift
      tree of about 150 ps while the core                 core window, and the fabric flops get   and capture at SS and FF,
      flops sit in the 570 ps window. Staging             a separate chain.                       flat timing
      bits and synchronizer inputs miss hold
      by about 350 ps at SS and 180 ps at FF.

S7    Four group trunks from the corner leave   serious   One functional trunk to the column      Flat timing in func at SS
      about 1.1 ns of unshared clock between a            taps, a clock mux per partition at its  and FF, insertion and skew
      broadcast register and a partition port             tap, and thin trunks for the group      script
      register, costing about 57 ps of hold at            clocks.
      SS on some 1,600 paths.

S8    About 325 wires cross the spine between   serious   Half-beat broadcast of 64 bits,         Global-route overflow and
      columns 0 and 1 (128-bit broadcast,                 partition scan pins on the die edge     the spine's congestion map
      merge stream, 48 scan wires, four trunks            and one functional trunk. About two
      with a non-default rule) against 328                thirds of the tracks stay in use.
      usable M4 and M6 tracks.

S9    A seven-stage partition tree takes 229    serious   SLVT clock buffers at both levels,      Insertion and skew script
      to 270 ps against a 200 ps share, and               with 300 ps at the top and 270 ps in a  at every flop, slow corner
      LVT at both levels gives 595 to 630 ps              partition.
      of insertion against 595.

M1    Three event slots cover 24 cycles of a    minor     Slots derived from the full credit      workload (cycles per
      25-cycle credit loop at LANES = 8, so a             loop (R5); four at LANES = 4.           event)
      partition takes one event per 8.3
      cycles.

M2    A 256-bit directory word does not fit     minor     The table writer joins the four halves  table_order (directory
      one broadcast beat, and the SRAM has no             and writes the word once.               write, then events that
      write mask to take it in parts.                                                             match each of its four
                                                                                                  descriptors)

M3    The outline arithmetic only closed with   minor     h(h - 0.75v) = A/0.53, giving 143 um    Floorplan check script
      no vertical channels between the                    partitions and a 598 x 299 um die at v
      columns.                                            = 4, derived in the specification.

M4    The directory SRAM did not fit beside     minor     A halo of at most 5 um toward the       The partition's placed
      the 84 um leaf banks with a 10 um halo.             banks.                                  floorplan picture

M5    A 50 um bump pitch was read as per rail,  minor     One 50 um array for both VDD and VSS,   Sign-off IR at each level
      and the IR split was not derived. The               with pad-sized feed points, and 2.4%    with the bumps as sources,
      drop inside a partition is about 0.2%               at the top against 0.6% in a            shift IR script
      against several times that at the top.              partition.

M6    The cell estimates left out taps and      minor     Sizing compares the synthesized count   Cell count table of the
      hold buffers (about 6,000 per                       with the plan. The floorplan uses the   first synthesis run
      partition), and the top's eight-lookup              placed area.
      CAM brings it near 25,000.

M7    Table writes that wait for a full drain   minor     A write takes effect once all earlier   table_order
      make each later event wait about 17                 events have finished reading that
      cycles behind a leaf write every 10                 table.
      cycles, so a partition completes one
      event per 18 cycles during a bulk load.

M8    Ingress left reset with full credits      minor     Credits start at zero, and each         core_reset (beat in the
      while the partitions, behind the reset              partition returns its slots once its    first cycle after reset),
      pipeline, were still in reset and                   reset has ended.                        reset_min
      dropped the first beats.

R1    A short or long event is found only       serious   An abort kind on the broadcast bus.     malformed (more than six
      after some of its halves are broadcast.             Ingress sends it in place of the next   bad events in a row, in
      Each partition keeps a partial slot                 half, and each partition frees the      every position)
      whose credit does not return, and after             slot and returns its credit.
      four such events event_ready stays low
      until a core reset.

R2    In capture the partitions ran on          serious   Capture runs all flops on test_clk_0    Sign-off slack in capture
      test_clk_1 to test_clk_3, so broadcast              through the trunk. Tap muxes select     at SS and FF, flat timing
      and result paths crossed between pins               the group clock only while scan_en is   in capture
      aligned only by chip routing. A pin 40              high, and scan_en changes only while
      ps late lets a port register take the               the test clocks are low.
      new value, and good dies fail capture
      patterns.

R3    The synchronized fabric reset holds the   serious   A selected address phase is recorded    fabric_reset (address
      AHB slave in reset for cycles after the             in a register outside the synchronized  phase during the
      pin rises. An address phase selected                reset, which an idle phase clears. Its  synchronizer delay, hready
      then completes on the bus with hready               data phase waits with hreadyout low     driven apart)
      from another slave, is not recorded, and            and is carried out when the reset
      the write is lost with an OKAY response.            ends.

R4    A fabric reset one fabric edge after a    serious   Staging registers and COMMAND fields    fabric_reset (reset in
      command request rises clears the staging            are kept through a fabric reset.        each cycle of the
      registers while the core samples them,              Staging and command writes get ERROR    crossing, ERROR while
      so a mixture of old and cleared bits can            until the handshake is idle             recovering). RTL
      be written into a live table.                       (STATUS.recovering).                    simulation cannot show the
                                                                                                  mixture itself.

R5    In the worst bank order within the rated  minor     The slot count is derived from the      bank_layouts (third
      case the credit loop is 36 cycles, and              full credit loop in the specification.  layout), workload
      four slots cover only 32, so the rate               Trial synthesis then set LANES = 4,
      falls to about nine cycles per event.               where the loop of about 40 cycles
                                                          needs three slots at 16 cycles per
                                                          event; four are built, with room for a
                                                          table write among events.

R6    On the routed netlists the flops shift    minor     The check moved from test_modes to the  Shift simulation of the
      while scan_en is high, so the bench's               shift simulation on the final           top (stopped clocks),
      test_modes run cannot issue its table               netlists. Each test clock in turn is    failing when two tap
      writes there, and the per-group clock               stopped for 32 cycles, and its group's  muxes' test clocks are
      selection of the tap muxes went                     chains must hold every bit while all    swapped
      unchecked on the final netlists.                    other chains shift on.

R7    On the routed netlists the bench's        minor     The interface specification gives what  test_modes (a table write
      test_modes run judged the outputs and               each test mode keeps and how it is      in flight into shift for
      AHB responses while scan_en was high,               left. The run judges no output in       each SRAM), failing in
      where the shifted flops drive them, so              shift, leaves it through both resets    make test-modes-bad (SRAM
      gatesim failed there from every start.              in capture, and checks the SRAM words   hold in capture only,
                                                          and reset values.                       test_mode and scan_en
                                                                                                  swapped)

R8    With scan_en held at 1 by case analysis   serious   In shift the constraints hold scan_en   OpenROAD on the routed
      at the port, the timer drops the clock              at its loads (the scan flops' SE pins,  partition: 5,620 of 5,620
      gates' rising CLK to GCLK arc (a                    the tap mux select, the partitions'     SI checks at SS and FF,
      conditional falling arc of their                    pins) and leave the gates' SE pins      against 839 before;
      Liberty wins over the plain rising                  free. The flat check reads the same     flat shift runs count
      one), so 4,781 of each partition's                  constraints and counts every scan       every scan flop (make
      5,620 scan flops had no shift hold                  flop's SI check; a copy that holds SE   flat-shift-bad fails);
      check in an OpenROAD session; the flat              at the gates fails it.                  run 010
      check had held SE at 0 on the gates.

R9    The top's ECO stage padded endpoints      minor     The ECO repairs only endpoints under    make hold-kinds, sign-off
      that already met its margin: 6,287 hold             its margin, which is derived from the   shift and capture hold at
      buffers for 17 endpoints under 15 ps,               flow's largest optimism against         FF; run 010
      4,108 of them on scan links inside one              sign-off on the same layout (14.7 ps)
      clock leaf.                                         and 5 ps more, 20 ps.

R10   Flat timing counted the port budgets      minor     The specification counts the budgets    Flat timing in func at
      from the mean clock arrival over all                from the top's own registers. The flat  SS (port path to
      49,271 registers (565.8 ps at SS), while            checks take the reference register      u_match_dedup skid
      the port's skid flops take their clock              that the top's own session finds, as    flops); run 010
      at 466 ps, so a port path read +1.6 ps              the hand-off SDC names it.
      flat where the top's sign-off read
      +20.7 ps.
====  ========================================  ========  ======================================  ==========================

All findings have a fix. The layout findings were checked on the routed
databases of both levels of release 1.1 (run 011). S6: sign-off slack in
shift and capture passes at SS and FF at both levels, with every scan
flop's SI check timed. S7: flat timing with every driver annotated holds
setup and hold in every mode at SS and FF; insertion at every flop is
556.9 to 589.8 ps against the requirement's 595 ps (the specification's
570 ps is missed) and skew 40.2 to 54.9 ps. S8: global routing of the top
ends with 4 tracks over capacity before repair. S9: the partition's tree
takes 195.1 ps from its pin and the top's segment 364.2 to 397.1 ps,
against the re-derived 185 and 385 ps.

3 Eight-lane derivative
=======================

The eight-lane derivative (section 10 of the plan) was reviewed in one
round by one reviewer, who had the requirements, the plan, the released
specification, README and RTL, and the locked bench. Findings D1 to D4 are
serious and d1 to d5 minor. Each is listed in the table below with its
failing case, its severity, the fix, and the run or check that covers it.

====  ========================================  ========  ======================================  ==========================
ID    Failing case                              Severity  Fix                                     Covered by
====  ========================================  ========  ======================================  ==========================
D1    The locked bench rated layout (d) at 2 x  serious   A layout is rated at the larger of 2 x  bank_layouts at both
      words/LANES, 6.0 cycles per event at                words/LANES and the words of its        LANES, with the bound
      LANES = 8 (6.25 with its tolerance),                busiest bank (8.0 at LANES = 8, 12.0    printed beside each figure
      while its eight words in each of banks 0            at LANES = 4), in a bench commit that   (commit 546d8db)
      to 2 need 8 cycles from single-port                 changes nothing else.
      banks. The frozen RTL at LANES = 8 with
      six slots measured 7.923 and failed that
      item alone.

D2    The packer sent a partial beat whenever   serious   At LANES = 8 an event of n IDs leaves   The return-beats testbench
      no ID followed in the next cycle and                in max(1, ceil(n/4)) beats, every beat  (32 IDs spread, 14 IDs in
      then an empty last beat, merge nodes                but the last full, and the only empty   six partitions, a mix with
      forwarded empty beats, and the top added            beat is the single beat of an event     no-ID events, at 8 cycles
      an empty last beat. An event of 14 IDs              without IDs. The latency budget still   per event), unit
      in six partitions could send 22                     holds.                                  testbenches of the packer,
      partition beats (11 cycles at two a                                                         merge node and top
      cycle), and 32 IDs could leave in nine
      output beats.

D3    The frozen RTL at LANES = 8 takes 24      serious   The specification gives the             latency at LANES = 8
      cycles to the first match against the               derivative's latency budget stage by    (FIGURE first_match_cycles
      requirement's 24. One register added to             stage, to 24 cycles. A register added   24 in every column) and
      cut a long path fails the bench's                   on the path is paid for by a cycle      the budget table
      latency check and the locked goal, and              removed elsewhere on it. No cut was
      no stage budget showed where a cut could            needed.
      go.

D4    The release met 595 ps of insertion by    serious   A budget of 580 ps at every flop in     Clock check at every flop
      1.4 ps. The derivative's trunk to the               every mode, split as 390 ps of top      in every mode on the
      far tap grows from 729 to about 775 um              segment and 190 ps of partition tree.   derivative's routed design
      (about 16 ps) and its partition tree                The partition's clock gates are split   (runs 015 and 016, and the
      grows, about 615 ps before any saving,              at 40 um, the rail stacks' M6 pads      closure runs 018 and 019)
      and a denser top grid slowed the M6                 trimmed and the trunk moved 19 rows
      trunk by about 20 ps in a release trial.            south of the spine centre. Grid
                                                          additions stay east of the trunk's
                                                          last tap.

d1    Behind a 32-word cluster the credit loop  minor     Six slots.                              bank_layouts and
      is about 42 cycles against five slots'                                                      rated_pace at LANES = 8
      40.                                                                                         (8.000 cycles per event)

d2    The 3-bit credit count caps the slot      minor     Stated in the specification.            Elaboration at six slots
      count at seven, which the plan did not
      state.

d3    Placed timing within 5% of the period     minor     The specification aims at placed setup  Placed timing at SS in run
      allows negative placed slack, while the             slack at SS of at least +25 ps at both  014 (+29.9 ps partition,
      release signed off at +42 ps.                       levels.                                 +82.8 ps top)

d4    The plan scaled the top's drop with       minor     The split stands. Sign-off judges each  Sign-off IR at both
      181.7 mW, which includes the partitions'            level's own cells, and the project's    derivative levels and the
      current, while sign-off's top run counts            drop check adds both levels with the    project's drop check in
      the top's own cells over its grid only.             partitions' currents. One VDD and one   both cases (run 018)
                                                          VSS M7 strap are added in the east
                                                          strip.

d5    The specification's per-LANES text        minor     The specification gives both builds'    The specification's
      (rated rate, slots, the return path                 figures side by side.                   side-by-side figures
      figures of section 3.4, the clock split)
      and the plan's latency table (21 cycles
      against 23 in the specification and 24
      measured) disagreed.
====  ========================================  ========  ======================================  ==========================

All findings have a fix in the RTL, the bench, the layout settings or
*Subscription matcher: specification*. D4 and d4 are judged on the
derivative's routed layouts by run 018, and again on the layouts of run
019, whose scan_en trees and routed test trunks closed the partition's
190 ps share and the flat shift timing that run 018 left open, and on
the layouts of run 020 after the RTL fix of section 4. Runs 015 and 016
show the clock savings only as trials.

4 Table writes, four-lane packing and checks
============================================

The faults W1 to W5 were found in the RTL and the project's own checks at
commit ``94ed7c8``. W1 to W3 are in the RTL, whose fix (commit
``b2e3a6e``) is a new RTL freeze of both builds. Each is listed in the
table below with its failing case, its severity, the fix, and the test or
check that covers it. The directed tests fail on the RTL of ``94ed7c8``
and pass on the fixed RTL in both builds (run 020).

====  ========================================  ========  ======================================  ==========================
ID    Failing case                              Severity  Fix                                     Covered by
====  ========================================  ========  ======================================  ==========================
W1    A core reset, or a shift session and its  serious   ``busy`` clears once every targeted     ``make directed``:
      exit resets, just after a leaf write's              partition has returned one credit more  reset_idle (127 resets,
      COMMAND or just after ``busy`` clears               than it owed when the write started. A  47 and 52 wrong on
      lost the write in some or all                       core reset aborts a command only if     ``94ed7c8``), reset_busy
      partitions, with ``aborted`` clear                  none of its write had left the core;    and shift_busy (every try
      (both builds).                                      one that had is sent again.             mixed on ``94ed7c8``)

W2    At LANES = 4 a cluster of three or four   serious   An event's first beat leaves with the   ``make directed``: latency
      words, read over two cycles, held the               IDs it has, in the partition and at     with clusters of one to
      first beat for the second cycle's IDs:              the top.                                four words in every
      first match after 25 cycles.                                                                partition (24 at most)

W3    At LANES = 4 a rated event of 32 IDs,     serious   Later beats wait until full or the      ``make directed``: rate
      each partition's four IDs two cycles                event ends, as at LANES = 8, so the     with 32 distinct and 4
      apart, sent five beats a partition: 20              last flag rides on an ID beat.          shared subscribers (16.0
      cycles an event.                                                                            cycles an event)

W4    The clock check judged insertion against  minor     Each insertion item names its limit,    ``make clock-check-bad``
      the plan's budget alone, and that item's            and the requirement's 595 ps has an     (a delayed pin fails
      pending row covered a miss of the                   item of its own that no pending row     insertion_595ps)
      requirement's 595 ps.                               covers.

W5    The flat check took scan_en to the        minor     A maximum delay of 5 ns from the        ``make flat-shift-bad``
      clock gates of shift groups 1 to 3 as a             port's arrival, less each gate's        (5 ns added on the port's
      false path, so the wire from the port to            setup, and a count of the gates         net fails the bound)
      six partitions' gates was timed nowhere.            timed.
====  ========================================  ========  ======================================  ==========================

5 Resets in turn
================

W6 was found in the RTL of both builds at commit ``68db38c``. Its fix
(commit ``c9e1412``, with ``59af6ef``) is a new RTL freeze of both tops;
the partition RTL is unchanged. The directed tests below fail on the RTL
of ``68db38c`` and pass on the fixed RTL in both builds (run 021).

====  ========================================  ========  ======================================  ==========================
ID    Failing case                              Severity  Fix                                     Covered by
====  ========================================  ========  ======================================  ==========================
W6    A core reset and a fabric reset in turn,  serious   The core takes a started write again    ``make directed``:
      in either order, while a partition still            after its reset whether or not the      reset_core_fabric (46 of
      held a started leaf write: the fabric               fabric side still requests it, and      70 mixed at four lanes, 50
      reset dropped the request, the write was            keeps the started flag until the        at eight, on ``68db38c``),
      not sent again, and the word stayed in              handshake ends; only both pins low      reset_fabric_core (54 and
      only some partitions with STATUS 0                  together clear it. The fabric side      45 of 59), and
      (both builds).                                      keeps ``recovering`` or ``busy`` until  reset_not_started
                                                          the write is out. Interface section 8   (16 tries, one ID each)
                                                          states the rule for commands whose end
                                                          was not seen before a fabric reset.
====  ========================================  ========  ======================================  ==========================
