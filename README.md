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

The block is not signed off yet. Every level is routed to GDS at 1.25 ns
and has had whole runs of the `signoff` command on its final layout. The
lane and the row builder ended SIGNOFF PASS. The top passed 28 checks, its
partitions' levels, its timing in both modes at SS, TT and FF, its drop and
its decks among them, and failed one item: `cell_ready` drives the row
builder's pin with no port buffer, because the two levels' budgets leave the
top 30 ps for that port and its buffer took 17.1 ps of them. The item stands
in `signoff/pending` with its figure, so the top is open. The RTL is frozen
at commit `eee96ca` ("Bludenz-BVP specification", section RTL freeze).

| Level | Last whole sign-off run | Verdict | Layout | Commit |
|---|---|---|---|---|
| `bvp_lane` | `signoff-bvp_lane-4` | SIGNOFF PASS (27 checks passed) | `lane-final-6` | `0ea0003` |
| `bvp_row_builder` | `signoff-bvp_row_builder-4` | SIGNOFF PASS (27 checks passed) | `row-builder-final-7` | `0ea0003` |
| `bvp_top` | `signoff-bvp_top-3` | 28 checks passed; `electrical` fails on the `cell_ready` port buffer, listed as open | `top-final-12` | `1c8b2f5` |

## Targets and results

Figures name the run that made them (`runs/runs.csv`, `runs/synth.csv`,
`runs/signoff.csv` and the run records in `runs/`) and the commit it ran
at. Flow timing is the layout flow's final report from extracted
parasitics; sign-off timing is the `signoff` command's.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.25 ns, 35 ps uncertainty, 5% OCV | lane +29.3 ps, row builder +16.1 ps (flow); top +12.9 ps (flow) | `lane-final-6`, `row-builder-final-7` at `48fd173`; `top-final-12` at `f0ea221` |
| Hold at SS and FF | 8 ps uncertainty | lane +2.9 ps, row builder -1.5 ps at FF (flow; sign-off +2.3), top +5.5 ps (flow) | same runs |
| Sign-off slack | setup and hold in both modes, SS, TT and FF | lane setup +35.3 / hold +1.7 ps; row builder +9.8 / +2.3 ps; top +4.8 / +3.2 ps | `signoff-bvp_lane-4`, `signoff-bvp_row_builder-4`, `signoff-bvp_top-3` |
| Register-port clock | 20 ns, asynchronous | crossings bounded at 1.25 ns and passed by the sign-off's crossing check | `signoff-bvp_top-3`, `1c8b2f5` |
| Scan shift | 10 ns | setup at SS: lane, row builder and top met in the shift mode (top +338.6 ps, hold +3.2 ps at FF); every chain shifts through (`make scan-shift`) | `signoff-bvp_lane-4`, `signoff-bvp_row_builder-4`, `signoff-bvp_top-3` |
| Placed slack at 1.25 ns (WNS / TNS) | WNS at least -62 ps | lane +33.1 / 0 ps, row builder +49.5 / 0 ps, top +3.1 / 0 ps | `lane-place-5`, `row-builder-place-4`, `top-place-3`, `b9cde13` |
| Throughput | at least 3,980 points per 1,000 cycles | 3,998 in each of workload, pillar4, pillar16 and pillar32 | testbench at `7038c3a` |
| Pass-2 multiplier columns | 8 to 16 | `COLUMNS` = 16; 8 halves the throughput below the goal | specification |
| Utilization | lanes 54%, row builder 52% | floorplans at 54% and 52% of the synthesized area; 61.2% and 55.9% after layout (taps, tree, repair) | `lane-final-6`, `row-builder-final-7` |
| Outline | about 2.2:1 | 528.19 x 240.00 um (2.20:1); lane 110.78 x 112.13, row builder 270.14 x 108.29 um | floorplan at `eee96ca` |
| Channels | 12 um at most | 10.18 to 10.37 um between lanes, 9.79 um to the row builder | `top-final-12` |
| Routing layers | partitions M1 to M6, top to M7 | as required, and the sign-off's routing checks passed; router violations 0 at every level | `lane-final-6`, `row-builder-final-7`, `top-final-12`; the three sign-off runs |
| SLVT share | 25% at most | lane 4.2%, row builder 6.8%, top 1.9% (synthesized) | `synth-4`, `eee96ca` |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.44%, row builder 0.09%, top 1.52% | `signoff-bvp_lane-4`, `signoff-bvp_row_builder-4`, `signoff-bvp_top-3` |
| Cells | about 119,000 placed | 30,608 a lane, 37,372 row builder, 10,606 top at synthesis (44,752, 36,938 and 10,742 at the first synthesis, `synth-1`); 40,312, 50,312 and 17,108 placed, 228,668 in all | `synth-4`; final runs |
| Coverage | 90% of lines and branches | lane 98.3/98.0%, row builder 99.4/99.2%, top 99.1/98.6% | `quick-*` at `7b9a6df` |
| Mutants | 26 of 30 and 14 of 20 | lane 27/30 and 20/20, row builder 30/30 and 20/20, top 30/30 and 19/20 | `quick-*` at `7b9a6df` |

## Open items

* The top's `cell_ready` port has no port buffer (`signoff/pending`). The
  fix moves about 10 ps of that port's budget from the row builder to the
  top, with a faster tree for the row builder's `cell_ready` fanout, and
  puts the buffer back. It needs the row builder and the top laid out and
  signed off again.
* The cutoff ECO (a point 12 or more below its segment's running maximum
  adds nothing) is not built yet. The loop keeps room for it and the score
  entries keep their spare bits, as the specification describes.
* The block holds about 229,000 placed cells against the planned 119,000
  ("Bludenz-BVP specification", section Size).
* Four mutants that no test can show at the ports are argued in the run
  record "Mutant survivors and better tests" and not proved, and the
  score-memory collision after a ring wrap is reached by no run.
* Margins are thin on `cell_ready` into the row builder (+4.8 ps at SS at
  the top), the lane's fast-corner hold (+1.7 ps) and the row builder's
  frame-token clock-gate enables, which meet only with the gates held where
  placement put them.

## Using the repository

The test command that CI runs is

    make ci

(`.ci/run` installs what is missing and calls it). It runs the sign-off's
lock, design, testbench and mutant checks at every level, synthesis of every
level, the lane's layout flow through global placement with its equivalence
proof, the sign-off's early checks at every level, and the floorplan check.
`make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. `make help` lists the other
targets.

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
| `tb/`, `tests/` | Top-level testbench; test cases written by the model's generator; reset and scan checks; deliberate faults |
| `model/` | Bit-exact reference model, case generator, cycle estimate |
| `constraints/` | Timing constraints per level and mode |
| `flow/` | Floorplan generator, layout flow settings and hooks, floorplan check |
| `tools/` | Make includes and scripts that name the tools |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, open items |
| `doc/` | Specification, interface, floorplan, design review, verification |
| `runs/` | Run table and run records |

The documents in `doc/` are "Bludenz-BVP specification", "Bludenz-BVP
interface", "Bludenz-BVP floorplan", "Bludenz-BVP design review" and
"Bludenz-BVP verification".
