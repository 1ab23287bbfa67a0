<!-- ======================================================================= -->
<!-- README.md : the subscription matcher, its status and how to build it     -->
<!-- ======================================================================= -->

# Subscription matcher

The matcher decides, for each normalized market-data event, which of up to
4,096 subscribers receive it. It takes events of sixteen 24-bit attributes
as 128-bit valid/ready beats, searches subscription tables clustered by
attribute and value range in eight identical hardened partitions
(`match_partition`, each with one 64x256 directory SRAM and four 256x128
leaf SRAMs), merges and deduplicates their results, and returns four
subscriber IDs per 64-bit output beat. Tables are loaded over AHB-Lite on a
400 MHz fabric clock. The top level (`matcher`) is built in ASAP7 at
1.0 GHz, with scan in three modes (functional, shift with four staggered
shift clocks, capture).

![Routed top level: eight partitions in two rows, the north row mirrored, the spine between them](doc/images/matcher_routed.png)

The picture shows the routed top of release 1.2 (run 013), drawn by `make
picture-doc` from `build/matcher/6_final.def`, with the picture of one
routed partition in `doc/images/match_partition_routed.png`.

## Status

Release 1.2. Both levels come from one `make signoff` on a clean clone of
commit `e20a4d2` with an empty build folder, with nothing changed during
the run (run 013, `runs/013_release.rst`). Both levels are **signed off**:
the partition's whole sign-off run ends in SIGNOFF PASS (28 checks) and
the top's in SIGNOFF PASS (29 checks), each with its record check against
the committed `runs/signoff.csv`. The run ends in RELEASE OPEN: the own
checks' failing items are the insertion misses listed in `signoff/pending`.
The RTL is frozen at commit `bd7876f` (run 007). Later commits add the
eight-lane derivative (next section) behind build constants: both
four-lane levels synthesize from the current RTL to byte-identical
netlists (md5 of `1_synth.v`), and every flow change that the derivative
uses is a setting that is off in the four-lane build, whose layout stages
rebuild to byte-identical DEF files (run 019: the partition from
floorplan to tree, the top from floorplan to its second ECO stage). The four-lane figures below are
those of run 013; its mutant draw, which follows the RTL's text, was
drawn again by CI at commit `b82e534` and still meets both bars (top 26
of 30).

Targets of the specification against measured results are listed below.

| Target | Specification | Measured (run 013) | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, all modes | partition +42.2 ps, top +49.2 ps; flat +43.2 ps (func SS) | sign-off, `make flat-timing` |
| Hold, all modes | no violation at SS and FF | partition +8.5 ps in every mode, top +8.0 ps func, +17.9 ps shift and capture (FF); flat +9.0 ps func, +9.7 ps shift and capture (FF) | sign-off, `make flat-timing` |
| Shift paths | every scan flop timed in shift | 5,620 of 5,620 SI checks in the partition, 4,267 of 4,267 at the top, 49,227 of 49,227 flat, at SS and FF | sign-off, `make flat-timing` |
| Throughput, rated case | one event per 64/LANES cycles | 16.0 cycles per event at LANES = 4; bank layout (d) 12.0 | bench `workload`, `rated_pace`, `bank_layouts` |
| First match latency | at most 24 cycles | 24 cycles (no margin) | bench `latency` |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 17 of 20; top 26 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% at both levels, no exclusion | sign-off |
| Partition size | about 25,000 cells (limit 50,000) | 24,999 synthesized, 28,678 placed without taps (691 hold buffers, 1,623 in release 1.1) | sign-off, `scripts/cell_breakdown.py` |
| Top size | about 17,000 cells (limit 34,000) | 23,161 synthesized, 32,336 placed without taps (3,758 hold buffers, 4,108 in release 1.1) | sign-off, `scripts/cell_breakdown.py` |
| Static IR, sign-off | 0.48% partition, 1.92% top (workload) | partition 0.27%, top 1.29% (9.02 mV) | sign-off |
| DRC, LVS, routing | clean | both levels clean in the windows that sign-off samples, LVS and routing clean | sign-off |
| Outlines | partition near-square at 53%, at most 23,650 um2; top 2:1, at most 210,500 um2, channels at most 12 um | 150.876 x 153.900 um (23,219.8 um2), 54.0%; 648.000 x 324.000 um (209,952 um2), channels 7.236 to 11.880 um | `make floorplan-final` |
| SLVT share | at most 32% of cells | partition 7.2%, top 12.8% | `make floorplan-final` |
| Insertion delay | at most 570 ps (requirement 595) at every flop, every mode | 592.8 ps func, 593.4 capture, 565.4 to 593.6 shift: miss of 570 (listed), 595 met by 1.4 ps | `make clock-check` |
| Skew | at most 80 ps (requirement 100) at every flop | 39.4 to 55.1 ps | `make clock-check` |
| Top clock segment | 385 ps, pins of one clock within 30 ps | 372.7 to 401.0 ps (miss, listed), within 6.0 to 16.9 ps | `make clock-check` |
| Static IR, both levels added | 3% per rail, workload x 1.25 and each shift group | shift 1.748% to 2.255% (worst group 0, VSS), workload 1.785% | `make ir` |

