Bludenz-BVP verification
========================

Bludenz-BVP is built as the top ``bvp_top`` with four instances of the pooling
lane ``bvp_lane`` and one row builder ``bvp_row_builder``. Each level is
synthesized and laid out on its own, and the sign-off command checks every
level. Two checks that sign-off does not make are run by the project in the
four-state simulator: the reset from an unknown state, and the scan shift
through every chain. Both are make targets, print their progress, and end with
a line that reads ``PASS`` or ``FAIL`` and the matching exit code. An input
that does not exist yet, such as a netlist or a DEF that the flow has not
written, is a ``FAIL`` with the reason.

Reset from an unknown state
---------------------------

The testbench starts with every register and every memory word unknown. No
register has an initial value, and netlists run with the kit's cell models
without cell timing. Both resets are asserted from time zero, each for its
minimum length, while both clocks run and every input holds an idle value:

============================ ==========================================
Input                        Value
============================ ==========================================
``clk``                      800 MHz
``reg_clk``                  50 MHz, offset by 0.37 ns from ``clk``
``rst_n``                    0 for 8 ``clk`` cycles, then 1
``reg_rst_n``                0 for 4 ``reg_clk`` cycles, then 1
``pt_valid``, ``pt_data``    0
``cell_ready``               0 until the first ``cell_valid``, then 1
``reg_req`` and its fields   0
``scan_en``, ``scan_in``     0
============================ ==========================================

After the releases the block stays idle for 400 ``clk`` cycles. The testbench
then reads ``ID`` and expects the value of the revision that it simulates,
which it takes from the ``ID_VALUE`` line of that revision's register bank
(0x42565001 in ``rtl/``). It writes 0 to ``ROWS`` for one row a
frame, writes 1 to ``COMMIT``, and sends one frame of 32 points in 16 pillars
along row 0. It waits for the 256 cells of that row up to the one with
``cell_frame_end`` and then runs 300 more cycles.

The outputs are sampled at every falling edge of ``clk``. The ``clk`` side is
checked from the release of ``rst_n`` and the ``reg_clk`` side from the
release of ``reg_rst_n``:

==================================== ==============================
Output                               Checked from
==================================== ==============================
``pt_ready``                         ``rst_n`` release
``cell_valid``                       ``rst_n`` release
``cell_row_end``, ``cell_frame_end`` ``rst_n`` release
``scan_out[10:0]``                   ``rst_n`` release
``reg_ack``, ``scan_out[11]``        ``reg_rst_n`` release
==================================== ==============================

The check passes when none of them is unknown or high impedance in any sampled
cycle, the frame leaves with exactly 256 cells, ``ID`` reads correctly and the
simulator exits with 0.

You run it on the RTL or on netlists:

====================================================== ===================================================
Command                                                Design under test
====================================================== ===================================================
``make xreset``                                        RTL of every level
``make xreset-netlist LEVEL=bvp_lane``                 Synthesized lane netlist in all four instances,
                                                       the rest RTL
``make xreset-netlist LEVEL=bvp_row_builder``          Synthesized row builder netlist, the rest RTL
``make xreset-netlist LEVEL=bvp_top``                  Synthesized netlists of all three levels
``make xreset-netlist LEVEL=... XRESET_SOURCE=layout`` The stitched netlists that ``scan-shift`` wrote for
                                                       the same level
``make xreset-fault``                                  RTL with a deliberate fault, see below
``make xreset-id``                                     RTL of both revisions of release 1.2
``make xreset-id-netlist``                             Synthesized top of each revision of release 1.2,
                                                       with that revision's lane netlist
``make xreset-id-fault``                               RTL of the base revision of release 1.2, told to
                                                       expect the released ``ID``
====================================================== ===================================================

A single netlist can also be given as ``XRESET_NETLIST_<level>=PATH``. The
synthesized netlists are read from ``build/<level>/synth/<level>.v``.

The fault target applies a patch to a copy of the RTL that takes the reset off
the row builder's output valid register. It passes only when the check then
fails and reports ``cell_valid`` unknown. ``make xreset-id-fault`` passes
only when the check fails on the ``ID`` read. ``XRESET_SOURCE_TREE`` points
``xreset``, ``xreset-netlist`` and ``xreset-fault`` at another copy of the
sources, and ``XRESET_EXPECTED_ID`` overrides the expected ``ID``.

The check does not cover the following:

* One reset sequence only: both resets together, each at its minimum length.
  A reset during traffic, or ``rst_n`` and ``reg_rst_n`` alone, is not run.
* Only the control outputs. ``cell_data`` and ``reg_rdata`` may be unknown
  while they are not qualified.
* One frame at the reset configuration apart from ``ROWS``, with the receiver
  ready throughout.
* No cell timing, so glitches, races in a clock tree and synchronizer
  metastability are not modelled. A layout netlist with a clock tree can
  therefore show races that the routed block does not have.
* In RTL an unknown condition takes the ``else`` branch of an ``if``, which can
  hide an unknown. The netlist runs do not have that optimism.

Scan shift
----------

