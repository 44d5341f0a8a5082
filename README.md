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

![Top level of release 1.3 after routing (run clean-9), partitions drawn as their abstracts, spare cells in magenta](doc/images/bvp_top_final.png)

## Release 1.3

Release 1.3 has the cell results and the `ID` values of release 1.2
(`0x4256_5011` base, `0x4256_5012` cutoff), with about half the hold
buffers. Every partition input now has a hold budget measured in the top's context
on the routed layouts of release 1.2, in place of the 0 ps that it had
("Bludenz-BVP specification", section Partition hold budgets), and every
output that feeds another partition holds its receiver's budget. Every level
is laid out again on them, with the floorplans,
pins, grids and spare groups of release 1.1; the cutoff ECO and the
metal-only `ID` stage are made again on the new layouts. The partitions'
views are now timed on an extraction equal to sign-off's, and the tops
derate the views by 1.0, since their arcs carry the partitions' own
derates. The run record "Partition port hold budgets" gives the context,
the budgets, the cause of the 8.7 ps gap between the layout flow and
sign-off at the ports, the respin and the margins left.

Release 1.3 also holds four points a cycle for the pillar sizes that lost
up to 9% of the rate in its first layouts (17 points, 49 to 72 and several
larger sizes). The dealer ranks the lane of a segment that is still open
last and gives a new segment that stays open the first lane, and each
lane's input queue has 32 entries in place of 24 ("Bludenz-BVP
specification", section Throughput; run record "Throughput", section Dealer
rule and queue depth). The partition constraints source their hold budgets
from their own folder, and the hand-off delivers those files beside them.
The lane, the top, the cutoff ECO and the metal-only stage are laid out
again; the row builder's layout is unchanged.

Release 1.3 is built by commit `ab722cb`. Run `clean-9` made one `make
signoff SIGNOFF_RECORD=1` on a fresh clone of `0230fdc`, whose layout inputs
equal `ab722cb`'s but for two flow scripts, with `build/` empty and an empty
HOME. Its base revision passed, but for one own check and the partition
inputs' budget check. The floorplan check failed on the lane's utilization
window and the cutoff ECO failed sign-off's `equiv` and `rtl` checks on two
registers; both scripts were mended (`acd4d4a`, `ab722cb`), and in the same
build the own checks of the base revision and every step of the ECO
revision were made again with them. All five sign-offs then ended SIGNOFF
PASS and every own check passed. The partition inputs' budget check still
fails on one pin in each revision (section Misses and open items), so
release 1.3 is not signed off as a whole. The run record "Clean sign-off of
both revisions" gives each step and its time.

| Configuration | Sign-off in `clean-9` | Setup SS (ps) | Hold FF (ps) | Power (mW) |
|---|---|---|---|---|
| `bvp_lane` | SIGNOFF PASS (28 passed) | +44.3 | +7.8 | 28.33 |
| `bvp_row_builder` | SIGNOFF PASS (28 passed) | +35.6 | +5.7 | 43.53 |
| `bvp_top` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them) | +46.3 | +5.4 | 163.29 |
| `bvp_lane-eco` | SIGNOFF PASS (29 passed, `frozen` among them), after the ECO's mend | +44.3 | +4.7 | 28.34 |
| `bvp_top-eco` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them), after the ECO's mend | +46.4 | +6.1 | 163.33 |

### Release 1.2 against 1.3

Figures of release 1.2 come from run `clean-6` (hold buffers from
`clean-4`, whose layouts release 1.2 kept), those of release 1.3 from run
`clean-9` (hold buffers from `make clock-measure` on the development build,
whose lane, row builder and top DEFs equal `clean-9`'s byte for byte,
`runs/clock-measure-clean-9`). Hold buffers on port paths are those whose
worst hold path starts at an input port, and placed cells are sign-off's
count. Setup is the worst at SS in the functional mode and hold the worst at
FF in either mode, both from sign-off; flat hold is the worst at FF across
the levels.

