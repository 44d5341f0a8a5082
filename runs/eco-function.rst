Cutoff ECO: function of the lane
================================

The ECO adds the cutoff to the lane's loop. A point whose integer exponent
lies 12 or more below the running maximum of its segment, taken over the
points before it, adds nothing to the sum and gets a pass-2 weight of 0. The
first point of a segment and a point that raises the maximum are never cut.
The rule, the score entry's bit 21 and the pass-2 gate are written into
"Bludenz-BVP specification", sections Running maximum and sum, Pass-2
weights and accumulation, and Pooling lane, by the patch ``eco/cutoff.patch``.
The patch also gives the reference model a ``revision`` switch ("base" or
"eco"), adds the directed cutoff pillars to ``long_pillars`` and the model's
self-test, and points the testbench at ``tests/cases/eco``. The base sources
stay as they are. ``tools/eco.mk`` applies the patch to a copy in
``build/eco/source``.

The directed pillars are a point exactly 12 below (cut) and exactly 11 below
(kept), a point cut against the running maximum that the segment's final
maximum then exceeds, a point 10 below at entry that ends 12 below the final
maximum (kept), a segment whose first point sets the maximum, a first point 12
below a later maximum (kept), a 40-point pillar cut into three segments with
cut points in the second and third, and a 16-point pillar in which every point
but the first is cut. Points far below their segment's top carry large
features, so that a weight left on them, or taken from them, changes the cell.

What was run
------------

The final sequence ran at commit ``3e969bd`` with ``make`` in the repository,
after ``make eco-cases`` had written the cases from the patched generator:

======================== ====== ====================================================
Target                   Time   Result
======================== ====== ====================================================
``eco-model``            0 s    68 self-test checks pass, 18 of them on the cutoff
``synth-eco-bvp_lane``   4 s    30,999 cells, 9,312 flops, estimate meets 1.25 ns
                                with 3 ps
``equiv-eco``            11 s   EQUIVALENT (exit 0), netlist against patched RTL
``equiv-eco-fault``      44 s   NOT-EQUIVALENT (exit 1) with the cutoff at 13,
                                as expected
``loop-equiv-eco``       4 s    EQUIVALENT (exit 0) in both proofs
``bench-eco-verilator``  22 s   13 runs pass, workload 3,998 points per 1,000 cycles
``bench-eco-poppy``      9 s    13 runs pass, workload 3,998
``bench-eco-fault``      18 s   11 of 13 runs fail with the cutoff at 13,
                                ``long_pillars`` on cell values
``quick-eco``            186 s  lock, design, bench, coverage, mutants pass
======================== ====== ====================================================

The sign-off's source checks (``signoff run signoff/bvp_lane-eco.toml --only
lock,design,bench,coverage,mutants --out build/eco/signoff-quick``) ended::

   PASS  coverage     3 of 3 items passed, 48 s
   PASS  bench        15 of 15 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 184 s
   figures: bench_points_per_kcycle=3998

Coverage reached 98.3% of lines and 98.1% of branches. The mutants draw
caught 27 of 30 (bar 26) and 20 of 20 in control logic (bar 14). The three
survivors (2, 10 and 31) are the base lane's survivors of "Mutant survivors
and better tests", none in the cutoff logic. Two drawn mutants sit in the
cutoff (the pass-2 gate and the odd entry's flag bit), and both were caught.

The netlist for the layout is ``build/eco/bvp_lane/synth/bvp_lane.v``.

Loop proof
----------

The first form of the patch left the cut flag combinational at the loop's
output and registered it in the lane. The plain loop against the synthesized
restructured loop then ran out of budget twice, once with the flag's compare
registered a cycle ahead and once with the compare on the selected shift::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 541 s; no-proof no relation between the registers was found

Both loops now register the flag beside the maximum and the sum, as the
score-write register it replaces, and the proof closes at once. The flop
count is unchanged.

=========================================== ================== ==============
Cut flag                                    Plain against      Time
                                            restructured
=========================================== ================== ==============
Combinational, compare registered ahead     INCONCLUSIVE       541 s search
Combinational, compare on the selected      INCONCLUSIVE       541 s search
shift
Registered in both loops                    EQUIVALENT         4 s with both
                                                               proofs
=========================================== ================== ==============

Synthesis
---------

Both netlists were synthesized from the lane RTL of commit ``3e969bd`` with
three threads:

=============== ======== ======= =========== ==============
Netlist         Cells    Flops   Cell area   Slack estimate
=============== ======== ======= =========== ==============
Base lane       30,689   9,293   4,975.5 um2 +3 ps
ECO lane        30,999   9,312   4,991.4 um2 +3 ps
=============== ======== ======= =========== ==============

Three of the 19 new flops are the function's: the cut flag and two flag bits
in pass 2's data register. The other 16 are bit 0 of the sum in the 16
descriptor entries, which the normalization never reads because its shift is
at least 1. The base netlist drops them and the ECO netlist keeps them,
although the ECO changes nothing in the ring. Both netlists are proven equal
to their RTL.

Probes
------

Six hand-made faults of the cutoff were run against every bench run in
Verilator, outside the sign-off's draw. Each failed at least ten runs:

========================================= =================================
Fault                                     Runs that fail
========================================= =================================
Rising point not masked from the cut      12 of 13
First point not masked from the cut       13 of 13
Addend of a cut point kept in the sum     11 of 13
Odd entries read the even entry's flag    12 of 13
Flag ignored in pass 2                    11 of 13
Cutoff at 11                              11 of 13
========================================= =================================

A second draw of the sign-off's mutants (``--seed 2``) caught 30 of 30 and
18 of 20 in control logic. Its two survivors, the reset value of the ring's
``open`` and the end bit of slot 3 in the lane's slot take, survive the same
draw on the base lane too. A close marker is always placed in slot 0, so no
legal beat shows the second. Neither has a new test yet.

Not checked
-----------

Gate-level simulation, timing, power and every layout check of the ECO lane
were not run here. The patched generator run with ``--revision base`` was
compared with the committed base cases: every file matches except
``long_pillars``, which gains the two cutoff frames.
