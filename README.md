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

![Top level of release 1.4 after routing (run clean-15), partitions drawn as their abstracts, spare cells in magenta](doc/images/bvp_top_final.png)

## Release 1.4

Release 1.4 has the cell results, the ports, the budgets and the `ID` values
of release 1.3 (`0x4256_5011` base, `0x4256_5012` cutoff). Frames of up to
256 rows, alone and two back to back, whose pillar sizes are drawn freely
from 1 to 7 points and average four or more, now reach 3,980 points per
1,000 cycles in every draw that was run (targets table, row Throughput). In
release 1.3 most such draws of 256 rows lost up to 0.7% of the rate: a lane
still working on a longer pillar holds the next serial, the other lanes'
results fill their result slots and the row builder's entries, their segment
credits run out and the dealer stops. Each lane's result buffer now has
eight slots in place of six (`992fb4b`), the room that can grow, since more
credits or row builder entries would put more segments in flight than the
7-bit serial tells apart ("Bludenz-BVP specification", section Throughput;
run record "Throughput", section Frames of 256 rows). The sign-off run
`pillar4` now sends two frames of 256 rows back to back, and CI shows that
it falls below the bound with six slots (`make bench-fault-result-slots`).

Every level, the cutoff ECO and the metal-only `ID` stage are laid out
again, with the floorplans, pins, grids and spare groups of release 1.1.
On the larger lane the cutoff ECO's patch grew past the 150 cells that it
may add; the patch now takes a net through one inverter where the layout
carries its complement (`5394a55`), and adds 137 cells. The ECO top's
metal-only stage uses `spare_g13_oa22_1` in place of `spare_g19_oa22_1`
(`371486d`). The `backpressure` run gained a stall phase that fills the
lanes' input queues behind the eight slots, since its old phase let a
queue mutant survive (`dd34689`; run record "Mutant survivors and better
tests", section Eight result slots).

The floorplan check holds the lanes to the specification's 54% utilization
and the row builder to 52%, each with up to 8 points of growth at placement
in the outlines frozen at those figures. The lane's 32-entry queue,
eight-slot result buffer and 28 descriptors fill 67.7% of its core at the
floorplan and 70.9% at placement, so the lanes miss it, and the check
reports that as the listed miss `lane-utilization`. The row builder fills
54.9% at the floorplan and 56.7% at placement, within the check's bound.

Release 1.4 is built by commit `371486d`. Run `clean-15` made one `make
signoff SIGNOFF_RECORD=1` on a fresh clone of it, with `build/` empty and an
empty HOME, and ended `signoff: 24 passed, 2 failed` in 7,906 s: all five
sign-offs ended SIGNOFF PASS and the own checks of both revisions passed,
and both steps of checks across the levels failed on the partition inputs'
budgets alone, while flat timing, the clocks across the levels and the
views' parasitics passed in them (Misses and open items). No release run
(`--release`) was made on this build. The run record "Clean sign-off of both
revisions" gives each step and its time.

| Configuration | Sign-off in `clean-15` | Setup SS (ps) | Hold FF (ps) | Power (mW) |
|---|---|---|---|---|
| `bvp_lane` | SIGNOFF PASS (28 passed) | +42.6 | +7.5 | 27.41 |
| `bvp_row_builder` | SIGNOFF PASS (28 passed) | +39.8 | +6.2 | 43.58 |
| `bvp_top` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them) | +53.5 | +6.4 | 159.46 |
| `bvp_lane-eco` | SIGNOFF PASS (29 passed, `frozen` among them) | +39.3 | +7.0 | 27.41 |
| `bvp_top-eco` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them) | +53.2 | +6.4 | 159.47 |

### Release 1.3 against 1.4

Figures of release 1.3 come from run `clean-12` (hold buffers from `make
clock-measure` on a build whose DEFs equal `clean-11`'s,
`runs/clock-measure-clean-11`), those of release 1.4 from run `clean-15`
(hold buffers from `make clock-measure` on the development build `dev-19`,
whose lane, row builder, top and ECO lane DEFs equal `clean-15`'s byte for
byte, `runs/clock-measure-clean-15`). Hold buffers on port paths are those
whose worst hold path starts at an input port, and placed cells are
sign-off's count. Setup is the worst at SS in the functional mode and hold
the worst at FF in either mode, both from sign-off; flat hold is the worst at
FF across the levels.

