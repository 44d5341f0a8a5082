Bludenz-BVP integration
=======================

Bludenz-BVP reaches the chip as one hard block, ``bvp_top``, of 528.19 x
240.00 um in ASAP7. It holds the point distributor and the register port,
four placed copies of the pooling lane ``bvp_lane`` and the row builder
``bvp_row_builder``, each a hardened partition with its memories inside. You
place it as a macro, join its M7 supply straps from the chip grid above, and
time it through its Liberty views. The ports, registers and resets seen from
outside are given in "Bludenz-BVP interface", and the function inside in
"Bludenz-BVP specification".

Placing the block
-----------------

You instance the module ``bvp_top`` with the ports of "Bludenz-BVP
interface", section Ports. The cell of the same name in the GDS holds both
partitions and every standard cell. The abstract covers M1 to M7 with
obstructions over the whole outline, so your signals cross the block on M8
and above. Its supply pins are the M7 straps, which run north to south.

Place the block in orientation N, S, FN or FS, never turned a quarter, so
that its M7 straps stay vertical under your M8. Its size is a multiple of
0.192 um, the least common multiple of the M4 to M7 track pitches. Put its
origin on a multiple of 0.192 um as well, and its pins and straps fall on
your tracks.

============================================ ====== ========= ===================
Ports                                        Edge   Layers    Position
============================================ ====== ========= ===================
``pt_*``, ``reg_*``, ``rst_n``, ``scan_*``   west   M4, M6    along the edge
``cell_*``                                   north  M5        above the row builder
``clk``                                      south  M5        x = 289.07 um
``VDD``, ``VSS``                             top    M7        92 straps each
============================================ ====== ========= ===================

The pin layers and strap count are those of the abstracts of layouts
``top-final-12`` to ``top-final-19`` and of run ``clean-4``. "Bludenz-BVP floorplan", section Pins, gives the pin order
along each edge.

For simulation you compile the file lists ``rtl/lane.f``,
``rtl/row_builder.f``, ``rtl/top.f`` and ``rtl/macros.f``, or the three
final netlists of a revision with the kit's cell models and the memory
models in ``rtl/macros/``. For release 1.2 you take the same file lists from
the revision's patched copy (section Revisions) and the top's netlist from
its metal-only folder.

Clocks and resets
-----------------

The block has two clocks, which are asynchronous to each other. Both must
run while either reset is low.

=========== ========== ============= =============================================
Clock       Period     Shift mode    Domain
=========== ========== ============= =============================================
``clk``     1.25 ns    10 ns         Point stream, lanes, row builder, cell output
``reg_clk`` 20 ns      10 ns         Register-port side of the handshake. It may
                                     stop between accesses, after ``reg_ack`` has
                                     fallen and before you raise ``reg_req``.
=========== ========== ============= =============================================

