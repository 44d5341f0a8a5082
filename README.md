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

![Top level of release 1.3 after routing (run clean-11), partitions drawn as their abstracts, spare cells in magenta](doc/images/bvp_top_final.png)

## Release 1.3

Release 1.3 has the cell results and the `ID` values of release 1.2
(`0x4256_5011` base, `0x4256_5012` cutoff), with 36% fewer hold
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
rule and queue depth). Pillars of 1 to 7 points that average four points
lost up to 1.5% of the rate at the row builder's input, which takes one
result a cycle in serial order while a run of short pillars brings up to
four: the block ran out of room for the results that waited, and the dealer
stopped. Each lane's result buffer has six slots in place of four, the row
builder's input holds three results a lane in place of two, and the dealer
gives each lane 28 segment credits in place of 16, with a descriptor queue
of 28 whose entries each have a clock gate. Frames whose pillar sizes are
drawn freely from 1 to 7 points and average four or more now keep the rate
(sections Result slots and serial order, and Row builder input and segment
credits, of that run record). The partition constraints source their hold
budgets from their own folder, and the hand-off delivers those files beside
them. Every level, the cutoff ECO and the metal-only stage are laid out
again. The cutoff ECO's layout script gained a repair of the patch's nets
for the new lane (`2de1208`); its patches and the metal-only stage serve the
new layouts as they were, so none was retired.

The floorplan check holds the lanes to the specification's 54% utilization
and the row builder to 52%, each with up to 8 points of growth at placement
in the outlines frozen at those figures. The lane's 32-entry queue, six-slot
result buffer and 28 descriptors fill 63.9% of its core at the floorplan and
67.4% at placement, so the lanes miss it, and the check reports that as the
listed miss `lane-utilization`. The row builder fills 54.9% at the floorplan
and 56.7% at placement, within the check's bound.

Release 1.3 is built by commit `9fdb431`. Run `clean-12` made one `make
signoff SIGNOFF_RECORD=1` on a fresh clone of it, with `build/` empty and
an empty HOME, and ended `signoff: 26 passed, 0 failed` in 7,812 s: all
five sign-offs ended SIGNOFF PASS, and the own checks and the checks across
the levels of both revisions passed, the partition inputs' budgets among
them. Its build inputs are those of run `clean-11` (`e3d7469`, with the ECO
revision's steps made again at `2de1208` and `408f613`) but for the
`registers` case, which now also writes the registers in falling address
order ("Bludenz-BVP verification", section Register writes). Every figure
that the sign-offs record equals `clean-11`'s, and `runs/signoff.csv` did
not change. Run `release-2` then ran the default `make signoff`, the
release runs (`--release`, with the `record` check against those figures),
in the same build at `e04fddc` (records and documents after `9fdb431`) and
ended `signoff: 26 passed, 0 failed` in 7,816 s, with SIGNOFF PASS at all
five configurations. The run record "Clean sign-off of both revisions" gives
each step and its time.

| Configuration | Sign-off in `clean-12` | Setup SS (ps) | Hold FF (ps) | Power (mW) |
|---|---|---|---|---|
| `bvp_lane` | SIGNOFF PASS (28 passed) | +39.1 | +6.8 | 27.37 |
| `bvp_row_builder` | SIGNOFF PASS (28 passed) | +39.8 | +6.2 | 43.58 |
| `bvp_top` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them) | +44.1 | +5.7 | 159.40 |
| `bvp_lane-eco` | SIGNOFF PASS (29 passed, `frozen` among them) | +37.6 | +7.4 | 27.38 |
| `bvp_top-eco` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them) | +44.0 | +5.9 | 159.43 |

### Release 1.2 against 1.3

