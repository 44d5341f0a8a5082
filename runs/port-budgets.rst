Partition port hold budgets
===========================

Up to release 1.2 every partition input had a minimum input delay of 0 ps
from the mean clock arrival at the partition's registers, in the layout
flow's constraints and at sign-off alike. Most of the block's hold buffers
padded paths from those inputs. Release 1.3 gives each input group a budget
taken from the arrival that the top really delivers, and respins every level
on it.

Context
-------

``flow/port_context.tcl`` (``make port-context``) reads the flat design of
one revision in a session of the layout tool a mode and corner, as flat timing does:
each level's netlist and parasitics from its whole sign-off run, the top's
constraints with their budgets moved to the top's own registers, and the
same 5% derates. For every input pin of every partition instance it takes
the earliest data arrival at the pin, rise or fall, and subtracts the mean
clock arrival at that partition's registers, midway between early and late,
which is the reference of the partition's budgets. The arrival is read at
the output of the net's driver, so the wire to the pin is left out and the
figure can only be low. It holds the derates, and neither hold uncertainty
nor a common-path credit, since the partition's own check adds both.

The release 1.2 context was measured on the routed layouts of run
``clean-6`` (``b131794``), in both modes at SS, TT and FF, in the base and
the cutoff top: 12 sessions of 4,740 measured pins each, 20 to 25 s a
session. The command for one revision was::

   make port-context LEVELS_SIGNOFF_DIR_bvp_lane=CLEAN6/build/signoff/bvp_lane.full \
     LEVELS_SIGNOFF_DIR_bvp_row_builder=CLEAN6/build/signoff/bvp_row_builder.full \
     LEVELS_SIGNOFF_DIR_bvp_top=CLEAN6/build/signoff/bvp_top.full

with the ``-eco`` folders for the cutoff revision, and ``flow/port_budgets.py
summarize`` wrote ``runs/port-budgets/context-1.2.tsv`` and
``offsets-1.2.tsv`` from the 12 sessions. 18 pins a revision carry no data
change and keep their budget of 0 ps: each partition's ``clk``, the lanes'
``lane_id`` (tied cells in the top) and every ``scan_en`` (case analysis in
both modes). ``rst_n`` is held by the partitions' own case analysis in the
shift mode and has a functional budget only. A pin with no arrival that
belongs to a group with data fails the summary.

Least, first-percentile and median arrival of each group in the functional
mode, over every instance, both revisions and the three corners (ps); the
shift mode gives the same least arrivals. FF sets the least arrival of every
group but ``cell_ready``, whose least is at SS.

=================== ============== ====== ======= ====== ====== ==============================
Partition           Group          Pins   Least   p1     Median Driver
=================== ============== ====== ======= ====== ====== ==============================
``bvp_lane``        beat_in        15,000 26.3    35.7   122.8  top register (lane 0),
                                                                previous lane (lanes 1 to 3)
``bvp_lane``        cfg            3,456  28.4    35.6   233.1  configuration column
``bvp_lane``        result_ready   24     97.8    97.8   178.1  row builder ``result_ready``
``bvp_lane``        rst_n          24     79.7    79.7   250.2  reset column
``bvp_lane``        scan_in        48     76.8    76.8   238.0  scan chain
``bvp_row_builder`` result_lane0   2,442  63.9    79.3   151.6  lane 0 result bus
``bvp_row_builder`` result_lane1   2,442  19.1    24.8   96.1   lane 1 result bus
``bvp_row_builder`` result_lane2   2,442  13.8    19.0   51.3   lane 2 result bus
``bvp_row_builder`` result_lane3   2,442  15.0    20.7   56.9   lane 3 result bus
``bvp_row_builder`` frame          48     104.7   104.7  179.0  top register
``bvp_row_builder`` cfg_rows       48     92.3    92.3   152.1  configuration column
``bvp_row_builder`` cell_ready     6      -31.8   -31.8  -20.0  top port buffer
``bvp_row_builder`` rst_n          6      291.8   291.8  378.4  reset column
``bvp_row_builder`` scan_in        12     92.8    92.8   136.9  scan chain
=================== ============== ====== ======= ====== ====== ==============================

