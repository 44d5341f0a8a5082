CI runs
=======

Run ``ci-2`` passed every step, in 1,036 s. It is described after run
``ci-1``. Runs ``ci-19`` to ``ci-33`` are those of release 1.3 and runs
``ci-34`` on those of release 1.4: they ran ``.ci/run`` on fresh clones with
an empty HOME beside the clean runs, so their times hold the load of those
runs.

First run
---------

Run ``ci-1`` ran ``bash .ci/run`` on a fresh clone of commit ``f940826``,
with an empty HOME and the layout flow on 4 threads, as CI runs it. It took
526 s of the 20 minutes planned, with 11 steps passed and 3 failed.

============================ ======= ====== ===========================================
Step                         Time    Result Content
============================ ======= ====== ===========================================
tools-check                  0 s     pass   every tool of the flow installed
synth                        10 s    pass   three levels
synth-check                  0 s     pass   SLVT 3.8%, 7.7% and 0.9%
quick-bvp_lane               24 s    fail   every testbench run ended BENCH FAIL
quick-bvp_row_builder        24 s    fail   the same testbench
quick-bvp_top                26 s    fail   the same testbench
place-bvp_lane               51 s    pass   layout flow to global placement
equiv-bvp_lane               11 s    pass   synthesized lane equal to the RTL
equiv-placed-bvp_lane        123 s   pass   placed lane equal to the RTL, scan held off
early-placed-bvp_lane        124 s   pass   sdc, constrained, exceptions, taps
layout-bvp_lane              30 s    pass   placement, grid and macro checks
early-bvp_row_builder        56 s    pass   sdc, constrained, exceptions
early-bvp_top                44 s    pass   sdc, constrained, exceptions
check-floorplan              3 s     pass   lane floorplan and scan, rotated-macro test
============================ ======= ====== ===========================================

The testbench builds at all three levels, and lock and design pass. Its runs
fail on cell values and a register read, for example::

   run/test=pillar4: ERROR 2115000 ns cycle 1692: cell 0 (frame 0 row 0 column 0): expected 4223c29a...,
   seen 00000000...

These failures are in the design or the testbench and are listed here until
they are fixed or entered as pending.

An earlier run of the same steps on a netlist synthesized before each constant
output got its own tie cell showed a fault of the layout flow: the placed
lane's score register file had 22 write-data inputs on no net. Both
``early-placed-bvp_lane`` (22 unconstrained endpoints at
``u_score_ring.u_macro/wdata_in[21]`` and up) and ``equiv-placed-bvp_lane``
(NOT-EQUIVALENT at ``u_score_ring.u_macro.wdata_in[59]``) failed on it. With
separate tie cells the same steps pass, as above.

Second run
----------

Run ``ci-2`` ran the same way on commit ``3a05d9f``, after the testbench
passed and the source checks took the mutants too. All 14 steps passed, in
1,036 s, close to the 20 minutes planned. The mutants of the top, which draw
from every module, took 430 s of the 433 s of ``quick-bvp_top``.

============================ ======= ======= ====== ======
Step                         Time    Time    Result Result
                             ci-1    ci-2    ci-1   ci-2
============================ ======= ======= ====== ======
quick-bvp_lane               24 s    112 s   fail   pass
quick-bvp_row_builder        24 s    95 s    fail   pass
quick-bvp_top                26 s    433 s   fail   pass
place-bvp_lane               51 s    47 s    pass   pass
equiv-placed-bvp_lane        123 s   57 s    pass   pass
early-placed-bvp_lane        124 s   138 s   pass   pass
All steps                    526 s   1,036 s 11     14
============================ ======= ======= ====== ======