## Eight-lane derivative

The eight-lane derivative is built from the same RTL with `make
VARIANT=lanes8` (eight predicate lanes, six slots, one event per 8 cycles
or 125 M events/s), into `build/match_partition_lanes8` and
`build/matcher_lanes8`, and judged by `signoff/match_partition_lanes8.toml`
and `signoff/matcher_lanes8.toml`, which include the derivative's locked
limits. The specification gives both builds' figures side by side, and
the design review names the derivative's findings D1 to D4 and d1 to d5
with their tests. Its RTL is frozen at commit `35e044d`. The figures below
come from the layouts of commit `6574491` (run 019,
`runs/019_lanes8_scan_enable.rst`); later commits change only make ci's
targets, documents, pictures and records.

![Routed eight-lane top level](doc/images/matcher_lanes8_routed.png)

Status: **not signed off.** The partition's whole sign-off run fails on
lock alone (27 checks pass). The bench's layout (d) bound is corrected for
eight lanes in `tb/matcher_tb.sv` (commit `546d8db`), so the lock check
fails at every level of both builds until the lock is renewed with it; the
sign-off command refuses a pending row for lock. The top's whole run fails on lock and on levels alone (27 checks pass), since levels needs the partition's run to pass. Every own check
of the derivative passes on these layouts: flat timing in every mode and
corner, the clock check at every flop, the shift and four-state runs, the
floorplan check and the drop check of both levels added.

