Throughput
==========

The throughput runs of the top-level testbench print ``FIGURE
points_per_kcycle``, the points accepted at ``pt_ready`` per 1,000 cycles from
the first to the last accepted beat. The goal is at least 3,980 in every run.
At ``cb79331`` the runs gave 3,397 (workload), 2,857 (pillar4) and 3,992
(pillar16, pillar32). Four changes of the RTL bring every run to 3,998.

Measurement
-----------

The counts below come from a probe module that was bound into the testbench
in a private Verilator build and is not part of the repository. It counted,
per cycle inside the figure's window, the dealer's stalls and their reason,
the lane queues, pass-2 reservations, the result buffers, the row builder's
acceptance and the readout. For every cycle in which the row builder found no
lane with the expected serial, it also recorded where that segment was.

At ``cb79331``, in the workload run (3,014 cycles for 10,240 points):

========================================================== =========
Count                                                      Cycles
========================================================== =========
``pt_ready`` low                                           454
Dealer stalled, more new segments than eligible lanes      420
Dealer stalled, point credits                              30
Row builder with no lane holding the expected serial       1,031
Lane with both result buffer slots reserved (each lane)    1,302 to 1,347
Lane result valid and not ready (each lane)                882 to 932
Bank write blocked, merge busy, token hold, skid full      0
========================================================== =========

Of the 1,031 cycles without a match, 674 waited for a segment that pass 2 had
reserved but not yet written and 167 for a result that sat in its lane's
result buffer. The pillar4 run (2,867 cycles for 8,192 points) stalled the
dealer for 815 cycles, every one of them on a lane without a segment credit,
and 759 of its 885 cycles without a match waited for a result held in a lane.
The pillar16 and pillar32 runs lost 4 cycles, all at the first beat while
the configuration apply counted its drained cycles.

Causes and fixes
----------------

The dealer ranked the lanes by the point credits of the previous cycle, so
the lane that had just taken a four-point segment still ranked first and took
the next one too (serials 0 and 1 to lane 0, 2 and 3 to lane 1, and so on).
The row builder's single register per lane took a result only every other
cycle, so two consecutive serials on one lane cost an extra cycle, and the
segment credits ran out. The ranking is now registered from the counts after
a dealt beat and after a waiting beat, with ``in_take`` selecting between the
two orders, which makes it the ranking by the current credits (``7fe8075``).

Pass 2 reserves a result buffer slot at a segment's last read, the result
arrives 6 cycles later, and it then waits in serial order behind the other
lanes. With two slots, pass 2 stopped behind that wait in runs of short
segments and the segment credits ran out. The buffer now has four slots that
shift forward on acceptance (``2aa6027``, ``b8ac9c1``). The data selects come
from the registered slot codes, so ``result_ready`` still reaches only the
clock gate enables.

The row builder now holds two results a lane, the older one in the head
register that the serial compare reads, and ``result_ready`` is registered
from the count after the cycle (``9fce9a0``). A lane can then deliver a
result every cycle.

The configuration apply waited for four drained cycles counted only while the
first beat of a committed frame waited, which held every such frame for 4
cycles after an idle period. The count now runs whether or not a beat waits
(``7038c3a``). The beat still waits for the apply cycle itself, because the
cutter must see the new window, which is the one cycle left in every run.

The specification's subsections on the distributor, the lane pipeline and the
row builder's acceptance state the new rules and the reason for each.

Figures
-------

Every figure is from ``make bench-verilator`` or the same files built in
Verilator at the named commit, and every run passed.

========= ============================== ======== ======== ======== ========
Commit    Change                         workload pillar4  pillar16 pillar32
========= ============================== ======== ======== ======== ========
cb79331   Before                         3,397    2,857    3,992    3,992
7fe8075   Ranking by current credits     3,360    3,992    3,992    3,992
b8ac9c1   Four-slot lane result buffer   3,975    3,992    3,992    3,992
9fce9a0   Two results a lane in the      3,993    3,992    3,992    3,992
          row builder
