Clean sign-off of both revisions
================================

Run ``clean-10`` is the run of release 1.3 as it stands, ``clean-9`` that of
its 32-entry lane queue with four result slots, ``clean-8`` that of its first
layouts, ``clean-6`` that of release 1.2, ``clean-4`` that of
release 1.1 and ``clean-3`` that of release 1.0. Run ``clean-2`` before them
is described last.

Run clean-10
------------

Run ``clean-10`` ran ``make signoff SIGNOFF_RECORD=1`` on a fresh clone of
commit ``cdf2f28`` (the six-slot lane result buffer, the floorplan check's
54% target and its list of misses, and the metal-only stage's new start
digest), beside the lock folder, with ``build/`` empty, an empty HOME and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, at
the make file's thread shares. It ended::

   signoff: 7347 s in all
   signoff: failed: level-checks-eco level-checks signoff-bvp_lane-eco signoff-bvp_top-eco
   signoff: 22 passed, 4 failed

=========================== ======== ======== ======
Step                        Started  Time (s) Result
=========================== ======== ======== ======
``synth``                   00:48:57       13 pass
``final-bvp_lane``          00:49:23      188 pass
``final-bvp_row_builder``   00:49:23      189 pass
``final-bvp_top``           00:52:32      258 pass
``eco-layout-all``          00:56:50      248 pass
``metal-all``               01:00:58      175 pass
``own-checks-eco``          01:03:53       90 pass
``own-checks``              01:03:53    1,250 pass
``signoff-bvp_lane``        00:52:31    1,999 pass
``signoff-bvp_row_builder`` 00:52:32    1,933 pass
``signoff-bvp_lane-eco``    01:00:58    1,921 fail
``signoff-bvp_top``         01:25:50    4,093 pass
``signoff-bvp_top-eco``     01:32:59    1,141 stopped
``level-checks-eco``        01:52:00       44 fail
``level-checks``            02:34:03    1,041 fail
=========================== ======== ======== ======

The steps not listed passed in 85 s or less each. The lane, row builder and
top DEFs equal those of the development build ``r15-dev`` byte for byte, and
the top equals the start digest that the metal-only stage carries.

* ``signoff-bvp_lane-eco`` failed ``slack`` (-101.8 ps at SS, from
  ``u_pass2.data_half`` to ``u_pass2.weight[11]``), ``electrical`` (7 pins of
  the patch over the slew limit at SS) and the hold goal (-5.7 ps at
  ``u_pass2.data_score[43]/SI``). The ECO stage's setup repair had met the
  estimate and then taken itself back, because the held beat bus registers
  miss hold by a few ps on the placement estimate, which sign-off does not
  see. Commit ``d28388d`` leaves hold out of setup repair, rebuilds the
  patch's cones without buffers and pads the patch's own hold ends (run
  record "Cutoff ECO: layout stage on the routed lane", section Respun
  lane). ``signoff-bvp_top-eco``, which reads that lane, was stopped, and
  ``level-checks-eco`` failed on its missing sign-off.
* ``level-checks`` failed ``port-budgets-check`` on four pins of the lanes
  (ten failures over the modes and corners) and on the lanes' clock offsets.
  Flat timing (hold +6.7 ps at FF), the clocks across the levels and the
  views' parasitics passed. Section Margins of this run gives the figures.

In the same build, with the clone pulled to ``d28388d``, whose other changes
are documents and records, the ECO revision's steps were made again one
after the other:

=========================== ======== ======== ======
Step                        Started  Time (s) Result
=========================== ======== ======== ======
``eco-layout-all``          01:52:48      185 pass
``metal-cutoff``            01:55:53       86 pass
``own-checks-eco``          01:57:19       93 pass
``signoff-bvp_lane-eco``    01:57:19    1,614 pass
``signoff-bvp_top-eco``     02:24:13    3,781 pass
``level-checks-eco``        03:27:14    1,042 fail
=========================== ======== ======== ======

``level-checks-eco`` failed ``port-budgets-check`` alone, on the same four
pins as the base revision (33.0, 74.4, 15.3 and 16.2 ps) and the same
spread of 20.3 ps; flat timing held +6.3 ps at FF.
``make gds-xor gds-xor-negative`` was made again after them, since the own
checks of ``clean-10`` had compared the first ECO top; it passed, with M2 to
M7 and V1 to V6 differing in all three comparisons. The ECO sign-offs ran on
6 cores. The base revision's layouts, sign-offs and
level checks were not made again, since no input of theirs changed. The
ECO adds 144 cells, removes 122 dead gates and moves none; its metal-only
stage used the same three spares as in run ``clean-9``.

The last lines of the five sign-offs::

   SIGNOFF PASS bvp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Margins
~~~~~~~

``port-budgets-check`` of the base revision, against the budgets measured
on the layouts of release 1.2::

   port budgets: base bvp_lane clock offsets at FF -10.4 to 9.9 ps, spread 20.3 ps, margin 10 ps less a gap of 0.2 ps
   port budgets: bvp_lane        beat_in       func  budget   16.3 ps, margin left   -0.9 ps at base FF u_lane0/beat_in_data[539]
   port budgets: bvp_lane        result_ready  func  budget   87.8 ps, margin left  -13.3 ps at base FF u_lane2/result_ready
   port budgets: bvp_lane        scan_in       func  budget   66.8 ps, margin left  -33.7 ps at base FF u_lane0/scan_in[1]
   port budgets: FAIL (10 pins below their budget, 0 groups unmeasured, 1 clock-offset spreads outside the margin)

