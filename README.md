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

The picture shows the routed top of the release build, drawn by `make
picture-top` from `build/matcher/6_final.def`. A picture of one routed
partition is in `doc/images/match_partition_routed.png` (`make picture-doc`).

## Status

Release 1.0. The partition is **signed off** (SIGNOFF PASS); the top is
**not signed off**: its whole run ends in SIGNOFF OPEN with the misses listed
in `signoff/pending`. The figures below come from the release build: a
clean clone with an empty build folder, both levels built from RTL to GDS
by the flow of commit `184da1c`, and the whole sign-off runs
`build/signoff/match_partition` and `build/signoff/matcher` of that build,
then the project's own checks on its layouts (record in
`runs/009_release.rst`). Later commits change only checks, documents and
the pending list. The RTL is frozen at commit `bd7876f` (run 007).

Targets of the specification against measured results are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, all modes | partition +17.4 ps, top +20.7 ps; flat +1.6 ps (func SS) | sign-off, `make flat-timing` |
| Hold, all modes | no violation at SS and FF | partition +8.4 ps, top +12.9 ps; flat +24.4 ps func SS, +10.1 ps func FF, +24.4 ps shift SS | sign-off, `make flat-timing` |
| Throughput, rated case | one event per 64/LANES cycles | 16.0 cycles per event at LANES = 4 | bench `workload`, `rated_pace` |
| First match latency | at most 24 cycles | 24 cycles (no margin) | bench `latency` |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 17 of 20; top 25 of 30 (83.3%, listed), 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% at both levels, no exclusion | sign-off |
| Partition size | about 25,000 cells (limit 50,000) | 24,999 synthesized, 28,662 placed | sign-off |
| Top size | about 17,000 cells (limit 34,000) | 23,196 synthesized, 38,299 placed | sign-off |
| Outlines | partition near-square at 53%, at most 23,650 um2; top 2:1, at most 210,500 um2, channels at most 12 um | 150.876 x 153.900 um (23,219.8 um2), 54.0%; 648.000 x 324.000 um (209,952 um2), channels 7.236 to 11.556 um | `make floorplan-final` |
| SLVT share | at most 32% of cells | partition 5.6%, top 10.7% (final layouts) | `make floorplan-final` |
| Insertion delay | at most 570 ps (requirement 595) at every flop, every mode | 581.6 ps func, 582.1 capture, 570.8 to 585.1 shift: miss (listed) | `make clock-check` |
| Skew | at most 80 ps (requirement 100) at every flop | 44.9 to 59.5 ps | `make clock-check` |
| Top clock segment | 385 ps, pins of one clock within 30 ps | 379 to 393 ps, within 0.4 to 22.4 ps | `make clock-check` |
| Static IR, both levels added | 3% per rail, workload x 1.25 and each shift group | 2.31% shift, 1.78% workload, on the layouts of `64ee8bf`; not run on the release layouts (listed) | `make ir` |
| Static IR, sign-off | 0.48% partition, 1.92% top (workload) | partition 0.27%, top 1.29% (9.01 mV) | sign-off |
| DRC, LVS, routing | clean | both levels clean in the windows that sign-off samples (the top's four V4 markers are gone), LVS and routing clean | sign-off |

## What is closed and what is open

Closed: the specification and review table; the RTL of both levels, frozen;
the reference model and the self-checking bench; constraints for the three
modes of both levels; synthesis, floorplan, grid, scan, clock trees,
routing, the ECO stage, extraction, GDS and hand-off views of both levels
(`make handoff`, with a manifest); the partition's sign-off (SIGNOFF PASS);
the project's own checks (floorplan on the final layouts, flat timing with
every driver annotated, clock insertion and skew in every mode, static drop
of both levels added, the shift simulation through all 37 chains with each
test clock stopped in turn, the four-state reset run, coverage), each with
a failing case; `make signoff`; CI.

Open (details and figures in `signoff/pending`):

- top mutants: 25 of 30 in the release draw, against 85%; the survivors
  need bench tests (one, the per-group test clock choice, shows only on the
  scan chains, where the shift simulation catches it);
- insertion at every flop misses the specification's 570 ps by up to 15 ps
  in every mode (the requirement's 595 ps is met); the pin buffers that
  sign-off asks for and the partition's 183 ps tree leave no room;
- the partition's own clock check still counts its constraints' port
  driver (220.6 ps against 185);
- the ECO stage put 6,287 hold buffers on the routed top in shift at FF
  (9,915 hold buffers in all, 10,406 before): the test trunks' balance at
  global route decides that count, and it is not yet understood;
- events whose repeats across partitions exceed 32 partition beats run
  below the rated rate (specification, section 3.4);
- the latency case meets its limit with no margin (24 of 24 cycles).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks of both levels (with
mutants on the top), both levels from RTL to GDS with the partition's
equivalence proof, the floorplan check, `signoff run --early` on both
placed levels, the shift simulation through every chain and the four-state
reset run on the final netlists, coverage, and the failing case of each
own check that has one there. `make signoff` rebuilds both levels to GDS,
runs a whole sign-off of each and then every own check, including flat
timing, the clock check, the floorplan on the final layouts and the static
drop of both levels (`make ir`, whose workload case reads the sign-off
runs' power). Other targets: `make gds`, `views`, `gds-top`, `views-top`,
`handoff`, `picture-top`, `picture-doc`, `ir-maps`.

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
