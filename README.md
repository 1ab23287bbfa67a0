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

The picture shows the routed top of run 020, drawn by `make picture-doc`
from `build/matcher/6_final.def`, with the picture of one routed partition
in `doc/images/match_partition_routed.png`.

## Status

The RTL of both builds is frozen at commit `b2e3a6e`, which mends three
faults found in release 1.2 (design review, section 4): a table write
whose command had ended could be lost or torn by a core reset or a shift
session, and at four lanes the packing rule took the latency case to 25
cycles and a rated event of 32 subscribers to 20 cycles. `busy` now
clears once every target partition has written the word, a core reset
aborts a command only if none of its write had left the core (one that had
is sent again), and an event's first beat leaves at once. The directed
tests (`make directed`) fail on the RTL of `94ed7c8` and pass on this RTL
in both builds.

Both levels of both builds were laid out again from the files of commit
`7d4738f` and each level's whole sign-off run ends in **SIGNOFF PASS**
(run 020, `runs/020_rtl_fix.rst`): the four-lane partition with 28 checks
and its top with 29, the same for the derivative. The figures below come
from those runs and from the project's own checks with the scripts of
commit `2f24112`; later commits change unit benches, documents, records
and pictures, none of them an input of a layout or of a sign-off run. The
release run of one commit (`make signoff` on a clean clone, and `make
release-lanes8`) has not been run on these layouts, so the last release
stays release 1.2 (run 013, commit `e20a4d2`). On the four-lane layouts
the own checks fail only on the plan's clock budgets, which
`signoff/pending` lists with their figures.

Targets of the specification against measured results are listed below.

| Target | Specification | Measured (run 020) | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, all modes | partition +15.0 ps, top +9.8 ps; flat +7.5 ps func, +179.4 ps shift, +1,642.5 ps capture | sign-off, `make flat-timing` |
| Hold, all modes | no violation at SS and FF | partition +10.2 ps in every mode, top +20.7 ps func, +19.5 ps shift and capture (FF); flat +9.8 ps in every mode (FF) | sign-off, `make flat-timing` |
| Shift paths | every scan flop timed in shift | 49,265 of 49,265 SI checks flat at SS and FF; scan_en to the gates of shift groups 1 to 3 timed at all 2,100 (+2,075.0 ps SS) | `make flat-timing` |
| Throughput, rated case | one event per 64/LANES cycles | 16.0 cycles per event at LANES = 4, also with 32 matched subscribers; bank layout (d) 12.0 | bench `workload`, `rated_pace`, `bank_layouts`; `make directed` |
| First match latency | at most 24 cycles | 24 cycles in column 0 (21 to 23 in columns 1 to 3), clusters of one to four words | bench `latency`, `make directed` |
| Table writes through resets | a command that ends with `aborted` clear is in every target | 127 core resets after a write, 19 after `busy` clears with a partition busy, 7 shift sessions: 0 wrong | `make directed` |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 17 of 20; top 26 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% at both levels, no exclusion | sign-off |
| Partition size | about 25,000 cells (limit 50,000) | 25,020 synthesized, 28,929 placed without taps | sign-off |
| Top size | about 17,000 cells (limit 34,000) | 23,486 synthesized, 33,331 placed without taps | sign-off |
| Static IR, sign-off | 0.48% partition, 1.92% top (workload) | partition 0.28% (1.93 mV), top 1.28% (8.97 mV) | sign-off |
| DRC, LVS, routing | clean | both levels clean in the windows that sign-off samples, LVS and routing clean | sign-off |
| Outlines | partition near-square at 53%, at most 23,650 um2; top 2:1, at most 210,500 um2, channels at most 12 um | 150.876 x 153.900 um (23,219.8 um2), 54.1%; 648.000 x 324.000 um (209,952 um2), channels 7.236 to 11.880 um | `make floorplan-final` |
| SLVT share | at most 32% of cells | partition 6.4%, top 12.6% | `make floorplan-final` |
| Insertion delay | at most 570 ps (requirement 595) at every flop, every mode | 588.1 ps func, 588.6 capture, 559.6 to 591.7 shift: miss of 570 (listed), 595 met by 3.3 ps | `make clock-check` |
| Skew | at most 80 ps (requirement 100) at every flop | 35.4 to 55.7 ps | `make clock-check` |
| Top clock segment | 385 ps, pins of one clock within 30 ps | 368.4 to 400.3 ps (miss, listed), within 2.6 to 13.9 ps | `make clock-check` |
| Static IR, both levels added | 3% per rail, workload x 1.25 and each shift group | shift 2.002% to 2.535% (worst group 0, VSS), workload 1.785% | `make ir` |

## Eight-lane derivative

The eight-lane derivative is built from the same RTL with `make
VARIANT=lanes8` (eight predicate lanes, six slots, one event per 8 cycles
or 125 M events/s), into `build/match_partition_lanes8` and
`build/matcher_lanes8`, and judged by `signoff/match_partition_lanes8.toml`
and `signoff/matcher_lanes8.toml`, which include the derivative's locked
limits. The specification gives both builds' figures side by side, and
the design review names the derivative's findings D1 to D4 and d1 to d5
with their tests. Its partition synthesizes from the RTL of `b2e3a6e` to
the same netlist as run 019's, and its top changed with the table write
fix. The figures below come from run 020.