7038c3a   Apply counts ahead             3,998    3,998    3,998    3,998
========= ============================== ======== ======== ======== ========

The same runs in the simulator at ``7038c3a`` gave the same four figures, and all eleven
runs passed in both simulators.

The workload case is a single draw. Eight more workload draws (seeds 11 to
18) and two pillar4 draws (seeds 21 and 22), written from the case generator
into a private folder and not committed, gave 3,327 to 3,389 and 2,857 at
``cb79331`` and 3,998 in every draw at ``7038c3a``. With the four-slot buffer
but without the row builder change, the same draws spread from 3,915 to
3,993, which is why both changes were kept.

At ``7038c3a`` the workload run accepts its last point 2,561 cycles after the
first, and its last cell leaves 311 cycles later, which is the readout of the
last row and the pipeline. The figure therefore follows the processing rate
and is not inflated by the lane queues filling.

Synthesis
---------

``make synth-LEVEL`` on 4 threads at ``7038c3a``, against the same script on
the RTL of ``cb79331``, which matches ``synth-3`` (no RTL change between
``d640b56`` and ``cb79331``). The estimate met 1.25 ns with 4 ps to spare at
the top, 5 ps at the lane (latest path from ``u_pass2.product_first`` to
``u_result_buffer.g_slot[1].channel_q[196]``) and 3 ps at the row builder
(from ``u_merge.shift_held_q[4]`` to ``u_merge.held_q[73]``).

================ ============== ============== ================ ==============
Level            Cells before   Cells after    Flops            Estimate
================ ============== ============== ================ ==============
bvp_lane         28,242         30,608         8,493 to 9,293   4 to 5 ps
bvp_row_builder  32,339         37,606         7,438 to 9,066   0 to 3 ps
bvp_top          10,513         10,606         3,117            0 to 4 ps
================ ============== ============== ================ ==============

With four lanes the block grows by 14,824 cells: 9,464 in the lane result
buffers, 5,267 in the row builder's second entries and 93 at the top. ``make
synth-check`` passed (SLVT 4.2%, 6.4% and 1.9%).

Not run
-------

* The equivalence proofs of the new netlists (``make equiv-LEVEL``) and the
  loop proof, whose modules did not change.
* Placement and routing. The lane and the row builder were sized for their
  old cell counts (utilization 57.1% and 53.5% at ``lane-place-2`` and
  ``row-builder-place-2``), so both must be placed again with about 8% and
  16% more cells.
* The cycle estimate in the model still describes the lane queue and the
  credits only, and was not changed.

Dealer rule and queue depth
===========================

The runs above hold pillars of 4, 16 and 32 points and of 1 to 9. Pillars of
17 points, of 49 to 72 and of several larger sizes lost up to 9% of the rate,
which no run showed. Commit ``272e71e`` changes the dealer's rule and deepens
the lane input queue from 24 to 32 entries.

Measurement
-----------

Every cell of a two-row window held one pillar of ``p`` points, packed four
points a beat, in a scratch copy of the testbench with deeper stimulus and
cell memories (not in the repository). Mixed sizes filled 48 rows, four draws
each. Points per 1,000 cycles, on the RTL of ``041cf3e`` and of ``272e71e``:

=========================================== =================== ===================
Pillars                                     ``041cf3e``         ``272e71e``
=========================================== =================== ===================
``p`` = 4 to 72, 96, 100, 112, 128 to 131,  3,628 (``p`` = 58)  3,992 (``p`` = 4)
200, 256, 257, least
``p`` = 17                                  3,732               3,998
``p`` = 58                                  3,628               3,999
``p`` = 60                                  3,753               3,999
1 to 8 points drawn uniformly               3,965 to 3,980      3,995 to 3,999
1 to 7 points drawn uniformly               3,860 to 3,887      3,922 to 3,958
=========================================== =================== ===================