The row builder's result inputs are split by the lane that drives them. As
one group they spread from 13.8 to over 150 ps: lanes 0 and 1 reach the row
builder through the top's north-west region, lane 0's bits all through the
top's buffers (28.8 ps at the least from the lane's pin to the row
builder's), while lanes 2 and 3 drive the row builder's pins straight
across the channel. The lane's groups cannot be split by instance, since
one layout serves all four; lane 0's beat bus comes from the distributor's
registers and sets the lane's beat budget, where lanes 1 to 3 give 57 ps or
more.

Offsets of each partition's mean clock arrival from the top's at FF (ps),
which the margin is taken from:

=============== ======= ======= ======= ======= =================
Revision        Lane 0  Lane 1  Lane 2  Lane 3  Row builder
=============== ======= ======= ======= ======= =================
base            -2.7    -11.1   -10.5   -10.0   -0.6
cutoff          -2.8    -11.2   -10.6   -10.1   -0.6
=============== ======= ======= ======= ======= =================

Budgets
-------

``flow/port_budgets.py generate`` (``make port-budgets``) writes every
budget from those two tables into ``runs/port-budgets/budgets.tsv``, the
partitions' constraint files ``constraints/bvp_lane.func.budgets.sdc``,
``bvp_lane.shift.budgets.sdc`` and the row builder's, which the
hand-written constraints source, and sign-off's ``[[timing.port]]`` entries
in ``signoff/bvp_lane.budgets.toml``, which ``bvp_lane`` and
``bvp_lane-eco`` both include, and ``signoff/bvp_row_builder.budgets.toml``.

* The margin of a partition is the spread of its instances' clock offsets
  at FF, over both revisions, plus the gap of the views against sign-off
  (0.2 ps, section Gap), and at least 10 ps. The lanes spread by 8.4 ps,
  the row builder by 0 ps, so both margins are 10 ps.
* The budget is the least arrival less the margin, rounded down to 0.1 ps,
  and never above the group's maximum budget (the row builder's ``rst_n``
  comes out at 281.8 ps and is held at its 250 ps maximum).
* ``cell_ready`` comes out at -41.8 ps, 6.8 ps below the -35 ps that the
  row builder's constraints held by hand. That hand-set budget was too kind
  at SS in both revisions.
* An output that feeds another partition's input gets a minimum output
  delay of the negated receiving budget less the least delay between the two
  pins and the 8 ps hold uncertainty, never looser than 0 ps. A lane output
  takes the largest need of the row builder's four result groups, since one
  layout drives all four: lane 0's 53.9 ps budget less 28.8 ps of top
  buffers and wire.
* The generator writes ``"*"`` at the partition's largest input budget,
  since sign-off reads the first value of ``input_ns`` as the highest
  ``-min`` allowed and a named entry can only tighten ``"*"``, and a named
  entry for every input group, tied and scan ports included. Sign-off's
  names are patterns, so the row builder's four result groups share the
  entries ``result_valid*`` and ``result_data*`` at the largest of their
  budgets; the constraints time each group at its own.

=================== ============ ========= =========== ===========
Partition           Group        Direction Budget (ps) Before (ps)
=================== ============ ========= =========== ===========
``bvp_lane``        beat_in      input     16.3        0
``bvp_lane``        cfg          input     18.4        0
``bvp_lane``        result_ready input     87.8        0
``bvp_lane``        rst_n        input     69.7        0
``bvp_lane``        scan_in      input     66.8        0
``bvp_lane``        beat_out     output    -8.3        0
``bvp_lane``        result       output    -17.1       0
``bvp_row_builder`` result_lane0 input     53.9        0
``bvp_row_builder`` result_lane1 input     9.1         0
``bvp_row_builder`` result_lane2 input     3.8         0
``bvp_row_builder`` result_lane3 input     5.0         0
``bvp_row_builder`` frame        input     94.7        0
``bvp_row_builder`` cfg_rows     input     82.3        0
``bvp_row_builder`` cell_ready   input     -41.8       -35
``bvp_row_builder`` rst_n        input     250.0       0
``bvp_row_builder`` scan_in      input     82.8        0
``bvp_row_builder`` result_ready output    -47.0       0
=================== ============ ========= =========== ===========