| Level | Release | Hold buffers on port paths | Hold buffers | Placed cells | Power (mW) | Setup SS (ps) | Hold FF (ps) | Flat hold FF (ps) |
|---|---|---|---|---|---|---|---|---|
| `bvp_lane` | 1.2 | 1,607 | 1,724 | 37,274 | 28.33 | +44.2 | +3.8 | |
| `bvp_lane` | 1.3 | 599 | 785 | 38,007 | 28.33 | +44.3 | +7.8 | |
| `bvp_row_builder` | 1.2 | 4,178 | 4,474 | 46,541 | 43.64 | +32.2 | +3.0 | |
| `bvp_row_builder` | 1.3 | 2,287 | 2,600 | 44,607 | 43.53 | +35.6 | +5.7 | |
| `bvp_top` | 1.2 | 1,365 | 1,367 | 17,342 | 163.21 | +41.4 | +7.2 | +5.6 |
| `bvp_top` | 1.3 | 1,035 | 1,037 | 17,189 | 163.29 | +46.3 | +5.4 | +5.4 |
| `bvp_lane-eco` | 1.2 | | | 37,312 | 28.34 | +44.8 | +3.2 | |
| `bvp_lane-eco` | 1.3 | | | 38,032 | 28.34 | +44.3 | +4.7 | |
| `bvp_top-eco` | 1.2 | | | 17,342 | 163.27 | +41.5 | +6.9 | +5.6 |
| `bvp_top-eco` | 1.3 | | | 17,189 | 163.33 | +46.4 | +6.1 | +6.1 |

The block holds 6,777 hold buffers against 12,737 and 213,824 placed cells
against 212,979. The first layouts of release 1.3 (run `clean-8`, 24-entry
queue) held 8,076 and 208,913.

## Earlier releases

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

