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

![Top level of release 1.3 after routing (run clean-10), partitions drawn as their abstracts, spare cells in magenta](doc/images/bvp_top_final.png)

## Release 1.3

Release 1.3 has the cell results and the `ID` values of release 1.2
(`0x4256_5011` base, `0x4256_5012` cutoff), with 43% fewer hold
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
rule and queue depth). Pillars of 1 to 7 points that average four lost 1.5%
of the rate at the row builder's input, because pass 2 stopped while each
lane's result slots held later results waiting for serial order. Each
lane's result buffer now has six slots in place of four, and rows of
exactly 1,024 such points keep the rate (section Result slots and serial
order of that run record). The partition constraints source their hold
budgets from their own folder, and the hand-off delivers those files beside
them. The lane, the top, the cutoff ECO and the metal-only stage are laid
out again; the row builder's layout is unchanged. The cutoff ECO's scripts and
patches and the metal-only stage still serve the new layouts, so none was
retired.

The floorplan check holds the lanes to the specification's 54% utilization
again. In the outline frozen at 54%, the 32-entry queue and the six-slot
result buffer fill 62.3% of the lane's core, so the lanes miss it, and the
check reports that as the listed miss `lane-utilization`.

Release 1.3 is built by commit `d28388d`. Run `clean-10` made one `make
signoff SIGNOFF_RECORD=1` on a fresh clone of `cdf2f28`, whose build inputs
equal `d28388d`'s but for the cutoff ECO's layout script (the commits between
change documents, records and the cycle estimate), with `build/` empty and
an empty HOME. Its base revision passed every sign-off and own check, but
the partition inputs' budget check. The ECO lane failed sign-off on setup,
slew and hold, because the ECO's setup repair had taken itself back; the
script was mended (`d28388d`), and in the same build every step of the ECO
revision was made again with it. All five sign-offs then ended SIGNOFF PASS
and every own check passed. The partition inputs' budget check fails on
four pins and on the spread of the lanes' clock offsets (section Misses and
open items), so release 1.3 is not signed off as a whole. The run record
"Clean sign-off of both revisions" gives each step and its time.

| Configuration | Sign-off in `clean-10` | Setup SS (ps) | Hold FF (ps) | Power (mW) |
|---|---|---|---|---|
| `bvp_lane` | SIGNOFF PASS (28 passed) | +51.4 | +7.3 | 28.32 |
| `bvp_row_builder` | SIGNOFF PASS (28 passed) | +35.6 | +5.7 | 43.53 |
| `bvp_top` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them) | +37.0 | +6.7 | 163.28 |
| `bvp_lane-eco` | SIGNOFF PASS (29 passed, `frozen` among them), after the ECO's mend | +51.4 | +6.8 | 28.33 |
| `bvp_top-eco` | SIGNOFF PASS (30 passed, `frozen` and `levels` among them), after the ECO's mend | +37.0 | +6.3 | 163.33 |

### Release 1.2 against 1.3

Figures of release 1.2 come from run `clean-6` (hold buffers from
`clean-4`, whose layouts release 1.2 kept), those of release 1.3 from run
`clean-10` (hold buffers from `make clock-measure` on the development build,
whose lane, row builder and top DEFs equal `clean-10`'s byte for byte,
`runs/clock-measure-clean-10`). Hold buffers on port paths are those whose
worst hold path starts at an input port, and placed cells are sign-off's
count. Setup is the worst at SS in the functional mode and hold the worst at
FF in either mode, both from sign-off; flat hold is the worst at FF across
the levels.

| Level | Release | Hold buffers on port paths | Hold buffers | Placed cells | Power (mW) | Setup SS (ps) | Hold FF (ps) | Flat hold FF (ps) |
|---|---|---|---|---|---|---|---|---|
| `bvp_lane` | 1.2 | 1,607 | 1,724 | 37,274 | 28.33 | +44.2 | +3.8 | |
| `bvp_lane` | 1.3 | 770 | 878 | 40,986 | 28.32 | +51.4 | +7.3 | |
| `bvp_row_builder` | 1.2 | 4,178 | 4,474 | 46,541 | 43.64 | +32.2 | +3.0 | |
| `bvp_row_builder` | 1.3 | 2,287 | 2,600 | 44,607 | 43.53 | +35.6 | +5.7 | |
| `bvp_top` | 1.2 | 1,365 | 1,367 | 17,342 | 163.21 | +41.4 | +7.2 | +5.6 |
| `bvp_top` | 1.3 | 1,123 | 1,125 | 17,570 | 163.28 | +37.0 | +6.7 | +6.7 |
| `bvp_lane-eco` | 1.2 | | | 37,312 | 28.34 | +44.8 | +3.2 | |
| `bvp_lane-eco` | 1.3 | | | 41,008 | 28.33 | +51.4 | +6.8 | |
| `bvp_top-eco` | 1.2 | | | 17,342 | 163.27 | +41.5 | +6.9 | +5.6 |
| `bvp_top-eco` | 1.3 | | | 17,570 | 163.33 | +37.0 | +6.3 | +6.3 |