| Target | Requirement or budget | Measured (run 019) | Source |
|---|---|---|---|
| Throughput, rated case | 8.0 cycles per event at 8 lanes | 8.000 (workload, rated pace, layouts a to c; layout (d) 7.923 against its bound of 8.0) | bench |
| First match latency | at most 24 cycles | 24 (no margin) | bench `latency` |
| Return path | 32 IDs in 8 beats, no empty beat but a no-ID event's | 0 beats over the rule in 360 events; 8.000 cycles per event in every phase | `make VARIANT=lanes8 return-beats` (run 017) |
| Setup, SS | no violation in any mode | partition +20.1 ps; top +28.9 ps; flat +13.6 ps func, +303.5 ps shift, +1,721.5 ps capture | sign-off, `make VARIANT=lanes8 flat-timing` |
| Hold, FF | no violation in any mode | partition +8.5 ps in every mode; top +17.9 ps in every mode; flat +8.7 ps in func, shift and capture | sign-off, `make VARIANT=lanes8 flat-timing` |
| Insertion at every flop | at most 580 ps (requirement 595) | 545.3 func, 548.0 capture, 537.6 to 550.0 shift | `make VARIANT=lanes8 clock-check` |
| Skew | at most 80 ps (requirement 100) | 26.4 to 41.7 ps | clock check |
| Top segment, pins of one clock | 390 ps, within 30 ps | 358.2 to 370.6 ps, within 1.0 to 13.3 ps | clock check |
| Partition tree share | 190 ps | 181.8 ps | clock check |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 of 30, 19 of 20; top 26 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 100% | sign-off |
| Size | 30,400 synthesized cells planned per partition | partition 30,925 synthesized, 35,678 placed; top 26,590 synthesized, 34,708 placed | sign-off |
| Outlines | partition near-square at 53%, at most 25,800 um2; top 2:1, at most 228,500 um2 | 157.626 x 160.650 um, 54.8%; 675.0 x 337.5 um, channels at most 11.93 um | `make VARIANT=lanes8 floorplan-final` |
| SLVT share | at most 32% | partition 3.2%, top 23.9% | `make VARIANT=lanes8 floorplan-final` |
| Static IR, sign-off | 0.48% partition, 1.92% top | partition 0.33% (2.29 mV); top 1.258% (8.80 mV); power 23.27 mW a partition, 195.73 mW at the top | sign-off |
| Static IR, both levels added | 3% per rail, workload x 1.25 and each shift group | shift 2.189% to 2.667% (worst group 3, VDD), workload 1.885%; top's own cells at most 1.463%, landing at most 1.971% (limit 2.2%), partition at most 0.792% (shift, column 1, VDD, limit 0.8%) | `make VARIANT=lanes8 ir` |

Run 019 closed what run 018 had left open in the layout. scan_en, which
the flow holds by case analysis and no timing repair sees, had been
buffered by the design repair as chains (16 stages to partition 5's pin,
19 more inside it to the split clock gates; flat shift setup -434.1 ps):
it now reaches its loads through a tree built by place at both levels
(`flow/partition/enable_tree.tcl`), and the flat shift setup reads +303.5
ps. The partition's tree came down from 195.2 to 181.8 ps with the chains
gone. A stage on the routed top pads the test trunks again on extracted
wires (`flow/matcher/trunk_eco.tcl`), since detailed routing had left one
test clock's two partition pins 43.6 ps apart. Both are settings that are
off in the four-lane build.

Open for the derivative: the lock renewal with the corrected bench, and
with it a whole sign-off that passes (the top's levels check follows the
partition's run), until which make ci leaves out the lock check and the
early runs (see Building and testing); thin margins (flat func setup
+13.6 ps at SS, hold +8.5 to +8.7 ps at FF, the partition's own drop
0.792% against its 0.8% share); latency with no margin; and a release run of one
commit (`make release-lanes8`, on a clean clone beside the checkout so
that the lock check compares), which has not been run.

## What is closed and what is open

Closed in release 1.1: every scan flop's shift path is timed in the flow,
in sign-off's runs and in the flat check, from the same constraints
(scan_en held at its loads, the clock gates' SE pins free); the top's ECO
stage buffers only endpoints under a margin derived from the flow's
optimism against sign-off, per kind of path (run 010); the port budgets
count from the top's own registers in the specification, the hand-off SDC
and both checks; `make signoff` runs in three streams.

Closed in release 1.2 (runs 012 and 013): the record of run 010 is
restored; `make signoff` runs sign-off without `--record`, so that its
record check compares with the committed `runs/signoff.csv` (renewed by
`make signoff-record` in a commit of its own), and ends in one verdict
line over both levels and every own check, seen to end in RELEASE FAIL on
an unlisted failure (`make release-verdict-bad`); the partition's routed
repair buffers only endpoints under a margin derived from the flow
against sign-off (8 ps), and runs a second time with FF alone, since the
two-corner session read the scan port paths 4 ps better (0 routed hold
buffers against 932, 691 in all against 1,623); the bench checks bank
layout (d) and CAM neighbours, which catch two survivors of the second
mutant draw.

Open (details and figures in `signoff/pending` and run 013):

- insertion at every flop misses the specification's 570 ps in every mode
  but shift groups 1 and 2, and meets the requirement's 595 ps by only
  1.4 ps (593.6 ps, 589.8 in release 1.1); the top's segment reads up to
  401.0 ps against 385, and the partition's own tree 195.1 ps from its pin
  against the plan's 185 ps (in the derivative, a scan_en tree in place of
  the design repair's chains took the partition's tree from 195.2 to 181.8
  ps, run 019; not tried in the four-lane build, whose layouts stay those
  of release 1.2);
- a reshuffled mutant draw (`--seed 2`) catches 24 of 30 at the top and
  20 of 20 in control (run 012, not drawn again on these layouts); its six
  other survivors pass every bench run on hand-made copies and, by reading
  the RTL, show at no port, like four of the release draw's (not proved,
  one bounded proof in run 011);