Figures of release 1.2 come from run `clean-6` (hold buffers from
`clean-4`, whose layouts release 1.2 kept), those of release 1.3 from run
`clean-12`, whose recorded figures equal `clean-11`'s and whose top DEF
matches the metal-only stage's start digest (hold buffers from `make
clock-measure` on the development build `dev-18`, whose lane, row builder
and top DEFs equal `clean-11`'s byte for byte, `runs/clock-measure-clean-11`). Hold buffers on port paths are those
whose worst hold path starts at an input port, and placed cells are
sign-off's count. Setup is the worst at SS in the functional mode and hold
the worst at FF in either mode, both from sign-off; flat hold is the worst at
FF across the levels.

| Level | Release | Hold buffers on port paths | Hold buffers | Placed cells | Power (mW) | Setup SS (ps) | Hold FF (ps) | Flat hold FF (ps) |
|---|---|---|---|---|---|---|---|---|
| `bvp_lane` | 1.2 | 1,607 | 1,724 | 37,274 | 28.33 | +44.2 | +3.8 | |
| `bvp_lane` | 1.3 | 730 | 948 | 40,726 | 27.37 | +39.1 | +6.8 | |
| `bvp_row_builder` | 1.2 | 4,178 | 4,474 | 46,541 | 43.64 | +32.2 | +3.0 | |
| `bvp_row_builder` | 1.3 | 2,667 | 3,098 | 50,733 | 43.58 | +39.8 | +6.2 | |
| `bvp_top` | 1.2 | 1,365 | 1,367 | 17,342 | 163.21 | +41.4 | +7.2 | +5.6 |
| `bvp_top` | 1.3 | 1,288 | 1,290 | 17,431 | 159.40 | +44.1 | +5.7 | +5.7 |
| `bvp_lane-eco` | 1.2 | | | 37,312 | 28.34 | +44.8 | +3.2 | |
| `bvp_lane-eco` | 1.3 | | | 40,772 | 27.38 | +37.6 | +7.4 | |
| `bvp_top-eco` | 1.2 | | | 17,342 | 163.27 | +41.5 | +6.9 | +5.6 |
| `bvp_top-eco` | 1.3 | | | 17,431 | 159.43 | +44.0 | +5.9 | +5.9 |

The block holds 8,180 hold buffers against 12,737 and 231,068 placed cells
against 212,979. Of the lane's 948 hold buffers 730 pad its beat bus inputs,
and of the row builder's 3,098 2,649 pad its result inputs, each of whose
bits now loads three entries. Release 1.3 as built at `d28388d` (run
`clean-10`, two row builder entries and 16 credits) held 7,237 and
226,121.

## Earlier releases

Release 1.3 was first built by commit `d28388d` (run `clean-10`), with two
row builder entries and 16 segment credits a lane; `git checkout d28388d &&
make signoff` rebuilds it. Its scripts and patches are those of the
current tree but for the cutoff ECO's layout script, which `2de1208`
extends, and the ECO top's list of changed cells; none was retired.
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
records in `runs/`). Sign-off figures come from run `clean-12` (one `make
signoff SIGNOFF_RECORD=1` at `9fdb431`), each equal to run `clean-11`'s,
and flow figures from the layouts that it built.
Figures that rest on the kit's typical-only memory models (paths through the
SRAMs and register files, their power and so the drop) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.3 | SIGNOFF PASS at all five configurations, every own check passing, and the release runs passing, from one clean `make signoff` that prints its own verdict | met: one clean `make signoff SIGNOFF_RECORD=1` ended `signoff: 26 passed, 0 failed`, with SIGNOFF PASS at all five configurations, the own checks of both revisions, flat timing in both and the partition inputs' budget check in both (below); the release runs (`make signoff`, `--release`) in the same build ended `signoff: 26 passed, 0 failed` too | `clean-12` (`9fdb431`) and `release-2` (`e04fddc`); run record "Clean sign-off of both revisions" |
| Clean run's time | one clean `make signoff` of both revisions within five hours | met: 7,812 s | `clean-12` |
| Throughput | at least 3,980 points per 1,000 cycles while pillars average four or more points | met in every sign-off run: least 3,997 (`pillar32`, with 14 frames of 1 to 8 points), 3,999 in `pillar4` (31 rows of 1 to 7 points drawn uniformly, 4.0023 on average), 3,999 with frames of 17 and 58 points (`pillar16`), 3,998 in `workload`, in both revisions; `average4` 3,999 and `paired4` 3,998 in `make bench`; frames of 48 rows drawn uniformly from 1 to 7 points that average four or more: 3,984 to 3,999 over 256 draws | `clean-12` bench checks; `make bench` and a scratch bench with deeper stimulus memories at `00fbadd` |
| Hold buffers | block at most 6,400 (12,737 in release 1.2); row builder at most 4,450; no level rises; top 1,000 | block 8,180 (missed); lane 948 (1,724), row builder 3,098 (4,474), top 1,290 (1,367, missed); on port paths 730, 2,667 and 1,288 | `make clock-measure` on layouts equal to `clean-11`'s (`runs/clock-measure-clean-11`) |
| Hold | at least +3 ps at FF in both modes, at every corner and level (goal `hold_slack_ns` 0.003); flat timing at least +3 ps in both revisions | met: FF +6.8, +6.2, +5.7, +7.4, +5.9 ps (lane, row builder, top, ECO lane, ECO top), the worst of both modes and every corner; flat timing +5.7 ps (base) and +5.9 ps (cutoff) at FF | `clean-12` sign-offs and `flat-timing` |
| Partition inputs against their budgets | every pin's context arrival at or above its budget, in both revisions; the least margin left reported | met in both revisions: least margin left 0.4 ps in each, at `u_lane2/result_ready`; the lanes' clock offsets at FF spread over 6.7 ps in each, against a margin of 10 ps | `clean-12` `port-budgets-check` |
| Setup (func, SS) | at most 3 ps below release 1.2 (lane +44.2, row builder +32.2, top +41.4 / +41.5, ECO lane +44.8 ps) | met by the row builder (+39.8), the top (+44.1) and the ECO top (+44.0); missed by the lane (+39.1 against +41.2) and the ECO lane (+37.6 against +41.8), whose worst path runs from the `result_ready` input to the clock gates of the result buffer | `clean-12` sign-offs |
| Power | no level above release 1.2 (lane 28.33, row builder 43.64, top 163.21 / 163.27, ECO lane 28.34 mW) | met: lane 27.37, row builder 43.58, top 159.40, ECO lane 27.38, ECO top 159.43 | `clean-12` sign-offs |
| Placed cells | reported by level against release 1.2 | lane 40,726 (37,274), row builder 50,733 (46,541), top 17,431 (17,342), ECO lane 40,772 (37,312); 231,068 in the block (212,979) | `clean-12` sign-offs |
| Metal only `ID` | at both tops 0 cells added, removed, moved and resized against this release's routed top; `frozen` with `base_layers`; only metal and via layers differ in the top cell | base: 0, 0, 0, 0, 5 nets rerouted, 1 spare used; cutoff: 0, 0, 0, 0, 11 nets, 3 spares; `frozen` passes at both tops; 0 router violations; `gds-xor` passes | `clean-12` sign-offs, `metal-all` and `gds-xor` |
| `ID` register | `0x4256_5011` base, `0x4256_5012` cutoff | both, in simulation of the patched RTL and of the final netlists | `clean-12` `id-checks` and the tops' bench and gate simulation |
| Core clock | 1.25 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | as above | constraints |
| Spare cells | a group within about 25 um of every point of each partition's core and the top's own rows and channels | 16, 36 and 82 groups of 11 cells, as in release 1.1; in each top the used spares, and no other, are off their tie nets | `clean-12` floorplan and spare checks |
| Scan shift | 10 ns; every chain shifts through on the final layouts | every chain of both revisions, the tops' 12 chains of 62,383 and 62,395 flops among them | `clean-12` `scan-shift` |
| Utilization | lanes 54%, row builder 52% (the specification's, at the floorplan) | lanes missed: 63.9% at the floorplan, 67.4% at placement and 69.3% after layout, from the 32-entry queue, the six-slot result buffer and the 28 descriptors in the outline frozen at 54%; row builder 54.9% at the floorplan, 56.7% at placement (within the floorplan check's 60%) and 57.7% after layout, from its three input entries a lane in the outline frozen at 52% | `clean-12` layouts and `check-floorplan` |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1), as in release 1.1 | `clean-12` goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-12` |
| SLVT share | 25% at most | lane 3.4%, row builder 7.6%, top 2.1% (synthesized) | `runs/synth.csv` (`clean-11`; `clean-12` synthesized the same counts) |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.11%, top 1.52% (ECO top 1.52%) | `clean-12` |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 147 added, 101 dead gates removed, 0 moved, 0 clock buffers | `eco-check` in `clean-12` |
| ECO proofs | netlist equal to the patched RTL | passes | ECO lane's `equiv` and `rtl` in `clean-12` |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.2/98.6%, ECO lane 98.3/98.1%, ECO top 99.2/98.6% | `clean-12` sign-offs |
| Mutants | 85% of all, 70% of control | lane 90/85%, row builder 96.7/95%, top 100/90%, ECO lane 90/85%, ECO top 100/90% | `clean-12` sign-offs |

