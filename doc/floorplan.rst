Bludenz-BVP floorplan
=====================

Floorplan
---------

The die holds the top's own logic in a column along the west edge, the four
lanes in a row along the south edge and the row builder along the north edge,
east-aligned. ``flow/floorplan.py`` derives every size below from the
synthesized netlists and writes the floorplan of each level as Tcl (die and
core, pins, macro placement, taps and power grid). You run it through
``make pnr-floorplan``, and each ``place-<level>`` target runs it first.

Sizes
~~~~~

Each partition is sized from its synthesized cell area, with every plain flop
counted as the scan flop that replaces it (0.3645 um2 for ``SDFHx1`` against
0.2916 um2), plus its macros, at the utilization that the specification gives.
Areas are footprints from the LEF views. The outlines were frozen at the
sizes of the RTL freeze (54% in the lanes, 52% in the row builder). With its
32-entry input queue, eight-slot result buffer and 28 descriptors the lane
now fills 67.7% of its core, so the lanes miss the specification's 54%, and
with its three input entries a lane the row builder fills 54.9% of its own.
The rows give the synthesis of run ``clean-15`` (commit ``371486d``).

=================== ======== ============ ========= ============= ===============
Level               Cells    Cell area    Macros    Utilization   Die (um)
=================== ======== ============ ========= ============= ===============
``bvp_lane``        37,332   7,281 um2    796 um2   67.7%         110.78 x 112.13
``bvp_row_builder`` 41,743   7,172 um2    8,427 um2 54.9%         270.14 x 108.29
``bvp_top``         10,674   1,783 um2    blocks                  528.19 x 240.00
=================== ======== ============ ========= ============= ===============