Causes
------

A cycle model of the dealer and the four credit loops
(``model/dealer_rate.py``) repeats the RTL's rates within 3 per 1,000 (3,734
for ``p`` = 17, 3,628 for 58, 3,843 for 49 with the old rule). Its traces show
three ways in which a segment gets a lane that cannot take its later beats:

* The new segments of a beat took the ranked lanes in slot order, so a
  one-point segment that ended a pillar in slot 0 took the best lane and the
  16-point segment that began in slot 1 took the next one.
* The ranking ignored the points that the same beat gave to the lane of the
  open segment, which could then also take the next pillar's first segment.
* With four segments a pillar (``p`` = 49 to 64) the choice settles into a
  fixed rotation. At ``p`` = 60 the model gave lane 0 a 16-point segment at
  12 credits in every pillar, so its fourth beat waited one cycle in 16.

Fix
---

The lane of a segment that is still open now ranks last, and a new segment
that is still open after its beat takes the first lane. Both decisions use
registered ranks and the cutter's registered slot flags. The rule alone does
not reach the bound. The model's least rate over ``p`` = 4 to 300:

======================================================= ============ ============ ============
Rule                                                    24 entries   28 entries   32 entries
======================================================= ============ ============ ============
Old rule                                                3,628        3,875        3,999
Open lane last, open new segment first (``272e71e``)    3,631        3,884        3,999
Same beat's points counted, open new segment first      3,627        3,880
Lane with the fewest credits of at least 13 or 16       3,423 to     3,778 to
for an open segment                                     3,577        3,876
======================================================= ============ ============ ============

The queue therefore has 32 entries. With them, both the old and the new rule
reach 3,998 or more for every size from 4 to 300 and for mixed sizes in the
model. The new rule is kept, because it removes the two wrong choices that
the traces show.

Tests
-----

The locked testbench prints one figure a run, over all of its points. The
new cases therefore ride in ``pillar16`` and ``pillar32`` as further frames of
the same window, with no drain or apply inside the figure
("Bludenz-BVP verification", section Throughput runs). A first version with
a measurement phase operation in the testbench was withdrawn, since it
changed the locked testbench.

========== ============================================ =========== ===========
Run        Frames                                       ``041cf3e`` ``272e71e``
========== ============================================ =========== ===========
pillar16   16, then 17, then 58 points a pillar         3,707       3,999
pillar32   32 points in every other cell, then 14       3,965       3,996
           frames of 1 to 8 points
average4   1 to 7 points, exactly 4 a row on average    3,910       3,950
========== ============================================ =========== ===========

``average4`` runs outside the sign-off bench and stayed below 3,980. Its loss
is not in the dealing, since the model gives 3,999 for it. It was put at the
row builder's readout by reasoning; the trace in section Result slots and
serial order found the cause elsewhere.

Not run
-------

* The model has no segment credits and no row builder. The RTL runs above
  hold both.
* Queues of 28 entries with other rules than those in the table.

Result slots and serial order
=============================

Pillars of 1 to 7 points that average four, with every cell occupied, lost
1.5% of the rate at ``272e71e``: 3,940 to 3,960 points per 1,000 cycles over
48 rows of sizes in pairs of ``x`` and ``8 - x`` (1,024 points in every row),
and 3,930 to 3,958 for sizes drawn uniformly. Commit ``bc269c3`` gives the
lane's result buffer six slots in place of four.

Measurement
-----------

A trace module in a scratch copy of the testbench (deeper stimulus and cell
memories, not in the repository) wrote one line for each segment's deal,
pass-1 start, pass-2 start and end, acceptance at the row builder and take,
for each cycle in which the row builder's input could take a result but
found its next serial missing while another lane's result waited, for each
cycle in which pass 2 waited for a result slot, and for each beat that the
dealer held. One paired draw (seed 3001, 48 rows):