The lanes' registers take the clock at FF 9.9 ps after the top's own
registers in lane 0 and 7.2 to 10.4 ps before them in lanes 1 to 3
(``offsets.tsv`` of the context), a spread of 20.3 ps against 9.8 ps in run
``clean-9``. The lane's own clock tree now has 267.8 ps of insertion at SS
and 149.8 ps at FF, against 291.5 and 160.6 ps, and the top's tree, built
on the new views, reaches lane 0 later than the others. The four pins below
their budget (``scan_in[1]`` and two ``beat_in_data`` bits of lane 0, and
``result_ready`` of lane 2; ten failures over the modes and corners) lie in
the lanes whose offsets are the extremes. Every
sign-off and flat timing pass, so the timing holds; the budgets' contract
does not. Closing it takes budgets measured on these layouts or a top tree
that holds the lanes' offsets together, and another respin.

Release runs
~~~~~~~~~~~~

Run ``release-1`` ran the default ``make signoff`` (``--release``) on a fresh
clone of ``ca709a9``, which carries the figures that ``clean-10`` recorded, in
the same way. The release run's ``record`` check compares each figure with
``runs/signoff.csv``. Its layouts equal ``clean-10``'s, and its sign-offs
ended::

   SIGNOFF PASS bvp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvp_row_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvp_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bvp_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bvp_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Its layouts, the ECO lane and both metal-only tops included, equal those of