The row builder is 108.29 um tall: its SRAMs (84 um) stand against the north
edge, and a strip of rows about 20 um high runs under them across the whole
width. Over an SRAM only M6 runs east to west, and at 92 um the traffic
between the logic columns overflowed it (see the run record "Row builder:
global route congestion"). Its width follows from its area. The lane's width and
height are solved together so that the die comes out at 2.2:1. With the core
area ``A`` of a lane, its core width ``w`` satisfies::

   4 w + W_fixed = 2.2 * (H_fixed + A / w)

where ``W_fixed`` is the west column (40 um), four 10.18 um channels and the
margins, and ``H_fixed`` is the row builder, the channel above the lanes, the
5 um strip along the north edge for the ``cell_`` port buffers and the
margins. Partition origins and sizes are multiples of 0.192 um, the least
common multiple of the M4 to M7 track pitches, so that every partition's pins
sit on the top's tracks.

Channels
~~~~~~~~

The lanes are 10.18 um apart, and the channel between the lane row and the row
builder is 9.79 um. Both stay under the 12 um limit of the specification. The
horizontal channel carries the configuration bus and the credits, about 160
wires, across the lane row.

Pins
~~~~

All partition pins are placed on tracks by the generated Tcl, two tracks
apart.

=================== ================================================== =====
Level               Pins                                               Edge
=================== ================================================== =====
``bvp_lane``        ``beat_in_*`` (M4 and M6)                          west
``bvp_lane``        ``beat_out_*``, at the heights of ``beat_in_*``    east
``bvp_lane``        ``result_*`` (M5, 39.2 um wide, from 34.64 um)     north
``bvp_lane``        credits, configuration, clock, reset and scan (M5) north
``bvp_row_builder`` results of lanes 2 and 3, above their result pins  south
``bvp_row_builder`` results of lanes 0 and 1, tokens, configuration    west
``bvp_row_builder`` clock and scan                                     west
``bvp_row_builder`` ``cell_*``, and ``rst_n`` beside ``cell_valid``    north
``bvp_top``         ``pt_*``, ``reg_*``, reset and scan                west
``bvp_top``         ``cell_*``, above the row builder's cell pins      north
``bvp_top``         ``clk``, between the middle lanes (x = 289.07 um)  south
=================== ================================================== =====

The row builder's ``rst_n`` stands beside ``cell_valid`` because ``cell_valid``
is gated with the reset through one gate, and the port budgets leave that
path about 125 ps. With the pin on the west edge the wire alone missed it by
104 ps (run ``row-builder-place-1``).

Macros
~~~~~~

Every macro is found by its master name and placed unrotated, with its pins
toward logic and a 2 um halo in which rows are cut.

The lane's two ``fakeregfile_128x64`` stand on the south edge on both sides of
a 30 um central column, the western one mirrored (MY) so that both pin edges
face the column, where pass 2 takes the 128 feature bits. The
``fakeregfile_64x64`` stands flush with the south-east corner, its pins facing
west into the logic between it and the feature files. The beat bus pins start
above the register files, because the score file would shut in any pin
beside it.

The row builder's six ``fakeram_256x128`` stand against its north edge in
three pairs, and two SRAMs that stand back to back are at least 0.1 um apart
(at 0.031 um their M4 supply bars broke the M4 spacing rule). In each pair the western SRAM is mirrored, so that both pin edges
face the logic column (47.7 um) between them. Each pair holds one part of the
cell word of both banks (``g_part`` 0 in the western pair), so that the
writes and reads of that part stay in its column. The lanes' result pins
(39.2 um wide) open into logic: those of lanes 2 and 3 into the strip under
the SRAMs, straight above the lanes. Lanes 0 and 1 lie west of the row
builder, and their results turn east in the top's north-west region into the
row builder's west edge, which faces an 8 um strip of logic.

Power grid
~~~~~~~~~~

The partitions have M1 and M2 rails, M5 straps (0.12 um, 2.16 um pitch) and M6
straps (0.288 um, 4.32 um pitch), and their M6 straps are the supply pins that
the top joins. Over each SRAM, M5 straps join the macro's M4 supply bars. The
top has the same rails and straps in its own rows, and M7 straps (0.544 um,
8.64 um pitch) over the whole die, which drop onto the partitions' M6 pins.
Over the row builder's span a second set of M7 straps runs halfway between
those, from the south edge to the north edge, so that the pitch there is
4.32 um. The M6 to M7 cuts are spaced at 0.078 um.

The row builder draws 43.5 mW through the top's M7 straps and their cuts
alone. At 8.64 um its static drop was 2.29% on VDD and 2.17% on VSS, and
most of it lay in the M7 straps between the feed points (run
``signoff-bvp_top-2``). With the second set it is 1.52% on both nets (run
``bvp_top.irfix``, layout ``top-final-12``). The top's M5 and M6 straps stop
1.08 um short of every partition, because straps that ran up to a partition's
edge hemmed in its M6 edge pins and left 131 router violations in run
``top-final-1``.

The top is fed at points on its M7 straps that stand for the vias of the chip
grid above it. That grid is taken to have M8 straps of each net every
34.56 um (four M7 pitches) across the block, with a via stack down to every
M7 strap of the same net where they cross. The feed points therefore lie on
every M7 strap, every 34.56 um along it from 17.28 um above the south edge
(644 points on 92 straps for each net). ``make pnr-feed-points`` writes them
from the top's final DEF, and they stand under ``[power] sources`` in the
top's sign-off configuration, so you must write them again whenever the die
or the M7 straps change. The partitions are fed over their M6 pins. The 3% limit
on static drop is shared out as 2.0% for the top, from the feed points to the
partitions' pins, and 1.0% for each partition, from its pins to its cells,
which are the limits in the levels' sign-off targets.

Routing layers are M2 to M6 in the partitions and M2 to M7 at the top.

Clocking
~~~~~~~~

Each level's tree is built by the tree builder after placement, with the
SRAM clock pins held back. The plan below comes from the measurement of
release 1.0 ("Clock and hold measurement of release 1.0") and the runs of
"Clock trees, scan order and hold repair of release 1.1".

Partition trees
    The partitions' trees have no skew bound. Bounded to 15 ps, the builder
    keeps back 53 to 54 ps for routing and balances every branch to the
    latest, which raised the latency by 25 to 40 ps and cost the row
    builder's ``cell_ready`` inputs their setup. The sink clusters, their
    buffers and the balance of the clock gates' branches stay as the builder
    sets them: leaves aim at 37.5 ps of slew and drive 20 to 32 sinks, pairs
    on one leaf were within 1.4 ps and pairs under one clock gate within
    5.5 ps, and the skew that cost hold buffers lay between branches.

SRAM clock pins
    After the tree each SRAM clock pin gets a clock buffer of its own, fed
    from the input net of the nearest leaf buffer, so that it sits at the
    registers' depth. An SRAM pin of 25 fF on a register leaf took that
    leaf's slew past 100 ps. These pins lose the most hold from the estimate
    to the extraction (median 9.6 ps in the row builder), which the routed
    hold repair takes up.

Scan order
    The chains are stitched again in the clock tree hook, before repair, in
    the order of the tree (section Scan), so that 95 to 97% of scan hops
    join flops on one leaf.

Hold repair
    After the tree, repair pads only the ends that miss hold on the
    estimate, since the median end gains 0.1 to 1.0 ps from the estimate to
    the extraction. Global route repairs nothing. After detailed routing a
    stage repairs setup to 35 ps and hold to ``ROUTED_HOLD_MARGIN`` on
    extracted wires: 3 ps of target, 3.4 ps that flat timing takes in the
    shift mode and 1.5 ps from the flow's extraction to sign-off's, 8 ps.
    The stage reads its constraints after its parasitics, so that the
    budgets' reference register is picked on the wires. The lane takes 9 ps,
    since sign-off reads its port ends up to 2.3 ps worse than the flow's
    extraction, and the row builder 10 ps, since it reads the long result
    nets up to 6.8 ps worse. Port paths get their budgets' margin in the
    top's context, so their share of the flat-timing term is covered there.

The insertion delay of a partition is the mean clock arrival at its registers,
midway between early and late, as the port budgets count it. It is measured
from the final database and the views' extraction, one corner a session, when
the partition's views are written, and each view folder holds it per corner
(``LEVEL_CORNER.insertion``).

=================== ======== ======== ======== =========================
Partition           SS (ps)  TT (ps)  FF (ps)  Run
=================== ======== ======== ======== =========================
``bvp_lane``        291.5    206.9    159.4    ``clean-15`` (release 1.4)
``bvp_row_builder`` 321.3    231.3    180.0    ``clean-15`` (release 1.4)
=================== ======== ======== ======== =========================

The top's ``clk`` pin stands on the south edge between the two middle lanes.
Its tree runs up that channel as a trunk to the channel above the lanes and
parts there, so that the four lanes, the row builder and the top's own
registers share its first 115 um. From the south-west corner, as in release
1.0, the tree reached the far lane's pin at about 410 ps and the top's
registers at 670 ps at SS.

At the top, the partitions' clock pins stay on the clock net as sinks of the
tree. The tree builder balances such a pin against the latest register
arrival in the partition's timing model, so the pin comes out early. After the
tree, one clock buffer is put in front of each partition's clock pin and sized
so that the partition's registers lie 10 ps before the top's own at SS by the
estimate, since routing brings the pins about 10 ps later than the estimate
after the tree. The skew limit of the top's tree (20 ps) keeps the builder
from moving the partitions' pins for timing. ``make final-bvp_top`` reports
the result in ``build/bvp_top/final/bvp_top.clock.txt``:

================= ========== ========== ========== ==========
Clock pin         Offset SS  Offset FF  Pin SS     Pin FF
================= ========== ========== ========== ==========
``u_lane0``       -0.6       -5.1       266.0      160.3
``u_lane1``       0.3        -11.0      266.9      154.5
``u_lane2``       4.6        -16.3      271.2      149.2
``u_lane3``       1.5        -16.3      268.1      149.2
``u_row_builder`` 5.6        0.2        214.6      129.4
================= ========== ========== ========== ==========

The offset is the partition's mean register arrival (pin arrival plus
insertion delay) less the mean arrival at the top's own registers, in ps, in
run ``clean-4``. The top's own registers on ``clk`` have a mean arrival
of 527.1 ps at SS and 309.1 ps at FF, and spread over 8.3 ps at SS and
6.9 ps at FF. Those on ``reg_clk`` arrive at about 106 ps (SS) and 54 ps
(FF) within 2.2 ps.