=================================================== =========== ===========
Count                                               Four slots  Six slots
=================================================== =========== ===========
Points per 1,000 cycles                             3,941       3,996
Input cycles with the next serial missing           218         44
of which the serial's pass 2 had ended              218         44
Beats held by the dealer, all for segment credits   180         9
Lane cycles with pass 2 waiting for a slot          817         115
Cycles with a result waiting for a bank             0           0
=================================================== =========== ===========

In every cycle in which the input missed its next serial, pass 2 had issued
that segment's last point only 4 to 6 cycles before, and its start had
waited about 30 cycles behind earlier segments of the same lane. Those had
stopped at their last point, because the lane's slots (four in the lane, two
in the row builder) held later results that waited for serial order. The
loop from a take at the row builder to a result in the freed slot is about
nine cycles, so six slots cannot carry a lane through a run of close
serials. The banks never held a write, so the readout was not the cause.

Fix
---

``bvp_lane_result_buffer`` has six slots (``DEPTH`` 6). Points per 1,000
cycles over 48 rows, by the slots in the lane; the uniform draws are the 15
of seeds 2000 to 2023 whose pillars average four points or more:

=========================================== ============ ============ ============ ============
Pillars of 1 to 7 points                    Four slots   Five slots   Six slots    Eight slots
=========================================== ============ ============ ============ ============
Paired, eight draws                         3,940 to     3,976 to     3,992 to     3,999
                                            3,960        3,990        3,999
Uniform, 15 draws averaging four or more    3,930 to     3,957 to     3,968 to     3,978 to
                                            3,958        3,980        3,993        3,998
Uniform draws reaching 3,980                0 of 15      1 of 15      9 of 15      14 of 15
=========================================== ============ ============ ============ ============

Six slots are kept. Five miss the paired draws, and eight add another 812
flops to a lane that already misses its utilization. Uniform draws still
lose at six slots, since a run of short pillars brings more than one result
a cycle, which the slots must hold until the input catches up: the trace of
the slowest draw (seed 2014, average 4.0009 points, 3,968) shows 125 input
cycles with the next serial missing, 97 held beats, 460 lane cycles waiting
for a slot, and no bank wait. Draws that average fewer than four points
(9 of the 24) are bounded by their average, since the input takes one
result a cycle. The 83 two-row and 48-row cases of section Dealer rule and
queue depth (constant sizes of 4 to 72 and 96 to 257 points, and mixes of 1
to 8) give the same rates as at ``272e71e``, but one draw of 1 to 8 points,
which rises from 3,995 to 3,999; the least is 3,992 (``p`` = 4).

Tests
-----

``pillar4`` now sends six 4-row frames of 1 to 7 points after its 4-point
frame: three paired and three uniform from size seeds 1, 3 and 6, whose
frames average 4.06, 4.06 and 4.04 points. It gives 3,972 on the RTL of
``272e71e`` and 3,998 on that of ``bc269c3``. ``average4`` gives 3,950 and
3,994. ``score_word_wrap`` needed 52 row-2 pillars in place of 44 to fill the
ring before pass 2 stops, since each lane holds two more results; with 44 it
met no score word a lap behind and failed.

Not run
-------

* More segment credits with a deeper descriptor queue. Four lanes of 32
  segments in flight would exceed what the 7-bit serial can tell apart.
* A change of the row builder's input to take more than one result a cycle,
  which its single-ported banks could not write.
* Uniform draws over more than 48 rows, and seeds beyond the 24 above.


Row builder input and segment credits
=====================================

With six result slots in each lane (``bc269c3``), frames whose rows hold
exactly 1,024 points reached 3,980, but frames whose pillar sizes are drawn
independently and uniformly from 1 to 7 points, and average four or more,
did not in most draws. Commit ``00fbadd`` gives the row builder's input
three entries a lane in place of two, the dealer 28 segment credits a lane in
place of 16, and the lane's descriptor queue 28 entries in place of 16, each
behind its own clock gate. Commit ``f34c630`` had four entries and 24
credits; its layout is in section Layout of the first form.