![Routed eight-lane top level](doc/images/matcher_lanes8_routed.png)

Status: both levels' whole sign-off runs end in **SIGNOFF PASS** (28 and
29 checks) against the renewed lock. Every own check of the derivative passes on these layouts: flat timing in every mode and corner, the clock check at every flop with both the 580 ps budget and the requirement's 595 ps, the shift and four-state runs, the floorplan check and the drop check of both levels added.

| Target | Requirement or budget | Measured (run 020) | Source |
|---|---|---|---|
| Throughput, rated case | 8.0 cycles per event at 8 lanes | 8.000 (workload, rated pace, layouts a to c, 32 matched subscribers; layout (d) 7.923 against its bound of 8.0) | bench, `make VARIANT=lanes8 directed` |
| First match latency | at most 24 cycles | 24 (no margin) | bench `latency`, directed tests |
| Return path | 32 IDs in 8 beats, no empty beat but a no-ID event's | 0 beats over the rule in 360 events; 8.000 cycles per event in every phase | `make VARIANT=lanes8 return-beats` (run 017) |
| Table writes through resets | a command that ends with `aborted` clear is in every target | 0 wrong in 153 resets and shift sessions | `make VARIANT=lanes8 directed` |
| Setup, SS | no violation in any mode | partition +20.1 ps; top +24.2 ps; flat +13.6 ps func, +285.4 ps shift, +1,740.4 ps capture | sign-off, `make VARIANT=lanes8 flat-timing` |
| Hold, FF | no violation in any mode | partition +8.5 ps in every mode; top +19.3 ps func, +20.3 ps shift and capture; flat +8.7 ps in func, shift and capture; 60,489 of 60,489 SI checks and all 5,844 gates under the scan_en bound (+2,829.6 ps SS) timed | sign-off, `make VARIANT=lanes8 flat-timing` |
| Insertion at every flop | at most 580 ps (requirement 595) | 548.7 func, 549.2 capture, 547.0 to 552.3 shift; the requirement's 595 ps met in every mode | `make VARIANT=lanes8 clock-check` |
| Skew | at most 80 ps (requirement 100) | 35.1 to 43.2 ps (fabric_clk 4.9) | clock check |
| Top segment, pins of one clock | 390 ps, within 30 ps | 367.6 to 372.9 ps, within 0.6 to 14.8 ps | clock check |
| Partition tree share | 190 ps | 181.8 ps | clock check |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 of 30, 19 of 20; top 26 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 100% | sign-off |
| Size | 30,400 synthesized cells planned per partition | partition 30,925 synthesized, 35,678 placed; top 26,469 synthesized, 34,437 placed | sign-off |
| Outlines | partition near-square at 53%, at most 25,800 um2; top 2:1, at most 228,500 um2 | 157.626 x 160.650 um, 54.8%; 675.0 x 337.5 um, channels at most 11.93 um | `make VARIANT=lanes8 floorplan-final` |
| SLVT share | at most 32% | partition 3.2%, top 22.8% | `make VARIANT=lanes8 floorplan-final` |
| Static IR, sign-off | 0.48% partition, 1.92% top | partition 0.33% (2.28 mV); top 1.25% (8.72 mV); power 23.05 mW a partition, 193.79 mW at the top | sign-off |
| Static IR, both levels added | 3% per rail, workload x 1.25 and each shift group | shift 2.189% to 2.667% (worst group 3, VDD), workload 1.869%; top's own cells at most 1.182%, landing at most 1.972% (limit 2.2%), partition at most 0.792% (shift, column 1, VDD, limit 0.8%) | `make VARIANT=lanes8 ir` |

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

Open (details and figures in `signoff/pending` and run 020):

- the release run of one commit for either build (`make signoff` on a
  clean clone, `make release-lanes8`) has not been run on the layouts of
  run 020, and the hand-off files were not written again;
- four lanes: insertion at every flop misses the specification's 570 ps in
  func, capture and shift groups 0 and 1 (591.7 ps at the worst) and meets
  the requirement's 595 ps by 3.3 ps; the top's segment reads up to 400.3
  ps against 385, and the partition's own tree 193.7 ps from its pin
  against the plan's 185 ps (the derivative's scan_en tree, which took its
  partition tree from 195.2 to 181.8 ps in run 019, is not tried in the
  four-lane build);
- thin setup margins: the four-lane top's +9.8 ps (a path from the
  `match_ready` port to the output register's enables) and the flat
  +7.5 ps inside the partition;
- a reshuffled mutant draw (`--seed 2`) caught 24 of 30 at the top on
  release 1.2 (run 012), not drawn again since;
- `make signoff-record` with its default checks cannot renew the top's
  power, which counts the partitions only beside a whole partition run;
  run 020's records come from whole runs with `--record`;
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