## Misses and open items

* The lanes fill 63.9% of their frozen core at the floorplan, 67.4% at
  placement and 69.3% after layout, against the specification's 54%. The
  32-entry input queue, the six-slot result buffer and the 28-entry
  descriptor queue, each added for the rate, grew the lane after its outline
  was frozen at 54% and its die area locked. The floorplan check reports the
  miss, and `tb/pending` lists it as `lane-utilization`. The row builder's
  54.9% at the floorplan is above the specification's 52% too, within the
  floorplan check's 8 points of growth.
* The block holds 8,180 hold buffers against a target of 6,400 (7,237 at
  `d28388d`, run `clean-10`). 730 of each lane's 948 pad its beat bus
  inputs, whose budget of 16.3 ps, set by lane 0's beat bus straight from
  the distributor, is the least, and 2,649 of the row builder's 3,098 pad
  its result inputs, each of whose bits now loads three entries (2,275 of
  2,600 with two).
* Hold buffers at the top: 1,290 against a cap of 1,000, all but 2 on paths
  from the top's own input ports, whose budgets are the specification's.
* Setup of the lanes: +39.1 ps against the release's limit of +41.2 ps
  (3 ps below release 1.2's +44.2), and +37.6 ps in the ECO lane
  against +41.8 ps. The worst path runs from the `result_ready` input to
  the clock gates of the result buffer's slots, which take the clock early
  in the lane's tree, while the input's budget counts from its registers'
  clock. In run `clean-10` the lane held +51.4 ps. No ECO on the routed lane
  was made for it; `tb/pending` lists it as `lane-setup`.
* The partition inputs' budgets hold in both revisions, but with 0.4 ps
  left at `u_lane2/result_ready` in each. The budgets were measured on the
  layouts of release 1.2 and were not measured again on these.
* The lane's equivalence proofs in CI (`equiv-bvp_lane`,
  `equiv-placed-bvp_lane`, `equiv-eco`) take an x of the lane's RTL as any
  value: the 28-entry descriptor queue's read pointer has values 28 to 31,
  which reset never reaches and where the RTL reads x. With x free they
  ended without an answer in run `ci-27`, and with x free from a reset of
  `rst_n` the proof of the same netlist used up 900 s on 8 threads without
  an answer. Sign-off's own `equiv` and `rtl` checks pass on every lane. The
  fix belongs in the RTL, a read that is defined for every pointer value or
  a queue of 32, and needs every level laid out again; it was not made.
