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

The picture shows the routed top of run 021, drawn by `make picture-doc`
from `build/matcher/6_final.def`, with the picture of one routed partition
in `doc/images/match_partition_routed.png`.

## Status

The RTL of both builds is frozen at commit `59af6ef`, which with
`c9e1412` mends a fault found at `68db38c` (design review, section 5): a
table write that had started could stay in only some partitions when a
core reset and a fabric reset came one after the other. The core now sends
a started write again after its reset whether or not the fabric side still
requests it, STATUS shows `recovering` or `busy` until the write is out,
and the interface specification (section 8) states which commands
software writes again after a fabric reset. The directed tests (`make
directed`) fail on the RTL of `68db38c` and pass on this RTL in both
builds. The partition RTL is unchanged.

Both levels of both builds were laid out again from the files of commit
`28599c2` (run 021, `runs/021_reset_order.rst`). The partitions' layouts
are byte-identical to run 020's. The four-lane top now runs its spine
clock trunk in the derivative's row, and both tops keep cells out of the
vertical channels' ends. The release run of the four-lane build, `make
signoff` on a clean clone of commit `4588e1b`, ends in **RELEASE OPEN** (run 021, 127 minutes): both levels end in
SIGNOFF PASS (the partition with 29 checks, the top with 30, each
compared with `runs/signoff.csv`), every own check passes, and the one
listed miss is the partition's own clock tree against the plan's 185 ps.
The hand-off files were written again from that run. The figures below come from that run; later commits
change records, pictures and documents only.

Targets of the specification against measured results are listed below.

| Target | Specification | Measured (run 021) | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, all modes | partition +15.0 ps, top +65.7 ps; flat +7.5 ps func, +337.3 ps shift, +1,596.3 ps capture | sign-off, `make flat-timing` |
| Hold, all modes | no violation at SS and FF | partition +10.2 ps in every mode, top +17.5 ps func, +19.7 ps shift and capture (FF); flat +9.8 ps in every mode (FF) | sign-off, `make flat-timing` |
| Shift paths | every scan flop timed in shift | 49,265 of 49,265 SI checks flat at SS and FF; scan_en to the gates of shift groups 1 to 3 timed at all 2,100 (+2,282.5 ps SS) | `make flat-timing` |
| Throughput, rated case | one event per 64/LANES cycles | 16.0 cycles per event at LANES = 4, also with 32 matched subscribers; bank layout (d) 12.0 | bench `workload`, `rated_pace`, `bank_layouts`; `make directed` |
| First match latency | at most 24 cycles | 24 cycles in column 0 (21 to 23 in columns 1 to 3), clusters of one to four words | bench `latency`, `make directed` |
| Table writes through resets | a started write reaches every target; a command that ends with `aborted` clear is in every target | 127 core resets after a write, 19 after `busy` clears with a partition busy, 7 shift sessions, 70 fabric resets after a core reset and 59 core resets after a fabric reset: 0 wrong | `make directed` |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 17 of 20; top 26 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% at both levels, no exclusion | sign-off |
| Partition size | about 25,000 cells (limit 50,000) | 25,020 synthesized, 28,929 placed without taps | sign-off |
| Top size | about 17,000 cells (limit 34,000) | 23,364 synthesized, 31,813 placed without taps | sign-off |
| Static IR, sign-off | 0.48% partition, 1.92% top (workload) | partition 0.28% (1.93 mV), top 1.28% (8.97 mV) | sign-off |
| DRC, LVS, routing | clean | both levels clean in the windows that sign-off samples, LVS and routing clean | sign-off |
| Outlines | partition near-square at 53%, at most 23,650 um2; top 2:1, at most 210,500 um2, channels at most 12 um | 150.876 x 153.900 um (23,219.8 um2), 54.1%; 648.000 x 324.000 um (209,952 um2), channels 7.236 to 11.880 um | `make floorplan-final` |
| SLVT share | at most 32% of cells | partition 6.4%, top 11.2% | `make floorplan-final` |
| Insertion delay | at most 570 ps (requirement 595) at every flop, every mode | 561.1 ps func, 561.6 capture, 527.6 to 561.1 shift | `make clock-check` |
| Skew | at most 80 ps (requirement 100) at every flop | 34.9 to 51.6 ps | `make clock-check` |
| Top clock segment | 385 ps, pins of one clock within 30 ps | 336.3 to 370.2 ps, within 1.9 to 18.1 ps | `make clock-check` |
| Partition clock tree | 185 ps from the partition's pin | 193.7 ps (miss, listed) | `make clock-check` |
| Static IR, both levels added | 3% per rail, workload x 1.25 and each shift group | shift 2.002% to 2.536% (worst group 0, VSS), workload 1.785%; partition at most 0.752%, landing at most 1.426% | `make ir` |

## Eight-lane derivative

The eight-lane derivative is built from the same RTL with `make
VARIANT=lanes8` (eight predicate lanes, six slots, one event per 8 cycles
or 125 M events/s), into `build/match_partition_lanes8` and
`build/matcher_lanes8`, and judged by `signoff/match_partition_lanes8.toml`
and `signoff/matcher_lanes8.toml`, which include the derivative's locked
limits. The specification gives both builds' figures side by side, and
the design review names the derivative's findings D1 to D4 and d1 to d5
with their tests. Its partition synthesizes to the same netlist as in runs
019 and 020, and its layout from the files of `28599c2` is byte-identical
to run 020's, whose whole sign-off run ended in **SIGNOFF PASS** (28
checks). Its top was laid out again from the files of `28599c2` with the
RTL of `59af6ef` (run 021).

![Routed eight-lane top level](doc/images/matcher_lanes8_routed.png)

Status: the new top has **not** had a whole sign-off run, and the
derivative's release run (`make release-lanes8`) was not run, because one
whole sign-off runs at a time and the four-lane release run took the
time. On the new top, sign-off's bench, size, placement, routing, slack,
constrained, exceptions and mutants checks pass, as do the early runs of
both levels, the floorplan check, the clock check at every flop and flat timing in every mode and corner (60,489 of 60,489 SI checks, all 5,844 gates under the scan_en bound).
The rows below name the run of each figure.

| Target | Requirement or budget | Measured | Source |
|---|---|---|---|
| Throughput, rated case | 8.0 cycles per event at 8 lanes | 8.000 (workload, rated pace, layouts a to c, 32 matched subscribers; layout (d) 7.923 against its bound of 8.0) | bench (run 021), `make VARIANT=lanes8 directed` |
| First match latency | at most 24 cycles | 24 (no margin) | bench `latency`, directed tests |
| Return path | 32 IDs in 8 beats, no empty beat but a no-ID event's | 0 beats over the rule in 360 events; 8.000 cycles per event in every phase | `make VARIANT=lanes8 return-beats` (run 017) |
| Table writes through resets | a started write reaches every target; a command that ends with `aborted` clear is in every target | 0 wrong in 153 resets and shift sessions and in 129 resets in turn | `make VARIANT=lanes8 directed` |
| Setup, SS | no violation in any mode | partition +20.1 ps (run 020); top +15.9 ps (run 021, slack check); flat +13.6 ps func, +262.3 ps shift, +1,753.8 ps capture (run 021) | sign-off, `make VARIANT=lanes8 flat-timing` |
| Hold, FF | no violation in any mode | partition +8.5 ps in every mode (run 020); top +20.7 ps func, +20.0 ps shift and capture (run 021); flat +8.7 ps in func, shift and capture, scan_en to the gates +2,893.7 ps SS (run 021) | sign-off, `make VARIANT=lanes8 flat-timing` |
| Insertion at every flop | at most 580 ps (requirement 595) | 545.7 func, 549.6 capture, 548.5 to 555.3 shift (run 021) | `make VARIANT=lanes8 clock-check` |
| Skew | at most 80 ps (requirement 100) | 25.6 to 45.1 ps (fabric_clk 7.7) | clock check |
| Top segment, pins of one clock | 390 ps, within 30 ps | 366.2 to 375.8 ps, within 0.1 to 14.4 ps | clock check |
| Partition tree share | 190 ps | 181.8 ps | clock check |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 of 30, 19 of 20 (run 020); top 26 of 30, 19 of 20 (run 021, on the RTL of `59af6ef`) | sign-off |
| Coverage | 90% of lines and branches | partition 100% and 100% (run 020); the new top not measured | sign-off |
| Size | 30,400 synthesized cells planned per partition | partition 30,925 synthesized, 35,678 placed; top 26,670 synthesized, 36,158 placed (run 021) | sign-off |
| Outlines | partition near-square at 53%, at most 25,800 um2; top 2:1, at most 228,500 um2 | 157.626 x 160.650 um, 54.8%; 675.0 x 337.5 um, channels at most 11.93 um | `make VARIANT=lanes8 floorplan-final` |
| SLVT share | at most 32% | partition 3.2%, top 23.6% | `make VARIANT=lanes8 floorplan-final` |
| Static IR | 0.48% partition, 1.92% top; both levels added 3% | partition 0.33% (run 020); the new top not measured | sign-off, `make VARIANT=lanes8 ir` |

The derivative's layout steps of runs 018 and 019 stay: a scan_en tree at
both levels (`flow/partition/enable_tree.tcl`) and a stage on the routed
top that pads the test trunks again on extracted wires
(`flow/matcher/trunk_eco.tcl`), both settings that are off in the
four-lane build.

## What is closed and what is open

Closed in release 1.1: every scan flop's shift path is timed in the flow,
in sign-off's runs and in the flat check, from the same constraints
(scan_en held at its loads, the clock gates' SE pins free); the top's ECO
stage buffers only endpoints under a margin derived from the flow's
optimism against sign-off, per kind of path (run 010); the port budgets
count from the top's own registers in the specification, the hand-off SDC
and both checks; `make signoff` runs in three streams.

Closed in release 1.2 (runs 012 and 013): the record of run 010 is
restored; `make signoff` compares with the committed `runs/signoff.csv`
and ends in one verdict line over both levels and every own check; the
partition's routed repair buffers only endpoints under a derived margin;
the bench checks bank layout (d) and CAM neighbours.

Closed in run 020: table writes through core resets and test modes, the
four-lane latency and rate (design review W1 to W3, directed tests in
`make ci` and as an extra bench of both tops); the requirement's 595 ps
insertion is an item of its own that no pending row covers, and the
pending rows carry the plan's budgets with their figures (W4); scan_en to
the clock gates of shift groups 1 to 3 is bounded by the interface's 5 ns
less the gates' setup and timed at every gate (W5); the lock check and
the early runs of both placed levels are back in `make ci`, and every
level of both builds ends in SIGNOFF PASS against the renewed lock.

Closed in run 021: a started table write reaches every partition that it
targets through a core reset and a fabric reset in either order (design
review W6, directed tests in `make ci` and as an extra bench of both
tops); the four-lane clock meets the specification's 570 ps at every flop
and the top's 385 ps segment in every mode; the vertical channels' ends
hold no cells; the four-lane release run of one commit on a clean clone;
a whole `make ci` on a clean clone of `86f7abf` with an empty HOME passed
(2,649 s, run 021).

Open (details and figures in `signoff/pending` and run 021):

- the eight-lane derivative's new top has had no whole sign-off run and
  no drop check, and its release run (`make release-lanes8`) was not run;
  its partition's whole run is run 020's, on the same GDS;
- four lanes: the partition's own clock tree reads 193.7 ps from its pin
  against the plan's 185 ps (the derivative's scan_en tree, which took its
  partition tree from 195.2 to 181.8 ps in run 019, is not tried in the
  four-lane build); the whole insertion meets 570 ps;
- thin setup margins: the four-lane partition's +15.0 ps (cluster queue
  occupancy) and the eight-lane top's +15.9 ps;
- a reshuffled mutant draw (`--seed 2`) caught 24 of 30 at the top on
  release 1.2 (run 012), not drawn again since;
- `make signoff-record` with its default checks cannot renew the top's
  power, which counts the partitions only beside a whole partition run;
  the tops' power in `runs/signoff.csv` is run 020's;
- in `make directed`, the case of a command that had not started before a
  core reset and a fabric reset in turn only ever ended with the old word
  (the write aborted), so the branch where such a command is written in
  every target is not exercised; both reset pins low together is tested
  in the AHB slave's and the reset block's unit benches only;
- events with more reported IDs than the specification's section 3.4
  allows (64 at four lanes, 32 at eight, a subscriber matched in n
  partitions counting n times) can run below the rated rate;
- the latency case meets its limit with no margin (24 of 24 cycles) in
  both builds.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks of both levels (lock,
design and bench, with mutants on the top) of both builds, the directed
tests of both builds (`make directed`), the eight-lane return-beats bench,
both levels from RTL to GDS with the partition's equivalence proof, the
floorplan check, the early sign-off run (`signoff run --early`) of every
placed level of both builds, the shift simulation through every chain and
the four-state reset run on the final netlists, coverage, and the failing
case of each own check that has one there. `make signoff` rebuilds both levels to GDS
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
| `tests/` | unit benches, directed tests, coverage, shift and reset runs on netlists; `tests/cases/` failing inputs |
| `constraints/` | SDC of both levels, mode by `SIGNOFF_MODE` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts of both levels |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and run records |