- hold is met everywhere but with less in hand than in release 1.1: the
  top's worst func hold at FF is +8.0 ps (a fabric_clk path inside the AHB
  slave; +15.6 ps in release 1.1), since func hold at the top is repaired
  at the tree and on global routes only;
- `make signoff-record` with its default checks cannot renew the top's
  power, which counts the partitions only beside a whole partition run;
  the committed figure is release 1.1's, and release 1.2's record check
  compared the top's whole run with it (181.70 against 181.79 mW);
- events whose repeats across partitions exceed 32 partition beats run
  below the rated rate (specification, section 3.4);
- the latency case meets its limit with no margin (24 of 24 cycles).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks of both levels (design
and bench, with mutants on the top) of both builds, the eight-lane
return-beats bench, both levels from RTL to GDS with the partition's
equivalence proof, the floorplan check, the checks of an early run
(placement, exceptions, constrained, sdc) on both routed levels, the shift simulation through every chain and the four-state
reset run on the final netlists, coverage, and the failing case of each
own check that has one there. The lock check is not part of it while
the corrected bench (design review D1) waits for the locked bench to be
renewed: until then it fails on `tb/matcher_tb.sv` at every level (`make
lock-check` runs it alone, and every whole sign-off run runs it); since
`signoff run --early` always runs it, `make early-partition` and `make
early-top` are not part of it either. `make signoff` rebuilds both levels to GDS
and then runs three streams side by side: a whole sign-off of each level
(compared with the committed figures of `runs/signoff.csv`, which `make
signoff-record` renews from the checks that give them; with
`RECORD_CHECKS=` from whole runs), the static drop of both
levels added (`make ir`, which reads the sign-off runs' power) and the
hand-off files; flat timing and the clock check; and the shift
simulation, the four-state reset runs, coverage and the floorplan check on
the final layouts. It ends with one line over both levels and every own
check (`scripts/release_verdict.py`): RELEASE PASS, RELEASE OPEN where
every failing item is a row of `signoff/pending`, or RELEASE FAIL, and
exits 0 only on the first two (`make release-verdict-bad` shows both
outcomes on made-up inputs). `VARIANT=lanes8` runs any of these targets
on the eight-lane derivative, and `make release-lanes8` runs its release
run on a clean clone of one commit beside the checkout. Other targets: `make gds`, `views`,
`gds-top`, `views-top`, `handoff`, `hold-kinds`, `hold-kinds-partition`,
`picture-top`, `picture-doc`, `ir-maps`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator, Python 3 with matplotlib (drop maps), ImageMagick (the README
picture's palette) and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and
which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/ram/` behavioral SRAM models |
| `tb/` | reference model and top-level bench |
| `tests/` | unit benches, coverage, shift and reset runs on netlists; `tests/cases/` failing inputs |
| `constraints/` | SDC of both levels, mode by `SIGNOFF_MODE` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts of both levels |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and run records |