The block holds 7,237 hold buffers against 12,737 and 226,121 placed cells
against 212,979. Run `clean-9`, with four result slots in each lane, held
6,777 and 213,824; of the lane's 878 hold buffers, 767 pad its beat bus
inputs.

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
records in `runs/`). Sign-off figures come from run `clean-10` (the ECO
revision's steps made again with the script of `d28388d`), and flow figures
from the layouts that it built.
Figures that rest on the kit's typical-only memory models (paths through the
SRAMs and register files, their power and so the drop) are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.3 | SIGNOFF PASS at all five configurations, every own check passing, and the release runs passing, from one clean `make signoff` that prints its own verdict | partly met: SIGNOFF PASS at all five configurations (whole runs that recorded their figures, and release runs); own checks of both revisions PASS; flat timing PASS in both; the partition inputs' budget check FAIL in both (below); the release runs of `make signoff` at `ca709a9` (run `release-1`, fresh clone, `record` against the figures of `clean-10`): SIGNOFF PASS at the lane, the row builder and the ECO lane (29, 29 and 30 passed) and at the top (31 passed), the ECO top SIGNOFF PASS (31 passed); the clean run itself ended `signoff: 22 passed, 4 failed` before the ECO script's mend | `clean-10` (`cdf2f28`, then `d28388d`'s ECO script); run record "Clean sign-off of both revisions" |
| Clean run's time | one clean `make signoff` of both revisions within five hours | met: 7,347 s (2 h 2 min); the ECO revision's steps after the mend, from its layout to its checks across the levels, took 6,708 s (1 h 52 min) more | `clean-10` |
| Throughput | at least 3,980 points per 1,000 cycles while pillars average four or more points | met in every sign-off run: least 3,997 (`pillar32`, with 14 frames of 1 to 8 points), 3,998 in `pillar4` with three frames of 1 to 7 points in rows of 1,024 points and three drawn uniformly, 3,999 with frames of 17 and 58 points (`pillar16`), 3,998 in `workload`, in both revisions; `average4` 3,994; missed in some frames of 1 to 7 points drawn uniformly over 48 rows: 3,968 to 3,993 over 15 draws that average four or more, 9 of them reaching 3,980 | `clean-10` bench checks; `make bench` and a scratch bench with deeper stimulus memories at `bc269c3` |
| Hold buffers | block at most 6,400 (12,737 in release 1.2); row builder at most 4,450; no level rises; top 1,000 | block 7,237 (missed); lane 878 (1,724), row builder 2,600 (4,474), top 1,125 (1,367, missed); on port paths 770, 2,287 and 1,123 | `make clock-measure` on layouts equal to `clean-10`'s (`runs/clock-measure-clean-10`) |
| Hold | at least +3 ps at FF in both modes, at every corner and level (goal `hold_slack_ns` 0.003); flat timing at least +3 ps in both revisions | met: FF +7.3, +5.7, +6.7, +6.8, +6.3 ps (lane, row builder, top, ECO lane, ECO top), the worst of both modes and every corner; flat timing +6.7 ps (base) and +6.3 ps (cutoff) at FF | `clean-10` sign-offs and `flat-timing` |
| Partition inputs against their budgets | every pin's context arrival at or above its budget, in both revisions; the least margin left reported | missed: in the base revision four pins below their budget, `u_lane0/scan_in[1]` at 33.1 ps against 66.8 ps (-33.7 ps), `u_lane2/result_ready` at 74.5 ps against 87.8 ps (-13.3 ps) and two `beat_in_data` bits of lane 0 at 15.4 and 16.3 ps against 16.3 ps, and the lanes' clock offsets spread over 20.3 ps against a margin of 10 ps; the cutoff revision the same four pins (33.0, 74.4, 15.3 and 16.2 ps) and the same spread of 20.3 ps | `clean-10` `port-budgets-check` |
| Setup (func, SS) | at most 3 ps below release 1.2 (lane +44.2, row builder +32.2, top +41.4 / +41.5, ECO lane +44.8 ps) | met by the lane (+51.4), the row builder (+35.6) and the ECO lane (+51.4); missed by the top (+37.0) and the ECO top (+37.0), whose worst path runs from the `cell_ready` input to the row builder's pin | `clean-10` sign-offs |
| Power | no level above release 1.2 (lane 28.33, row builder 43.64, top 163.21 / 163.27, ECO lane 28.34 mW) | met by the lane (28.320 against 28.330 mW), the row builder (43.53) and the ECO lane (28.333 against 28.345); missed by the top (163.28 against 163.21) and the ECO top (163.33 against 163.27) | `clean-10` sign-offs |
| Placed cells | reported by level against release 1.2 | lane 40,986 (37,274), row builder 44,607 (46,541), top 17,570 (17,342), ECO lane 41,008 (37,312); 226,121 in the block (212,979) | `clean-10` sign-offs |
| Metal only `ID` | at both tops 0 cells added, removed, moved and resized against this release's routed top; `frozen` with `base_layers`; only metal and via layers differ in the top cell | base: 0, 0, 0, 0, 5 nets rerouted, 1 spare used; cutoff: 0, 0, 0, 0, 11 nets, 3 spares; `frozen` passes at both tops; 0 router violations; `gds-xor` passes | `clean-10` sign-offs, `metal-all` and `gds-xor` |
| `ID` register | `0x4256_5011` base, `0x4256_5012` cutoff | both, in simulation of the patched RTL and of the final netlists | `clean-10` `id-checks` and the tops' bench and gate simulation |
| Core clock | 1.25 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | as above | constraints |
| Spare cells | a group within about 25 um of every point of each partition's core and the top's own rows and channels | 16, 36 and 82 groups of 11 cells, as in release 1.1; in each top the used spares, and no other, are off their tie nets | `clean-10` floorplan and spare checks |
| Scan shift | 10 ns; every chain shifts through on the final layouts | every chain of both revisions, the tops' 12 chains of 57,627 and 57,639 flops among them | `clean-10` `scan-shift` |
| Utilization | lanes 54%, row builder 52% (the specification's, at the floorplan) | lanes missed: 62.3% at the floorplan, 65.6% at placement and 67.2% after layout, from the 32-entry queue and the six-slot result buffer in the outline frozen at 54%; row builder 52.1% at the floorplan and 54.4% after layout | `clean-10` layouts and `check-floorplan` |
| Outline (die area goal) | lane 12,423, row builder 29,254, die 126,767 um2 | 110.78 x 112.13, 270.14 x 108.29, 528.19 x 240.00 um (2.20:1), as in release 1.1 | `clean-10` goals |
| Routing layers | partitions M1 to M6, top to M7 | as required; 0 router violations; DRC and LVS pass | `clean-10` |
| SLVT share | 25% at most | lane 3.2%, row builder 7.1%, top 2.8% (synthesized) | `runs/synth.csv` (`r15-dev`, the same netlists as `clean-10`'s) |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.10%, top 1.52% (ECO top 1.52%) | `clean-10` |
| ECO size | at most 150 cells added, 600 moved, no clock buffer | 144 added, 122 dead gates removed, 0 moved, 0 clock buffers | `eco-check` in `clean-10`, after the mend |
| ECO proofs | netlist equal to the patched RTL | passes | ECO lane's `equiv` and `rtl` in `clean-10`, after the mend |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.3%, top 99.2/98.6%, ECO lane 98.3/98.1%, ECO top 99.2/98.6% | `clean-10` sign-offs |
| Mutants | 85% of all, 70% of control | lane 90/95%, row builder 96.7/95%, top 100/90%, ECO lane 93.3/95%, ECO top 100/90% | `clean-10` sign-offs |

## Misses and open items

* Pillars of 1 to 7 points drawn uniformly over 48 rows miss 3,980 points
  per 1,000 cycles in some frames that average four points or more: 3,968
  to 3,993 over 15 such draws, 9 of which reach 3,980, in a scratch bench
  with deeper stimulus memories. A run of short pillars brings more than one
  result a cycle, which the lanes' result slots must hold while the row
  builder's input takes one a cycle in serial order. Eight slots would give
  3,978 to 3,998 for 812 more flops in each lane, which already misses its
  utilization. Rows of exactly 1,024 such points give 3,992 to 3,999, and
  `pillar4`'s three uniform frames 3,998 with the rest of that run
  ("Bludenz-BVP specification", section Throughput; run record "Throughput",
  section Result slots and serial order). It is listed in `tb/pending`.
* The lanes fill 62.3% of their frozen core at the floorplan, 65.6% at
  placement and 67.2% after layout, against the specification's 54%. The
  32-entry input queue and the six-slot result buffer, each added for the
  rate, grew the lane after its outline was frozen at 54% and its die area
  locked. The floorplan check reports the miss, and `tb/pending` lists it as
  `lane-utilization`.
* The block holds 7,237 hold buffers against a target of 6,400, and 6,777
  with four result slots (run `clean-9`). 770 of each lane's 878 lie on
  paths from its input ports, 767 of them on the beat bus, whose budget of
  16.3 ps, set by lane 0's beat bus straight from the distributor, is the
  least. Why the new lane needs 171 more on its port paths was not traced.
* Hold buffers at the top: 1,125 against a cap of 1,000, all but 2 on paths
  from the top's own input ports, whose budgets are the specification's.
* Power: the top (163.28 against 163.21 mW) and the ECO top (163.33
  against 163.27 mW) are above release 1.2; the lane (28.320 mW) and the ECO
  lane (28.333 mW) are not.
* Setup at the top: +37.0 ps against the release's limit of +38.4 ps (3 ps
  below release 1.2's +41.4), and +37.0 ps in the cutoff revision. The
  worst path runs from the `cell_ready` input to the row builder's pin, whose
  buffering the top's new layout set; in run `clean-9` it held +46.3 ps. No
  ECO on the routed top was made for it.
* The partition inputs' check against their budgets fails in the base
  revision on four pins: `u_lane0/scan_in[1]` at 33.1 ps against 66.8 ps,
  `u_lane2/result_ready` at 74.5 ps against 87.8 ps and two `beat_in_data`
  bits of lane 0 at 15.4 and 16.3 ps against 16.3 ps; and the lanes' clock
  offsets at FF spread over 20.3 ps (lane 0 9.9 ps after the top's
  registers, lanes 1 to 3 7.2 to 10.4 ps before them) against a margin of
  10 ps. The cutoff revision fails on the same four pins, by up to 0.1 ps more, and the same spread. The lane's new clock tree has 24 ps less
  insertion, and the top's tree built on its views reaches lane 0 later than
  the others. Every top sign-off and flat timing in both revisions pass, so
  the timing holds; the budgets' contract does not. It is listed in
  `tb/pending`, and closing it takes budgets measured on these layouts or a
  top tree that holds the lanes together, and another respin (run record
  "Clean sign-off of both revisions", section Margins of run `clean-10`).
* Run `clean-10` was not repeated after the ECO script's mend: every step of
  the ECO revision was made again in its build, with the layouts of the
  lane, the row builder and the top unchanged.
* The cutoff ECO's script finds the endpoints that change by random words.
  An endpoint whose difference no word shows would be left unpatched, and
  only the sign-off's equivalence check would find it (run record "Cutoff
  ECO: layout stage on the routed lane", section Respun lane).
* The layout tool's estimate on the views' extraction read the row builder's
  `cell_ready` hold ends 3.6 ps worse than sign-off (+2.1 against +5.7 ps);
  the lane's ends agreed within 0.2 ps. The cause is not known.
* The block holds 226,121 placed cells against the planned 119,000, the
  lane synthesizes at 1.59 times its plan and the row builder at 1.67 ("Bludenz-BVP
  specification", section Size).
* Mutant survivors are argued unobservable at the ports in the run record
  "Mutant survivors and better tests" and not proved, and so is the one in
  the row builder's token rule ("Cell-ready closure"). With six result
  slots, the lane input queue's bank written in every cycle (lane 92, top
  103) joins them: no input fills a queue past 17 entries any more, and the
  mutant needs 29.
* The scan trace sees no places, so a moved spare is left to the floorplan,
  final spare and frozen checks. It reads a used gate as logic, so a used
  spare on a shift path would show as a broken chain, not as a spare.
* The metal-only stage searches the read path's nets for the term and its
  complement and for pairs of them into one gate. A change that needs a
  deeper cone of spares than that stops the stage.
* The partitions are held to the committed flow by their rebuild alone: in
  run `clean-10` their DEFs equal those of the development build byte for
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
