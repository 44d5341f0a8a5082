Clock and hold measurement of release 1.0
=========================================

Hold repair left 34,411 buffers named ``hold*`` in release 1.0, 14.8% of its
232,363 placed cells: 5,864 in each lane, 8,920 in the row builder and 2,035
at the top. Sign-off gives a clock skew of 41.6 ps in the lane, 37.1 ps in
the row builder and 15.1 ps at the top against 8 ps of hold uncertainty. Run
``clock-measure-1.0`` measures what these buffers serve, what launch and
capture registers share of the clock tree, the skew between them and how
much hold slack each step from the clock tree stage to flat timing takes
away. Its tables are the inputs of the clock tree, scan order and hold
margin work of the next release.

What was run
------------

The source is release 1.0 (commit ``0c18ef7``), with the layouts that clean
run ``clean-3`` rebuilt (``lane-final-9``, ``row-builder-final-12``,
``top-final-19``). Each level's final copy (database, netlist, parasitics),
its views, its clock tree stage database (``4_cts.odb`` of the routed flow
variant) and the flat timing liberty copies were copied into an empty build
folder and touched, and the scripts ran at commit ``208dc89``::

   make clock-measure-bvp_lane clock-measure-bvp_row_builder clock-measure-bvp_top
   make clock-measure-negative

Every level ran eight timer sessions of four threads, one mode and one corner
each: the final copy with its extracted parasitics in both modes at FF, SS
and TT, and the clock tree stage with placement parasitics in both modes at
FF. The top read the partitions' views of each corner. Flat timing ran
first, once for all levels, in both modes at FF from the same final
netlists and parasitics (``LEVELS_SOURCE=flow``), with the per-endpoint
list that commit ``1132c15`` added.

=================== ======== =============================================
Step                Time (s) Result
=================== ======== =============================================
Flat timing, FF     353      func and shift, hold WNS +0.7 ps in both
``bvp_lane``        30       8 sessions and the tables
``bvp_row_builder`` 34       8 sessions and the tables
``bvp_top``         20       8 sessions and the tables
Negative test       10       all five bad inputs caught
=================== ======== =============================================

The first command took 437 s in all. Each session reads the worst hold path of
every endpoint, not every path, which keeps a level under a minute.

The sessions agree with the release figures where both exist. Hold WNS at
FF is +3.4 ps in the lane, +5.5 ps in the row builder and +1.0 ps at the top,
as the flow's final reports give. Sign-off's own extraction gives +2.2, +4.0
and +0.2 ps, and the release's flat timing, which read it, +0.2 ps.

The summary tables are committed under ``runs/clock-measure-1.0/LEVEL/``,
written by ``flow/clock_measure.py`` through the make rule. The full tables
(every hold buffer, every register pair) come to 27 MB and are not
committed. The same command rebuilds them in ``build/LEVEL/measure/`` in
about seven minutes.

Hold buffers by kind
--------------------

Every hold buffer is followed along the worst hold path through it at FF in
either mode. The table gives the kind of the pin that it drives, of the
first pin past its chain of hold buffers, and of the first pin that is no
buffer at all. ``logic`` is a gate or inverter input.

=========== =========== ====== ====== ====== ====== ====== ======= =======
Level       Pin         scan   data   macro  logic  buffer untimed all
                        (SI)   (D)
=========== =========== ====== ====== ====== ====== ====== ======= =======
lane        driven      3,078  715    28     57     1,986  0       5,864
lane        chain end   3,648  2,076  60     71     9      0       5,864
lane        final       3,648  2,082  63     71     0      0       5,864
row builder driven      1,892  2,387  61     268    4,312  0       8,920
row builder chain end   2,159  4,811  67     432    1,451  0       8,920
row builder final       2,159  5,634  67     1,060  0      0       8,920
top         driven      168    80     0      66     1,721  0       2,035
top         chain end   174    168    0      168    1,517  8       2,035
top         final       174    168    0      1,685  0      8       2,035
=========== =========== ====== ====== ====== ====== ====== ======= =======