| Level | Release | Hold buffers on port paths | Hold buffers | Placed cells | Power (mW) | Setup SS (ps) | Hold FF (ps) | Flat hold FF (ps) |
|---|---|---|---|---|---|---|---|---|
| `bvp_lane` | 1.3 | 730 | 948 | 40,726 | 27.37 | +39.1 | +6.8 | |
| `bvp_lane` | 1.4 | 737 | 831 | 43,234 | 27.41 | +42.6 | +7.5 | |
| `bvp_row_builder` | 1.3 | 2,667 | 3,098 | 50,733 | 43.58 | +39.8 | +6.2 | |
| `bvp_row_builder` | 1.4 | 2,667 | 3,098 | 50,733 | 43.58 | +39.8 | +6.2 | |
| `bvp_top` | 1.3 | 1,288 | 1,290 | 17,431 | 159.40 | +44.1 | +5.7 | +5.7 |
| `bvp_top` | 1.4 | 1,132 | 1,134 | 17,197 | 159.46 | +53.5 | +6.4 | +6.4 |
| `bvp_lane-eco` | 1.3 | | | 40,772 | 27.38 | +37.6 | +7.4 | |
| `bvp_lane-eco` | 1.4 | | | 43,258 | 27.41 | +39.3 | +7.0 | |
| `bvp_top-eco` | 1.3 | | | 17,431 | 159.43 | +44.0 | +5.9 | +5.9 |
| `bvp_top-eco` | 1.4 | | | 17,197 | 159.47 | +53.2 | +6.4 | +6.4 |

The block holds 7,556 hold buffers against 8,180 and 240,866 placed
cells against 231,068. Of the lane's 831 hold buffers 737 lie on paths from
its input ports, and of the row builder's 3,098 2,649 pad its result
inputs, each of whose bits loads three entries; the row builder's layout is
that of release 1.3.

## Earlier releases

Release 1.3 (commit `9fdb431`, run `clean-12`, release runs `release-2`)
has six result slots a lane; `git checkout 9fdb431 && make signoff`
rebuilds it. Its metal-only stage starts from the digest of its own routed
top, `flow/eco/release-1.3-top.digest`, which stays in the tree and is read
by neither the build nor CI at release 1.4. Its other scripts and patches
are those of the current tree but for the cutoff ECO's cone patch, which
`5394a55` extends, and the ECO top's list of changed cells; none was
retired. Release 1.3 was first built by commit `d28388d` (run `clean-10`),
with two row builder entries and 16 segment credits a lane; `git checkout
d28388d && make signoff` rebuilds that build. Its scripts and patches are
those of `9fdb431` but for the cutoff ECO's layout script, which `2de1208`
extends, and the ECO top's list of changed cells.
Release 1.2 (commit `dcb6d3f`, build files of `b131794`, run `clean-6`)
gave the `ID` register a revision field, made in the metal and via layers
alone on the routed top of release 1.1 for each revision, from patches in
`eco/` on copies of the frozen sources. Its metal-only stage starts from the
digest of the release 1.1 top that it carries, so `git checkout dcb6d3f &&
make signoff` rebuilds it. Release 1.1 (commit `dcfd36c`, build files of
`60eb6bc`, run `clean-4`) respun every level with tree-ordered scan chains,
measured hold margins, a routed repair stage and spare cells. Release 1.0 is
commit `0c18ef7` (run `clean-3`). The run records "Clean sign-off of both
revisions", "Metal-only revision ID" and "Clock trees, scan order and hold
repair of release 1.1" give their runs and figures.

## Targets and results