Scan chains are stitched in the layout flow after the first global placement
and stitched again in the order of the clock tree before the tree's repair
("Bludenz-BVP floorplan", section Scan), so that the chains of a final layout
are not those of its placed copy. The check writes a Verilog netlist from the DEF of each level's furthest
stage (final, routed, clock tree or placed, the first that exists) with an
OpenROAD script, traces the chains in that netlist, and then shifts every
chain in the simulator. Up to ``d555bec`` it took the DEF written last, and
so in run ``clean-3`` it read the placed copies that ``make signoff`` writes
for the floorplan check after the final ones (run record "Clean sign-off of
both revisions").

The trace starts at each ``scan_in`` bit and follows buffers and inverters to
the ``SI`` pin of a scan flop, and from its ``QN`` to the next one, until it
reaches a ``scan_out`` bit. At the top it passes through the partitions'
chains, which are traced in their own netlists. The number of flops gives the
chain length, and the inverters and the inverting flops give its polarity. The
trace fails when any of these is found:

* A chain that forks, ends at no ``scan_out``, or ends at another chain's
  ``scan_out``.
* A flop that is reached twice.
* A scan flop that is on no chain. The spare flops, whose names begin with
  ``spare_``, are not traced.
* A spare cell that is missing from its group, has an input on anything but
  its group's tie net, or drives anything. A netlist holds no places, so a
  moved spare is left to the floorplan check and the ECO check. A spare that
  a metal-only stage used is allowed to drive logic only when the stage's
  list of used spares names it (section Spare cells).
* A flop without scan other than a synchronizer stage (an instance name with
  ``_sync``).
* A chain with flops on another clock than its own. Chain 11 of the top runs
  on ``reg_clk`` and every other chain on ``clk``. Clocks are traced back
  through buffers, inverters and clock gates to an input port.
* A top chain that does not pass the partition chain of its number. Lane k
  holds chains 2k and 2k+1, the row builder chains 8 and 9, and chains 10 and
  11 pass no partition.

In the simulation ``scan_en``, ``rst_n`` and ``reg_rst_n`` are 1, every other
input is 0, and ``clk`` and ``reg_clk`` are one 100 MHz clock. Every register
starts unknown. Each chain of length L is shifted L + 128 cycles with its own
pseudo-random pattern. Its ``scan_out`` must stay unknown until exactly L
rising edges have passed and then show the 128 following bits, inverted where
the chain inverts. A chain that is one flop short or long fails both parts.

========================================== ==============================================
Command                                    Netlists
========================================== ==============================================
``make scan-shift LEVEL=bvp_lane``         Lane
``make scan-shift LEVEL=bvp_row_builder``  Row builder
``make scan-shift LEVEL=bvp_top``          Top with both partitions inside, all 12 chains
``make scan-shift-fault``                  Lane with one flop cut out of chain 0
``make scan-shift-spares``                 Lane with a connected spare, then without one
========================================== ==============================================

Reading the top's DEF needs the partitions' views
(``build/<level>/views/<level>.lef``), which the layout flow writes.

The fault target copies the lane netlist and takes the ``SI`` of the 102nd
flop of chain 0 from the net that feeds the 101st, so that the 101st leaves
the chain. It passes only when the trace reports the fork and the simulation,
with the lengths traced in the unbroken netlist, sees chain 0 arrive one
cycle early.

The spare target writes two copies of the lane's DEF: in one the input ``A``
of ``spare_g01_nand2_1`` leaves its tie net for a net that a scan flop
drives, and the other lacks that cell. It passes only when the check fails on
each and names the cell.

The check does not cover the following:

* Capture. ``scan_en`` never falls, so the functional ``D`` paths and the
  scan multiplexers in capture are not exercised.
* Timing. Shift hold and the ``scan_en`` tree are left to sign-off.
* The order of the flops on a chain, which is not specified.
* Generations. At the top each partition's chains come from that partition's
  furthest stage, which need not be the run whose views the top was placed
  against.
* The RTL, whose scan outputs are tied low until the chains are stitched.

Results
-------

These results come from the runs of each target on the netlists that existed
at the time: RTL, the synthesized netlists of every level, and the placed DEF
of every level.

========================================================== ======= ============================================
Run                                                        Result  Remark
========================================================== ======= ============================================
``make xreset``                                            PASS
``make xreset-netlist LEVEL=bvp_lane``                     PASS
``make xreset-netlist LEVEL=bvp_row_builder``              PASS
``make xreset-netlist LEVEL=bvp_top``                      PASS
``make xreset-netlist LEVEL=bvp_top XRESET_SOURCE=layout`` FAIL    ``scan_out`` bits 0 to 7 and 9 unknown
``make xreset-fault``                                      PASS    ``cell_valid`` unknown, as intended
``make scan-shift LEVEL=bvp_lane``                         PASS    Two chains of 4,247 and 4,246 flops
``make scan-shift LEVEL=bvp_row_builder``                  PASS    Two chains of 3,719 flops
``make scan-shift LEVEL=bvp_top``                          PASS    Chains 10 and 11 hold 3,025 and 82 flops
``make scan-shift-fault``                                  PASS    Fork found, chain 0 one cycle early
========================================================== ======= ============================================

In the layout run, the lane chains end on result buffer registers
(``u_result_buffer.channel_head``) and row builder chain 1 ends on a readout
channel register, none of which has a reset. Their ``scan_out`` bits are
therefore unknown in functional mode after reset. Either each chain must end
on a flop that is reset, or the scan outputs must be gated with ``scan_en``.

Spare cells
-----------

The spare cells ("Bludenz-BVP floorplan", section Spare cells) are the one
exception of every check that reads a layout, and each of those checks fails
on a spare that is connected to anything but its group's tie net, moved from
its planned site, or missing. The plan is found again from the floorplan's
rows, blocks, taps and placement blockages, so that no list of places is kept
beside the layout.

======================================= ==================================== ==============================
Check                                   Layout                               Fault target
======================================= ==================================== ==============================
Floorplan check (``check-floorplan``)   placed DEF of each level             ``check-floorplan-spares``
Scan trace (``scan-shift``)             netlist of the furthest stage        ``scan-shift-spares``
Restitch (clock tree hook)              database after the tree              ``scan-restitch-spares``
ECO check (``eco-check``)               ECO lane against the base lane       ``eco-check-spares``
``spare-check-final``                   final DEF of each level, planned     ``spare-check-final-negative``
                                        from its placed DEF
======================================= ==================================== ==============================

Each fault target spoils ``spare_g01_nand2_1`` of the lane in three copies:
its input ``A`` moved onto a functional net, the cell moved one site east,
and the cell left out. The check must fail on each copy and name the cell and
the fault. The scan trace sees no places, so its target has no moved copy.
The final check takes the plan from the placed DEF of the same level, as the
stage made it. The cone patch leaves the
spares out of its register pairing and its net index; ``eco-patch-spares``
makes the patch against a lane with spares and fails on any patch line that
names one.

The tops of release 1.2 use a few spares of the top ("Bludenz-BVP
floorplan", section Spare cells). The metal-only stage writes the ones it
used to ``spares_used.txt`` beside its layout, and that list is the only
allowance of the final spare check and the scan trace, which read it
whenever they check a metal-only top. A listed spare may leave its tie net
and drive logic, but it must keep its place, orientation and master and
have no open input. A listed name that is not a spare of the level, is
missing from the layout, is listed twice or is a spare flop fails the check.

``make spare-check-used-negative`` and ``make scan-shift-used-negative`` run
their check on a metal-only top twice, once with the whole list of used
spares and once with its first entry left out. Each passes only when its
check passes with the whole list and fails on the shorter one, naming the
spare that the list no longer holds. ``spare-check-final`` runs the first
of them whenever the base top has a metal-only layout, and says so when it
has none.

Throughput runs
---------------

Runs ``workload``, ``pillar4``, ``pillar16`` and ``pillar32`` of the sign-off
bench print ``FIGURE points_per_kcycle``, and sign-off judges the least of
them against 3,980. The figure counts every point of the run from its first
accepted beat to its last. ``pillar4``, ``pillar16`` and ``pillar32`` send
further frames straight after their first, in the same window and with no
new configuration, so no drain or apply falls inside the figure. Points are
packed four a beat, and every cell holds one pillar except in the first frame
of ``pillar32``. ``average4``, ``paired4`` and ``uniform31`` run in ``make
bench`` only, since the sign-off bench takes twelve runs at most.

============= ================ ========================================== ======== ========
Run           Frames x rows    Pillars                                    46331f5  992fb4b
============= ================ ========================================== ======== ========
``workload``  1 x 8            1 to 9 points, 5 on average in every row   3,998    3,998
``pillar4``   2 x 256          1 to 7 points drawn uniformly, 4.0080 and  3,974    3,981
                               4.0008 on average
``pillar16``  1 x 2            16 points                                  3,999    3,999
\             1 x 2            17 points
\             1 x 2            58 points
``pillar32``  1 x 2            32 points in every other cell              3,997    3,997
\             14 x 2           1 to 8 points drawn uniformly
``average4``  1 x 31           1 to 7 points, 4 on average in every row   3,999    3,999
``paired4``   1 x 4            4 points                                   3,998    3,998
\             3 x 4            1 to 7 points in pairs of ``x`` and
                               ``8 - x``, 1,024 in every row
\             3 x 4            1 to 7 points drawn uniformly
``uniform31`` 1 x 31           1 to 7 points drawn uniformly, 4.0023 on   3,999    3,999
                               average
============= ================ ========================================== ======== ========

The rates are points per 1,000 cycles in Verilator, with the RTL of
``46331f5`` (six result slots a lane) and of ``992fb4b`` (eight). ``pillar4``
sends two frames of 256 rows, the most rows that ``ROWS`` allows, and the
bench's memories of stimulus and expected cells (262,144 entries each) hold
both. Its sizes come from size seed 114, drawn independently and uniformly
from 1 to 7 points, each frame drawn again until it averages four points or
more; of 24 such pairs that seed gave the least rate with eight slots. ``make
bench-fault-result-slots`` runs it on a copy of the RTL with six slots and
passes only when its rate falls below 3,980 with every cell right.
``uniform31``'s sizes come from size seed 20102; of 48 such 31-row frames
that seed gave the least rate with two row builder entries and 16 segment
credits a lane. The sizes of 1 to 8 points in ``pillar32`` come from seed
16, the slowest of seeds 1 to 40 on the dealer that they were added against.
The uniform frames of ``paired4`` come from size seeds 1, 3 and 6, whose
frames average four points or more (4.06, 4.06 and 4.04).

Score-word collisions
---------------------

Two score entries share each word of a lane's 64 x 64 score register file,
and the register file returns an unknown word for a read of the word that is
written at the same edge. The lane holds such a pass-2 read for one cycle and
reads the word again. Pass 2 can meet a pass-1 write in its word in two ways:

* In the lap: pass 2 reads an even entry while pass 1 writes the odd entry
  after it. Run ``score_word`` reaches this with one-point segments.
* One lap behind: pass 2 reads an odd entry while pass 1 writes the even entry
  of the same word, 127 entries later. The ring is then full, and the write
  is that of the point whose pop filled it, 6 cycles before the read. Run
  ``score_word_wrap`` reaches this.

``score_word_wrap`` sends 25 frames of three rows while ``cell_ready`` stays
low. Rows 0 and 1 hold eight pillars of 2 points, which occupy both banks of
the row builder, so every result of row 2 waits in its lane. Row 2 holds 64
pillars of 16 points. Once a lane's eight result slots and its three row
builder entries hold row-2 results, its pass 2 stops at the last point of
the next row-2 segment, which lies at an odd entry because every segment is
even, while pass 1 goes on filling the ring. After the 64th pillar the cells
flow again, and 32 more pillars follow after a delay of 160 to 184 cycles,
one value a frame. The delay moves the pop that fills each lane's ring
against the cycle in which that lane's pass 2 reads again, and at one value
for each lane the two are 6 cycles apart.

``make bench`` binds a probe into each lane (``tb/bvp_tb_score_probe.sv``).
At the register file pins it counts the cycles in which a pass-2 read and a
pass-1 write fall on one word, split by whether the written entry follows the
read one or lies a whole ring ahead, and prints the totals as the figures
``score_word_same_lap`` and ``score_word_next_lap``. A write of the entry
being read fails any run. ``score_word`` fails without a collision in the
lap, and ``score_word_wrap`` fails without one a lap behind. The sign-off
bench takes twelve runs at most and must not look inside the design, so it
has neither the probe nor ``score_word_wrap``.

``make bench-fault-score-word`` removes the hold from a copy of the RTL with
the patch in ``tests/faults``, builds the testbench on it and runs both
cases. It passes only when each run ends ``BENCH FAIL`` on a cell value.

The results come from ``make bench-verilator`` and ``make
bench-fault-score-word`` on the RTL of ``992fb4b``, with the eight-slot
result buffer:

================================ ============ ========= ============ =====================================
Run                              In the lap   A lap     Run time     Result
                                              behind
================================ ============ ========= ============ =====================================
``score_word``                   29           0         2.5 s        PASS
``score_word_wrap``              0            4         1.3 s        PASS, one collision in each lane
``score_word``, no hold          23           0                      FAIL at cell 514 (frame 2)
``score_word_wrap``, no hold     0            4                      FAIL at 4 cells, in frames 6, 10
                                                                     and 14
================================ ============ ========= ============ =====================================

The run times are Verilator's. The team's simulator gave the same counts for
both runs. The checks do not cover the following:

* The steady full ring, in which pass 1 pops an entry in the cycle after
  pass 2 frees one. There the collision a lap behind needs pass 2 to stop
  for exactly 6 cycles at a segment's last point, and no committed run
  reaches it.
* Gate-level runs. The sign-off runs its bench on the netlists without
  ``score_word_wrap``.
* A timing change of more than a few cycles in the lane or the row builder.
  It can move the four collisions out of the 25 delays, which the probe then
  reports as a failure of ``score_word_wrap``.

Close markers
-------------

A lane pops a close marker from its input queue like a point and takes a ring
entry for it, and gives the entry back in the next cycle. If the entry is not
given back, each marker leaves the ring one entry fuller until reset, and the
lane stops popping after about 128 markers.

Run ``empty_and_dropped`` ends with 160 frames of one row. Each frame holds a
16-point pillar, then a pillar without its last flag, and ends with an empty
beat, so the distributor closes the open segment with a marker. The testbench
waits for every cell of a frame before it sends the next, and 16 to 23 idle
cycles between the two pillars let lane 0's point credits return, so the
dealer gives lane 0 both pillars. The gap is short enough that the marker is
popped while pass 2 frees an entry of the first pillar. Open pillars of 1 to 15
points leave their marker to lane 0, and every eighth one, of 17 to 31 points,
leaves it to lane 1. Note that only an empty beat can close such a segment:
the points after a pillar without its last flag belong to that pillar, even
where the window would drop them.

``make bench-fault-close-marker`` puts the leak back into a copy of the RTL
with the patch in ``tests/faults``, builds the testbench on it and runs
``empty_and_dropped``. It passes only when the run ends ``BENCH FAIL`` on a
hang or on a cell value. ``BENCH_FAULT_MARKER_PATCH`` names another patch.

The results come from run ``close-marker``:

====================================== ========= ========= =================================
RTL                                    Markers   Markers   Result
                                       in lane 0 during a
                                                 release
====================================== ========= ========= =================================
As designed                            140       137       PASS, 132,566 cycles, 2.2 s
Leak restored                          113       110       FAIL, hangs in frame 138 with
                                                           lane 0's ring full
One release a cycle                    116       113       FAIL, hangs in frame 141 with
                                                           lane 0's ring full
====================================== ========= ========= =================================

The run time is Verilator's, and the same run passed in the team's
simulator. In the third row the ring counts a marker and a pass-2 read in the
same cycle as one release. The marker counts come from a probe that was not
kept. The checks do not cover markers at gate level, which only the
sign-off's own bench runs, nor a marker popped in the same cycle as the next
entry of its lane, which the run reaches once.

Register writes
---------------

Run ``registers`` reads every register after reset, then writes and reads
back each of ``WEIGHT0`` to ``ROWS`` with six patterns. It then writes all
seven registers and reads all seven, nine times in rising address order and
six times in falling order, each register's pattern rotated left by its
index. Any two registers are so written in both orders, and among the
patterns are all ones and all zeros, so a write that also changes another
register's bits, below or above it, shows in a read of that register. The
run goes on with the read-only registers, unmapped addresses, the ignored low
address bits, ``COMMIT``, and a frame whose distinct weights and bias show
where each lands in the cell values.

``make bench-fault-register-write`` applies the patch in ``tests/faults``
that widens the ``WEIGHT1`` write to ``shadow_weight[64:32]`` to a copy of
the RTL. Each ``WEIGHT1`` write then also clears bit 0 of ``WEIGHT2``. The
target builds the testbench on that copy and runs ``registers``, and passes
only when the run ends ``BENCH FAIL`` on a read of ``WEIGHT2`` (``0018``).
CI runs it. On that copy the run fails on two reads of the falling-order
passes, ``fffffffe`` for ``ffffffff`` and ``69696968`` for ``69696969``; the
run without the falling order passes on it.

Revision ID of release 1.2
--------------------------

Release 1.2 changes only the ``ID`` word ("Bludenz-BVP interface", section
Registers), by patches in ``eco/`` on copies of the released sources and by
a metal-only stage on the routed top of release 1.1 ("Bludenz-BVP
integration", section Revisions). The patches change copies only, never
``rtl/``, ``tb/`` or the cases in ``tests/cases`` and ``tests/cases/eco``,
and ``tb/`` is locked, so ``signoff lock`` must keep passing. Each
revision's patched generator writes every run of release 1.2 to a folder of
its own, ``tests/cases/release-1.2`` for the base revision and
``tests/cases/release-1.2-eco`` for the cutoff revision, and the sign-off
configurations of both release 1.2 tops read their bench data from there.

================================= =========================================== ==========================
Target                            What it checks                              Fault target
================================= =========================================== ==========================
``make id-source``                Both patched copies in ``build/id``, with   ``id-source-fault``
                                  no RTL change beyond the ``ID_VALUE`` line
                                  of the register bank
``make id-cases``                 Both case folders, generated again and      ``id-cases-check-fault``
                                  compared with the released cases, which
                                  they may differ from in the header and the
                                  ``ID`` reads alone
``make bench-id``                 Every bench run on both patched revisions,  ``bench-id-fault``
                                  in Verilator and in the simulator
``make xreset-id``,               Reset from unknown on both revisions, with  ``xreset-id-fault``
``make xreset-id-netlist``        the ``ID`` of each
``make metal-start-check``        The digest of the metal-only stage's start  ``metal-start-negative``
                                  against the one of run ``clean-4``
``make gds-xor``                  Layers of the top cell that differ, with    ``gds-xor-negative``
                                  the partitions as empty references
================================= =========================================== ==========================

``id-source-fault`` applies three bad patches (the ``ID`` patch a second
time, a change of another line of the register bank and a change of another
RTL file) and passes only when the source check fails on each.
``id-cases-check-fault`` changes one cell of ``workload`` and sets one
``ID`` read of ``resets`` back to the released word, and the comparison must
fail on both. ``bench-id-fault`` runs ``registers`` and ``resets`` in each
revision on a copy whose ``ID`` has a wrong revision field and on one with
the other variant, and every run must end ``BENCH FAIL`` on the ``ID``
read. ``metal-start-negative`` moves one wire of the start by a track, and
the start check must stop on it. ``metal-start-check`` also runs inside
``make metal-base`` and ``make metal-cutoff``. The metal-only stage itself
proves its patched next states equal to a synthesis of the new RTL with z3,
and stops when the proof fails or is not decided.

The own checks of the cutoff revision (``make own-checks-eco``) read the
cutoff top in ``build/bvp_top-eco``, so that its scan shift, its reset from
unknown and its spare check judge the cutoff top and not the base top.

The sign-off configurations of both tops judge the metal-only layouts. Their
``equiv`` check compares each layout with a synthesis of its revision's
patched RTL (``make synth-id``). Each has a ``[frozen]`` table whose start is
the routed top of release 1.1, which keeps the ports, netlist, logic, clock
tree, base layers, pins and outline. Its exceptions name only the used
spares and the bits of the read-data hold register whose data input moves,
with the reason, and goals bound the change:

======================= ============ ===============
Goal, at most           ``bvp_top``  ``bvp_top-eco``
======================= ============ ===============
``nets_rerouted``       4            10
``cells_added``         0            0
``cells_removed``       0            0
``cells_moved``         0            0
``cells_resized``       0            0
======================= ============ ===============

The results of these checks are given in the run record "Metal-only
revision ID".

Sign-off
--------

Each level is judged by the sign-off command in a whole run, the
partitions before the top, since the top is timed against their views and
its ``levels`` check needs their runs. You start a run from the project's
root in the background, one at a time on a machine, and write its figures
to ``runs/signoff.csv``:

.. code-block:: sh

   signoff run signoff/bvp_lane.toml --out build/signoff/bvp_lane.full --record

A run empties its folder first, and ``report.json`` there holds every check
with its items. With 12 cores in run ``clean-2`` the lane took 11 minutes,
the row builder 13, the top 32 and the ECO top 38, most of them in the
decks. Each item that is not met yet has a row
with its reason in ``tb/pending``, which is empty, and the first whole run
of each level has a run record under ``runs/``. Each configuration has a goal
of 3 ps on ``hold_slack_ns``, the worst hold over both modes and every
corner. A run on a
layout that is older than the RTL fails ``rtl`` and ``equiv``.

The top's sign-off times each partition by its Liberty view and leaves out
flat timing across the levels, so the slack inside a partition and at its
pins is never judged with the real clock that the top delivers. Two make
targets of the project cover that, in OpenSTA:

=================================== ===========================================
Target                              What it checks
=================================== ===========================================
``make flat-timing``                Setup and hold of the flat design, in the
                                    functional and the shift mode, at SS and
                                    FF
``make level-clocks``               Insertion delay of each partition, the
                                    top's arrival at it, and the skew between
                                    registers of different levels on the
                                    paths across its pins, at SS and FF
``make flat-timing-short-period``   ``flat-timing`` with the clock cut to
                                    900 ps, which must fail
``make level-clocks-wrong-spef``    ``level-clocks`` with the row builder's
                                    parasitics read at ``u_lane0``, which
                                    must fail
=================================== ===========================================

Flat timing fails where hold in any session is under ``LEVELS_HOLD_BOUND_PS``,
3 ps by default, which leaves the sign-off goal in force across the levels.
On release 1.0's layouts (run ``flat-bound-1``, the sign-off runs of
``clean-3``) the functional mode at FF failed it with 0.2 ps and 9 endpoints
under 3 ps, and the other sessions passed.

Both targets print each session's progress and end with ``PASS`` or
``FAIL`` and the matching exit code. A missing netlist, parasitics or
constraint file, a session that stops, and a driver whose loads lack
parasitics are each a ``FAIL``.

Inputs
~~~~~~

By default each level's final netlist and parasitics come from its whole
sign-off run, ``build/signoff/<level>.full/layout/final.v`` and
``parasitics/<corner>.spef``. With ``LEVELS_SOURCE=flow`` they come from the
layout flow's final copies, ``build/<level>/final/<level>.v`` and
``.spef``. Because the kit has one set of RC rules, the flow's single file
serves both corners. Any single file can be given instead, as
``LEVELS_NETLIST_<level>`` or ``LEVELS_SPEF_<instance>`` (``top``,
``u_lane0`` to ``u_lane3``, ``u_row_builder``). The netlists must be of one
generation: the top as laid out against the partitions' views, and the
partitions that wrote those views.

Each mode and corner is a session of its own, with only that corner's
Liberty loaded. ``LEVELS_JOBS`` sessions run at a time (2 by default, about
4 GB each). A session reads the three netlists and links ``bvp_top``, then
reads the top's parasitics and each partition's at its instance. The top's
file must be read first: OpenSTA then joins a partition's nets to the top's
at the partition pins. Read the other way round, 6,067 drivers at the
partition pins were left partly without parasitics.

The top's SDC of the mode is read with two changes, which ``levels_read.tcl``
makes in a copy under the session's folder:

* The port budgets count from the mean clock arrival at the top's own
  registers, as at the top's sign-off. Taken over the flat design, that mean
  would include every partition register, one insertion delay later, and
  would move every port budget of the top by about 80 ps.
* The register files and SRAMs get the 10% derates that the partitions'
  SDCs give them, since the top's SDC cannot name cells inside a partition.

The clock gate cells are read from copies of the kit's sequential Liberty
without the condition on their clock arcs (``build/levels/liberty``). With
the condition, OpenSTA passes no edge through a gate whose enable is held,
and the registers behind it are not timed. Sign-off reads the cells the same
way.

Flat timing
~~~~~~~~~~~

A session passes when its worst setup and hold slack, recovery and removal
included, are not negative and every loaded driver is annotated. Each
session's folder under ``build/levels/flat/`` holds:

======================= =====================================================
File                    Content
======================= =====================================================
``summary.tsv``         WNS, TNS and the count of failing endpoints, setup
                        and hold
``levels.tsv``          Failing endpoints grouped by the levels of their
                        start and end
``partition_pins.tsv``  The worst setup and hold path through the inputs and
                        through the outputs of each partition
``setup.rpt``,          The 20 worst paths of each path group
``hold.rpt``
``failures.txt``        Every reason for a ``FAIL``
``annotation.txt``      OpenSTA's annotation report
======================= =====================================================

Clocks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

``level-clocks`` times the functional mode. Arrivals are taken midway
between early and late, as sign-off takes them. For each partition it gives
the top's arrival at the partition's first clock buffer, the insertion delay
from there to its registers, and the offset of its registers' mean arrival
from the top's. For each partition and for its inputs and its outputs it
then takes the worst setup and hold path to each endpoint and gives the
skew of the register pair (capture less launch). A session fails when a
partition's mean or a register pair's skew lies more than 5% of the period
(62.5 ps) from the top's mean, the bound that sign-off puts on port
registers within one level. ``LEVELS_SKEW_PCT`` sets another bound. Each
session's folder under ``build/levels/clocks/`` holds ``partitions.tsv``,
``port_paths.tsv`` and ``failures.txt``.

Partition hold budgets
~~~~~~~~~~~~~~~~~~~~~~

The partitions' minimum input delays come from the top's context
("Bludenz-BVP specification", section Partition hold budgets), and three of
the project's targets check them on the final layouts of each revision.

================================ =============================================
Target                           What it checks
================================ =============================================
``port-context``                 One layout session a mode and corner (SS, TT
                                 and FF) on the same inputs as flat timing.
                                 For every input pin of every partition it
                                 writes the earliest data arrival less the
                                 partition's mean clock arrival
                                 (``context.tsv``), the pins without a data
                                 change with their reason (``no_change.tsv``)
                                 and each level's clock offset from the top
                                 (``offsets.tsv``), under
                                 ``build/levels/context/MODE_CORNER``.
``port-budgets-check``           Every pin's arrival against its group's
                                 budget in ``runs/port-budgets/budgets.tsv``;
                                 it writes each group's margin left to
                                 ``margins.tsv`` and fails on any pin below
                                 its budget, on a group that no pin measured
                                 and on a pin of no group. It then runs
                                 ``port-budgets-check-negative``, which raises
                                 the lane's functional ``beat_in`` budget 1 ps
                                 past its least arrival and must see the
                                 check fail and name a ``beat_in`` pin.
``views-spef-check``             The partitions' views are timed on an
                                 extraction of their own, which must equal
                                 sign-off's ``SS.spef`` line for line but the
                                 header. ``views-spef-check-negative`` must
                                 see it fail on the lane's parasitics against
                                 the row builder's.
================================ =============================================

``make port-budgets`` writes the budgets, the constraints that the
partitions source and the sign-off entries from the committed context of
release 1.2, so you can regenerate and compare them. The cutoff revision's
checks run with ``CONTEXT_REVISION=cutoff`` on its own sign-off folders.

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The typical corner, pulse width, minimum period, slew, capacitance and
  fanout, which each level's sign-off judges.
* ``reg_clk`` in ``level-clocks``, since only the top has ``reg_clk``
  registers, and the shift mode, whose clock tree is the same.
* Whether the partitions' port budgets add up with the top's. The flat
  session times those paths in full, which is what the budgets stand for.
* Crosstalk, and the memories' timing beyond their typical views.
* A register pair whose launch or capture is a port or a memory, which the
  skew table leaves out.

Results across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

Each run read one generation of layouts: a routed top and the partition
layouts whose views it was routed against.

============ ======================================================================
Run          Inputs
============ ======================================================================
``levels-1`` The layout flow's final copies of the top's first routed layout and
             its partitions, given file by file
``levels-2`` The layout flow's final copies of the second generation, with the
             SRAM clock buffers and scan port gates, given file by file
``levels-3`` The same generation from its sign-off runs ``signoff-bvp_lane-3``,
             ``signoff-bvp_row_builder-3`` and ``signoff-bvp_top-2``, which is
             the default
``clean-2``  The layouts that run ``clean-2`` rebuilt from a clean checkout, from
             its five sign-off runs, base and ECO revision (``LEVELS_SIGNOFF_DIR_LEVEL``
             points a level at its ECO run)
============ ======================================================================

======== ===== ====== ============ ============ ============ ============
Run      Mode  Corner Setup WNS    Setup TNS    Hold WNS     Hold TNS
======== ===== ====== ============ ============ ============ ============
levels-1 func  SS     19.0 ps      0.0 ps       -7.8 ps      -17.3 ps
levels-1 func  FF     198.2 ps     0.0 ps       -4.3 ps      -9.5 ps
levels-1 shift SS     356.8 ps     0.0 ps       -7.8 ps      -17.3 ps
levels-1 shift FF     783.8 ps     0.0 ps       -4.3 ps      -9.5 ps
levels-2 func  SS     3.3 ps       0.0 ps       13.3 ps      0.0 ps
levels-2 func  FF     177.5 ps     0.0 ps       2.9 ps       0.0 ps
levels-2 shift SS     268.6 ps     0.0 ps       13.3 ps      0.0 ps
levels-2 shift FF     758.0 ps     0.0 ps       2.9 ps       0.0 ps
levels-3 func  SS     -1.8 ps      -2.7 ps      13.0 ps      0.0 ps
levels-3 func  FF     173.5 ps     0.0 ps       1.7 ps       0.0 ps
levels-3 shift SS     287.5 ps     0.0 ps       13.0 ps      0.0 ps
levels-3 shift FF     767.0 ps     0.0 ps       1.7 ps       0.0 ps
clean-2  func  SS     34.8 ps      0.0 ps       12.9 ps      0.0 ps
clean-2  func  FF     202.7 ps     0.0 ps       0.2 ps       0.0 ps
clean-2  shift SS     373.7 ps     0.0 ps       12.9 ps      0.0 ps
clean-2  shift FF     794.9 ps     0.0 ps       0.2 ps       0.0 ps
ECO      func  SS     35.0 ps      0.0 ps       12.9 ps      0.0 ps
ECO      func  FF     202.7 ps     0.0 ps       0.2 ps       0.0 ps
ECO      shift SS     373.7 ps     0.0 ps       12.9 ps      0.0 ps
ECO      shift FF     794.9 ps     0.0 ps       0.2 ps       0.0 ps
======== ===== ====== ============ ============ ============ ============

Run ``clean-3`` rebuilt the same layouts, and its flat timing gave the
figures of ``clean-2`` in both revisions, line for line.

The worst flat hold of ``clean-2`` in both revisions is the top's
``scan_in[10]`` into the first flop of chain 10, as in the top's own
sign-off. The ``cell_ready`` paths across the top and the row builder are
written to ``cell_ready.rpt`` in each functional session.

``flat-timing`` failed in runs ``levels-1`` and ``levels-3`` and passed in
run ``levels-2``. In ``levels-1`` every hold miss ran from ``cell_ready``
into the enables of the row builder's output register (``u_output.out_q``),
whose flops hung on a leaf that also carried an SRAM clock pin (BUFx4,
150 ps of slew at SS) and were clocked about 115 ps after the top's mean.
The row builder alone met these paths, because there the budget counts from
its own mean arrival, 25 ps after the top's. Two drivers at the top
(``scan_out_gate_10`` and ``_11``) also lacked parasitics, because each
shared its name with its output net.

In the second generation the same input sets the worst setup path,
``cell_ready`` to ``u_output.out_q[16]``. On the layout flow's parasitics
(``levels-2``) it passed with 3.3 ps. On the sign-off parasitics
(``levels-3``) it misses by 1.8 ps on two endpoints, as the top's own
sign-off does at the row builder's pin. The top spends 47 ps from the port
to the row builder's input buffer, 30 of them in wire, where the two levels'
budgets leave it 30 ps.

================= ============ ============ ============ ============
Partition         Clock pin    Insertion    Offset       Offset
                  (SS)         (SS)         (SS)         (FF)
================= ============ ============ ============ ============
``u_lane0``       343.4 ps     267.2 ps     6.8 ps       3.4 ps
``u_lane1``       342.4 ps     267.2 ps     5.8 ps       -1.0 ps
``u_lane2``       348.3 ps     263.3 ps     7.7 ps       10.2 ps
``u_lane3``       345.2 ps     263.2 ps     4.6 ps       8.1 ps
``u_row_builder`` 287.1 ps     323.2 ps     6.4 ps       0.0 ps
================= ============ ============ ============ ============

The table gives run ``levels-3``. The top's registers lie at 603.8 ps on
average at SS (346.7 ps at FF), and every partition's mean lies within
11 ps of them. The register pairs across the partition pins have skews from
-14.0 to 34.2 ps at SS and from -10.4 to 21.5 ps at FF, within the 62.5 ps
bound, so ``level-clocks`` passed, as it did in ``levels-2``. The widest
pair is a lane 3 result register into the row builder's lane 3 head
register. In ``levels-1`` the partitions lay 19 to 33 ps after the top at SS
and the widest pair was 59.8 ps apart (``cfg_weight[64]`` into lane 1). The
lanes' earliest registers are clocked about 130 ps before their mean at SS,
which the lane's own sign-off accepts, since none of them is at a port.

Run ``levels-4`` read the whole sign-off runs of the final layouts
(``signoff-bvp_lane-4``, ``signoff-bvp_row_builder-4`` and
``signoff-bvp_top-3``, the default inputs) and both targets passed. Flat
timing gave setup +4.9 ps at SS and hold +1.7 ps at FF in the functional
mode, and +338.6 ps and +1.7 ps in the shift mode, with every driver
annotated. Every partition's registers lay within 11.6 ps of the top's mean
arrival (lane 0 at +6.0 ps and the row builder at +11.6 ps at SS), and the
register pairs across the partition pins had skews from -21.0 to 36.3 ps at
SS.

Both targets on bad inputs failed as they must, on the inputs of run
``levels-2``, which pass. With the clock at 900 ps,
``flat-timing-short-period`` found -346.7 ps of setup slack on 13,252
endpoints. With the row builder's parasitics at ``u_lane0``,
``level-clocks-wrong-spef`` found 43,104 drivers without parasitics and
register pairs 84.3 ps apart. The default ``make flat-timing`` on the
sign-off runs of the first generation failed too, since the top's
parasitics from its first run do not parse.
