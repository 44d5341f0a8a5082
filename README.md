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

This is the targets table of release 1.1. Figures name the run that made
them (`runs/runs.csv`, `runs/synth.csv`, `runs/signoff.csv` and the run
records in `runs/`). Sign-off figures come from run `clean-4` at
`60eb6bc`, and flow figures from the layouts that it built. Figures
that rest on the kit's typical-only memory models (paths through the SRAMs
and register files, their power and so the drop) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup (func) | 1.25 ns, 35 ps uncertainty, 5% OCV; at most 5 ps below release 1.0 | SS: lane +44.2 ps, row builder +32.2 ps, top +41.3 ps, ECO lane +44.8 ps, ECO top +41.3 ps; FF: +244.8, +174.0, +194.1, +244.7, +194.1 ps | `clean-4` (`60eb6bc`) sign-offs |
| Hold | 8 ps uncertainty; at least +3 ps at FF in both modes, in both revisions and in flat timing (goal `hold_slack_ns` 0.003) | FF: +3.8, +3.0, +7.2, +3.2, +7.2 ps (lane, row builder, top, ECO lane, ECO top); worst over all corners +3.3, +3.0, +7.2, +3.2, +7.2 ps; flat +5.6 ps in both revisions | `clean-4` (`60eb6bc`) sign-offs and `flat-timing` |
| Hold buffers | lane 2,900, row builder 4,450, top 1,000 at most | 1,724, 4,474 (missed), 1,367 (missed) | `clean-4` (`60eb6bc`); run record "Clock and hold measurement of release 1.1" |
| Power | not above release 1.0 (28.41, 43.89, 163.81 mW) | 28.33, 43.64, 163.21 mW (ECO 28.34, 163.27 mW) | `clean-4` (`60eb6bc`) sign-offs |
| Spare cells | a group within about 25 um of every point of each partition's core and the top's own rows and channels | 16, 36 and 82 groups of 11 cells; farthest row point 19.7, 23.1 and 23.0 um | `clean-4` (`60eb6bc`) floorplan and spare checks |
| Scan shift | 10 ns | setup at SS: lane +6,544.6 ps, row builder +6,282.1 ps, top +357.2 ps; every chain shifts through on the final layouts (`scan-shift`) | `clean-4` (`60eb6bc`) |
| Flow slack, final | positive | lane +35.5 / +12.1 ps, row builder +35.1 / +8.1 ps, top +36.4 / +8.1 ps (setup / hold) | `clean-4-*-final` (`60eb6bc`) |
| `cell_ready` budget | top keeps at least 45 ps, with a port buffer | top 50 ps, row builder 860 ps, as in release 1.0 | constraints; run record "Cell-ready closure" |
| Throughput | at least 3,980 points per 1,000 cycles | 3,998 in workload, pillar4, pillar16 and pillar32, in both revisions | testbench; `clean-4` (`60eb6bc`) bench checks |
| Pass-2 multiplier columns | 8 to 16 | `COLUMNS` = 16 | specification |
| Utilization | lanes 54%, row builder 52% at the floorplan | 59.4% and 55.0% after layout | `clean-4-lane-final`, `clean-4-row-builder-final` (`60eb6bc`) |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1) | `clean-4` (`60eb6bc`) goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-4` (`60eb6bc`) |
| SLVT share | 25% at most | lane 4.2%, row builder 7.1%, top 1.9% (synthesized) | `synth-5`, `14087b3` |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.09%, top 1.53% (ECO: the same) | `clean-4` (`60eb6bc`) |
| Cells | about 119,000 placed | 30,689 a lane, 36,839 row builder, 10,606 top at synthesis; 37,274, 46,541 and 17,342 placed, 212,979 in all | `synth-5` (`14087b3`); `clean-4` (`60eb6bc`) |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.1/98.6%, ECO lane 98.3/98.1% | `clean-4` (`60eb6bc`) |
| Mutants | 85% of all, 70% of control | lane 27/30 and 20/20, row builder 29/30 and 19/20, top 30/30 and 19/20, ECO lane 27/30 and 20/20 | `clean-4` (`60eb6bc`) |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 136 added, 98 dead gates removed, 0 moved, 0 clock buffers; 3 new flops on chain 1 | `eco-check` in `clean-4` (`60eb6bc`) |
| ECO proofs | netlist equal to the patched RTL; loop proof on the patched loop | both pass, and fail on a wrong patch | ECO lane's `equiv` in `clean-4` (`60eb6bc`); the proof on a wrong patch and the loop proof from release 1.0 (run record "Cutoff ECO function"), whose RTL is unchanged |

## Misses and open items

Missed targets of release 1.1, each after three attempts (the tree bound,
the margin scheme with its routed repair stage, and the routed stage's setup
aim), with its best figure and its cause:

* Hold buffers in the row builder: 4,474 against a cap of 4,450. 4,178 of
  them serve paths from the result inputs, whose hold budget is 0 ps from
  the mean clock arrival; release 1.0's flat timing found those endpoints at
  least 5.3 ps better than that budget.
* Hold buffers at the top: 1,367 against a cap of 1,000 (1,113 in run
  `respin-top-2`, whose setup the later settings had to recover). 1,365 of
  them serve paths from input ports with the same budget.

Both caps stay targets. Meeting them takes hold budgets at the ports that the
upstream level guarantees, a change at the levels' boundaries that this
release did not make.

Other open items:

* Hold at sign-off is thin in the partitions: +3.0 ps in the row builder
  and +3.2 to +3.8 ps in the lanes, all on paths from input ports. Sign-off
  reads these ports up to 8.7 ps worse than the layout flow's routed stage.
* The block holds about 213,000 placed cells against the planned 119,000
  ("Bludenz-BVP specification", section Size).
* The `ID` register reads the same in both revisions.
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's new token rule ("Cell-ready closure").
* The ECO top's `frozen` check holds ports, netlist, clock tree and logic
  against the base top's netlist; the sign-off refuses a start equal to the
  judged database, so placement and layers are not compared there.
* The scan trace sees no places, so a moved spare is left to the floorplan,
  final spare and ECO checks.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the lane's layout flow through global placement with its equivalence
proof, the sign-off's early checks at every level, and the floorplan check
with its spare faults.
`make signoff` rebuilds both revisions from a clean checkout to GDS, the
ECO included, runs the five whole sign-offs and the project's own checks on
each revision, and counts its failures at the end. `make handoff` then
collects the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC per mode) into `build/handoff/` with a
manifest; "Bludenz-BVP integration" describes them. `make help` lists the
other targets.

The hand-off holds, for each level and each revision, these views (the
manifest names the target that wrote each file).

| View | Files | Built by |
|---|---|---|
| GDS | `LEVEL.gds` | `final-LEVEL`; ECO lane `eco-layout`, ECO top `eco-gds-bvp_top` |
| LEF abstract | `LEVEL.lef` | `views-LEVEL`; ECO lane `eco-views`, ECO top `handoff-eco-bvp_top` |
| Liberty at SS, TT and FF, with insertion delays | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, `LEVEL_CORNER.insertion` | as the abstract, one corner a session, from the constraints without `set_driving_cell` |
| Netlist | `LEVEL.v` | `final-LEVEL`; ECO lane `eco-layout` |
| SPEF | `LEVEL.spef` | `final-LEVEL`; ECO lane `eco-layout` |
| SDC per mode | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `constraints/`, copied |

The row builder is the same layout in both revisions, and the ECO top is the
base top's database with the ECO lane's GDS and views. Timing arcs through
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
| `eco/` | The cutoff ECO as a patch on the base sources |
| `tb/`, `tests/` | Top-level testbench; test cases written by the model's generator; reset and scan checks; deliberate faults |
| `model/` | Bit-exact reference model, case generator, cycle estimate |
| `constraints/` | Timing constraints per level and mode |
| `flow/` | Floorplan generator, layout flow settings and hooks, scan restitch, spare cells, floorplan, spare and clock measurement scripts |
| `tools/` | Make includes and scripts that name the tools |
| `signoff/`, `designs/` | Sign-off configurations, locked limits |
| `doc/` | Specification, interface, floorplan, design review, verification |
| `runs/` | Run table and run records |

The documents in `doc/` are "Bludenz-BVP specification", "Bludenz-BVP
interface", "Bludenz-BVP floorplan", "Bludenz-BVP design review",
"Bludenz-BVP verification" and "Bludenz-BVP integration" (the chip
integrator's notes: placement, clocks, budgets, power, revisions, views).