Measurement
-----------

A scratch copy of the testbench with deeper stimulus and cell memories (not
in the repository) ran frames of 48 rows, and of 31 rows, from
``model/make_cases.py``'s throughput case: every cell holds one pillar, sizes
drawn row by row from their own seed, kept only when the frame averages four
points or more (49,152 points for 48 rows), packed four a beat, with
``cell_ready`` held at 1. The 256 draws of 48 rows are the first 64 kept
seeds from 10000 and the first 192 from 30000; the 48 draws of 31 rows are
the first kept from 20000. Points per 1,000 cycles, Verilator, at RTL
``c4d1e45`` (two row builder entries, 16 credits, 16 descriptors) and with
one or more of these changed:

===================================== ============ ============ =============
Lane slots, row builder entries,      48 rows,     48 rows,     31 rows,
credits (descriptors)                 64 draws     256 draws    48 draws
===================================== ============ ============ =============
6, 2, 16 (16), ``c4d1e45``            3,965-3,990  3,958-3,997  3,971-3,999
                                      37 below     155 below    9 below
8, 2, 16 (16)                         3,975-3,999               3,975-3,999
                                      8 below                   1 below
12, 2, 16 (16)                        3,976-3,999               3,977-3,999
                                      2 below                   1 below
6, 2, 24 (32)                         3,971-3,999               3,988-3,999
                                      8 below
6, 2, 28 (32)                         3,977-3,999  3,973-3,999  3,993-3,999
                                      4 below      11 below
8, 2, 24 (32)                         3,985-3,999  3,980-3,999  3,991-3,999
8, 2, 28 (32)                         3,990-3,999  3,986-3,999  3,998-3,999
6, 4, 16 (16)                         3,978-3,999               3,979-3,999
                                      3 below                   1 below
6, 5, 16 (16)                         3,980-3,999  3,977-3,999  3,982-3,999
                                                   5 below
6, 6, 16 (16)                         3,981-3,999  3,979-3,999  3,985-3,999
                                                   2 below
6, 8, 16 (16)                         3,983-3,999               3,989-3,999
6, 10, 16 (16)                        3,986-3,999               3,992-3,999
8, 4, 16 (16)                         3,979-3,999               3,981-3,999
                                      1 below
6, 4, 20 (32)                         3,982-3,999  3,977-3,999  3,987-3,999
                                                   1 below
6, 6, 20 (32)                         3,986-3,999  3,984-3,999  3,992-3,999
6, 4, 24 (32)                         3,988-3,999  3,984-3,999  3,994-3,999
6, 4, 24 (24), ``f34c630``            3,988-3,999  3,984-3,999  3,994-3,999
6, 3, 24 (32)                         3,980-3,999  3,977-3,999  3,992-3,999
                                                   4 below
6, 3, 26 (32)                         3,982-3,999  3,981-3,999  3,995-3,999
5, 3, 28 (32)                         3,980-3,999  3,975-3,999  3,996-3,999
                                                   5 below
6, 3, 28 (32)                         3,986-3,999  3,984-3,999  3,999
6, 3, 28 (28), ``00fbadd``            3,986-3,999  3,984-3,999  3,999
===================================== ============ ============ =============

"Below" counts draws under 3,980; a blank count is none. The trials changed
the row builder's input as a plain register array, the credit count in the
dealer and the descriptor queue's depth; ``f34c630`` and ``00fbadd`` are the
design's own forms, and each gives the same 304 figures as its trial, draw
for draw.

A segment credit comes back when the row builder's input takes the result,
so the entries of that input add to what the block holds beyond the lanes'
credits, while lane slots are held within them. The descriptor queue holds
a segment between its passes in 65 bits, with its points in the ring's
register files, and a lane slot or a row builder entry holds a result in
406 bits. Four lanes of ``C`` credits and ``R`` row builder entries keep
``4 (C + R)`` segments in flight, which must stay below the 128 values of
the 7-bit serial: 28 credits allow three entries (124), and 24 allow four
(112).