This is the targets table of release 1.4. Figures name the run that made
them (`runs/runs.csv`, `runs/synth.csv`, `runs/signoff.csv` and the run
records in `runs/`). Sign-off figures come from run `clean-15` (one `make
signoff SIGNOFF_RECORD=1` at `371486d`), and flow figures from the layouts
that it built. The targets of release 1.3 stand, against the same figures
of release 1.2. Figures that rest on the kit's typical-only memory models
(paths through the SRAMs and register files, their power and so the drop)
are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.4 | SIGNOFF PASS at all five configurations, every own check passing, from one clean `make signoff` that prints its own verdict | missed: one clean `make signoff SIGNOFF_RECORD=1` ended `signoff: 24 passed, 2 failed`, with SIGNOFF PASS at all five configurations, the own checks of both revisions and flat timing in both, and both steps of checks across the levels failing on `port-budgets-check` alone (row Partition inputs against their budgets); no release run was made on this build | `clean-15` (`371486d`); run record "Clean sign-off of both revisions" |
| Clean run's time | one clean `make signoff` of both revisions within five hours | met: 7,906 s | `clean-15` |
| Throughput | at least 3,980 points per 1,000 cycles while pillars average four or more points, for frames of up to 256 rows, alone and back to back | met in every sign-off run of both revisions: least 3,981 in `pillar4` (two frames of 256 rows of 1 to 7 points drawn uniformly, 4.0080 and 4.0008 on average), 3,997 in `pillar32` (14 frames of 1 to 8 points), 3,999 with frames of 17 and 58 points (`pillar16`), 3,998 in `workload`; `average4` 3,999, `paired4` 3,998 and `uniform31` 3,999 in `make bench`. Frames drawn uniformly from 1 to 7 points that average four or more: 3,982 to 3,988 for one of 256 rows (16 draws), 3,981 to 3,990 for two back to back (24 draws), 3,985 to 3,996 for one of 128 rows (16 draws), 3,995 to 3,999 for one of 48 rows (48 draws); streams of more than two 256-row frames were not run | `clean-15` bench checks; `make bench` at `992fb4b`; run record "Throughput", section Frames of 256 rows |
| Hold buffers | block at most 6,400 (12,737 in release 1.2); row builder at most 4,450; no level rises; top 1,000 | block 7,556 (missed); lane 831 (1,724), row builder 3,098 (4,474), top 1,134 (1,367, missed); on port paths 737, 2,667 and 1,132 | `make clock-measure` on layouts equal to `clean-15`'s (`runs/clock-measure-clean-15`) |
| Hold | at least +3 ps at FF in both modes, at every corner and level (goal `hold_slack_ns` 0.003); flat timing at least +3 ps in both revisions | met: FF +7.5, +6.2, +6.4, +7.0, +6.4 ps (lane, row builder, top, ECO lane, ECO top), the worst of both modes and every corner; flat timing +6.4 ps at FF in both revisions | `clean-15` sign-offs and `flat-timing` |
| Partition inputs against their budgets | every pin's context arrival at or above its budget, in both revisions; the least margin left reported | missed in both revisions: lane 2's and lane 3's `result_ready` (60.6 and 72.9 ps at FF against 87.8 ps) and lane 0's `scan_in` pins (35.6 and 52.0 ps against 66.8 ps) lie below their budgets; every other group holds its budget, the least by 1.8 ps (lane `beat_in`); the lanes' clock offsets at FF spread over 8.9 ps, against a margin of 10 ps | `clean-15` `port-budgets-check` |
| Setup (func, SS) | at most 3 ps below release 1.2 (lane +44.2, row builder +32.2, top +41.4 / +41.5, ECO lane +44.8 ps) | met by the lane (+42.6 against +41.2), the row builder (+39.8), the top (+53.5) and the ECO top (+53.2); missed by the ECO lane (+39.3 against +41.8), whose worst path runs from the `result_ready` input to the clock gates of the result buffer | `clean-15` sign-offs |
| Power | no level above release 1.2 (lane 28.33, row builder 43.64, top 163.21 / 163.27, ECO lane 28.34 mW) | met: lane 27.41, row builder 43.58, top 159.46, ECO lane 27.41, ECO top 159.47 | `clean-15` sign-offs |
| Placed cells | reported by level against release 1.2 | lane 43,234 (37,274), row builder 50,733 (46,541), top 17,197 (17,342), ECO lane 43,258 (37,312); 240,866 in the block (212,979) | `clean-15` sign-offs |
| Metal only `ID` | at both tops 0 cells added, removed, moved and resized against this release's routed top; `frozen` with `base_layers`; only metal and via layers differ in the top cell | base: 0, 0, 0, 0, 5 nets rerouted, 1 spare used; cutoff: 0, 0, 0, 0, 11 nets, 3 spares; `frozen` passes at both tops; 0 router violations; `gds-xor` passes | `clean-15` sign-offs, `metal-all` and `gds-xor` |
| `ID` register | `0x4256_5011` base, `0x4256_5012` cutoff | both, in simulation of the patched RTL and of the final netlists | `clean-15` `id-checks` and the tops' bench and gate simulation |
| Core clock | 1.25 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | as above | constraints |
| Spare cells | a group within about 25 um of every point of each partition's core and the top's own rows and channels | 16, 36 and 82 groups of 11 cells, as in release 1.1; in each top the used spares, and no other, are off their tie nets | `clean-15` floorplan and spare checks |
| Scan shift | 10 ns; every chain shifts through on the final layouts | every chain of both revisions, the tops' 12 chains of 65,647 and 65,659 flops among them | `clean-15` `scan-shift` |
| Utilization | lanes 54%, row builder 52% (the specification's, at the floorplan) | lanes missed: 67.7% at the floorplan, 70.9% at placement and 72.6% after layout, from the 32-entry queue, the eight-slot result buffer and the 28 descriptors in the outline frozen at 54%; row builder 54.9% at the floorplan, 56.7% at placement (within the floorplan check's 60%) and 57.7% after layout, from its three input entries a lane in the outline frozen at 52% | `clean-15` layouts and `check-floorplan` |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1), as in release 1.1 | `clean-15` goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-15` |
| SLVT share | 25% at most | lane 3.5%, row builder 7.6%, top 2.1% (synthesized) | `runs/synth.csv` (`clean-15`) |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.11%, top 1.52% (ECO top 1.52%) | `clean-15` |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 137 added, 113 dead gates removed, 0 moved, 0 clock buffers | `eco-check` in `clean-15` |
| ECO proofs | netlist equal to the patched RTL | passes | ECO lane's `equiv` and `rtl` in `clean-15` |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.2/98.6%, ECO lane 98.3/98.1%, ECO top 99.2/98.6% | `clean-15` sign-offs |
| Mutants | 85% of all, 70% of control | lane 93.3/85%, row builder 96.7/95%, top 100/95%, ECO lane 93.3/85%, ECO top 100/95% | `clean-15` sign-offs |

## Misses and open items

* The lanes fill 67.7% of their frozen core at the floorplan, 70.9% at
  placement and 72.6% after layout, against the specification's 54%. The
  32-entry input queue, the eight-slot result buffer and the 28-entry
  descriptor queue, each added for the rate, grew the lane after its outline
  was frozen at 54% and its die area locked. The floorplan check reports the
  miss, and `tb/pending` lists it as `lane-utilization`. The row builder's
  54.9% at the floorplan is above the specification's 52% too, within the
  floorplan check's 8 points of growth.
* The block holds 7,556 hold buffers against a target of 6,400 (8,180 in
  release 1.3). 737 of each lane's 831 lie on paths from its input ports,
  whose least budget, 16.3 ps, is that of lane 0's beat bus straight from
  the distributor, and 2,649 of the row builder's 3,098 pad its result
  inputs, each of whose bits loads three entries.
* Hold buffers at the top: 1,134 against a cap of 1,000, all but 2 on paths
  from the top's own input ports, whose budgets are the specification's. No
  check counts hold buffers, so `tb/pending` has no row for these two
  targets.
* Setup of the ECO lane: +39.3 ps against the release's limit of +41.8 ps
  (3 ps below release 1.2's +44.8). The worst path runs from the
  `result_ready` input to the clock gates of the result buffer's slots,
  which take the clock early in the lane's tree, while the input's budget
  counts from its registers' clock. The base lane holds +42.6 ps against
  +41.2 ps. No ECO on the routed lane was made for it. No check fails on
  this project target, so `tb/pending` has no row for it.
* The partition inputs' budgets fail in both revisions (`port-budgets-check`
  in both `level-checks` steps of run `clean-15`): lane 2's and lane 3's
  `result_ready` arrive at 60.6 and 72.9 ps at FF against 87.8 ps, and lane
  0's `scan_in` pins at 35.6 and 52.0 ps against 66.8 ps. The lanes' clock
  tree reaches their registers 9.2 ps later on average at FF than in
  release 1.3, and the top clocks the lanes 7.0 to 15.5 ps later against its
  own registers. Both tops' sign-offs time these inputs against the
  partitions' views and pass, and flat timing holds +6.4 ps at FF; what
  fails is the contract that the budgets state. Closing it needs the lane's
  tree or the top's held to release 1.3's insertion and offsets, or budgets
  measured on these layouts, and a respin of every level, which this
  release did not make (run record "Partition port hold budgets", section
  Release 1.4); `tb/pending` lists it as `port-budgets`.
* The lane's equivalence proofs in CI (`equiv-bvp_lane`,
  `equiv-placed-bvp_lane`, `equiv-eco`) take an x of the lane's RTL as any
  value: the 28-entry descriptor queue's read pointer has values 28 to 31,
  which reset never reaches and where the RTL reads x. With x free they
  ended without an answer in run `ci-27`, and with x free from a reset of
  `rst_n` the proof of the same netlist used up 900 s on 8 threads without
  an answer. Sign-off's own `equiv` and `rtl` checks pass on every lane. The
  fix belongs in the RTL, a read that is defined for every pointer value or
  a queue of 32, and needs every level laid out again; release 1.4's
  layouts, made for the rate alone, do not include it.
* The cutoff ECO's script finds the endpoints that change by random words.
  An endpoint whose difference no word shows would be left unpatched, and
  only the sign-off's equivalence check would find it (run record "Cutoff
  ECO: layout stage on the routed lane", section Respun lane).
* The layout tool's estimate on the views' extraction read the row builder's
  `cell_ready` hold ends 3.6 ps worse than sign-off in run `clean-10` (+2.1
  against +5.7 ps); the lane's ends agreed within 0.2 ps. The cause is not
  known, and run `clean-11` was not compared.
* The block holds 240,866 placed cells against the planned 119,000,
  the lane synthesizes at 1.70 times its plan and the row builder at 1.90
  ("Bludenz-BVP specification", section Size).
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's token rule ("Cell-ready closure"). The lane's survivors
  are lanes 10 and 14 and the three in its descriptor queue's clock gates
  (lanes 93, 96 and 103); lane 27, which needed a segment of row 32 or
  later in descriptor entry 9, is now caught by `pillar4`'s 256-row frames,
  and the queue mutant that survived behind eight slots (lane 94, top 104)
  by `backpressure`'s new stall phase (section Eight result slots of that
  record). The queue fills behind that phase were measured in a scratch
  build with a monitor bound into the lanes, which is not in the
  repository.
* The scan trace sees no places, so a moved spare is left to the floorplan,
  final spare and frozen checks. It reads a used gate as logic, so a used
  spare on a shift path would show as a broken chain, not as a spare.
* The metal-only stage searches the read path's nets for the term and its
  complement and for pairs of them into one gate. A change that needs a
  deeper cone of spares than that stops the stage.
* The partitions are held to the committed flow by their rebuild alone: in
  run `clean-15` their DEFs equal those of the development build `dev-19`
  byte for byte; only the top's start is held by a digest.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the ID field's patched sources, synthesis and checks, the lane's
layout flow through global placement with its equivalence proof, the
sign-off's early checks at every level, the floorplan check with its
spare faults, the `registers` run on a register bank with a deliberate
fault, which must fail ("Bludenz-BVP verification", section Register
writes), and `pillar4` on a lane with six result slots, whose rate must fall
below 3,980 (section Throughput runs). After the shared first steps it runs
three streams of steps side by side; run `ci-37` (`61fecdd`) passed all 19
steps in 764 s alone on the machine, and run `ci-35` (`dd34689`) all 19 in
790 s at a low priority beside a clean run (run record "CI runs").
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
and FF, netlist, SPEF, and SDC per mode with the files it sources) into
`build/handoff/` with a manifest; "Bludenz-BVP integration" describes them. `make help` lists the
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
| SDC per mode | `LEVEL.func.sdc`, `LEVEL.shift.sdc`, and at the partitions the hold budgets that they source from their own folder, `LEVEL.func.budgets.sdc`, `LEVEL.shift.budgets.sdc` | `constraints/`, copied |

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