Because the top is balanced against the partitions' views, you lay out the
partitions first (``make final-bvp_lane`` and ``make final-bvp_row_builder``,
each of which writes its views) and then ``make final-bvp_top``, which starts
again from the floorplan whenever a partition's views have changed. ``make
handoff`` then collects every level's views of both revisions from these
final copies.

Scan
~~~~

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and
threshold flavor, except the synchronizer stages, which stay plain flops and
are on no chain. After the first global placement the chains are stitched by
location: each clock domain gets at least one chain, the flops of a domain are
split west to east into one group a chain, and each group is walked in rows
6 um high in alternating direction. Each partition has two chains on ``clk``.
The top's own chains use ``scan_in[11:10]``, one on ``clk`` and one on
``reg_clk``. The spare flops are placed after the stitch and stay off the
chains.

The placement stitch only gives the clock tree builder and the placed checks
a complete netlist. In the clock tree hook, after the SRAM clock pins are hung
and before repair, every chain is stitched again: each domain's flops are
taken in the order of its tree, the leaves depth first with the nearest branch
next, and the flops of a leaf nearest first. The domain's chains keep their
ports, their number and their lengths, and the chain-end gate and buffer
(``scan_out_gate_N``, ``scan_out_buffer_N``) keep their names. Buffers that
served only a discarded hop are removed with their nets. The restitch leaves
the spares alone and stops if one is missing, moved or connected.

Spare cells
~~~~~~~~~~~

Every level holds groups of spare cells, so that a later change to a released
layout can be made in the metal layers alone. A group can build a
register-port field, a compare or a select (the library has no two-input mux,
so an ``AO22`` and an inverter stand in for one). It holds these RVT cells:

