# Bludenz-BVP

Bludenz-BVP is the attention-weighted pillar-to-BEV pooling engine of an
automotive perception NPU. It takes lidar points on the west edge, four a
cycle, scores each point against a learned weight vector, and writes the
base-2 attention-weighted mean feature vector of every pillar as one 256-bit
cell of sixteen BF16 channels on the north edge, row by row, with empty cells
filled with zeros. It is built in ASAP7 at 800 MHz as one top level
(`bvp_top`: point distributor and register port) with two hardened
partitions, the pooling lane `bvp_lane` (placed four times) and the row
builder `bvp_row_builder`, and 18 SRAM macros.

![Top level after routing, partitions drawn as their abstracts, spare cells in magenta](doc/images/bvp_top_final.png)

## Release 1.2

Release 1.2 gives the `ID` register a revision field, made in the metal and
via layers alone on the routed top of release 1.1, once for each revision.
Bits 31:8 stay `0x425650`, bits 7:4 read the metal revision (1) and bits 3:0
the variant (1 base, 2 cutoff): the base revision reads `0x4256_5011` and
the cutoff revision `0x4256_5012`, where releases 1.0 and 1.1 read
`0x4256_5001` in both. Simulation and `equiv` of the final netlists give
these values. The change comes as patches in `eco/` on copies of the frozen
sources ("Bludenz-BVP specification", section RTL freeze); `rtl/` and `tb/`
stay as released. Every partition is the layout of release 1.1, and both
tops keep every cell, place and base layer of it: the two tops' own cells
share their base layers, and differ in metal and via ("Bludenz-BVP
integration", section Masks).

Release 1.2 is built by commit `b131794`; the commits after it change
documents, run records and CI settings only. Run `clean-6`, one `make
signoff` on a fresh clone of that commit with `build/` empty and an empty
HOME, rebuilt both revisions from the committed files, found the rebuilt
release 1.1 top equal to the digest of run `clean-4`, made the metal-only
change of both tops, and its five whole sign-offs ended SIGNOFF PASS. Its
own checks of the base revision passed (`own-checks`). The run was stopped
during the last own check of the cutoff revision, so `make signoff` printed
no verdict of its own; `make own-checks-eco` then ran whole on the same
builds and passed. `signoff run --release` passed at all five
configurations, the ECO top's in a second run: the first had been started
while the ECO lane's report folder was being rewritten, and failed the
checks that read it. `make handoff` collected 36 files a revision from the
same builds. The run records "Clean sign-off of both revisions" and
"Metal-only revision ID" give each step, check and figure.

| Configuration | Whole sign-off in `clean-6` | Release run on `clean-6` |
|---|---|---|
| `bvp_lane` | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| `bvp_row_builder` | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| `bvp_top` | SIGNOFF PASS (29 passed, `frozen` among them) | SIGNOFF PASS (30 passed) |
| `bvp_lane-eco` | SIGNOFF PASS (28 passed, `frozen` among them) | SIGNOFF PASS (29 passed) |
| `bvp_top-eco` | SIGNOFF PASS (29 passed, `frozen` among them) | SIGNOFF PASS (30 passed), in a second run; the first, started while the ECO lane's report folder was empty, failed `power`, `ir`, `levels` and `record` |

### Release 1.1 against 1.2

Release 1.1 figures come from run `clean-4`, release 1.2 figures from run
`clean-6`; setup is the worst at SS in the functional mode, hold the worst
at FF in either mode, both from sign-off. Cells added, removed, moved and
resized are the sign-off's `frozen` figures against the routed release 1.1
top.

| Top | Release | `ID` | Spares used | Nets rerouted | Cells added, removed, moved, resized | Setup SS (ps) | Hold FF (ps) | Power (mW) |
|---|---|---|---|---|---|---|---|---|
| `bvp_top` | 1.1 | `0x4256_5001` | 0 | | | +41.3 | +7.2 | 163.21 |
| `bvp_top` | 1.2 | `0x4256_5011` | 1 | 4 | 0, 0, 0, 0 | +41.4 | +7.2 | 163.21 |
| `bvp_top-eco` | 1.1 | `0x4256_5001` | 0 | | | +41.3 | +7.2 | 163.27 |
| `bvp_top-eco` | 1.2 | `0x4256_5012` | 3 | 10 | 0, 0, 0, 0 | +41.5 | +6.9 | 163.27 |

![The cutoff top's metal-only change in run clean-6: its 10 rerouted nets in colour over the cells, a 48.0 x 47.4 um window near the west edge](doc/images/bvp_top_metal_cutoff.png)

## Release 1.1

Release 1.1 of both revisions is signed off. It respins the base layers
with the scan chains stitched again in the order of each clock tree, trees,
hold margins and a routed repair stage chosen from the measurement of release
1.0, the top's clock pin moved to the middle of its south edge, and groups of
spare cells across every level, so that a later change to a released layout
can be made in the metal layers alone. The function is that of release 1.0:
the RTL is frozen at `14087b3` ("Bludenz-BVP specification", section RTL
freeze), and the ECO is `eco/cutoff.patch` on it.

Run `clean-4`, one `make signoff` on a fresh clone of commit `60eb6bc`
with `build/` empty and an empty HOME, rebuilt every level of both revisions
from the committed files in 10,005 s and ended SIGNOFF PASS at all five
configurations. Every own check of both revisions passed: reset from
unknown, scan shift of every chain on the final layouts, flat timing with its
3 ps hold bound and clocks across the levels, the floorplan and spare checks
with their fault tests, and the ECO's size, chain and spare checks.
`signoff run --release` then passed at all five configurations on the builds
of `clean-4`, each started once the clean run's full sign-off of that
configuration had passed. `make handoff` collected 36 files a revision from
the same builds. `tb/pending` is empty: no sign-off check fails, and the
misses below are targets that no sign-off check counts. The run record
"Clean sign-off of both revisions" gives the run step by step, with the last
lines of each sign-off.

| Configuration | Whole sign-off in `clean-4` | Release run on `clean-4` |
|---|---|---|
| `bvp_lane` | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| `bvp_row_builder` | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| `bvp_top` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| `bvp_lane-eco` | SIGNOFF PASS (28 passed, `frozen` among them) | SIGNOFF PASS (29 passed) |
| `bvp_top-eco` | SIGNOFF PASS (29 passed, `frozen` among them) | SIGNOFF PASS (30 passed) |

Release 1.1 is commit `dcfd36c`: `git checkout dcfd36c && make signoff`
rebuilds it. Its build files are those of `60eb6bc`, the commit of run
`clean-4`, and run `clean-6` found its rebuilt top equal to that run's.
Release 1.0 is commit `0c18ef7`: `git checkout 0c18ef7 && make signoff`
rebuilds it, as run `clean-3` did at `8abf1df`, whose layout flow it equals.

### Release 1.0 against 1.1

Figures of release 1.0 come from run `clean-3`, those of release 1.1 from run
`clean-4`. Hold buffers are the cells named `hold*` in the final layout,
spare cells those named `spare_*`. Local skew is the capture less the launch
clock arrival of functional register pairs on different branches of the tree
at FF, p1 to p99 ("Clock and hold measurement of release 1.0" and of release
1.1). Insertion delay is a partition's mean register arrival at SS, and the
top's own registers' mean arrival at SS. Setup is the worst at SS in the
functional mode and hold the worst at FF in either mode, both from sign-off.

| Level | Release | Hold buffers | Spare cells | Local skew (ps) | Insertion delay (ps) | Placed cells | Power (mW) | Setup SS (ps) | Hold FF (ps) |
|---|---|---|---|---|---|---|---|---|---|
| `bvp_lane` | 1.0 | 5,864 | 0 | -23.7 to +25.2 | 257.7 | 41,368 | 28.41 | +34.8 | +2.2 |
| `bvp_lane` | 1.1 | 1,724 | 176 | -11.0 to +19.2 | 260.5 | 37,274 | 28.33 | +44.2 | +3.8 |
| `bvp_row_builder` | 1.0 | 8,920 | 0 | -14.7 to +15.4 | 316.0 | 50,357 | 43.89 | +36.7 | +4.0 |
| `bvp_row_builder` | 1.1 | 4,474 | 396 | -15.8 to +11.0 | 318.1 | 46,541 | 43.64 | +32.2 | +3.0 |
| `bvp_top` | 1.0 | 2,035 | 0 | -5.8 to +9.4 | 670.1 | 16,534 | 163.81 | +33.5 | +0.2 |
| `bvp_top` | 1.1 | 1,367 | 902 | -5.2 to +4.8 | 527.1 | 17,342 | 163.21 | +41.3 | +7.2 |
| `bvp_lane-eco` | 1.0 | 5,864 | 0 | | | 41,392 | 28.43 | +35.0 | +2.0 |
| `bvp_lane-eco` | 1.1 | 1,724 | 176 | | | 37,312 | 28.34 | +44.8 | +3.2 |
| `bvp_top-eco` | 1.0 | 2,035 | 0 | | | 16,534 | 163.88 | +33.5 | +0.2 |
| `bvp_top-eco` | 1.1 | 1,367 | 902 | | | 17,342 | 163.27 | +41.3 | +7.2 |

With four lanes the block holds 12,737 hold buffers against 34,411, and
about 213,000 placed cells against 232,363. The lane's worst hold at any
corner is +3.3 ps at SS, on a beat-bus input. Flat timing across the levels
gives +5.6 ps of hold at FF and +41.9 ps of setup at SS in both revisions.
The run record "Clock trees, scan order and hold repair of release 1.1"
gives the layouts that each choice rests on.

## Targets and results

This is the targets table of release 1.2. Figures name the run that made
them (`runs/runs.csv`, `runs/synth.csv`, `runs/signoff.csv` and the run
records in `runs/`). Sign-off figures come from run `clean-6` at
`b131794`, and flow figures from the layouts that it built. The partitions
are the layouts of release 1.1, and their figures equal those of run
`clean-4`. Figures that rest on the kit's typical-only memory models (paths
through the SRAMs and register files, their power and so the drop) are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.2 | SIGNOFF PASS at all five configurations from one clean `make signoff`, every own check passing, then `signoff run --release` at each | met: the five whole sign-offs PASS; `own-checks` PASS in the run, `own-checks-eco` PASS when run whole again on its builds after the run was stopped at its last check; `signoff run --release` PASS at all five, the ECO top's in a second run | `clean-6` (`b131794`); run record "Clean sign-off of both revisions" |
| `ID` register | `0x4256_5011` in the base revision, `0x4256_5012` in the cutoff revision | both, in simulation of the patched RTL and of the final netlists; a mutant of the field is killed in each revision | `clean-6` (`b131794`) `id-checks` and the tops' bench, gate simulation and `equiv` checks |
| Metal only | at both tops, 0 cells added, removed, moved and resized; `frozen` with `base_layers`; only metal and via layers differ in the top cell | base: 0, 0, 0, 0, `frozen` 8 of 8, M2 to M7 and V1 to V6 differ; cutoff: 0, 0, 0, 0, `frozen` 8 of 8, M2 to M6 and V1 to V5 differ; partitions are release 1.1's | `clean-6` (`b131794`) sign-offs and `gds-xor` |
| Rerouted nets | the count that the stage reports (goal `nets_rerouted`) | base 4 (1 spare used), cutoff 10 (3 spares used), 0 router violations | `clean-6` (`b131794`) `metal-all`; run record "Metal-only revision ID" |
| Core clock, setup (func) | 1.25 ns, 35 ps uncertainty, 5% OCV; at most 1 ps below release 1.1 (lane +44.2, row builder +32.2, top +41.3 ps) | SS: lane +44.2 ps, row builder +32.2 ps, top +41.4 ps, ECO lane +44.8 ps, ECO top +41.5 ps; FF: +244.8, +174.0, +194.1, +244.7, +193.8 ps | `clean-6` (`b131794`) sign-offs |
| Hold | 8 ps uncertainty; at least +3 ps at FF in both modes, at every level, in both revisions and in flat timing (goal `hold_slack_ns` 0.003) | FF: +3.8, +3.0, +7.2, +3.2, +6.9 ps (lane, row builder, top, ECO lane, ECO top); worst over all corners +3.3, +3.0, +7.2, +3.2, +6.9 ps; flat base revision +5.6 ps (setup +42.0 ps at SS, `flat-timing` PASS); cutoff revision +5.6 ps (setup +42.1 ps at SS, `flat-timing` PASS) | `clean-6` (`b131794`) sign-offs and `flat-timing` |
| Hold buffers | lane 2,900, row builder 4,450, top 1,000 at most | 1,724, 4,474 (missed), 1,367 (missed), as in release 1.1 | `clean-4` (`60eb6bc`), whose layouts `clean-6` rebuilt; run record "Clock and hold measurement of release 1.1" |
| Power | top at most 0.1 mW above release 1.1 (163.21 mW base, 163.27 mW cutoff) | top 163.21 mW, ECO top 163.27 mW; lane 28.33, row builder 43.64, ECO lane 28.34 mW | `clean-6` (`b131794`) sign-offs |
| Spare cells | a group within about 25 um of every point of each partition's core and the top's own rows and channels | 16, 36 and 82 groups of 11 cells; farthest row point 19.7, 23.1 and 23.0 um; in each top the used spares, and no other, are off their tie nets, and the check fails on a used spare left off the list | `clean-6` (`b131794`) floorplan and spare checks |
| Scan shift | 10 ns | setup at SS: lane +6,544.6 ps, row builder +6,282.1 ps, top +329.8 ps (the changed `ID` path, which shift mode times at the core clock); every chain shifts through on the final layouts of both revisions, the tops' 12 chains of 49,362 and 49,374 flops among them (`scan-shift`) | `clean-6` (`b131794`) |
| Flow slack, final | positive | lane +35.5 / +12.1 ps, row builder +35.1 / +8.1 ps, top +36.4 / +8.1 ps (setup / hold) before the metal stage; the stage's own timing of both changed tops gives the same worst slack as its start | `clean-6-*` (`b131794`) |
| `cell_ready` budget | top keeps at least 45 ps, with a port buffer | top 50 ps, row builder 860 ps, as in release 1.0 | constraints; run record "Cell-ready closure" |
| Throughput | at least 3,980 points per 1,000 cycles | 3,998 in workload, pillar4, pillar16 and pillar32, in both revisions | testbench; `clean-6` (`b131794`) bench checks |
| Pass-2 multiplier columns | 8 to 16 | `COLUMNS` = 16 | specification |
| Utilization | lanes 54%, row builder 52% at the floorplan | 59.4% and 55.0% after layout | `clean-6-lane-final`, `clean-6-row-builder-final` (`b131794`) |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1) | `clean-6` (`b131794`) goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-6` (`b131794`) |
| SLVT share | 25% at most | lane 4.2%, row builder 7.1%, top 1.9% (synthesized) | `synth-5`, `14087b3` |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.09%, top 1.53% (ECO top 1.53%) | `clean-6` (`b131794`) |
| Cells | about 119,000 placed | 30,689 a lane, 36,839 row builder, 10,606 top at synthesis (release 1.2's top RTL: 10,602 base, 10,610 cutoff); 37,274, 46,541 and 17,342 placed, 212,979 in all | `synth-5` (`14087b3`); `clean-6` (`b131794`) |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.1/98.6%, ECO lane 98.3/98.1%, ECO top 99.1/98.6% | `clean-6` (`b131794`) |
| Mutants | 85% of all, 70% of control | lane 27/30 and 20/20, row builder 29/30 and 19/20, top 30/30 and 19/20, ECO lane 27/30 and 20/20, ECO top 30/30 and 19/20 | `clean-6` (`b131794`) |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 136 added, 98 dead gates removed, 0 moved, 0 clock buffers; 3 new flops on chain 1 | `eco-check` in `clean-6` (`b131794`) |
| ECO proofs | netlist equal to the patched RTL; loop proof on the patched loop | both pass, and fail on a wrong patch | ECO lane's `equiv` in `clean-6` (`b131794`); the proof on a wrong patch and the loop proof from release 1.0 (run record "Cutoff ECO function"), whose RTL is unchanged |

## Misses and open items

Missed targets, carried from release 1.1 with their figures, each after
three attempts there (the tree bound, the margin scheme with its routed
repair stage, and the routed stage's setup aim). Release 1.2 changes no
partition and adds no cell, so the figures stand:

* Hold buffers in the row builder: 4,474 against a cap of 4,450. 4,178 of
  them serve paths from the result inputs, whose hold budget is 0 ps from
  the mean clock arrival; release 1.0's flat timing found those endpoints at
  least 5.3 ps better than that budget.
* Hold buffers at the top: 1,367 against a cap of 1,000 (1,113 in run
  `respin-top-2`, whose setup the later settings had to recover). 1,365 of
  them serve paths from input ports with the same budget.

Both caps stay targets. Meeting them takes hold budgets at the ports that the
upstream level guarantees, a change at the levels' boundaries that neither
release made.

Other open items:

* Run `clean-6` was stopped at the last check of `own-checks-eco`, so no
  single `make signoff` printed a verdict over both revisions: the cutoff
  revision's own checks passed in a second `make own-checks-eco` on the
  same builds. The machine ran each step 1.5 to 2.9 times as long as that
  of `clean-4`, so that a whole clean run took over six hours.

* Hold at sign-off is thin in the partitions: +3.0 ps in the row builder
  and +3.2 to +3.8 ps in the lanes, all on paths from input ports. Sign-off
  reads these ports up to 8.7 ps worse than the layout flow's routed stage.
* The block holds about 213,000 placed cells against the planned 119,000,
  and the row builder synthesizes at 1.67 times its plan ("Bludenz-BVP
  specification", section Size).
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's new token rule ("Cell-ready closure").
* The scan trace sees no places, so a moved spare is left to the floorplan,
  final spare and frozen checks. It reads a used gate as logic, so a used
  spare on a shift path would show as a broken chain, not as a spare.
* The metal-only stage searches the read path's nets for the term and its
  complement and for pairs of them into one gate. A change that needs a
  deeper cone of spares than that stops the stage; it does not build one.
* The stage's own timing of the changed paths uses the platform's extraction
  rules, which read the top's worst setup 7 ps worse than sign-off's
  extraction. Its before-and-after comparison is on the same extraction, and
  sign-off judges the result.
* Only the top's start is held to release 1.1 by a digest. The partitions
  are rebuilt by the same committed flow: in run `clean-5` their DEFs
  equalled those of `clean-4`, and their GDS did record by record once the
  date fields were set aside, compared by a one-off script that is not among
  the project's checks; the builds of both runs are gone. In `clean-6` their
  flow figures (cells, area, slack) equal `clean-4`'s.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the ID field's patched sources, synthesis and checks, the lane's
layout flow through global placement with its equivalence proof, the
sign-off's early checks at every level, and the floorplan check with its
spare faults. After the shared first steps it runs three streams of steps
side by side; run `ci-18` (`bd7b471`) took 746 s (run record "CI runs").
`make signoff` rebuilds both revisions from a clean checkout to GDS, the
ECO included, makes the metal-only `ID` change of both tops, runs the five
sign-offs and the project's own checks on each revision, and counts its
failures at the end. Its steps run side by side along the dependency graph
`SIGNOFF_GRAPH` in the Makefile, with each step's result and log in
`build/steps/`: the three partition sign-offs together, each top's sign-off
once the partition sign-offs that it reads have ended, and the checks that
read sign-off folders once every sign-off of their revision has ended. Each
sign-off is its configuration's release run (`--release`), into the folder
that the other steps read. The release run's `record` check holds the
figures to `runs/signoff.csv`, so after a change that moves them the first
clean run is `make signoff SIGNOFF_RECORD=1`, whose whole runs record the
figures in place of the release runs. `make handoff` then
collects the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC per mode) into `build/handoff/` with a
manifest; "Bludenz-BVP integration" describes them. `make help` lists the
other targets.

The hand-off holds, for each level and each revision, these views (the
manifest names the target that wrote each file).

| View | Files | Built by |
|---|---|---|
| GDS | `LEVEL.gds` | `final-LEVEL`; ECO lane `eco-layout`; tops `metal-base`, `metal-cutoff` |
| LEF abstract | `LEVEL.lef` | `views-LEVEL`; ECO lane `eco-views`; tops `handoff-base-bvp_top`, `handoff-eco-bvp_top` |
| Liberty at SS, TT and FF, with insertion delays | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, `LEVEL_CORNER.insertion` | as the abstract, one corner a session, from the constraints without `set_driving_cell` |
| Netlist | `LEVEL.v` | `final-LEVEL`; ECO lane `eco-layout`; tops `metal-base`, `metal-cutoff` |
| SPEF | `LEVEL.spef` | `final-LEVEL`; ECO lane `eco-layout`; tops `metal-base`, `metal-cutoff` |
| SDC per mode | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `constraints/`, copied |

The row builder is the same layout in both revisions. Each top is its
revision's metal-only change of the routed top, with its revision's lane,
and its views are written from that database. The partitions' views are
timed on an OpenROAD extraction that equals sign-off's. Timing arcs through
the SRAMs and register files, and all power and drop figures, rest on the
kit's typical-only memory models and are estimates at SS and FF. The spare
cells are listed per level in "Bludenz-BVP floorplan", section Spare cells;
their names begin with `spare_`.

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD and OpenSTA, Verilator, KLayout and Python 3, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural SRAM models |
| `eco/` | The cutoff ECO as a patch on the base sources, and release 1.2's ID field as a patch for each revision |
| `tb/`, `tests/` | Top-level testbench; test cases written by the model's generator (release 1.2's in `tests/cases/release-1.2` and `tests/cases/release-1.2-eco`); reset, scan and ID checks; deliberate faults |
| `model/` | Bit-exact reference model, case generator, cycle estimate |
| `constraints/` | Timing constraints per level and mode |
| `flow/` | Floorplan generator, layout flow settings and hooks, scan restitch, spare cells, floorplan, spare and clock measurement scripts; `flow/eco/` the cutoff ECO's and the metal-only stage's scripts; the GDS XOR |
| `tools/` | Make includes and scripts that name the tools |
| `signoff/`, `designs/` | Sign-off configurations, locked limits |
| `doc/` | Specification, interface, floorplan, design review, verification |
| `runs/` | Run table and run records |

The documents in `doc/` are "Bludenz-BVP specification", "Bludenz-BVP
interface", "Bludenz-BVP floorplan", "Bludenz-BVP design review",
"Bludenz-BVP verification" and "Bludenz-BVP integration" (the chip
integrator's notes: placement, clocks, budgets, power, revisions, views).