Each reset asserts asynchronously and is released through a synchronizer
inside the block. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
``reg_rst_n`` low for at least 4 ``reg_clk`` cycles ("Bludenz-BVP
interface", section Resets). Inside the block each reset pin reaches its
synchronizers within 1.25 ns and has no hold or removal check, so you can
drive both from any domain.

Every port budget of the block counts from the mean clock arrival at its
registers, not from the clock pin. Your tree must therefore reach ``clk`` and
``reg_clk`` earlier than your own registers by the block's insertion delay,
which the hand-off gives per clock and corner in ``bvp_top_CORNER.insertion``
(in ps). The Liberty views already include it in their arcs.

Port budgets
------------

The budgets below are the share of the period outside the block. The block's
constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and load every
output with 4 fF. Your drivers must be no weaker and your loads no larger,
or the block's own share of the period no longer holds.

================================================== =============== ==============
Ports                                              Functional      Shift mode
================================================== =============== ==============
``pt_valid``, ``pt_data``, ``pt_ready``            560 ps          3 ns
``cell_valid``, ``cell_data``, ``cell_row_end``,   810 ps          3 ns
``cell_frame_end``, ``cell_ready``
``reg_req``, ``reg_write``, ``reg_addr``,          10 ns           3 ns
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``scan_in[10:0]``, ``scan_out[10:0]``               250 ps          3 ns
``scan_in[11]``, ``scan_out[11]``                  4 ns            3 ns
``scan_en``                                        held at 0       held at 1
``rst_n``, ``reg_rst_n``                           asynchronous    held at 1
================================================== =============== ==============

Each clock also carries 35 ps of setup and 8 ps of hold uncertainty, and the
block times with 5% on-chip variation each way. The ``reg_*`` ports and
``scan_*[11]`` belong to ``reg_clk``, all others to ``clk``.

Power
-----

The top has M7 straps of 0.544 um on an 8.64 um pitch over the whole die,
and a second set halfway between them over the row builder's span, which
halves the pitch there to 4.32 um. The partitions are fed through the top's
M7 straps onto their own M6 straps.

The block's drop was analysed with its supply fed at points on its M7 straps
that stand for the vias of your grid. Your grid is taken to have M8 straps of each
net every 34.56 um (four M7 pitches) across the block, with a via stack down
to every M7 strap of the same net where they cross. The feed points lie on
every M7 strap, every 34.56 um along it from 17.28 um above the south edge,
644 points on 92 straps for each net. If your grid is coarser, the drop
figures below no longer hold.

The 3% limit on static drop is shared out as 2.0% for the top, from the feed
points to the partitions' pins, and 1.0% for each partition, from its pins to
its cells. A cell in a partition therefore sees the top's drop and its own.

=================== ========= ========== ===============================
Level               Limit     Drop       Run
=================== ========= ========== ===============================
``bvp_top``         2.0%      1.54%      ``signoff-bvp_top-5``
``bvp_lane``        1.0%      0.44%      ``signoff-bvp_lane-6``
``bvp_row_builder`` 1.0%      0.11%      ``signoff-bvp_row_builder-7``
=================== ========= ========== ===============================

The top's worst point lies over the row builder (10.7 mV), and the ECO
revision has the same drop (``signoff-bvp_top-eco-2``). The block draws
163.8 mW in the sign-off's workload activity, each lane 28.4 mW and the row
builder 43.9 mW. All of these runs are part of run ``clean-2`` (run record
"Clean sign-off of both revisions"); run ``clean-3``, the run of release
1.0, gave the same figures (``signoff-bvp_top-6``, ``signoff-bvp_lane-7``,
``signoff-bvp_row_builder-8`` and ``signoff-bvp_top-eco-3``). The memories'
power in them rests on their typical-only views, so the drop is an
estimate.

Revisions
---------

The block has two revisions with the same ports, registers, outline, pins
and constraints:

* Base, as "Bludenz-BVP specification" describes it.
* ECO, with the cutoff in the lane: a point whose score exponent lies 12 or
  more below its segment's running maximum adds nothing to the sum and gets
  a pass-2 weight of zero. Cells with such points can differ from the base
  in their low bits.

The ECO's sources are the base sources with ``eco/cutoff.patch`` applied,
which ``make eco-source`` writes to ``build/eco/source/``, and ``make
synth-eco-bvp_lane`` synthesizes its lane. Its layout is a stage on the
lane's routed base database. The row builder has one layout for both
revisions. In release 1.1 the ECO top is the base top's database with the
ECO lane's views and GDS in place of the base lane's, and the ``ID``
register reads 0x42565001 in both revisions.

Release 1.2 gives the ``ID`` register a metal revision field and a variant
field, so that it reads 0x42565011 in the base revision and 0x42565012 in
the cutoff revision ("Bludenz-BVP interface", section Registers). The
sources of each revision's function are given in "Bludenz-BVP
specification", section RTL freeze.

Release 1.3 has the function and the ``ID`` values of release 1.2. Every
level is laid out again on the partitions' hold budgets ("Bludenz-BVP
specification", section Partition hold budgets), so every level has new
base layers, and the ID field is made again by the same metal-only stage on
the routed top of release 1.3. Release 1.4 has the cell results and the
``ID`` values of release 1.3; each lane's result buffer holds eight results
in place of six, which keeps the rate for frames of up to 256 rows
("Bludenz-BVP specification", section Throughput). Every level is laid out
again, and the ID field is made on the routed top of release 1.4. Your
ports, budgets, outline, pins and supply grid are those of release 1.2. Each top is a metal-only change of
the routed top (``build/bvp_top/final/bvp_top.def``), made by ``make
metal-base`` and ``make metal-cutoff``. The stage works as follows:

#. It stops unless the start's digest equals the one recorded from a build
   of the same committed files (``flow/eco/release-1.4-top.digest``). The
   digest covers the cell names, masters, places and orientations, fill,
   pins, and every net's connections with its wire and via shapes.
#. It takes the change from the RTL difference, in which only the
   ``ID_VALUE`` line may differ, and finds by random simulation the
   registers whose next state changes. These are only bits of
   ``u_reg_port.read_hold_q``, the read-data hold register on ``clk``.
#. It finds the net of the layout that equals the term the change adds,
   which is the select of the ``ID`` read, proves the patched next states
   equal to a synthesis of the new RTL with z3, and takes the nearest spare
   gates. No spare flop is used.
#. It routes only the changed nets, with every other net held as fixed
   wiring, and splices the new wiring into the start's DEF.

No cell is added, removed, moved or resized, and the fill stays. The stage
writes its own folder and never changes its start, so the cutoff top also
starts from the routed base top.

========= ============================ ============================== ========
Revision  Folder                       Spares used                    Nets
                                                                      rerouted
========= ============================ ============================== ========
Base      ``build/bvp_top/metal``      ``spare_g13_ao22_1`` (bit 4)   5
Cutoff    ``build/bvp_top-eco/metal``  ``spare_g13_ao22_1`` (bit 1),  11
                                       ``spare_g19_ao22_1`` (bit 4),
                                       ``spare_g13_oa22_1`` (bit 0)
========= ============================ ============================== ========

In the base top the AO22 ORs the ``ID`` select, the AND of two nets, into
the data input of bit 4. In the cutoff top the two AO22s do the same for bits
1 and 4, and the OA22 clears bit 0 when ``ID`` is read. The changed paths run from
the register port's address register on ``reg_clk`` to the read-data hold
register on ``clk``, which the constraints time with the crossing's maximum
delay of 1,250 ps and no hold check. At SS they keep 250 ps of slack or more
(run record "Metal-only revision ID").

Each folder holds ``bvp_top.def``, ``bvp_top.v``, ``bvp_top.gds``,
``bvp_top.spef`` and ``spares_used.txt``. The last lists the spare cells
that the stage used, one a line with the instance name in the first field,
and ``#`` starts a comment line. The routed tops before the stage stay in
``build/bvp_top/final/`` and ``build/bvp_top-eco/final/bvp_top.gds``.

You build the base from a clean checkout with the partitions first, since
the top is laid out against their views, and the metal-only stage last:

.. code-block:: sh

   make final-bvp_lane final-bvp_row_builder
   make final-bvp_top
   make id-source synth-id
   make metal-base
   make handoff-base

The ECO is built on the base layouts, so you run its targets after those
above:

.. code-block:: sh

   make synth-eco-bvp_lane
   make eco-layout eco-views
   make eco-gds-bvp_top
   make metal-cutoff
   make handoff-eco

``make id-source`` copies and patches the sources of both revisions into
``build/id/base/source`` and ``build/id/cutoff/source``, and ``make
synth-id`` synthesizes both patched tops. ``make eco-layout`` patches the
routed base lane into ``build/bvp_lane-eco/final/`` and ``make eco-views``
writes its views. ``make eco-gds-bvp_top`` merges the routed base top with
the ECO lane into ``build/bvp_top-eco/final/bvp_top.gds``, the cutoff top
before the stage. ``make metal-cutoff`` merges its own layout
with the ECO lane's GDS.
``make eco-layout-all`` runs these with the ECO's own checks. ``make
signoff`` runs both metal-only stages after it has rebuilt every layout.
``make handoff`` collects both revisions and lays nothing out.

Masks
~~~~~

In each release the two tops' own cells share every base layer, since both
are metal-only changes of one routed top. ``make gds-xor`` compares the top
cell alone, layer by layer, with the partitions as empty references, and
lists the layers that differ (release 1.4, run ``clean-15``):

=================================== =====================================
Top cell compared                   Layers that differ
=================================== =====================================
Base, routed against metal-only     M2 to M6, V1 to V5
Cutoff, routed against metal-only   M2 to M7, V1 to V6
Base against cutoff, metal-only     M2 to M7, V1 to V6
=================================== =====================================

Every other layer of the top cell is the same in all four tops, M1 and V0
included, so the second revision of a release needs new masks for those
metal and via layers alone. Release 1.3 lays every level out again, so its
masks differ from release 1.2's in every layer. Release 1.4 lays every level
out again too; its lanes and tops differ from release 1.3's, and its row
builder's DEF equals release 1.3's byte for byte. The run record "Metal-only
revision ID" gives the polygon counts of release 1.2.

The lanes inside the two tops differ in every layer, as they have since
release 1.0, because the cutoff ECO added and removed lane cells. An XOR of
the whole base top against the whole cutoff top therefore reports base-layer
differences, which come from the lanes. The row builder is one layout in
both revisions.

Views
-----

``make handoff`` writes every level of each revision to
``build/handoff/REVISION/LEVEL/`` and lists every file with its size, SHA-256,
the make target that wrote it and the file it came from in
``build/handoff/REVISION/manifest.tsv``. A folder without a manifest is
incomplete. The chip needs only the files of ``bvp_top``. Those of the
partitions serve flat timing across the levels. Since release 1.2 the files of
each top are rebuilt from its metal-only layout (``build/bvp_top/metal`` and
``build/bvp_top-eco/metal``). The hand-off copies its GDS, netlist and
parasitics and writes its abstract and timing models from its database, so
the cutoff top no longer shares the base top's abstract, netlist or
parasitics.

============================= ======================================= ====================
File                          Content                                 Corners
============================= ======================================= ====================
``LEVEL.gds``                 Layout, partitions merged in at the top
``LEVEL.lef``                 Abstract: outline, pins, obstructions,
                              supply straps
``LEVEL_slow.lib``            Timing model, functional mode           SS, 0.63 V, 100 C
``LEVEL_typical.lib``         Timing model, functional mode           TT, 0.70 V, 25 C
``LEVEL_fast.lib``            Timing model, functional mode           FF, 0.77 V, 0 C
``LEVEL_CORNER.insertion``    Mean clock arrival at the registers     each of the three
``LEVEL.v``                   Final netlist, partitions as instances
                              at the top
``LEVEL.spef``                The level's own nets, extracted by the
                              layout flow
``LEVEL.func.sdc``            Functional constraints
``LEVEL.shift.sdc``           Scan shift constraints
``LEVEL.func.budgets.sdc``    Partition hold budgets, functional
                              mode, read by ``LEVEL.func.sdc``
``LEVEL.shift.budgets.sdc``   Partition hold budgets, scan shift
                              mode, read by ``LEVEL.shift.sdc``
============================= ======================================= ====================

A partition's constraints source its budget files from their own folder, so
you keep each pair in one folder. The top has no budget files.

Each timing model is written in a session of its own, with only that
corner's libraries loaded, from the functional constraints without their
``set_driving_cell`` lines, since the model would otherwise count the
driver into every arc. ``scan_en`` is left free in them, so they also hold
the scan paths. The top's models of a revision are written with that
revision's partition models loaded. There are no shift-mode models, so you
time the shift mode from the netlists, parasitics and shift constraints.

Scan
----

The block has 12 chains. In shift mode ``scan_en`` is 1, ``rst_n`` and
``reg_rst_n`` are held at 1, and both clocks run at 100 MHz. Hold
``scan_en`` at 0 in functional mode. It may change only between shift and
capture, and the layout gives its paths 8 ns.

=========== =========================================
Chains      Registers
=========== =========================================
0 to 7      Lane k on chains 2k and 2k+1
8, 9        Row builder
10          Top, ``clk`` registers
11          Top, ``reg_clk`` registers
=========== =========================================

The synchronizer stages are on no chain. The scan flops of ASAP7 have only an
inverting output, so a chain may invert the pattern, and ``make scan-shift
LEVEL=bvp_top`` traces each chain's length and polarity in the netlists.
Several chains end on registers without a reset, so ``scan_out`` bits can be
unknown in functional mode after reset ("Bludenz-BVP verification", section
Results). Leave them unread outside test, or gate them.

What was not checked
--------------------

* The memories are the kit's stand-ins. Their Liberty views exist for the
  typical corner only, and the SS and FF models take them with 10% more
  delay each way. Their power is a fixed figure for each macro in the
  sign-off limits, and their cells in the GDS are empty. Every timing figure
  on a memory path at SS or FF, the power figures and the drop figures are
  therefore estimates, and the GDS must get real memories before any chip
  DRC or LVS.
* The timing models leave out path exceptions written with ``-through`` or
  ``-to``, among them the false path from the row builder's reset to the
  cell outputs. A chip run can therefore show paths that the block does not
  time, and these are judged against the block's constraints.
* No chip-level timing run has read the views. Flat timing across the
  levels was run on the block alone ("Bludenz-BVP verification", section
  Flat timing).
* The delivered SDC files take ``at_mean_arrival`` (the port budgets'
  reference register) from a procedure file outside the block. Your timing
  tool must define that procedure, or you replace its calls with the
  reference registers that the views' insertion delays give.
* The abstract has no antenna values, so no antenna rule was checked on the
  nets that you route to the block's pins.
* The delivered parasitics are the layout flow's extraction. The sign-off
  extracts its own at each corner.
* The drop was analysed statically with the feed points above, which place
  ``VDD`` and ``VSS`` at the same heights. Your grid's real via positions,
  dynamic drop and electromigration were not checked.
* The cutoff top's timing models are written by the hand-off from its
  metal-only database with the ECO lane's models loaded. Its sign-off reads
  the ECO lane's Liberty views, not these models.
* The hand-off views were not read by a chip-level timing run.