* The cutoff ECO's script finds the endpoints that change by random words.
  An endpoint whose difference no word shows would be left unpatched, and
  only the sign-off's equivalence check would find it (run record "Cutoff
  ECO: layout stage on the routed lane", section Respun lane).
* The layout tool's estimate on the views' extraction read the row builder's
  `cell_ready` hold ends 3.6 ps worse than sign-off in run `clean-10` (+2.1
  against +5.7 ps); the lane's ends agreed within 0.2 ps. The cause is not
  known, and run `clean-11` was not compared.
* The block holds 231,068 placed cells against the planned 119,000, the
  lane synthesizes at 1.56 times its plan and the row builder at 1.90
  ("Bludenz-BVP specification", section Size).
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's token rule ("Cell-ready closure"). Run `clean-11` drew
  three new survivors in the lane's descriptor queue that no input shows
  (lanes 93, 96 and 102) and one that a test would catch: lane 27 holds bit
  5 of the local row at 0 in descriptor entry 9, and no run of the sign-off
  bench sends a segment of row 32 or later through that entry. Run
  `clean-12` drew the same survivors. The test, a frame with pillars in rows
  32 to 47, is open: the bench change that `clean-12` signs off is the
  register test's alone (sections Descriptor queue of 28 entries and
  Register write into the next register of that record).
* The scan trace sees no places, so a moved spare is left to the floorplan,
  final spare and frozen checks. It reads a used gate as logic, so a used
  spare on a shift path would show as a broken chain, not as a spare.
* The metal-only stage searches the read path's nets for the term and its
  complement and for pairs of them into one gate. A change that needs a
  deeper cone of spares than that stops the stage.
* The partitions are held to the committed flow by their rebuild alone: in
  run `clean-11` their DEFs equal those of the development build `dev-18`
  byte for byte; only the top's start is held by a digest.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the ID field's patched sources, synthesis and checks, the lane's
layout flow through global placement with its equivalence proof, the
sign-off's early checks at every level, the floorplan check with its
spare faults, and the `registers` run on a register bank with a deliberate
fault, which must fail ("Bludenz-BVP verification", section Register
writes). After the shared first steps it runs three streams of steps
side by side; run `ci-18` (`bd7b471`) took 746 s alone on the machine, and
run `ci-30` (`c831d5c`) passed all 17 steps in 731 s alone on the machine,
and run `ci-31` (`9fdb431`) all 18 in 819 s at a low priority beside a
clean run (run record "CI runs").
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