The totals equal the counts of release 1.0. A count made before this run
gave a slightly different split (lane 3,633 at SI and 2,060 at D, row
builder 4,809 at D, 2,158 at SI and 1,408 at a further buffer). Its method
is not recorded. Neither the timed path nor the netlist followed through
``hold*`` cells reproduces it exactly. The netlist gives 3,647 at SI and
2,076 at D in the lane, and 4,804, 2,158 and 1,451 in the row builder, where
24 buffers reach two kinds. The same count gave 9,240 scan flops a lane,
and the lane's netlist holds 9,293. At the top, 1,517 chains end on a buffer
that is not a hold buffer, in front of logic, and 8 buffers lie on no timed
path.

What the hold buffers serve
---------------------------

Each buffer's worst path is sorted by its ends: a scan hop (``QN`` into
``SI``), a path from an input port, a path from or to a macro or partition
pin, or another register-to-register path. Slack is the worst path through
the buffer, at FF over both modes and at SS.

=========== ================================ ======= ======= =========== ===========
Level       Worst path                       Buffers Share   FF min/p50  SS min/p50
                                                             (ps)        (ps)
=========== ================================ ======= ======= =========== ===========
lane        scan hop, different leaves       3,647   62.2%   6.3 / 19.7  28.3 / 63.1
lane        from an input port               2,005   34.2%   12.2 / 24.7 60.2 / 101.2
lane        from or to a macro               194     3.3%    16.8 / 33.4 50.5 / 113.8
lane        other register pair              18      0.3%    24.3 / 29.5 87.7 / 108.1
row builder scan hop, different leaves       2,154   24.1%   8.8 / 21.0  39.2 / 64.0
row builder from an input port               6,148   68.9%   5.9 / 35.0  14.3 / 98.0
row builder from or to a macro               244     2.7%    12.6 / 21.2 83.9 / 101.3
row builder other register pair              374     4.2%    27.3 / 40.5 84.6 / 117.5
top         scan hop, different leaves       169     8.3%    14.8 / 20.4 43.0 / 63.0
top         from an input port               1,857   91.3%   1.0 / 17.0  30.6 / 69.1
top         other register pair              1       0.05%   26.0        83.0
top         no timed path                    8       0.4%
=========== ================================ ======= ======= =========== ===========

Of the row builder's scan hop buffers, 11 sit between flops under the same
clock gate. No hold buffer in any level serves a scan hop between flops on
the same leaf. Over the whole chip (four lanes), 16,911 hold buffers (49.1%)
serve scan hops between flops on different leaves and 16,025 (46.6%) serve
paths from input ports.

Clock sharing of register pairs
-------------------------------

Every register-to-register endpoint at FF is one pair, launch and capture
clock pin of its worst hold path. ``self`` is a register that feeds itself,
``leaf`` a pair on one leaf buffer, ``gate`` a pair under the same nearest
clock gate on different leaves, and ``branch`` a pair that meets higher up
(``register_pairs.csv`` names that driver and its depth). The functional and
shift modes give the same pairs, because the library's hold checks at ``D``
and ``SI`` do not depend on ``SE``.

=========== ============ ====== ====== ====== ====== ======
Level       Paths        Pairs  self   leaf   gate   branch
=========== ============ ====== ====== ====== ====== ======
lane        all          18,107 8.3%   17.0%  0.9%   73.8%
lane        scan hops    9,291  0      31.5%  1.7%   66.8%
lane        functional   8,366  17.9%  1.9%   0      80.1%
row builder all          16,224 3.6%   32.4%  15.7%  48.3%
row builder scan hops    9,081  0      53.1%  9.9%   37.0%
row builder functional   5,583  10.5%  7.8%   29.4%  52.3%
top         all          9,656  10.0%  21.5%  0.2%   68.4%
top         scan hops    3,105  0      53.2%  0.5%   46.3%
top         functional   1,822  52.7%  23.2%  0      24.0%
=========== ============ ====== ====== ====== ====== ======

The rest are paths from or to macros: 450 in the lane, 1,560 in the row
builder and 4,729 at the top, where they end at the partitions' pins, which
the clock reaches earlier by the insertion delay.

Skew
----

Skew is the capture clock pin's arrival less the launch pin's, each midway
between its early and late arrival, so that a positive skew takes hold
margin. Scan hops in the functional mode:

=========== ====== ====== ===== ===== ===== ===== ==== === === ==== ==== ====
Level       Corner Class  Pairs min   p1    p5    p25  p50 p75 p95  p99  max
=========== ====== ====== ===== ===== ===== ===== ==== === === ==== ==== ====
lane        FF     leaf   2,923 -2.6  -1.2  -0.7  -0.1 0.0 0.1 0.7  1.4  2.6
lane        FF     gate   160   -11.0 -5.5  -2.8  -0.9 0.0 0.7 1.8  2.5  5.2
lane        FF     branch 6,208 -34.7 -20.9 -9.8  -2.2 0.0 2.2 9.7  20.9 34.8
lane        TT     branch 6,208 -31.8 -20.6 -10.3 -2.5 0.0 2.5 10.0 20.3 31.9
lane        SS     branch 6,208 -32.6 -21.4 -11.1 -3.0 0.0 3.0 11.3 21.4 32.2
row builder FF     leaf   4,818 -3.8  -1.4  -0.7  -0.1 0.0 0.1 0.7  1.4  3.3
row builder FF     gate   900   -8.7  -5.5  -3.5  -1.0 0.0 1.1 3.3  5.2  7.4
row builder FF     branch 3,363 -25.9 -15.6 -8.3  -2.0 0.0 2.0 7.9  16.2 27.2
row builder TT     branch 3,363 -27.6 -15.7 -9.1  -2.5 0.0 2.5 8.7  16.0 28.8
row builder SS     branch 3,363 -29.3 -19.2 -10.3 -3.6 0.0 3.6 10.4 18.9 30.5
top         FF     leaf   1,653 -2.0  -0.9  -0.6  -0.2 0.0 0.1 0.6  1.0  1.9
top         FF     branch 1,437 -9.3  -6.6  -2.1  -0.7 0.0 0.7 2.1  7.5  9.2
top         SS     branch 1,437 -9.5  -4.0  -2.1  -0.7 0.0 0.7 2.1  4.2  9.8
=========== ====== ====== ===== ===== ===== ===== ==== === === ==== ==== ====

Functional flop-to-flop pairs on different branches at FF spread from -23.7
to +25.2 ps (p1 to p99) in the lane, -14.7 to +15.4 ps in the row builder and
-5.8 to +9.4 ps at the top. Below -30 ps lie 44 lane pairs, 11 in the row
builder and 1 at the top, 37 of them clock gate enables, whose capture pin
lies above the gated leaves. ``skew.csv``
has every mode, corner and class, and ``skew_histogram.csv`` the counts in
10 ps bins.

Hold margins
------------

The clock tree stage's estimate is compared endpoint by endpoint with the
final extracted timing, both at FF in the functional mode. A negative
figure is slack lost on the way from the tree to the final layout.

=========== ========= ========= ======= ======= ====== ===== =====
Level       Endpoints Count     min     p1      p5     p50   p95
=========== ========= ========= ======= ======= ====== ===== =====
lane        all       19,932    -25.1   -10.4   -5.2   +0.5  +13.2
lane        SI        9,293     -11.6   -4.9    -2.7   +0.2  +8.3
lane        D         9,292     -21.3   -10.5   -5.1   +1.0  +14.8
row builder all       19,285    -45.8   -22.6   -11.1  +0.1  +12.9
row builder SI        9,083     -30.2   -4.5    -2.1   +0.2  +10.8
row builder D         9,082     -37.4   -14.3   -12.0  +0.1  +14.9
row builder macro     828       -45.8   -42.0   -35.3  -9.6  +1.0
top         all       11,263    -107.3  -36.1   -16.3  -0.7  +3.0
top         SI        3,107     -17.3   -3.5    -2.4   -0.2  +0.9
top         D         3,112     -13.4   -8.1    -4.8   -0.5  +2.5
top         partition 4,740     -107.3  -41.6   -31.2  -3.7  +2.5
=========== ========= ========= ======= ======= ====== ===== =====

Hold repair had placed 4,714 of the lane's hold buffers (80%), 6,601 of the
row builder's (74%) and all of the top's by the clock tree stage.

Flat timing is compared with each level's own timing at the endpoints that
both time, at FF in the functional mode. A positive figure is slack that
the level's port budgets withhold.

