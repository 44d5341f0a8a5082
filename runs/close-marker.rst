Close markers and the lane ring
===============================

A lane takes a ring entry for every entry that it pops from its input queue,
and pass 2 frees an entry only when it reads a point. A close marker holds no
point, so before commit ``83b49a5`` each marker left the ring occupancy one
higher until reset. A case outside the repository that ended 140 frames with a
close marker on lane 0 hung in frame 125 (run record "Score-word hold after
the ring wraps", section Found on the way). Commit ``83b49a5`` gives the
marker's entry back in the cycle after its pop, when the popped entry shows no
point.

No committed run sent more than two markers to a lane, so the bench passed
either way. Run ``empty_and_dropped`` now ends with 160 frames of one row.
Each frame holds a 16-point pillar and then a pillar without its last flag,
16 to 23 idle cycles apart, and ends with an empty beat, so the segment still
open is closed by a marker. The testbench waits for the cells of each frame,
so the dealer gives lane 0 both pillars. Every eighth open pillar is longer
than a segment, and its marker goes to lane 1. The gap puts most marker pops
in a cycle in which pass 2 frees an entry of the 16-point pillar, so the ring
must count two releases at once.

A first draft ended every third frame with a beat of dropped points instead
of an empty beat. The dropped points joined the open pillar, which had no
last flag, so the distributor kept them and sent no marker. That stimulus
breaks the interface's rule that a pillar lies in one cell, and on the fixed
RTL it failed at column 13 of frame 120 and then hung. It was not traced
further and is not in the case.

What was run
------------

The runs were made at commit ``0f46065``, each build under
``build/marker_bench``: ``make cases``, ``make bench-verilator`` and
``make bench-poppy`` with two threads, and ``make bench-fault-close-marker``.
All thirteen runs passed in both simulators::

   verilator empty_and_dropped    2.8 s  BENCH PASS  FIGURE score_word_same_lap 5 FIGURE score_word_next_lap 0
   verilator: PASS (every run)
   poppy empty_and_dropped    1.2 s  BENCH PASS  FIGURE score_word_same_lap 5 FIGURE score_word_next_lap 0
   poppy: PASS (every run)

Run alone, ``empty_and_dropped`` took 2.2 s in Verilator against 1.1 s
before the marker frames were added. The twelve runs of the sign-off bench
took 9.9 s together, of the 40 s allowed.

With the leak restored, the fault target hung in frame 138::

   bench-fault-close-marker: running empty_and_dropped
   ERROR 177135625 ns cycle 141708: no progress for 20000 cycles: stimulus line 1466, cell 106752, pt_valid 0 pt_ready 1 cell_valid 0 cell_ready 1 reg_req 0 reg_ac
   empty_and_dropped: 141708 cycles, 1167 beats taken, 106752 cells checked, 29 register accesses, 1 errors
   bench-fault-close-marker: PASS (empty_and_dropped fails with the leak)

A probe bound into each lane, which was not kept, counted the markers popped
and read the occupancy at the end. The third row below comes from a second
patch, given as ``BENCH_FAULT_MARKER_PATCH``, in which a marker and a pass-2
read in the same cycle free one entry:

=================== ============ ============ ============ =================================
RTL                 Markers in   During a     Lane 0 ring  Result
                    lane 0       release      at the end
=================== ============ ============ ============ =================================
Leak restored       113          110          128          FAIL, hangs in frame 138
One release a cycle 116          113          128          FAIL, hangs in frame 141
Commit 83b49a5      140          137          0            PASS, 132,566 cycles
=================== ============ ============ ============ =================================

Lane 1 took 19 markers before the hang and 22 in the passing run, 20 of them
from the marker frames. The fault target also failed as it must on a patch
that only changed a comment, with ``FAIL (empty_and_dropped did not fail with
the leak ...)``. The case as it was before these frames passed on the leaking
RTL.

Not checked
-----------

* Gate-level runs and the sign-off's own bench, coverage and mutant checks,
  which were not run. ``empty_and_dropped`` is one of the sign-off bench's
  twelve runs, so they will take the marker frames.
* A marker popped in the same cycle as the next entry of its lane, which
  ``empty_and_dropped`` reaches once, in its earlier frames.
* The fault target in the team's simulator, which was not run.
* Why the draft with dropped points after an open pillar hung on the fixed
  RTL. The stimulus is outside the interface.
