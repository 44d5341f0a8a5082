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

![Top level after routing, partitions drawn as their abstracts](doc/images/bvp_top_final.png)

Release 1.0 of both revisions is signed off. Run `clean-3`, one
`make signoff` on a fresh clone of commit `8abf1df` with `build/` empty and
an empty HOME, rebuilt every level of the base revision and the cutoff ECO
from the committed files, ended SIGNOFF PASS at all five configurations and
passed every own check of both revisions: reset from unknown, scan shift of
every chain, flat timing and clocks across the levels, floorplan and scan
targets, and the ECO's size and chain check. `signoff run --release` then
passed at all five configurations on the builds of `clean-3`. In that run
the scan shift and reset checks read the placed DEFs, which `make signoff`
had written after the final ones; they were run again on the final layouts
in the same clone at `d555bec`, which makes them read the final DEFs, and
passed. The RTL of the base revision is frozen at `14087b3` ("Bludenz-BVP
specification", section RTL freeze); the ECO is `eco/cutoff.patch` on it.
`signoff/pending` is empty. The run record "Clean sign-off of both
revisions" gives the run step by step, and the earlier run `clean-2` at
`5ac587e`, which gave the same figures.

| Level | Whole sign-off in `clean-3` | Release run in `clean-3` | Layout |
|---|---|---|---|
| `bvp_lane` | `signoff-bvp_lane-7`: SIGNOFF PASS (27 checks passed) | SIGNOFF PASS (28 passed) | `lane-final-9` |
| `bvp_row_builder` | `signoff-bvp_row_builder-8`: SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) | `row-builder-final-12` |
| `bvp_top` | `signoff-bvp_top-6`: SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | `top-final-19` |
| `bvp_lane-eco` | `signoff-bvp_lane-eco-4`: SIGNOFF PASS (28 passed, `frozen` among them) | SIGNOFF PASS (29 passed) | ECO stage on `lane-final-9` |
| `bvp_top-eco` | `signoff-bvp_top-eco-3`: SIGNOFF PASS (29 passed, `frozen` among them) | SIGNOFF PASS (30 passed) | `top-final-19` with the ECO lane |

## Targets and results