This is the targets table of release 1.3. Figures name the run that made
them (`runs/runs.csv`, `runs/synth.csv`, `runs/signoff.csv` and the run
records in `runs/`). Sign-off figures come from run `clean-9` (the ECO
revision's steps and the base revision's own checks made again with the
scripts of `ab722cb`), and flow figures from the layouts that it built.
Figures that rest on the kit's typical-only memory models (paths through the
SRAMs and register files, their power and so the drop) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.3 | SIGNOFF PASS at all five configurations, every own check passing, and the release runs passing, from one clean `make signoff` that prints its own verdict | partly met: SIGNOFF PASS at all five configurations (whole runs that recorded their figures); own checks of both revisions PASS; flat timing PASS in both; the partition inputs' budget check FAIL in both (below); the release runs not run; the clean run itself ended `signoff: 21 passed, 5 failed` before the floorplan check's and the ECO script's mends | `clean-9` (`0230fdc`, then `ab722cb`'s two scripts); run record "Clean sign-off of both revisions" |
| Clean run's time | one clean `make signoff` of both revisions within five hours | met: 6,942 s (1 h 56 min); the ECO revision's steps after the mend, from its layout to its checks across the levels, took 4,615 s (1 h 17 min) more | `clean-9` |
| Throughput | at least 3,980 points per 1,000 cycles while pillars average four or more points | met in every sign-off run: least 3,996 (`pillar32`, with 14 frames of 1 to 8 points), 3,999 with frames of 17 and 58 points (`pillar16`), 3,998 in `workload` and `pillar4`, in both revisions; missed for pillars of 1 to 7 points averaging exactly four: 3,950 (`average4`, outside the sign-off bench) | `clean-9` bench checks; `make bench` at `0230fdc` |
| Hold buffers | block at most 6,400 (12,737 in release 1.2); row builder at most 4,450; no level rises; top 1,000 | block 6,777 (missed); lane 785 (1,724), row builder 2,600 (4,474), top 1,037 (1,367, missed); on port paths 599, 2,287 and 1,035 | `make clock-measure` on layouts equal to `clean-9`'s (`runs/clock-measure-clean-9`) |
| Hold | at least +3 ps at FF in both modes, at every corner and level (goal `hold_slack_ns` 0.003); flat timing at least +3 ps in both revisions | met: FF +7.8, +5.7, +5.4, +4.7, +6.1 ps (lane, row builder, top, ECO lane, ECO top), the worst of both modes and every corner; flat timing +5.4 ps (base) and +6.1 ps (cutoff) at FF | `clean-9` sign-offs and `flat-timing` |
| Partition inputs against their budgets | every pin's context arrival at or above its budget, in both revisions; the least margin left reported | missed: one pin below its budget in the base revision, `u_lane0/scan_in[1]` at 54.9 ps against 66.8 ps (-11.9 ps); every other group at or above, least margin +3.8 ps (lane `beat_in`); the cutoff revision the same pin at 54.4 ps (-12.4 ps), least other margin +3.8 ps | `clean-9` `port-budgets-check` |
| Setup (func, SS) | at most 3 ps below release 1.2 (lane +44.2, row builder +32.2, top +41.4 / +41.5, ECO lane +44.8 ps) | met: lane +44.3, row builder +35.6, top +46.3 / +46.4, ECO lane +44.3 ps | `clean-9` sign-offs |
| Power | no level above release 1.2 (lane 28.33, row builder 43.64, top 163.21 / 163.27, ECO lane 28.34 mW) | missed by the lane (28.333 against 28.330 mW), the top (163.29 against 163.21) and the ECO top (163.33 against 163.27), whose 32-entry lane queues add flops; row builder 43.53, ECO lane 28.344 (28.345) | `clean-9` sign-offs |
| Placed cells | reported by level against release 1.2 | lane 38,007 (37,274), row builder 44,607 (46,541), top 17,189 (17,342), ECO lane 38,032 (37,312); 213,824 in the block (212,979) | `clean-9` sign-offs |
| Metal only `ID` | at both tops 0 cells added, removed, moved and resized against this release's routed top; `frozen` with `base_layers`; only metal and via layers differ in the top cell | base: 0, 0, 0, 0, 5 nets rerouted, 1 spare used; cutoff: 0, 0, 0, 0, 11 nets, 3 spares; M2 to M7 and V1 to V6 differ in both; `frozen` passes at both tops; 0 router violations | `clean-9` sign-offs, `metal-all` and `gds-xor` |
| `ID` register | `0x4256_5011` base, `0x4256_5012` cutoff | both, in simulation of the patched RTL and of the final netlists | `clean-9` `id-checks` and the tops' bench and gate simulation |
| Core clock | 1.25 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | as above | constraints |
| Spare cells | a group within about 25 um of every point of each partition's core and the top's own rows and channels | 16, 36 and 82 groups of 11 cells, as in release 1.1; in each top the used spares, and no other, are off their tie nets | `clean-9` floorplan and spare checks |
| Scan shift | 10 ns; every chain shifts through on the final layouts | every chain of both revisions, the tops' 12 chains of 54,299 and 54,311 flops among them | `clean-9` `scan-shift` |
| Utilization | lanes 58.5% at the floorplan (the frozen outline with the 32-entry queue), row builder 52% | 63.7% and 54.4% after layout | `clean-9` layouts |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1), as in release 1.1 | `clean-9` goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-9` |
| SLVT share | 25% at most | lane 3.5%, row builder 7.1%, top 2.8% (synthesized) | `make synth-check` on `clean-9`'s netlists |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.10%, top 1.52% (ECO top 1.52%) | `clean-9` |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 133 added, 108 dead gates removed, 0 moved, 0 clock buffers | `eco-check` in `clean-9`, after the mend |
| ECO proofs | netlist equal to the patched RTL | passes after the mend; failed on `u_loop.sum[18]` and `sum[19]` before it | ECO lane's `equiv` and `rtl` in `clean-9` |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.2/98.6%, ECO lane 98.3/98.1%, ECO top 99.2/98.6% | `clean-9` sign-offs |
| Mutants | 85% of all, 70% of control | lane 90/100%, row builder 96.7/95%, top 100/90%, ECO lane 93.3/100%, ECO top 100/90% | `clean-9` sign-offs |

## Misses and open items

* Pillars of 1 to 7 points, exactly four on average in every row, give
  3,950 points per 1,000 cycles (run `average4`, outside the sign-off bench)
  against the requirement's 3,980 for pillars that average four or more.
  The dealing holds 3,999 for them in the cycle model, and the loss lies in
  the row builder, whose readout takes 256 cycles a row while rows with
  fewer points arrive sooner ("Bludenz-BVP specification", section
  Throughput). It is listed in `tb/pending`.
* The block holds 6,777 hold buffers against a target of 6,400. 599 of each
  lane's 785 lie on paths from its input ports, whose budgets the run record
  "Partition port hold budgets" derives. The beat bus has the least, 16.3
  ps, set by lane 0's beat bus straight from the distributor.
* Hold buffers at the top: 1,037 against a cap of 1,000, all but 2 on paths
  from the top's own input ports, whose budgets are the specification's.
* Power: the lane (28.333 against 28.330 mW) and both tops (163.29 against
  163.21 mW, and 163.33 against 163.27 mW) are above release 1.2, since each
  lane's input queue holds eight more entries of 154 bits.
* The partition inputs' check against their budgets fails in both
  revisions on `u_lane0/scan_in[1]`, which the top delivers at 54.9 ps
  against its 66.8 ps budget (54.4 ps in the cutoff revision). Every other group holds its
  budget, by 3.8 ps at least. Every top sign-off and flat timing in both
  revisions pass, so the timing holds; the budgets' contract does not. It
  is listed in `tb/pending`, and closing it takes budgets measured on these
  layouts and another respin of the partitions (run record "Partition port
  hold budgets", section Margins left).
* Run `clean-9` was not repeated after the two scripts' mends: the base
  revision's own checks and every step of the ECO revision were made again
  in its build, with the layouts of the lane, the row builder and the top
  unchanged.
* The release runs (`signoff run --release`) did not run in this session.
  `make signoff` runs them in place of the whole runs, but their `record`
  check compares the figures with `runs/signoff.csv`, which these layouts
  move; run `clean-9` therefore made whole runs that recorded the figures
  (`SIGNOFF_RECORD=1`), and the default `make signoff` of the same commit is
  the release run of every configuration.
* The cutoff ECO's script finds the endpoints that change by random words.
  An endpoint whose difference no word shows would be left unpatched, and
  only the sign-off's equivalence check would find it (run record "Cutoff
  ECO: layout stage on the routed lane", section Respun lane).
* The layout tool's estimate on the views' extraction read the row builder's
  `cell_ready` hold ends 3.6 ps worse than sign-off (+2.1 against +5.7 ps);
  the lane's ends agreed within 0.2 ps. The cause is not known.
* The block holds 213,824 placed cells against the planned 119,000,
  and the row builder synthesizes at 1.67 times its plan ("Bludenz-BVP
  specification", section Size).
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's token rule ("Cell-ready closure").
* The scan trace sees no places, so a moved spare is left to the floorplan,
  final spare and frozen checks. It reads a used gate as logic, so a used
  spare on a shift path would show as a broken chain, not as a spare.
* The metal-only stage searches the read path's nets for the term and its
  complement and for pairs of them into one gate. A change that needs a
  deeper cone of spares than that stops the stage.
* The partitions are held to the committed flow by their rebuild alone: in
  run `clean-9` their DEFs equal those of the development build byte for
  byte; only the top's start is held by a digest.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the ID field's patched sources, synthesis and checks, the lane's
layout flow through global placement with its equivalence proof, the
sign-off's early checks at every level, and the floorplan check with its
spare faults. After the shared first steps it runs three streams of steps
side by side; run `ci-18` (`bd7b471`) took 746 s alone on the machine, and
run `ci-24` (`2599ec3`) passed all 17 steps in 649 s (run record "CI
runs").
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