The mutant checks passed at every level with survivors inside the bars. The
survivors, which want better tests, were::

   bvp_lane         2 rtl/bvp_lane_input_queue.sv:75   '!rst_local_n' stuck at 0 (entry 16 clock gate enable)
                    10 rtl/bvp_sram_64x64.sv:14        u_ring.read_enable stuck at 1 at ren_in
                    29 rtl/bvp_lane_pass2.sv:80        rst_local_n stuck at 1 (weight_valid reset)
                    92 rtl/bvp_lane_input_queue.sv:53  bank_write stuck at 1
   bvp_row_builder  102 rtl/bvp_row_input.sv:123       bit 4 of the reset value of expected_q inverted
   bvp_top          93 rtl/bvp_distributor_cutter.sv:122  frame_end stuck at 1 in 'useful'
                    102 rtl/bvp_lane_input_queue.sv:53 bank_write stuck at 1 (u_lane3)

Later runs
----------

Run ``ci-3`` (commit ``40615b6``) failed the lane's layout check on the
supply pins of the scan stitch's new cells, which the run record "Rebuild
from a clean checkout" describes with its fix. The runs after it passed
every step on a fresh clone with an empty HOME:

======== ========== ========== ===========================================
Run      Commit     Time       Result
======== ========== ========== ===========================================
ci-3     40615b6    1,180 s    13 of 14 steps, ``layout-bvp_lane`` failed
ci-4     1c9a1fa    1,114 s    14 of 14 steps
ci-5     90be338    1,059 s    14 of 14 steps
ci-6     8b46862    1,129 s    14 of 14 steps
ci-7     6a21d6a    1,098 s    14 of 14 steps
ci-8     15be65d    1,055 s    14 of 14 steps
ci-9     d555bec    1,056 s    14 of 14 steps
ci-10    a370bc2    1,024 s    14 of 14 steps
ci-11    73938c9    982 s      14 of 14 steps
ci-12    106fdff    1,317 s    14 of 14 steps, beside the first start of
                               run ``clean-4``
ci-13    9f648d2    992 s      14 of 14 steps
ci-14    2eef679    1,328 s    16 of 17 steps, ``id-checks`` failed: the
                               reset check of the cutoff netlists found no
                               ECO lane netlist, which CI had not made
ci-15    728640c    1,548 s    17 of 17 steps, beside runs ``clean-5`` and
                               its release runs
ci-16    f117c5d    1,825 s    17 of 17 steps, alone on the machine
ci-17    1c00433    1,513 s    17 of 17 steps, sign-off checks on 8 cores
ci-18    bd7b471    746 s      17 of 17 steps, three streams side by side
ci-19    6b77cf6    994 s      17 of 17 steps, beside run clean-7's layouts
ci-20    55083b2    1,252 s    17 of 17 steps, at nice 5 beside run
                               clean-8's layouts and partition sign-offs
ci-21    a6f8527    733 s      16 of 17 steps, ``check-floorplan`` failed:
                               the placed lane with the 32-entry queue at
                               62.0% against the window of 53% to 62%
ci-22    acd4d4a    780 s      17 of 17 steps, beside run clean-9's
                               partition sign-offs
ci-23    3c998be    679 s      17 of 17 steps, beside the hand-off of run
                               clean-9
ci-24    2599ec3    649 s      17 of 17 steps, alone on the machine
ci-25    d28388d    1,037 s    17 of 17 steps, beside run clean-10's top
                               and ECO sign-offs; ``check-floorplan``
                               reports the lane's utilization as the
                               listed miss ``lane-utilization``
ci-26    9a6aa8c    753 s      17 of 17 steps, beside run release-1's
                               level checks
ci-27    e3d7469    1,547 s    15 of 17 steps, at nice 10 beside run
                               clean-11's sign-offs: ``equiv-bvp_lane``
                               and ``equiv-placed-bvp_lane`` ended without
                               an answer (717 and 562 s), since the lane's
                               RTL reads x past the 28th descriptor
ci-28    3e7e38d    979 s      17 of 17 steps, at nice 10 beside run
                               clean-11's sign-offs; the lane's proofs take
                               an x of its RTL as any value (19 and 232 s)