=============== ===== =============================================
Cell            Count Name
=============== ===== =============================================
``TIELOx1``     1     ``spare_gNN_tielo_1``
``SDFHx1``      2     ``spare_gNN_sdfh_1``, ``spare_gNN_sdfh_2``
``AO22x1``      1     ``spare_gNN_ao22_1``
``OA22x2``      1     ``spare_gNN_oa22_1``
``NAND2x1``     2     ``spare_gNN_nand2_1``, ``spare_gNN_nand2_2``
``NOR2x1``      2     ``spare_gNN_nor2_1``, ``spare_gNN_nor2_2``
``INVx1``       2     ``spare_gNN_inv_1``, ``spare_gNN_inv_2``
=============== ===== =============================================

A group takes 1.49 um2. Every input of the group, the flops' ``CLK``, ``SI``,
``SE`` and ``D`` included, is tied low by the group's own tie cell over the
net ``spare_gNN_tie``, and every output is open, so an inverter gives you a
constant 1 where a change needs one. Every spare instance and net begins with
``spare_``, and the checks take that prefix as their one exception.

The spares are placed right after the scan stitch, at the end of the first
global placement (``flow/hooks/spare_cells.tcl``). A square grid is centred
on the extent of the level's rows. It has as many columns and rows of tiles
as a pitch of 33 um needs to span the extent, at the smallest pitch with
which that many tiles still span it. The free sites are those of the rows
less the blocks with their halos, the taps and endcaps, the hard placement
blockages and the spares already placed. Each tile gets one group when the
free site nearest its centre lies in it: the tie cell stands there, and the
other ten cells on the free sites nearest the tie cell, in the row's
orientation. The free rows are then sampled on every fourth row every
1.08 um, and further groups go to the farthest sample until every sample lies
within 25 um of a group centre.

=================== ====== ====== ======= ========= ========= ==================================
Level               Groups Cells  Area    Pitch     Farthest  Run
=================== ====== ====== ======= ========= ========= ==================================
``bvp_lane``        16     176    23.8    27.47     19.7      ``spares-1-lane-place``
``bvp_row_builder`` 36     396    53.5    29.77     23.1      ``spares-1-row-builder-place``
``bvp_top``         82     902    121.9   32.74     23.0      ``spares-2-top-place``
=================== ====== ====== ======= ========= ========= ==================================

Area is in um2, pitch and the farthest sampled row point from a group centre
in um. Every group stands in a tile of its grid, and no group had to be added
for reach. The die holds 182 groups and 2,002 spare cells, the four lanes
included. At the top the macro placer keeps logic off the partitions and out
of the channels between the lanes with soft blockages. The plan counts only
hard blockages, so those channels hold groups too. The run record "Spare cells: placement stage and checks"
gives their leakage and what they cost at placement.

Every spare is fixed. The gates, tie cells and tie nets are dont_touch, so
that repair, the tree builder and the router work round them. The flops are
not, because a dont_touch flop stops the tree builder (ODB-0370). The
platform bars every scan flop from repair, and their fixed status holds their
place.

The plan rests on the rows, blocks, taps and hard blockages alone, which no
later stage changes, so every check finds it again. In a flow session you source
``flow/spare_procs.tcl`` and call ``::spare_problems``, which returns one line
for each spare that is missing, moved, not fixed or tied to anything but its
own group, and an empty list when all are in place. On a DEF, ``python3
flow/spares.py check DEF`` does the same (add ``--lef`` with the partitions'
abstracts at the top, and ``--plan`` with the placed DEF for a final one).
``make spare-check-final`` runs it on every level's final layout.

Release 1.2 is the first change that uses spares. Its metal-only stage takes
the spare gates of the routed top nearest to the logic that each one joins,
and no spare flop. On the top of release 1.4 (run ``clean-15``) the base
top uses ``spare_g13_ao22_1``, which lies 18.2 um from the centre of that
logic and 29.7 um from its farthest pin (``spares_used.txt``). The cutoff
top uses ``spare_g13_ao22_1``, ``spare_g19_ao22_1`` and
``spare_g13_oa22_1``. A used
spare keeps its place, orientation and master and leaves its tie net. The
stage lists it in ``spares_used.txt`` beside the layout, and the checks take
that list as their one allowance ("Bludenz-BVP verification", section Spare
cells).

Checking a placed level
~~~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan`` holds each placed DEF and its flow settings to the
rules above: utilization, halos, macro orientation and pin fronts, pin edges,
routing layers, channels, the stitched chains and the spare cells. A failure
that ``tb/pending`` names as a miss (the lanes' utilization,
``lane-utilization``) is printed as a miss and does not fail the check, and a
listed miss that is met fails it. ``make check-floorplan-negative`` turns one
of the lane's register files a quarter and must see the check fail, and
checks the lane again with an empty list of misses, on which its utilization
must fail. ``make check-floorplan-spares`` must see it fail
on three copies of the placed lane, one with the input ``A`` of
``spare_g01_nand2_1`` moved onto a functional net, one with that cell moved
one site east and one without it.