The shift mode has the same budgets for the groups that it times. The
maximum budgets did not change.

Gap
---

Sign-off read hold at the partitions' inputs up to 8.7 ps worse than the
layout flow's routed stage. On the routed layouts of ``clean-6``, the flow's
final report gave 12.1 ps on the lane and 8.1 ps on the row builder, and
sign-off 3.8 ps (FF) and 3.0 ps (FF). The sessions of both were reproduced
and then changed one setting at a time, on three port ends (ps, FF):

========================================== ====================== ========================== =================================
Step                                       Lane ``cfg_weight[7]`` Lane ``beat_in_data[616]`` Row builder ``result_data[1478]``
========================================== ====================== ========================== =================================
Flow's final report                        15.04                  13.56                      10.38
Reference register picked before the wires -9.06                  -9.05                      -1.01
Extraction                                 -1.96                  -0.35                      -6.39
The two timers on one SPEF                 -0.20                  -0.15                      +0.06
Sign-off                                   3.82                   4.01                       3.04
========================================== ====================== ========================== =================================

* The larger cause is the budgets' reference. ``at_mean_arrival`` picks
  the register nearest the mean clock arrival when the constraints are
  read. The final report read them before its parasitics, and the routed
  stage right after an extraction that the layout tool keeps from the timer until
  the result is written and read back (``LPN-0014`` in the stage's log).
  Without wires the flow picked ``u_input_queue.g_entry[19].entry[116]``,
  whose early arrival at FF is 147.4 ps; sign-off picks
  ``u_input_queue.g_entry[1].entry[7]``, at 138.3 ps. Every lane input
  started 9.1 ps later at FF, and 16.2 ps later at SS, than sign-off's.
* The second is the extraction. With the same rules file, the layout tool's
  extractor gives 8.6% more wire capacitance than OpenROAD's, which
  sign-off runs (60.69 pF against 55.89 pF on the lane). The excess is
  ground capacitance: on ``result_data[1478]`` 4.17 fF against 2.33 fF,
  with equal coupling and resistance. The extra load slows the long port
  nets, so the flow read their hold too well. The cut resistances are not
  the cause: the flow's database already carries the platform's.
* The driving cell, the load, the derates, the held ``scan_en`` and the
  clock-gate views change nothing on a fixed reference.

Fixes: the routed stage writes and reads its extraction back before it reads
the constraints, and the final report and the views read their parasitics
before their constraints. The views are timed on an extraction of the final
DEF by OpenROAD with the kit's rules and the platform's cut resistances
(``flow/extract_spef.tcl``). On the lane of ``clean-6`` that extraction
equals sign-off's ``SS.spef`` line for line but the header, and
``views-spef-check`` holds every partition's views to it on each run. The
views therefore agree with sign-off at the pins but for the two timers'
0.2 ps, which is the gap that the budget margin takes. That figure was
measured on the lane's port ends; on the row builder's ``cell_ready`` ends
the layout tool's timer on the same extraction later read hold 3.6 ps worse than
sign-off (section Respin), a difference that the views do not carry, since
a pessimistic view only asks the top for more. The flow's own
repair still extracts with the layout tool, so the repair margins cover what is
left: the lane's ``ROUTED_HOLD_MARGIN`` goes from 12 to 9 ps (3 ps of target,
3.4 ps for flat timing and 2.3 ps, the largest remaining loss on a lane
port end), and the row builder's from 8 to 10 ps (3 ps and the 6.8 ps that
the extraction leaves on its long result nets, which flat timing gives the
context's margin). These figures come from sessions on the ``clean-6``
layouts; the respin's own figures follow.