ci-29    408f613    754 s      17 of 17 steps, at nice 10 beside run
                               clean-11's ECO top sign-off
ci-30    c831d5c    731 s      17 of 17 steps, alone on the machine
ci-31    9fdb431    819 s      18 of 18 steps, at nice 10 beside run
                               clean-12's layouts; the new step
                               ``bench-fault-register-write`` took 22 s
ci-32    f34bfd0    781 s      18 of 18 steps, alone on the machine
ci-33    91b8618    868 s      18 of 18 steps, at nice 10 beside run
                               release-2's sign-offs
ci-34    f10b0a6    841 s      19 of 19 steps, beside the ECO and metal
                               stages of build dev-19; the new step
                               ``bench-fault-result-slots`` took 26 s;
                               lane mutant 94 survived (93.3% and 80%)
ci-35    dd34689    790 s      19 of 19 steps, at nice 10 beside run
                               clean-14's partition sign-offs; lane 93.3%
                               and 85%, top 100% and 95% of mutants
ci-36    6ce9ddf    722 s      19 of 19 steps, alone on the machine
ci-37    61fecdd    764 s      19 of 19 steps, alone on the machine
======== ========== ========== ===========================================

From run ``ci-14`` on, CI also patches and synthesizes release 1.2's ID
field and runs its checks (``id-source``, ``synth-id``, ``id-checks``: 163 s
in ``ci-15``), and the top's source checks read the base revision of release
1.2 (433 s in ``ci-15``, under the load of the clean run).

In run ``ci-7``, after the row builder's and the lane's RTL changes and the
longer ``empty_and_dropped`` run, the source checks with coverage and mutants
took 171 s (lane), 130 s (row builder) and 429 s (top), the lane's placement
50 s and the proof of the placed lane against the RTL 48 s.

Not checked in CI
-----------------

The row builder and the top are not placed in CI, so their early checks run
on the synthesized netlists, without taps. At the top the partitions have no
Liberty there, so paths into and out of them are not judged. Clock tree,
routing, slack and the rest of the sign-off run only with ``make signoff``,
and so does release 1.2's metal-only stage, which needs the routed top.

Between ``ci-15`` and ``ci-16`` the commits change documents, run records
and pictures only. Runs ``ci-16`` to ``ci-18`` ran ``.ci/run`` on a fresh
clone with an empty HOME and only ``PATH`` set, each alone on the machine.

At ``ci-16`` the 17 steps ran one after the other with the sign-off's checks
on 4 cores, and took 1,825 s on this machine, which runs each step 1.5 to
2.9 times as long as the one of ``ci-13``: well over the 20 minutes planned.
The longest steps were the top's source checks (450 s), the lane's and the
row builder's (246 s and 222 s), the ID checks (219 s) and the placed lane's
early checks (178 s). With the checks on 8 cores (``ci-17``) the source
checks took 184 s, 152 s and 323 s, and the run 1,513 s. From ``bd7b471`` on,
``make ci`` runs its first five steps (tools, synthesis, synthesis figures,
the ID field's sources and synthesis) in turn, and then three streams of
steps side by side, each on 4 cores: the ID checks and then the top's source
checks, which read the same patched top; the lane's and the row builder's
source checks and the early checks of the row builder and the top; and the
lane's placement with its proofs, early, layout and floorplan checks. Each
step writes its result to ``build/ci``, and the count closes the log; the
first stream prints as it runs, the others' logs follow. ``ci-18`` took
746 s, and every ``PASS``, ``FAIL`` and ``SIGNOFF`` line of its log is that
of ``ci-16`` but for the clone's path.

The count was seen to fail once: ``make ci CI_FIRST=tools-check
CI_STREAMS='"tools-check no-such-step" "synth-check-missing"'`` ended ``ci:
failed: no-such-step synth-check-missing`` and ``ci: 2 passed, 2 failed``,
with a non-zero exit.
