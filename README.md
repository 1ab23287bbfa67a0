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

![Placed top level: eight partitions in two rows, the north row mirrored, the spine between them](doc/images/matcher_placed.png)

The picture shows the placed top (run 003), drawn by `make picture-top`
from `build/matcher/3_place.def`.

## Status

The design is **not signed off**. Both levels are placed at 1.0 GHz on
their designed floorplans; clock trees, routing, GDS and the whole
sign-off run are not done yet. Figures below come from commit
`474caf9` (RTL unchanged since `725a312`) and the runs named beside them (records in `runs/`).

Targets of the specification against measured results are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | partition +31.9 ps, top +71.9 ps setup WNS at placement, ideal clocks | runs 002, 003 |
| Throughput, rated case | one event per 64/LANES cycles | 16.0 cycles per event at LANES = 4 (lanes x cycles = 64) | bench `workload` |
| First match latency | at most 24 cycles | 24 cycles | bench `latency` |
| Mutants | 85% of 30, 70% of 20 in control | 63% (19 of 30), 90% (18 of 20): pending | run 004 |
| S1 bank layouts | 64/LANES cycles per event | 16.0, 16.0, 16.0 | bench `bank_layouts` |
| Partition size | about 25,000 cells (limit 50,000) | 24,827 synthesized, 30,095 placed with taps | runs 001, 002 |
| Top size | about 17,000 cells (limit 34,000) | 23,319 synthesized, 32,073 placed | run 003 |
| Partition utilization | 53%, near-square | 52.8%, 146.6 x 149.6 um core | run 002 |
| Top outline | 2:1, channels at most 12 um | 639.4 x 319.7 um, channels 4.2 to 11.99 um | run 003, floorplan check |
| SLVT share | at most 32% of cells | 5.5% partition, 5.1% top | runs 002, 003 |
| Insertion delay, skew | at most 595 ps, 100 ps | not measured (no clock tree yet) | open |
| Static IR drop | 0.48% partition, 1.92% top at workload power | not measured | open |
| Hold at FF, all modes | no violation | not measured (no clock tree yet) | open |
| DRC, LVS | clean | not run (no routing yet) | open |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`),
the integration notes and the review table (`doc/design_review.rst`); the
full RTL of both levels; the reference model and the self-checking
top-level bench with twelve runs; constraints for the three modes of both
levels; synthesis, floorplan, power grid, scan insertion and placement of
the partition and the top; the floorplan check; CI.

Open:

- clock trees, routing, GDS, hand-off views other than the partition's
  placed LEF and Liberty, and the whole sign-off run at both levels;
- the project's own scripts for flat timing, insertion and skew, shift IR,
  the shift simulation and the four-state simulation;
- coverage and RTL freeze;
- mutants: 19 of 30 caught against a bar of 26, listed in
  `signoff/pending` with the survivors in `runs/004_mutants.rst`;
- events whose repeats across partitions exceed 32 partition beats run
  below the rated rate (specification, section 3.4);
- the bench seldom draws attribute values on a range's edge: a model whose
  leaf upper bound was made exclusive was not caught by the workload and
  table_order runs, so a boundary-value generator is still to be added;
- the latency case meets its limit with no margin (24 of 24 cycles).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks of both levels (lock,
design, bench and mutants), the partition's flow through placement with
its equivalence proof, the top's flow through placement, the floorplan
check and its failing case, and `signoff run --early` on both placed
levels. Other targets: `make synth`, `floorplan`, `place`, `views` (the
partition), `make synth-top`, `place-top`, `congestion-top`, `picture-top`
(the top).

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD,
Verilator and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, which also gives their versions and which tool runs
each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/ram/` behavioral SRAM models |
| `tb/` | reference model and top-level bench |
| `tests/units/` | unit benches; `tests/cases/` test inputs |
| `constraints/` | SDC of both levels, mode by `SIGNOFF_MODE` |
| `flow/` | floorplan, grid, scan, placement and view scripts of both levels |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and run records |