Respin
------

Every level was laid out again from the frozen sources on these budgets,
with the floorplans, pins, grids and spare groups of release 1.1. The flow
figures below are those of the final layouts of run ``clean-8``, which
rebuilt the layouts of the development build ``r13-dev`` of the same files:
the lane's and the row builder's DEFs are equal to the byte, and the top
passed the metal-only stage's start digest recorded from ``r13-dev``.

Two faults of the flow showed on the way and were mended before the run:

* The placement's setup repair drove a lane's ``scan_in`` port, and some
  scan hops, through a pair of inverters once the minimum input delays had
  moved the timing-driven placement, and the scan restitch, which followed
  buffers alone, stopped with "chain 0 reaches 0 scan inputs". The restitch
  now follows inverters too, and starts a chain from the last net behind a
  port's buffers that keeps the port's polarity.
* Layouts of two levels side by side both rewrote the floorplan files of
  every level as they started. The floorplan is now written once for its
  netlists, behind a stamp.

The development build ``r13-dev`` first laid the levels out on the new
budgets with the flow as it was, and then with the gap's fixes and the new
repair margins (flow's final report, ps):

=================== ========================== ========= ========= ======= =========
Level               Flow                       Setup SS  Hold      Cells   Hold
                                                                           buffers
=================== ========================== ========= ========= ======= =========
``bvp_lane``        release 1.2 (``clean-6``)  +35.5     +12.1     37,274  1,724
``bvp_lane``        budgets, margin 12 ps      +41.5     +12.1     36,825  1,107
``bvp_lane``        and the fixes, margin 9 ps +41.5     +9.1      36,793  1,075
``bvp_row_builder`` release 1.2 (``clean-6``)  +35.1     +8.1      46,541  4,474
``bvp_row_builder`` budgets, margin 8 ps       +35.6     +4.8      44,426  2,419
``bvp_row_builder`` and the fixes, margin 10   +34.3     +4.5      44,607  2,600
``bvp_top``         release 1.2 (``clean-6``)  +36.4     +8.1      17,342  1,367
``bvp_top``         new views, derate 1.0      +38.9     +8.1      17,260  1,184
``bvp_top``         and the fixes              +30.9     +8.1      17,134  1,176
=================== ========================== ========= ========= ======= =========

The fixes make the flow read its ports as sign-off does, so the lane's
figures fall by the 9 ps of the reference and its margin with them, and the
top's worst setup, on ``cfg_bias[10]`` into lane 3, reads 8 ps lower. The
row builder's worst hold in the flow sits on ``cell_ready``, whose ends the
routed repair cannot pad further without setup.

Hold buffers are the cells named ``hold*``; those on port paths are the ones
whose worst hold path starts at an input port (``make clock-measure-LEVEL``
on the final layouts, ``runs/clock-measure-1.3``, against
``runs/clock-measure-1.1``, whose layouts release 1.2 kept):

=================== ============= ============= ========= =========
Level               On port paths On port paths All       All
                    1.2           1.3           1.2       1.3
=================== ============= ============= ========= =========
``bvp_lane``        1,607         942           1,724     1,075
``bvp_row_builder`` 4,178         2,287         4,474     2,600
``bvp_top``         1,365         1,169         1,367     1,176
Block (four lanes)  11,971        7,224         12,737    8,076
=================== ============= ============= ========= =========

The block keeps 8,076 hold buffers against the target of 6,400. Most of
what is left pads the lanes' beat bus (942 of each lane's 1,075). Its budget
is 16.3 ps because lane 0's beat bus comes straight from the distributor's
registers in the top at 26.3 ps, while lanes 1 to 3 get theirs from the lane
before at 57 ps or more; one layout serves all four lanes, so the group
takes the least. The beat-bus registers sit late on the lane's tree (the
register of ``beat_out_data[5]`` is clocked 33 ps after the budgets'
reference register at FF, derated), so a 16.3 ps budget still needs about
one buffer a bit. The row builder's remaining port buffers serve the result
groups of lanes 1 to 3, whose budgets are 3.8 to 9.1 ps.