``clean-10`` byte for byte. Its own checks of both revisions passed. Its
base level checks failed ``port-budgets-check`` alone, as in ``clean-10``
(10 failures and the lanes' spread of clock offsets), with flat timing, the
clocks across the levels and the views' parasitics passing. Its ECO level
checks had not ended when this record was written.

Run clean-9
-----------

Run ``clean-9`` ran ``make signoff SIGNOFF_RECORD=1`` on a fresh clone of
commit ``0230fdc`` (the dealer's rule and the 32-entry lane queue), with
``build/`` empty, an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, at the make file's thread
shares. The clone stood beside the lock folder, so every sign-off also ran
``lock``. An earlier start on ``5891958``, whose testbench was not the
locked one, was stopped after its layouts. The run ended::

   signoff: 6942 s in all
   signoff: failed: level-checks-eco level-checks own-checks signoff-bvp_lane-eco signoff-bvp_top-eco
   signoff: 21 passed, 5 failed

=========================== ======== ======== ======
Step                        Started  Time (s) Result
=========================== ======== ======== ======
``synth``                   20:40:52       12 pass
``final-bvp_lane``          20:41:15      156 pass
``final-bvp_row_builder``   20:41:15      160 pass
``final-bvp_top``           20:43:55      319 pass
``eco-layout-all``          20:49:14      257 pass
``metal-all``               20:53:31      185 pass
``own-checks-eco``          20:56:36      103 pass
``own-checks``              20:56:36    1,517 fail
``signoff-bvp_lane``        20:43:51    2,212 pass
``signoff-bvp_row_builder`` 20:43:55    2,354 pass
``signoff-bvp_lane-eco``    20:53:31    2,163 fail
``signoff-bvp_top``         21:23:09    3,522 pass
``signoff-bvp_top-eco``     21:29:34      790 stopped
``level-checks``            22:21:51      883 fail
``level-checks-eco``        21:42:44       32 stopped
=========================== ======== ======== ======

The steps not listed (sources, synthesis of the ECO and ``ID`` netlists,
floorplan, placement copies) passed in 111 s or less each. The lane, row
builder and top DEFs equal those of the development build byte for byte,
and the top equals the start digest that the metal-only stage carries.

Three failures had causes in the scripts, and one is the open budget miss:

* ``own-checks`` failed its floorplan check only: the placed lane at 62.0%
  against a window of 53% to 62%, which the 54% sizing gave. Commit
  ``acd4d4a`` sets the lane's target to the 58.5% that its frozen core now
  holds.
* ``signoff-bvp_lane-eco`` failed ``equiv`` and ``rtl`` on ``u_loop.sum[18]``
  and ``sum[19]``: the cutoff ECO's script had taken a register's output from
  the layout by its random words (run record "Cutoff ECO: layout stage on the
  routed lane", section Respun lane). Commit ``ab722cb`` mends the script.
  ``signoff-bvp_top-eco`` and ``level-checks-eco``, which read that
  sign-off, were stopped.
* ``level-checks`` failed ``port-budgets-check`` on ``u_lane0/scan_in[1]``
  (54.9 ps against 66.8 ps); flat timing, the clocks across the levels and
  the views' parasitics passed.

In the same build, with ``flow/check_floorplan.py`` and
``flow/eco/cone_patch.py`` of ``ab722cb`` checked out and every other file
of ``0230fdc``, whose other differences from ``ab722cb`` are documents and
records, these steps were made again one after the other:

=========================== ======== ======== ======
Step                        Started  Time (s) Result
=========================== ======== ======== ======
``eco-layout-all``          21:56:08      198 pass
``metal-cutoff``            21:59:26       77 pass
``own-checks-eco``          22:00:43       74 pass
``signoff-bvp_lane-eco``    22:00:43      874 pass
``own-checks``              22:27:53      949 pass
``signoff-bvp_top-eco``     22:15:17    2,586 pass
``level-checks-eco``        22:58:23      880 fail
=========================== ======== ======== ======

The ECO sign-offs ran on 8 cores. The base top's layout, sign-off and level
checks were not made again, since no input of theirs changed.

Other runs of the session
~~~~~~~~~~~~~~~~~~~~~~~~~

The development build ``r14-dev`` built the same layouts step by step
before ``clean-9``. Its row builder and lane sign-offs (``--record``; the row
builder's bench on the RTL before the dealer change, the lane's with the
cases before the new throughput frames) ended SIGNOFF PASS with 28 checks
each, the row builder at +35.6 ps setup and +5.7 ps hold and the lane
at +44.3 and +7.8 ps. Its ECO lane sign-off was stopped, to leave the cores
to ``clean-9``. Its top gave the start digest of the metal-only stage and the
spares and rerouted nets that the tops' sign-off configurations name, its
ECO was made again after ``ab722cb`` and equals ``clean-9``'s byte for byte,
and ``make clock-measure`` ran on it. A first start of ``clean-9`` on
``5891958`` was stopped after its layouts, because its testbench was not the
locked one, and a start on ``0230fdc`` in a folder without the lock beside
it was stopped after 13 s and started again beside the lock. A first CI run
on ``5891958`` was stopped with that start.

The last lines of the five sign-offs::

   SIGNOFF PASS bvp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Run clean-8
-----------

Run ``clean-8`` ran ``make signoff SIGNOFF_RECORD=1`` on a fresh clone of
commit ``55083b2``, with ``build/`` empty, an empty HOME and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, at the
make file's thread shares: up to 6 steps at once, the layout flow on 6
threads, each partition sign-off on 4 cores and each top's on 6 (tools
guide, section Threads of make signoff). ``SIGNOFF_RECORD=1`` made whole
sign-off runs that recorded their figures in ``runs/signoff.csv``, in place
of the release runs, since this release moves the figures that the release
runs' ``record`` check compares. CI run ``ci-20`` ran beside its first
20 minutes. It ended::

   signoff: 12085 s in all
   signoff: failed: level-checks-eco level-checks
   signoff: 24 passed, 2 failed

=========================== ======== ======== ======
Step                        Started  Time (s) Result
=========================== ======== ======== ======
``eco-source``              08:46:55        1 pass
``synth``                   08:46:55       25 pass
``id-source``               08:46:56        0 pass
``synth-eco-bvp_lane``      08:46:56        9 pass
``eco-design``              08:47:05        0 pass
``levels-liberty``          08:47:20        1 pass
``pnr-floorplan``           08:47:20       28 pass
``synth-id``                08:47:20       12 pass
``id-design``               08:47:32        1 pass
``final-bvp_lane``          08:47:48      288 pass
``final-bvp_row_builder``   08:47:48      329 pass
``place-bvp_lane``          08:52:36      102 pass
``signoff-bvp_lane``        08:52:36    2,864 pass
``final-bvp_top``           08:53:17      444 pass
``place-bvp_row_builder``   08:53:17      128 pass
``signoff-bvp_row_builder`` 08:53:17    3,299 pass
``eco-layout-all``          09:00:41      391 pass
``place-bvp_top``           09:00:41       72 pass
``metal-all``               09:07:12      384 pass
``signoff-bvp_lane-eco``    09:07:12    2,875 pass
``own-checks``              09:13:36    2,063 pass
``own-checks-eco``          09:13:36      135 pass
``signoff-bvp_top``         09:48:16    6,417 pass
``signoff-bvp_top-eco``     09:55:07    6,439 pass
``level-checks``            11:35:13    1,495 fail
=========================== ======== ======== ======

Steps of the same start time began together; the times hold the load of
the steps beside them.

The critical chain was the row builder's layout and sign-off, then the
base top's layout, ECO and metal-only stage (until 09:13), which the row
builder's sign-off outlasted to 09:48, then the top's sign-off (6,417 s)
and the base revision's checks across the levels (1,495 s). The machine's load average (sampled every minute) was 11.8 on average and 28.3 at most, during CI run ``ci-20``, and memory in use reached 28 GB.

The last lines of the five sign-offs::

   SIGNOFF PASS bvp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_lane-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=================== ========= ========= ========= ========= ==========
Configuration       Setup SS  Hold FF   Hold      Power     IR drop
                    (ps)      (ps)      (ps)      (mW)
=================== ========= ========= ========= ========= ==========
``bvp_lane``        +54.3     +7.6      +7.6      28.24     0.44%
``bvp_row_builder`` +35.6     +5.7      +5.7      43.53     0.10%
``bvp_top``         +42.4     +5.6      +5.6      162.67    1.52%
``bvp_lane-eco``    +54.1     +3.6      +3.6      28.26     0.44%
``bvp_top-eco``     +42.8     +5.5      +5.5      162.75    1.52%
=================== ========= ========= ========= ========= ==========

Hold in the third column is the worst over both modes and every corner.
The tops' ``frozen`` checks passed with 0 cells added, removed, moved or
resized against this release's routed top, and 4 and 10 nets rerouted;
``gds-xor`` found M2 to M5 and V1 to V4 differing in the base top cell, and
M2 to M7 and V1 to V6 in the cutoff top cell. The own checks of both
revisions passed (reset from unknown, scan shift of every chain, floorplan,
spare, ECO, ID and mask checks). Flat timing passed in both revisions: hold
+5.6 ps (base) and +3.6 ps (cutoff) at FF, setup +42.3 and +42.7 ps at SS.
The views' parasitics equalled sign-off's for the lane, the row builder and
the ECO lane. The partition inputs' check against their budgets failed in
both revisions (run record "Partition port hold budgets", section Margins
left), and with it the steps ``level-checks`` and ``level-checks-eco``.

Run ``clean-7`` (``eafd467``, the same layout files) had been started
first. It was stopped by hand at 08:47, during the top's sign-off, to take
in a row builder hold trim that was then taken out again (run record
"Partition port hold budgets", section Respin); by then its lane and row
builder sign-offs had passed with the figures above, its own checks of both
revisions had passed, and its lane, row builder and top DEFs equal
``clean-8``'s byte for byte. Two earlier starts of ``clean-7`` were stopped
during their layouts: the first in its first minute, when the ID field's
synthesis was found to start before the released top's synthesis that it
compares with, and the second when the tops' derate of the partition views
was found to select no instance in sign-off's timer (``is_hierarchical ==
false``, which OpenSTA reads as an integer).

Run clean-6
-----------

Run ``clean-6`` ran ``make signoff`` on a fresh clone of commit ``b131794``,
with ``build/`` empty, an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, with ``SIGNOFF_CORES=12``
and the layout flow at its pinned 6 threads. All five sign-offs and the
base revision's own checks passed in it. It was stopped during the last of
the cutoff revision's own checks, clocks across the levels, so ``make
signoff`` printed no verdict of its own; ``make own-checks-eco`` then ran
whole in the same clone, on the same builds and in the same environment,
and passed. Its machine
ran each step 1.5 to 2.9 times as long as that of ``clean-4``; the release
runs, the hand-off and a first XOR ran in the same clone beside it at a
lower priority (``nice`` 5), which took time from its sign-offs. An earlier
run of the same build files, ``clean-5`` at ``728640c``, had passed the
sign-offs of the lane, the row builder and the top when its machine was
replaced, and its builds and records were lost with it.

================================= ========
Step                              Time (s)
================================= ========
``synth``                               23
``final-bvp_lane``                     245
``final-bvp_row_builder``              249
``final-bvp_top``                      293
``place-bvp_lane``                      88
``place-bvp_row_builder``              100
``place-bvp_top``                      104
``eco-source``                           0
``synth-eco-bvp_lane``                   8
``eco-design``                           0
``eco-layout-all``                     377
``id-source``                            0
``synth-id``                            13
``id-design``                            0
``metal-all``                          338
``signoff-bvp_lane``                 1,709
``signoff-bvp_row_builder``          2,918
``signoff-bvp_top``                  6,710
``signoff-bvp_lane-eco``             1,877
``signoff-bvp_top-eco``              5,602
``own-checks``                       3,584
``own-checks-eco``                stopped at ``level-clocks``
``level-clocks`` (cutoff), alone       714
``own-checks-eco``, again            1,707
================================= ========

The last lines of the five runs::

   SIGNOFF PASS bvp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_lane-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Each run's ``goals`` check held ``hold_slack_ns`` to 3 ps, and each top's
held ``nets_rerouted`` to the stage's count and the four cell counts to 0.
The figures:

=================== ========= ========= ========= ========= ==========
Configuration       Setup SS  Hold FF   Hold      Power     IR drop
                    (ps)      (ps)      (ps)      (mW)
=================== ========= ========= ========= ========= ==========
``bvp_lane``        +44.2     +3.8      +3.3 (SS) 28.33     0.44%
``bvp_row_builder`` +32.2     +3.0      +3.0      43.64     0.09%
``bvp_top``         +41.4     +7.2      +7.2      163.21    1.53%
``bvp_lane-eco``    +44.8     +3.2      +3.2      28.34     0.44%
``bvp_top-eco``     +41.5     +6.9      +6.9      163.27    1.53%
=================== ========= ========= ========= ========= ==========

Hold in the third column is the worst over both modes and every corner. The
partitions' figures equal those of ``clean-4``. The tops' ``frozen`` checks
passed 8 of 8 items against the routed release 1.1 top, with 0 cells
added, removed, moved or resized, and 4 and 10 nets rerouted. The worst
setup of the shift mode at SS is the changed ``ID`` path in both tops
(+329.8 and +300.3 ps). The own checks of the base revision passed: reset from unknown, scan
shift of every chain at every level, flat timing (hold +5.6 ps at FF, setup
+42.0 ps at SS), clocks across the levels, the floorplan, spare and restitch
checks with their fault tests, ``scan-shift-used-negative``, ``id-checks``,
``gds-xor`` and ``gds-xor-negative``. Of the cutoff revision's, the ECO
check, scan shift of the ECO lane and of the cutoff top (12 chains, 49,374
flops), reset from unknown on the patched RTL and on the cutoff top's
netlist, the spare check of the cutoff top and both used-spare negative
tests and flat timing (hold +5.6 ps at FF, setup +42.1 ps at SS) had passed
when the run was stopped during clocks across the levels. That check alone,
``make level-clocks`` with the cutoff revision's inputs, then passed in
714 s. The second ``make
own-checks-eco``, started once the clean run had stopped, ran all ten
checks again and ended ``own-checks-eco: PASS``: the ECO check (136 cells
added, 98 removed, 0 moved, 0 new clock buffers, 3 new scan flops on chain
1), the ECO lane's scan shift (2 chains, 9,296 flops), reset from unknown
on the patched RTL and on the cutoff top's netlist, the cutoff top's scan
shift (12 chains, 49,374 flops), its spare check, both used-spare negative
tests, flat timing and clocks across the levels, whose partitions' mean
insertion lay within 15.1 ps of the top's registers at SS (lane 2) and
within 11.2 ps at FF (lane 1, earlier).

Release runs of ``clean-6``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 6 --out build/signoff/NAME.release``
ran on the builds of ``clean-6`` in the same clone, at ``nice`` 5 beside
the clean run. The lane's and the row builder's started once the clean
run's sign-off of that configuration had passed; the top's and the ECO
lane's started together during the clean run's top sign-off, since every
layout had been built by then, and the ECO top's, at ``nice`` 10, during
the clean run's ECO lane sign-off.

============================ ======== ======================================
Configuration                Time (s) Verdict
============================ ======== ======================================
``bvp_lane``                 2,454    SIGNOFF PASS (28 passed)
``bvp_row_builder``          2,856    SIGNOFF PASS (28 passed)
``bvp_lane-eco``             2,989    SIGNOFF PASS (29 passed)
``bvp_top``                  8,041    SIGNOFF PASS (30 passed)
``bvp_top-eco``              8,812    SIGNOFF FAIL (26 passed; ``power``,
                                      ``ir``, ``levels``, ``record`` failed)
``bvp_top-eco``, again       4,440    SIGNOFF PASS (30 passed)
============================ ======== ======================================

The ECO top's release run was started while the clean run's ECO lane
sign-off was running, which empties ``build/signoff/bvp_lane-eco.full``
first. The top's power check reads the lane's power from that folder's
``report.json``, found none, and measured no power; ``ir``, ``levels`` and
``record`` failed with it (``levels``: "there is no file
build/signoff/bvp_lane-eco.full/report.json"). Its other 26 checks passed.
A release run must start only once every partition's whole sign-off of its
revision has ended. A start of
``signoff run signoff/bvp_top-eco.toml --release --only
power,ir,levels,record`` ended at once with ``SIGNOFF ERROR: a release runs
every check: drop --only``, and judged nothing. The whole release run was
then started again, with ``-j 12``, once the clean run had stopped and
every whole sign-off's folder was complete, beside only the cutoff
revision's clocks check and the second ``make own-checks-eco``. It passed every check, and its ``record`` check found the
16 figures within their bounds of ``runs/signoff.csv``::

   SIGNOFF PASS bvp_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures equal those of the whole run: setup +41.5 ps at SS, hold
+6.9 ps, 163.27 mW, 10 nets rerouted and 0 cells added, removed, moved or
resized.

The release runs' own ``nice`` did not hold them back at first, since each
was started in a session of its own and the scheduler shares the machine
between sessions; from 00:10 their session groups were set to a lower
priority as well.

After the layouts were built, ``make handoff`` in the same clone collected
36 files a revision (``build/handoff/base`` and ``build/handoff/eco``), the
tops' views written from the metal-only databases, one corner a session.

Run clean-4
-----------

Run ``clean-4`` ran ``make signoff`` on a fresh clone of commit ``60eb6bc``,
with ``build/`` empty, an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, with ``SIGNOFF_CORES=12``
and the layout flow at its pinned 6 threads. It ended ``signoff: 19 passed,
0 failed`` in 10,005 s. The release runs of its first configurations, the
clock measurement of release 1.1 and the layout pictures ran in the same
clone beside it, which took time from its sign-offs. Two earlier starts of
the run, at ``1aa8fa3`` and ``39b5b7c``, were stopped during their first
layouts: the first when the layout tool's own repair step was found in the
flow's hooks, the second when the top's channels turned out to hold no
spares. Neither reached a sign-off.

================================ ========= ===================================
Step                             Time (s)  Result
================================ ========= ===================================
``synth``                        15        three netlists, as ``synth-5``
``final-bvp_lane``               163       1,724 hold buffers, 176 spares,
                                           views
``final-bvp_row_builder``        186       4,474 hold buffers, 396 spares,
                                           views
``final-bvp_top``                222       1,367 hold buffers, 902 spares
``place-bvp_lane`` to            198       placed copies for the floorplan
``place-bvp_top``                          and spare checks
``eco-source`` to                6         patched sources, ECO netlist,
``eco-design-top``                         design descriptions
``eco-layout-all``               209       ECO lane, views, ECO top's GDS,
                                           ``eco-check`` (136 cells added,
                                           98 removed, 0 moved, 0 clock
                                           buffers), its fault and spare
                                           tests, the ECO lane's scan shift
``signoff-bvp_lane``             822       SIGNOFF PASS
``signoff-bvp_row_builder``      1,207     SIGNOFF PASS
``signoff-bvp_top``              2,334     SIGNOFF PASS
``signoff-bvp_lane-eco``         679       SIGNOFF PASS
``signoff-bvp_top-eco``          2,278     SIGNOFF PASS
``own-checks``                   854       PASS
``own-checks-eco``               831       PASS
================================ ========= ===================================

The last lines of the five runs::

   SIGNOFF PASS bvp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_lane-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Each run's ``goals`` check held ``hold_slack_ns`` to 3 ps. The figures:

=================== ========= ========= ========= ========= ==========
Configuration       Setup SS  Hold FF   Hold      Power     IR drop
                    (ps)      (ps)      (ps)      (mW)
=================== ========= ========= ========= ========= ==========
``bvp_lane``        +44.2     +3.8      +3.3 (SS) 28.33     0.44%
``bvp_row_builder`` +32.2     +3.0      +3.0      43.64     0.09%
``bvp_top``         +41.3     +7.2      +7.2      163.21    1.53%
``bvp_lane-eco``    +44.8     +3.2      +3.2      28.34     0.44%
``bvp_top-eco``     +41.3     +7.2      +7.2      163.27    1.53%
=================== ========= ========= ========= ========= ==========

Hold in the third column is the worst over both modes and every corner. The
own checks read the final DEF of every level: every chain shifts after its
traced length, reset from unknown passes, and flat timing passed its 3 ps
bound in both revisions with hold at +5.6 ps (FF) and setup at +41.9 ps (SS)
in the functional mode. Each partition's registers lay within 15.2 ps of the
top's at SS (lane 2) and within 11.1 ps at FF (lane 1, earlier). The
floorplan check, the spare check of the final layouts and the restitch's
spare test passed, and each fault test failed as it must. The five full runs
wrote their figures to ``runs/signoff.csv`` with ``--record``.

Release runs of ``clean-4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 6 --out build/signoff/NAME.release``
ran on the builds of ``clean-4`` in the same clone, one configuration at a
time, each started once the clean run's full sign-off of that configuration
had passed, and so beside the clean run's later sign-offs and own checks.
The ECO top's ran with ``-j 8`` beside the top's last minutes. The first
start of the lane's stopped after 1 s with an error, because its script
stood in the folder of a clone that had been replaced; it was started again.

============================ ======== ======================================
Configuration                Time (s) Verdict
============================ ======== ======================================
``bvp_lane``                 1,298    SIGNOFF PASS (28 passed)
``bvp_row_builder``          1,411    SIGNOFF PASS (28 passed)
``bvp_lane-eco``             1,178    SIGNOFF PASS (29 passed)
``bvp_top``                  3,278    SIGNOFF PASS (29 passed)
``bvp_top-eco``              2,596    SIGNOFF PASS (30 passed)
============================ ======== ======================================

The ``record`` check of each found its figures within 2% of
``runs/signoff.csv`` as the full runs had written it. ``make handoff`` in the
same clone collected 36 files a revision.

Run clean-3
-----------

Run ``clean-3`` ran ``make signoff`` on a fresh clone of commit ``8abf1df``,
with ``build/`` empty, an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, with ``SIGNOFF_CORES=12``
and the layout flow at its pinned 6 threads. It is the first clean run with
the levels placed for the floorplan check and that check's scan-enable trace
mended. It ended ``signoff: 19 passed, 0 failed`` in 9,566 s.

================================ ========= ===================================
Step                             Time (s)  Result
================================ ========= ===================================
``synth``                        14        three netlists (``synth-5``)
``final-bvp_lane``               133       ``lane-final-9``, views
``final-bvp_row_builder``        141       ``row-builder-final-12``, views
``final-bvp_top``                147       ``top-final-19``
``place-bvp_lane`` to            144       placed copies for the floorplan
``place-bvp_top``                          check
``eco-source`` to                4         patched sources, ECO netlist,
``eco-design-top``                         design descriptions
``eco-layout-all``               152       ECO lane, views, ECO top's GDS,
                                           ``eco-check``, its fault test and
                                           the ECO lane's scan shift pass
``signoff-bvp_lane``             714       SIGNOFF PASS (``signoff-bvp_lane-7``)
``signoff-bvp_row_builder``      972       SIGNOFF PASS (``signoff-bvp_row_builder-8``)
``signoff-bvp_top``              2,169     SIGNOFF PASS (``signoff-bvp_top-6``)
``signoff-bvp_lane-eco``         695       SIGNOFF PASS (``signoff-bvp_lane-eco-4``)
``signoff-bvp_top-eco``          2,326     SIGNOFF PASS (``signoff-bvp_top-eco-3``)
``own-checks``                   977       PASS, floorplan check included
``own-checks-eco``               978       PASS
================================ ========= ===================================

The last lines of the five runs::

   SIGNOFF PASS bvp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_lane-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The results equal those of ``clean-2`` below: the final reports' slack,
cell counts, area and utilization of ``lane-final-9``,
``row-builder-final-12`` and ``top-final-19`` as ``runs/runs.csv`` has
them; every sign-off figure in ``runs/signoff.csv``, which the five runs
with ``--record`` rewrote without a change; every slack, drop, coverage and
mutant figure in the table of ``clean-2``; the flat timing in both
revisions; and the ECO check (121 cells added, 97 removed, 1 moved, 0 new
clock buffers, 3 new flops on chain 0). Its layouts have rows of their own
in ``runs/runs.csv`` (``clean-3-*``); the placed copies, which only the
floorplan check reads, show the hold that the clock-tree and later stages
repair.
The floorplan check passed on all three levels, and its negative test caught
the rotated macro.

Which layout the scan and reset checks read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The log of ``clean-3`` shows that the scan shift checks and the reset check
of the top's layout wrote their netlists from the placed DEFs::

   scan-shift: writing the bvp_lane netlist from build/bvp_lane/place/bvp_lane.def

They took the newest DEF of a level, and ``make signoff`` now places every
level after its final layout. In the ECO revision the top and the row builder
were read placed too; the ECO lane had only its final DEF. These checks now
take the furthest stage, final first (``d555bec``). In the same clone, at
``d555bec``, the six affected checks ran again on the final layouts, each in
a build folder of its own, and passed:

==================================================== ======== ===============
Check                                                Time (s) Result
==================================================== ======== ===============
Scan shift, lane (final DEF)                         6        PASS, 2 chains,
                                                              9,293 flops
Scan shift, row builder (final DEF)                  7        PASS, 2 chains,
                                                              9,083 flops
Scan shift, top (final DEFs)                         16       PASS, 12 chains,
                                                              49,362 flops
Reset from unknown, top layout (final DEFs)          3        PASS
Scan shift, ECO top (final DEFs, ECO lane)           17       PASS, 12 chains,
                                                              49,374 flops
Reset from unknown, ECO top layout (final DEFs)      2        PASS
==================================================== ======== ===============

So every own check has passed on the final layouts of ``clean-3``: the scan
and reset checks of the top and the levels in this second step, the rest in
the run itself. Then ``make own-checks own-checks-eco`` ran whole in the
same clone at ``d555bec``, on the builds of ``clean-3``: every scan and
reset check read the final DEFs (the ECO lane's in the ECO revision), and
both ended PASS in 1,863 s. No clean ``make signoff`` has been made at that
commit.

Release runs of ``clean-3``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 10 --out
build/signoff/NAME.release`` ran on the builds of ``clean-3`` in the same
clone, one configuration at a time. The first was started once the five
sign-offs of ``clean-3`` had passed, while its own checks still ran.

============================ ======== ======================================
Configuration                Time (s) Verdict
============================ ======== ======================================
``bvp_lane``                 819      SIGNOFF PASS (28 passed)
``bvp_row_builder``          1,075    SIGNOFF PASS (28 passed)
``bvp_lane-eco``             716      SIGNOFF PASS (29 passed)
``bvp_top``                  2,213    SIGNOFF PASS (29 passed)
``bvp_top-eco``              2,316    SIGNOFF PASS (30 passed)
============================ ======== ======================================

The release runs add the ``record`` check, which found every main figure
within 2% of ``runs/signoff.csv``. ``lock`` has nothing to judge in a clone
that stands alone; ``signoff lock`` passed in the working checkout. The last
lines::

   SIGNOFF PASS bvp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvp_row_builder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvp_lane-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bvp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS bvp_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

After the release runs, ``make handoff`` in the same clone at ``d555bec``
collected the hand-off of both revisions from these builds, 36 files a
revision, each listed in its manifest with its size, checksum and the target
that wrote it.

Run clean-2
-----------

Run ``clean-2`` ran ``make signoff`` on a fresh clone of commit ``5ac587e``,
with ``build/`` empty, an empty HOME and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set, with ``SIGNOFF_CORES=12``
and the layout flow at its pinned 6 threads. It rebuilt every level of both
revisions from the committed files and ran the five whole sign-offs one after
the other, then the own checks of each revision.

================================ ========= ===================================
Step                             Time (s)  Result
================================ ========= ===================================
``synth``                        9         three netlists (``synth-5``)
``final-bvp_lane``               105       ``lane-final-9``, views
``final-bvp_row_builder``        118       ``row-builder-final-12``, views
``final-bvp_top``                138       ``top-final-19``
``eco-source`` to                5         patched sources, ECO netlist,
``eco-design-top``                         design descriptions
``eco-layout-all``               126       ECO lane, views, ECO top's GDS,
                                           ``eco-check``, its fault test and
                                           the ECO lane's scan shift pass
``signoff-bvp_lane``             638       SIGNOFF PASS (``signoff-bvp_lane-6``)
``signoff-bvp_row_builder``      792       SIGNOFF PASS (``signoff-bvp_row_builder-7``)
``signoff-bvp_top``              1,893     SIGNOFF PASS (``signoff-bvp_top-5``)
``signoff-bvp_lane-eco``         743       SIGNOFF PASS (``signoff-bvp_lane-eco-3``)
``signoff-bvp_top-eco``          2,281     SIGNOFF PASS (``signoff-bvp_top-eco-2``)
================================ ========= ===================================

Then the own checks, 1,021 s for the base and 894 s for the ECO revision:

=============================== ============== ============================
Check                           Base           ECO revision
=============================== ============== ============================
Reset from unknown, RTL         PASS
Scan shift, each level          PASS (2, 2 and
                                12 chains)
Scan shift, the ECO lane                       PASS (2 chains, 9,296 flops)
Scan shift of the top           PASS (12       PASS (12 chains, 49,374
                                chains, 49,362 flops)
                                flops)
Reset from unknown, top layout  PASS           PASS
Flat timing, both modes, SS     PASS           PASS
and FF
Clocks across the levels        PASS           PASS
ECO size and chains                            PASS (121 added, 1 moved,
                                               0 clock buffers)
Floorplan and scan targets      FAIL, then     (same floorplan)
                                PASS
=============================== ============== ============================

The run ended ``signoff: 15 passed, 1 failed`` in 8,763 s. The floorplan
check failed first because ``make signoff`` did not place the levels, and
the check reads the placed DEFs::

   check_floorplan: FAIL, no DEF .../build/bvp_lane/place/bvp_lane.def

``make signoff`` now places every level as well (``0641e13``). Run in the
same clone with ``make place-bvp_lane place-bvp_row_builder place-bvp_top``,
the check then failed on the row builder's chain 0::

   FAIL chain 0: scan_in[0] through 4542 flops to None, clock clk

The chain was whole, but the check followed ``scan_en`` only through buffers
and ``INV`` cells, and repair had put a ``CKINVDCx20`` on that net, so the
AND gate at the chain's end was not taken for a scan gate. With the clock
inverters followed too (``2da1a5f``), ``make check-floorplan-all`` passed in
the clone on all three levels, its negative test included. So every own
check has passed on the layouts of ``clean-2``, the floorplan check in a
second step after the fix, and not in the one run.

Flat timing across the levels (sign-off parasitics of the five runs), in ps:

========= ===== ====== ========= ========= ========= =========
Revision  Mode  Corner Setup WNS Hold WNS  Setup TNS Hold TNS
========= ===== ====== ========= ========= ========= =========
base      func  SS     34.8      12.9      0.0       0.0
base      func  FF     202.7     0.2       0.0       0.0
base      shift SS     373.7     12.9      0.0       0.0
base      shift FF     794.9     0.2       0.0       0.0
ECO       func  SS     35.0      12.9      0.0       0.0
ECO       func  FF     202.7     0.2       0.0       0.0
ECO       shift SS     373.7     12.9      0.0       0.0
ECO       shift FF     794.9     0.2       0.0       0.0
========= ===== ====== ========= ========= ========= =========

The last lines of the five runs::

   SIGNOFF PASS bvp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_row_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_lane-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bvp_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` has nothing to judge in a clone that stands alone; the lock check
passed in the working checkout after the locked limits were copied in
(``48c8da0``). ``record`` compares nothing in a run that writes its figures.

The final reports of the three base layouts in the clone equal those of the
working build line for line (time aside), so the figures of ``lane-final-9``,
``row-builder-final-12`` and ``top-final-19`` in ``runs/runs.csv`` are what
the committed flow builds.

Sign-off slack in ps, functional mode (the shift mode has the same hold and
at least 373 ps of setup):

================= ======= ======= ======= ======= ======= ======= ========
Configuration     Setup   Setup   Setup   Hold    Hold    Hold    Drop
                  SS      TT      FF      SS      TT      FF      (VDD)
================= ======= ======= ======= ======= ======= ======= ========
``bvp_lane``      34.8    169.4   236.9   14.5    10.5    2.2     0.44%
``bvp_row_b..``   36.7    133.7   182.8   7.3     9.9     4.0     0.11%
``bvp_top``       33.5    144.0   202.1   12.9    8.4     0.2     1.53%
``bvp_lane-eco``  35.0    168.3   236.8   14.6    10.5    2.0     0.44%
``bvp_top-eco``   33.5    144.0   202.1   12.9    8.4     0.2     1.53%
================= ======= ======= ======= ======= ======= ======= ========

The top's worst setup path is ``cell_ready`` into the row builder's pin, with
its port buffer. Its worst hold path is ``scan_in[10]`` into the first flop of
chain 10, at +0.2 ps at FF, the thinnest margin of the block. The ECO top's
``frozen`` check found 0 changes of ports, netlist, clock tree and logic
against the base top.

An earlier clean run, ``clean-1`` at ``6a21d6a``, rebuilt the same base
layouts and passed the lane's sign-off (``signoff-bvp_lane-5``). It was
stopped during the row builder's sign-off, because the ECO top's sign-off
configuration at that commit named the routed top as its own frozen start,
which the sign-off refuses, and the ECO runs did not record their figures.
Both were mended (``85eeec9``, ``63d251e``, ``5ac587e``) before ``clean-2``.

Release runs of ``clean-2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``clean-2``, ``signoff run --release`` ran on its builds in the same
clone, one configuration at a time with 8 cores:

============================ ======== ======================================
Configuration                Time (s) Verdict
============================ ======== ======================================
``bvp_lane``                 857      SIGNOFF PASS (28 passed)
``bvp_row_builder``          926      SIGNOFF PASS (28 passed)
``bvp_lane-eco``             739      SIGNOFF PASS (29 passed)
``bvp_top``                  2,929    SIGNOFF PASS (29 passed)
============================ ======== ======================================

The release run of ``bvp_top-eco`` was started after the top's and stopped
unfinished at the end of the session, so release 1.0 is not declared.