This is the targets table of release 1.0. Figures name the run that made
them (`runs/runs.csv`, `runs/synth.csv`, `runs/signoff.csv` and the run
records in `runs/`). Sign-off figures come from run `clean-3` at `8abf1df`
and its release runs, and equal those of `clean-2` at `5ac587e`; flow
figures come from the layouts that it rebuilt, which equal those of the
working build named here. Figures that
rest on the kit's typical-only memory models (paths through the SRAMs and
register files, their power and so the drop) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup (func) | 1.25 ns, 35 ps uncertainty, 5% OCV | SS: lane +34.8 ps, row builder +36.7 ps, top +33.5 ps, ECO lane +35.0 ps, ECO top +33.5 ps; FF: +236.9, +182.8, +202.1, +236.8, +202.1 ps | `clean-3` (`8abf1df`) sign-offs |
| Hold (func) | 8 ps uncertainty | SS: +14.5, +7.3, +12.9, +14.6, +12.9 ps; FF: +2.2, +4.0, +0.2, +2.0, +0.2 ps (lane, row builder, top, ECO lane, ECO top) | `clean-3` (`8abf1df`) sign-offs |
| Scan shift | 10 ns | setup at SS: lane +6,552.7 ps, row builder +6,333.7 ps, top +373.7 ps; hold at FF as in func; every chain shifts through (`scan-shift`) | `clean-3` (`8abf1df`) |
| Flow slack, final | positive | lane +28.5 / +3.4 ps, row builder +32.0 / +5.5 ps, top +36.9 / +1.0 ps (setup / hold) | `lane-final-9` (`e49b568`), `row-builder-final-12` (`3e969bd`), `top-final-19` (`e49b568`), rebuilt in `clean-3` |
| `cell_ready` budget | top keeps at least 45 ps, with a port buffer | top 50 ps, row builder 860 ps; top setup at the pin +33.5 ps at SS | `clean-3` (`8abf1df`); run record "Cell-ready closure" |
| Throughput | at least 3,980 points per 1,000 cycles | 3,998 in workload, pillar4, pillar16 and pillar32, in both revisions | testbench; `clean-3` (`8abf1df`) bench checks |
| Pass-2 multiplier columns | 8 to 16 | `COLUMNS` = 16 | specification |
| Utilization | lanes 54%, row builder 52% at the floorplan | 61.8% and 56.0% after layout | `lane-final-9` (`e49b568`), `row-builder-final-12` (`3e969bd`), rebuilt in `clean-3` |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1) | `clean-3` (`8abf1df`) goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-3` (`8abf1df`) |
| SLVT share | 25% at most | lane 4.2%, row builder 7.1%, top 1.9% (synthesized) | `synth-5`, `14087b3` |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.11%, top 1.54% (ECO: the same) | `clean-3` (`8abf1df`) |
| Cells | about 119,000 placed | 30,689 a lane, 36,839 row builder, 10,606 top at synthesis; 41,368, 50,357 and 16,534 placed, 232,363 in all | `synth-5` (`14087b3`); final layouts of `clean-3` (`8abf1df`) |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.1/98.6%, ECO lane 98.3/98.1% | `clean-3` (`8abf1df`) |
| Mutants | 85% of all, 70% of control | lane 27/30 and 20/20, row builder 29/30 and 19/20, top 30/30 and 19/20, ECO lane 27/30 and 20/20 | `clean-3` (`8abf1df`) |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 121 added, 97 dead gates removed, 1 moved, 0 clock buffers; 3 new flops on chain 0 | `eco-check` in `clean-3` (`8abf1df`) |
| ECO proofs | netlist equal to the patched RTL; loop proof on the patched loop | both pass, and fail on a wrong patch | ECO lane's `equiv` in `clean-3` (`8abf1df`); run record "Cutoff ECO function" for the proof on a wrong patch and the loop proof |

## Open items

* No clean `make signoff` has run at `d555bec`, where the scan shift and
  reset checks read the final DEFs; at `8abf1df` they read the placed ones.
  On the builds of `clean-3`, those checks and then the whole own checks of
  both revisions at `d555bec` passed on the final layouts (run record
  "Clean sign-off of both revisions").
* Hold at FF is thin at the top's scan input into chain 10 (+0.2 ps) and in
  the lane (+2.2 ps, ECO +2.0 ps).
* The block holds about 232,000 placed cells against the planned 119,000
  ("Bludenz-BVP specification", section Size).
* The `ID` register reads the same in both revisions.
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's new token rule ("Cell-ready closure").
* The ECO top's `frozen` check holds ports, netlist, clock tree and logic
  against the base top's netlist; the sign-off refuses a start equal to the
  judged database, so placement and layers are not compared there.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the lane's layout flow through global placement with its equivalence
proof, the sign-off's early checks at every level, and the floorplan check.
`make signoff` rebuilds both revisions from a clean checkout to GDS, the
ECO included, runs the five whole sign-offs and the project's own checks on
each revision, and counts its failures at the end. `make handoff` then
collects the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC per mode) into `build/handoff/` with a
manifest; "Bludenz-BVP integration" describes them. `make help` lists the
other targets.

The hand-off holds, for each level and each revision, these views (the
manifest names the target that wrote each file). In run `clean-3`,
`make handoff` at `d555bec` collected 36 files a revision.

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
kit's typical-only memory models and are estimates at SS and FF.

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
| `flow/` | Floorplan generator, layout flow settings and hooks, floorplan check |
| `tools/` | Make includes and scripts that name the tools |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, open items |
| `doc/` | Specification, interface, floorplan, design review, verification |
| `runs/` | Run table and run records |

The documents in `doc/` are "Bludenz-BVP specification", "Bludenz-BVP
interface", "Bludenz-BVP floorplan", "Bludenz-BVP design review",
"Bludenz-BVP verification" and "Bludenz-BVP integration" (the chip
integrator's notes: placement, clocks, budgets, power, revisions, views).