The cutoff ECO was made again on the new base lane by the same script: 139
cells added, 96 dead gates removed, 0 moved, no clock buffer, and the
proofs passed (``eco-check`` and the ECO lane's ``equiv``).

A hold trim that was tried and taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row builder's routed repair ended at +4.5 ps in the flow's view on two
``cell_ready`` ends (``u_output.write_pointer_q`` and ``count_q[0]``),
under its 10 ps margin, because the budget of -41.8 ps is 6.8 ps tighter
than release 1.2's and the ends' setup could not pay for a buffer. Timed
in a session of the layout tool on the OpenROAD extraction that the views use, the
same ends read +2.1 and +4.1 ps at FF, which would have failed the 3 ps
goal. A routed hold trim (a slower flavour for the last gate of such an
end) lifted ``write_pointer_q`` to +6.3 ps for 16 ps of setup at SS. Run
``clean-7`` had meanwhile signed off the untrimmed row builder at +5.7 ps of
hold and +35.6 ps of setup, so the layout tool's estimate had been 3.6 ps low on
that end, and the trim was taken out before run ``clean-8``. The estimate's
error on these ends is not explained; the lane's ends agreed within 0.2 ps.

Margins left
------------

``port-budgets-check`` measured the context again on the final layouts of
run ``clean-8``, in both revisions, and failed in both. Least margin left of
each group between its context arrival and its budget, over both modes and
the three corners (ps, base revision):

=================== ============ ======= ============ ==================================
Partition           Group        Budget  Margin left  Least at
=================== ============ ======= ============ ==================================
``bvp_lane``        beat_in      16.3    +8.4         FF ``u_lane0/beat_in_data[621]``
``bvp_lane``        cfg          18.4    +4.4         FF ``u_lane0/cfg_bias[15]``
``bvp_lane``        result_ready 87.8    -17.8        FF ``u_lane2/result_ready``
``bvp_lane``        rst_n        69.7    +32.1        FF ``u_lane0/rst_n``
``bvp_lane``        scan_in      66.8    -39.6        FF ``u_lane0/scan_in[1]``
``bvp_row_builder`` result_lane0 53.9    +16.0        FF ``result_data[341]``
``bvp_row_builder`` result_lane1 9.1     +22.2        FF ``result_data[516]``
``bvp_row_builder`` result_lane2 3.8     +23.7        FF ``result_data[971]``
``bvp_row_builder`` result_lane3 5.0     +19.3        FF ``result_data[1375]``
``bvp_row_builder`` frame        94.7    +15.6        FF ``frame_serial[0]``
``bvp_row_builder`` cfg_rows     82.3    +7.5         FF ``cfg_rows[4]``
``bvp_row_builder`` cell_ready   -41.8   +4.8         SS ``cell_ready``
``bvp_row_builder`` rst_n        250.0   +28.9        FF ``rst_n``
``bvp_row_builder`` scan_in      82.8    -9.2         FF ``scan_in[0]``
=================== ============ ======= ============ ==================================

The cutoff revision gave the same groups within 0.1 ps and the same 14 pins
below their budgets: lane ``scan_in`` -39.7 ps, lane ``result_ready``
-17.9 ps and row builder ``scan_in`` -9.1 ps; its least margin otherwise is
+4.3 ps on lane ``cfg``.

Fourteen pins of the base revision lie below their budgets: both of lane
0's ``scan_in`` pins (down to 27.2 ps against 66.8 ps), lane 2's
``result_ready`` (70.0 against 87.8 ps) and the row builder's ``scan_in[0]``
(73.6 against 82.8 ps), each in both modes and at one to three corners. All
are driven by the top, through its scan-chain buffers and the
``result_ready`` channel. The cause is the top's clock tree: balanced to
the new views' insertion delays, it now clocks the partitions later against
its own registers than release 1.2 did (``level-clocks`` at FF, ps):

=============== ======= ======= ======= ======= ============
Release         Lane 0  Lane 1  Lane 2  Lane 3  Row builder
=============== ======= ======= ======= ======= ============
1.2 (base)      -2.7    -11.1   -10.5   -10.0   -0.6
1.3 (base)      +2.2    +6.7    +6.1    +2.8    +9.3
=============== ======= ======= ======= ======= ============

The margin covers the spread of the lanes' offsets (4.5 ps in release 1.3,
within it), not a shift of all of them, and every input that the top
drives now arrives 5 to 18 ps earlier against the partition's own clock.
The groups that kept most of their margin absorbed it; ``scan_in``, whose
paths the top had padded in release 1.2 and no longer needs to, and lane
2's ``result_ready`` did not. Nothing fails in the silicon's timing: each
top's sign-off times every partition input against the partitions' views,
and flat timing across the levels holds +5.6 ps (base) and +3.6 ps (cutoff)
at FF. What fails is the contract that the budgets state. Closing it takes
another pass: budgets measured on these layouts, or the top's tree held to
release 1.2's offsets, and a respin of the partitions. This release did not
make it; ``tb/pending`` lists the miss.