Layout of the first form
------------------------

Build ``dev-16`` (a fresh clone of ``35422f0``, RTL of ``f34c630``) laid out
every level and signed off the lane and the row builder before it was
stopped:

=============================== ================ ================ ================
Figure                          ``clean-10``     ``dev-16``       Against
=============================== ================ ================ ================
Row builder, floorplan check    52.1%            60.1%            51.0% to 60.0%
Row builder, after layout       54.4%            61.3%
Row builder setup SS, sign-off  +35.6 ps         +21.2 ps         +29.2 ps
Row builder power, sign-off     43.53 mW         44.04 mW         43.64 mW
Row builder hold buffers        2,600            3,745
Lane setup SS, sign-off         +51.4 ps         +40.5 ps         +41.2 ps
Lane power, sign-off            28.32 mW         29.15 mW         28.33 mW
Lane sequential and clock power 7.01 mW          7.76 mW
=============================== ================ ================ ================

The row builder's worst path ran from the ``cell_ready`` input to
``u_output.count_q[0]`` through a hold buffer of 53.7 ps that the path's own
hold budget needed, since the output logic's clock now arrived 50 ps after
the reference register's at FF. Each result bit of the input fed four
entries, and the hold buffers on the row builder's port paths grew from
1,637 to 2,324 (a count of the hold buffers' chains in the DEF). The lane's
eight new descriptor entries clocked in every cycle. Three entries with 28
credits give the same least rate for half the row builder's new flops, and
the gated descriptor queue clocks one entry a write.

Constant sizes of 4 to 300 points (one case per size, 1 to 8 rows, at most
20,000 beats) give 3,998 to 3,999 at ``c4d1e45``, ``f34c630`` and
``00fbadd``.

Tests
-----

``pillar4`` is now one frame of 31 rows, as many as the bench's cell memory
holds, of sizes drawn uniformly from 1 to 7 points from size seed 20102
(4.0023 points on average), the slowest of the 48 31-row draws at
``c4d1e45``. It gives 3,971 there and 3,999 at ``00fbadd``. Its former
frames are the own run ``paired4`` (3,998 at both). ``average4`` gives 3,994
and 3,999. ``score_word_wrap`` needs 56 row-2 pillars in place of 52, since
each lane's results now fill one more row builder entry before pass 2 stops;
with 52 it met no score word a lap behind and failed.

Not run
-------

* Draws of 48 rows in the repository's bench, whose cell memory holds 31.
* The other throughput cases of section Dealer rule and queue depth, but for
  the constant sizes above and the sign-off and own runs.


Frames of 256 rows
==================

With three row builder entries and 28 credits a lane (``00fbadd``), frames
of 31 and 48 rows whose pillar sizes are drawn uniformly from 1 to 7 points
and average four or more reached 3,980, but frames of 256 rows, alone and
back to back, did not in most draws. Commit ``992fb4b`` gives the lane's
result buffer eight slots in place of six.

Measurement
-----------

The repository's testbench, whose stimulus and cell memories hold 262,144
entries since ``0a99488``, ran cases that a scratch script (not in the
repository) wrote with ``model/make_cases.py``'s functions: every cell of a
frame holds one pillar, the sizes are drawn uniformly and independently from
1 to 7 points from their own size seed, a frame is drawn again until it
averages four points or more, points are packed four a beat, ``cell_ready``
stays at 1, and a second frame follows the first in the same window with no
idle cycle. The draws are 16 frames of 256 rows (size seeds 1 to 16), 24
pairs of 256-row frames (101 to 124), 16 frames of 128 rows (201 to 216)
and 48 frames of 48 rows (301 to 348). Points per 1,000 cycles in Verilator,
on the RTL of ``46331f5`` with the result buffer's ``DEPTH`` at six (as
released), seven, eight and ten:

=============================== ============ ============ ============ ============
Frames, draws                   Six slots    Seven        Eight        Ten
=============================== ============ ============ ============ ============
One of 256 rows, 16             3,973-3,981  3,977-3,984  3,982-3,988  3,986-3,992
                                15 below     5 below
Two of 256 rows, 24             3,973-3,981               3,981-3,990
                                23 below
Two of 256 rows, the first 8    3,974-3,979  3,979-3,984  3,982-3,988  3,987-3,991
                                8 below      3 below
One of 128 rows, 16             3,980-3,988  3,982-3,993  3,985-3,996  3,989-3,999
One of 48 rows, 48              3,986-3,999               3,995-3,999
=============================== ============ ============ ============ ============

"Below" counts draws under 3,980; a blank count is none. Seven and ten
slots ran on the first eight pairs (seeds 101 to 108) alone, and on no
48-row frame. Every run ended BENCH PASS, with every cell right.

Cause
-----

No trace was taken for these runs. The figures follow the reading of
section Result slots and serial order: a lane that is still working on a
longer pillar holds the next serial, the other lanes' results wait in their
slots and in the row builder's entries, their pass 2 stops, their segment
credits run out and the dealer holds beats. With four points a pillar on
average neither the input nor the row builder has a cycle to spare, so each
such cycle is lost. The loss falls as slots are added and, at every depth,
grows with the frame, since the block's queues are empty when a lone frame
starts and take the first part of it: 48-row frames kept the bound at six
slots, 128-row frames only just, and 256-row frames did not.

Fix
---

``bvp_lane_result_buffer`` has eight slots (``DEPTH`` 8), the least depth at
which every draw above reaches 3,980. More segment credits or row builder
entries would put more than ``4 x (28 + 3) = 124`` segments in flight, past
what the 7-bit serial tells apart, while a lane's slots are held within its
credits. The two slots add 812 flops a lane; synthesis of the lane at
``992fb4b`` gives 37,332 cells, 12,956 flops, 77 clock gates and 6,336.0
um2 of cells, against 34,289, 12,140, 73 and 5,939.8 um2 at ``e3d7469``
(run ``clean-11``).

Every other throughput run keeps its figure at ``992fb4b`` (``make
bench-verilator``): ``workload`` 3,998, ``pillar16`` 3,999, ``pillar32``
3,997, ``average4`` 3,999, ``paired4`` 3,998 and ``uniform31`` 3,999.
Constant sizes of 4 to 300 points (one case per size, every cell occupied,
8 rows or fewer so that a case holds at most 20,000 beats) give 3,998 for
four sizes and 3,999 for the other 293.

Tests
-----

``pillar4`` of the sign-off bench now sends two frames of 256 rows from
size seed 114 (4.0080 and 4.0008 points on average), which gave 3,981 with
eight slots, the least of the 24 pairs with seed 116. It gives 3,974 on the
RTL of ``46331f5`` and 3,981 on that of ``992fb4b``, in Verilator and in the
simulator (``make bench``). Its former frame of 31
rows is the own run ``uniform31``. ``make bench-fault-result-slots`` gives
the buffer six slots again on a copy of the RTL and passes only when
``pillar4`` ends BENCH PASS below 3,980 (3,974); with ten slots in place of
six it fails, at 3,987. CI runs it. ``score_word_wrap`` needs 64 row-2
pillars in place of 56, since each lane holds two more results; with 56 it
met no score word a lap behind and failed.

Not run
-------

* Streams of more than two 256-row frames, which the bench's memories cannot
  hold.
* Seeds beyond those above, and the 256 draws of 48 rows and the 48 of 31
  rows of section Row builder input and segment credits at eight slots
  (``uniform31`` is one of those 31-row draws).
* The mixes of 1 to 8 points of section Dealer rule and queue depth at eight
  slots.