================ ============= ====== ======= ====== ====== =======
Level            Endpoints     Count  min     p5     p50    p99
================ ============= ====== ======= ====== ====== =======
lane (each)      from register 18,107 -0.2    0.0    0.0    +10.7
``u_lane0``      from port     789    +6.4    +50.5  +65.3  +103.8
``u_lane1``      from port     789    +6.4    +88.6  +125.6 +172.3
``u_lane2``      from port     789    +6.4    +94.0  +133.0 +258.4
``u_lane3``      from port     789    +6.4    +92.7  +131.8 +316.7
row builder      from register 16,224 -0.2    0.0    0.0    +8.6
row builder      from port     2,796  +5.3    +11.8  +45.3  +159.1
top              from register 5,220  -1.4    0.0    0.0    +33.4
top              from port     1,293  -0.3    -0.2   -0.1   +0.5
================ ============= ====== ======= ====== ====== =======

In the shift mode the worst losses are -2.3 ps (lane) and -29.7 ps in the
row builder, at its five ``u_output`` clock gate enables fed from
``cell_ready``, which keep +25.1 ps in flat timing.

Endpoints by their final hold slack at FF (functional mode, slack after the
8 ps uncertainty), with the hold buffers on their worst paths:

=========== ========= ========== ============= =============
Level       0 to 5 ps 5 to 10 ps 10 to 15 ps   15 to 20 ps
=========== ========= ========== ============= =============
lane        7 (0)     432 (21)   1,580 (443)   2,254 (1,576)
row builder 0 (0)     160 (67)   1,340 (1,138) 2,044 (1,633)
top         2 (3)     55 (66)    772 (960)     1,491 (1,526)
=========== ========= ========== ============= =============

Conclusions
-----------

* Almost half of all hold buffers (49%) pay for scan hops between flops on
  different leaves, and none for a hop within one leaf. In the lane that is
  62% of its buffers. A scan order that stays on a leaf, or on the leaves of
  one clock gate, removes the need at its source. Scan hop skew on one leaf
  stays within 3.8 ps at every corner and under one clock gate within
  11.3 ps, against 16 to 35 ps (p99 to worst) between branches of the
  partitions.
* Another 47% serve paths from input ports: 91% of the top's buffers, 69% of
  the row builder's and 34% of the lane's. In the functional mode, flat
  timing gives every such endpoint of the partitions at least 5.3 ps more
  hold slack than the partition's own port budget (median +45 ps in the row builder, +65 to
  +133 ps in the lanes), and the lane's port buffers keep at least 12 ps at
  FF and 60 ps at SS. These buffers answer the port hold budgets, which flat
  timing shows to be pessimistic. Whether they could go was not checked.
* Only 17 to 32% of the register pairs share a leaf, 4 to 10% are a register
  feeding itself, and most scan hops in the lane (67%) cross branches. For
  scan hops at FF, skew on one leaf stays within 1.4 ps (p1 to p99), under
  one clock gate within 5.5 ps, and between branches reaches 16 to 21 ps
  (p99) and 35 ps at worst.
* From the tree stage to the final layout an endpoint loses up to 5.2 ps in
  the lane, 11.1 ps in the row builder and 16.3 ps at the top in 5% of the
  cases, and up to 25, 46 and 107 ps at worst. The worst cases are the row
  builder's SRAM pins and the top's partition pins. Flat timing takes no more
  than 0.2 ps from the partitions' register paths in the functional mode,
  and 2.3 ps (lane) and 3.4 ps (row builder) in the shift mode.
* At FF, 439 lane endpoints, 160 in the row builder and 57 at the top now
  keep less than 10 ps of hold slack, and a further 3,834, 3,384 and 2,263
  less than 20 ps. A repair margin raised to 10 or 20 ps would work on
  these.

Not checked
-----------

* The per-kind split of the hold buffers differs from the earlier count
  named above by up to 43 buffers a kind, and the lane's scan flops by 53.
  The totals match.
* Flat timing read the layout flow's extraction, as the level sessions do,
  so that the comparison shows context alone. Sign-off's extraction gives
  0.5 to 1.5 ps less hold slack at the worst endpoint at FF and was not
  compared endpoint by endpoint.
* Each endpoint contributes its worst hold path only. A register that
  launches several paths into one endpoint is counted once, and the pairs
  at SS and TT are taken from the worst paths at those corners.
* The clock tree stage's figures rest on placement parasitics, as the flow
  used them at that stage. Why the port paths got buffers that now keep 12 ps
  or more at FF was not examined.
* At the top the partitions are timing models, so a pair that ends at a
  partition pin shows that pin's arrival, not the register inside.
* ``runs/runs.csv`` records layout runs with their setup slack, cells and
  area, which this run does not measure, so it has no row for it.