The check's negative test did not run in ``clean-8``, since it follows the
check only when the check passes. It was seen to fail as it should on the
release 1.2 sessions, once on a ``beat_in`` budget raised 1 ps past its
least arrival and once on a lane margin cut to 5 ps (``make
port-budgets-check-negative``).

Respun lane and top (run clean-9)
---------------------------------

The lane with the 32-entry input queue and the top laid out against its
views kept the same budgets. ``port-budgets-check`` of run ``clean-9`` fails
on one pin in each revision, ``u_lane0/scan_in[1]``, at 54.9 ps (base) and
54.4 ps (cutoff) against 66.8 ps, in both modes at FF. Every other group
holds its budget, the least by 3.8 ps on the lanes' ``beat_in``, and lane
``result_ready`` (+6.3 ps) and row builder ``scan_in`` (+6.8 ps) are no
longer below. The lanes' clock offsets at FF span 0.5 to 10.2 ps, a spread
of 9.8 ps, which the check accepts against its margin of 10 ps less the gap
of 0.2 ps with nothing to spare. The row builder's offset is 1.8 ps.

Budget files in the hand-off
----------------------------

The partitions' constraints sourced their budget files by a path from the
repository's root, and ``make handoff`` copied only ``LEVEL.func.sdc`` and
``LEVEL.shift.sdc``. Read outside the repository, a delivered partition SDC
stopped at that line, and its manifest check, which counted exactly two
constraint files a level, could not notice. Commit ``e4c76df`` makes each
SDC source its budget file from its own folder (``[file dirname [info
script]]``), and ``0438ae9`` delivers every file that a level's constraints
source beside them, counts them in the manifest check, and gives the layout
flow's copies of a partition SDC the budget files beside them too.

``make handoff-negative`` now also builds a set of placeholder files for
every level with the real constraints, sees the manifest pass on it, then
removes ``bvp_lane.func.budgets.sdc`` and sees it fail::

   handoff: FAIL eco: bvp_lane/bvp_lane.func.budgets.sdc, which the level's constraints source, is not in the hand-off

A copy of ``bvp_lane.func.sdc`` and its budget file in a folder outside the
repository was read by the static timer from another working folder, with
the lane's synthesized netlist linked, without an error.

``make handoff`` in the build of run ``clean-9`` wrote 40 files for each
revision, the four budget files of the partitions among them, and both
manifests passed their check.

Release 1.4
-----------

The lane of eight result slots (``992fb4b``) and the top laid out against
its views keep the budgets of release 1.3. ``port-budgets-check`` of run
``clean-15`` fails in both revisions on ten pin, mode and corner triples.
Least margin left of each group, over both modes and the three corners (ps,
base revision; the cutoff revision within 0.1 ps of it):

=================== ============ ======= ============ ==================================
Partition           Group        Budget  Margin left  Least at
=================== ============ ======= ============ ==================================
``bvp_lane``        beat_in      16.3    +1.8         FF ``u_lane0/beat_in_data[618]``
``bvp_lane``        cfg          18.4    +5.6         FF ``u_lane0/cfg_bias[12]``
``bvp_lane``        result_ready 87.8    -27.2        FF ``u_lane2/result_ready``
``bvp_lane``        rst_n        69.7    +55.1        FF ``u_lane0/rst_n``
``bvp_lane``        scan_in      66.8    -31.2        FF ``u_lane0/scan_in[1]``
``bvp_row_builder`` result_lane0 53.9    +16.2        FF ``result_data[267]``
``bvp_row_builder`` result_lane1 9.1     +22.6        FF ``result_data[790]``
``bvp_row_builder`` result_lane2 3.8     +29.6        FF ``result_data[865]``
``bvp_row_builder`` result_lane3 5.0     +30.2        FF ``result_data[1270]``
``bvp_row_builder`` frame        94.7    +22.2        FF ``frame_serial[1]``
``bvp_row_builder`` cfg_rows     82.3    +4.3         FF ``cfg_rows[0]``
``bvp_row_builder`` cell_ready   -41.8   +7.3         SS ``cell_ready``
``bvp_row_builder`` rst_n        250.0   +100.6       FF ``rst_n``
``bvp_row_builder`` scan_in      82.8    +4.7         FF ``scan_in[0]``
=================== ============ ======= ============ ==================================

The pins below their budgets are lane 2's and lane 3's ``result_ready``
(60.6 and 72.9 ps at FF against 87.8 ps), which the row builder drives, and
lane 0's ``scan_in[1]`` (35.6 ps at FF, 51.7 ps at TT) and ``scan_in[0]``
(52.0 ps at FF) against 66.8 ps, which the top's scan path drives, each in
both modes. ``level-clocks`` gives the cause on the clock side (FF, ps):

======================== ============== ============== ============== ============== ==============
Run                      Lane 0         Lane 1         Lane 2         Lane 3         Row builder
======================== ============== ============== ============== ============== ==============
``clean-12``, offset     -1.2           -7.8           -7.1           -7.4           -0.1
``clean-15``, offset     +6.9           -0.8           +6.4           +8.1           +4.4
======================== ============== ============== ============== ============== ==============

The offset is the partition's mean register clock against the top's own
registers. The lane's tree now reaches its registers at 95.8 to 180.6 ps
from its pin, mean 162.1 ps, against 138.4 to 175.8 ps and a mean of 152.9
ps in ``clean-12``, and its views state 159.4 ps against 150.3 ps. The top
placed the lanes' clock pins within 6.2 ps of where ``clean-12`` had them
(0.6 and 1.6 ps earlier for lanes 0 and 1, 4.3 and 6.2 ps later for lanes 2
and 3), so the lanes now clock 7.0 to 15.5 ps later against the top's own
registers than in release 1.3, and 2.5 to 11.0 ps later against the row
builder, and inputs that these drive arrive that much earlier against the
lane's own clock. The rest of the drop lies in the top's new routing and
repair of those nets: in ``clean-12`` the top's timing repair had put a
buffer (``rebuffer2320``, ``HB1xp67_ASAP7_75t_L``) between the row
builder's ``result_ready[2]`` and lane 2's pin, and in ``clean-15`` the net
runs unbuffered (from the final netlists; lane 0's ``scan_in`` nets were not
traced).

Nothing fails in the silicon's timing: both tops' sign-offs time every
partition input against the partitions' views and pass, and flat timing
across the levels holds +6.4 ps at FF in both revisions. What fails is the
contract that the budgets state. Closing it takes a pass that the release
did not make: the lane's clock tree held to release 1.3's insertion (a skew
bound for the tree builder) or the top's tree held to release 1.3's
offsets, or budgets measured on these layouts, and a respin of every level.
``tb/pending`` lists the miss as ``port-budgets``.
