Cutoff ECO: layout stage on the routed lane
===========================================

The cutoff ECO is laid out as a stage on the routed base lane
(``build/bvp_lane/final/bvp_lane.odb``). The figures below are of run
``eco-layout-2`` (commit ``887c78a``), on the base lane that was laid out
again at 15:53 from ``2f40703``, unless a run is named.
Floorplan, pins, power grid, clock tree, the row builder and the top are
left as they are. The stage runs in four steps, which ``make eco-layout-all``
chains:

#. ``make eco-patch`` compares the ECO's synthesized lane
   (``build/eco/bvp_lane/synth/bvp_lane.v``) with the base's routed netlist.
   Registers are paired by name, and a register whose next state moved to
   another name is paired anew (the 21 score bits 22 to 42 of the pass-2 data
   register, which move up one place). Random words with several biases find
   the registers and macro pins whose next state differs, and every bit of a
   register bus that has one differing bit is opened too. The cones of the
   new netlist behind these endpoints are then copied. A net is taken from
   the layout instead only where z3 proves the two equal, down to the
   registers and ports they share, or through one inverter where z3 proves
   a layout net its complement (``5394a55``).
#. ``make eco-layout`` applies the patch in ``flow/eco/cutoff_eco.tcl``,
   sweeps the gates that lost their last load, places every new cell at the
   mean place of its kept neighbours, stitches the new flops into the chains
   and legalizes with every kept cell locked. Setup is then repaired with
   every kept cell held untouched, so that only new cells are resized. The touched nets are routed
   again between ``global_route -start_incremental`` and
   ``-end_incremental``, then by ``detailed_route``. Fill, parasitics and the
   final copies follow in ``build/bvp_lane-eco/final/``.
#. ``make eco-views`` writes the LEF and the SS, TT and FF Liberty views, one
   corner a session, and ``make eco-gds-bvp_top`` streams the base top's DEF
   with the ECO lane's GDS into ``build/bvp_top-eco/final/bvp_top.gds``.
#. ``make eco-check`` measures the ECO layout against the base
   (``flow/eco/eco_check.py``), and ``make eco-scan-shift`` shifts both
   chains of the ECO lane in the simulator.

Patch
-----

The ECO adds three registers: the cut flag of the loop
(``u_loop.cut``) and score bits 21 and 43 of the pass-2 data register. The
new netlist also keeps 16 descriptor bits (``u_ring.descriptor[k][23]``)
that the base drops. They feed only themselves and an input of
``u_ring.info_sum[0]`` that the normalization shift never selects, so the
patch leaves them out, and the equivalence check passes without them.

==================================== ========= ===========
Endpoints                            Count     Cells added
==================================== ========= ===========
``u_loop.sum`` (20 bits)             20        82
``u_pass2.weight`` (15 bits)         15        28
``u_loop.cut``                       1         2
Score bits 21 and 43                 2         0
Score memory ``wdata_in`` 21 and 53  2         1
New flops and their scan inverters   3 + 3     6
==================================== ========= ===========

The table is of run ``eco-layout-1`` on the base of 14:07. On the base of
15:53 the patch holds 118 cells, two more in the sum.

Of 620 nets in the copied cones, 368 had a net of the same random word in
the layout. z3 proved 335 of them equal and 33 different, and none was left
undecided. Random words had matched the 33, and z3 found a state in which
each differs, so they were copied. This is why the stage proves every match
inside the copied cones: a carry of the running sum differs only where a far
point's addend would have carried into the upper bits.

======================================== ======= ==========
Figure (``make eco-check``)              ECO     Limit
======================================== ======= ==========
Cells added                              121     150
Cells removed (dead gates swept)         97
Kept cells moved                         1       600
Registers renamed in place               21
New clock buffers                        0       0
Chain 0 length (base 4647, inverting)    4650    joined
Chain 1 length (base 4646)               4646    joined
Router violations                        0
======================================== ======= ==========

The sign-off's own count in the whole run of the ECO lane on the base of
14:07 (``signoff-bvp_lane-eco-1``) was 119 cells added, 96 removed, 4
resized and 21 moved, with 410 nets rerouted. It matches cells by name, so
the 21 score registers that moved up one name count as moved there.

Fill cells are left out of the counts, since the stage removes and places
them again. The new flops join the clock leaves of their nearest flops
(0.6 to 1.7 um away, in run ``eco-layout-1`` on ``clknet_leaf_71_clk`` and ``clknet_leaf_87_clk``) and
their scan enable. Each is stitched behind its nearest flop whose scan
output drives the next scan input directly, with an inverter behind it, so
chain 0 keeps its polarity. ``make eco-scan-shift`` shifted both chains
after exactly their traced lengths. ``make eco-check-fault`` shows the check
failing on a copy with 700 cells moved one site and on a copy with a buffer
put in front of one flop's clock pin::

   eco check: FAIL (700 cells moved, more than 600)
   eco check: FAIL (1 new clock buffers, more than 0)

Measured against itself, the base shows no change (``make eco-check-base``).

Timing
------

The flow's final report (``make eco-report``, SS, functional mode) reads
+28.6 ps of setup and +3.2 ps of hold on the ECO lane, against +28.5 and
+3.4 ps on its base. Before the repair step the ECO lane read -24.3 ps,
on the pass-2 weight paths from ``u_pass2.data_half`` through the new cut
select. Sign-off's slack, base lane against ECO lane on the same base
(partial runs ``--only slack``, ``build/signoff/bvp_lane-base.slack`` and
``build/signoff/bvp_lane-eco.slack``), in ps:

====== ====== ============ =========== ============ ===========
Mode   Corner Setup, base  Setup, ECO  Hold, base   Hold, ECO
====== ====== ============ =========== ============ ===========
func   SS     34.8         35.0        14.5         14.6
func   TT     169.4        168.3       10.5         10.5
func   FF     236.9        236.8       2.2          2.0
shift  SS     6552.7       6552.6      14.5         14.6
shift  TT     6669.4       6668.3      10.5         10.5
shift  FF     6736.9       6736.8      2.2          2.0
====== ====== ============ =========== ============ ===========

The ECO top (a copy of the base top's database with the ECO lane's views)
read +33.5 ps of setup at SS and +0.2 ps of hold at FF in functional mode
(partial run ``--only timing,layout,logic``, ``build/signoff/bvp_top-eco.partial``),
with 19 checks passed. Its electrical check passed there, so the lane's pins
load the top's beat bus as before.

Whole runs
----------

``signoff-bvp_lane-eco-1`` judged the ECO lane on the base of 14:07 (commit
``60f9b65``) in 25 minutes, beside the top's own whole run::

   SIGNOFF FAIL bvp_lane-eco (not signed off): 28 passed; failed: gatesim, record;
   not applicable: antenna, rebuilt, levels, faults

Equivalence with the ECO netlist, the RTL check, frozen, routing, LVS, DRC,
slack (setup +42.5 ps SS, hold +4.6 ps FF), clocks and electrical passed.
Every gate-level run failed on an assertion of the row builder, which the
testbench instantiates from the ECO's copy of the sources::

   fail synth/test=workload: fails from seed2: %Error: bvp_row_output.sv:135: Assertion failed
        in bvp_tb.dut.u_row_builder.u_output: 'assert' failed.

That assertion was dropped from the base RTL at 15:36 (``14087b3``), after
``build/eco/source`` was copied, and the base top's fourth run failed on it
in the same way. The record check fails because ``runs/signoff.csv`` has no
row for ``bvp_lane-eco``, since the run was made without ``--record``.

The whole run of the ECO top was started and then stopped: the base top and
lane were laid out again at 15:53 and 15:56 while it ran, and its LVS found
the GDS streamed from the older top::

   FAIL  lvs          0 of 3 items passed, 863 s
           fail gds/cells: 98686 cells differ between the GDS and the database

``signoff-bvp_lane-eco-2`` then judged the ECO lane of run
``eco-layout-2`` on the base of 15:53, after ``make eco-source`` had copied
the current base sources, in 27 minutes and beside the base lane's own whole
run::

   SIGNOFF FAIL bvp_lane-eco (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

Gate-level runs now pass. Setup is +35.0 ps (SS) and hold +2.0 ps (FF). No
whole run of the ECO top has been made on the current base.

What failed on the way
----------------------

The base lane was laid out again three times while the stage was written
(13:29, 14:07 and 15:53), and the stage was run again from each. On the base
of 15:53 the first layout missed setup by 24.3 ps in the flow's report, and
the repair step on the new cells was added (``887c78a``).

The first whole sign-off run of the ECO lane stopped in every check that
reads the final netlist::

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:183238: ERROR: Cannot add cell
           `\u_loop.cut$_DFF_P__scan_inv' because a signal with the same name was already created

and its parasitics check found 70 nets without parasitics::

   FAIL  parasitics   0 of 3 items passed, 407 s
           fail SS: 70 of 43418 loaded nets have no or partial parasitics (unrouted or open?): _03757_, ...

The scan inverters were named after their flop, as were their output nets.
The renamed and new score registers were named with plain brackets, which
the netlist written from the database reads as bus bits, so the nets at
their pins no longer matched the extracted ones. The stage now names the
inverters and their nets apart, and keeps the escaped brackets of the netlist
reader on every new or renamed register (``60f9b65``).

A first version left chain 0 non-inverting with its three new flops. An
inverter now follows each new flop (``41d0b73``).

With escaped names the check counted these 21 renamed registers as moved,
since their names stood at other places. It now matches cells by name and
place first, then renamed cells by master and place.

Open items
----------

* The whole sign-off run of the ECO top on the current base is still to be
  made.
* The record check needs a run with ``--record`` and its rows in
  ``runs/signoff.csv``.
* The top's frozen check compares ports, netlist, clock tree and logic with
  the base top's final netlist only. The sign-off refuses a start equal to
  the judged database, and the ECO top's database is a copy of the base's.
* The 16 descriptor bits that the ECO netlist keeps and the patch leaves out
  are unobservable by reasoning on the normalization shift. The equivalence
  check passed without them in ``signoff-bvp_lane-eco-1``.
* Equal nets are found by random words and proved by z3 only inside the
  copied cones. An endpoint whose difference no random word shows would be
  left unpatched, which only the sign-off's equivalence check would find.

Respun lane of the 32-entry queue
---------------------------------

On the lane with the 32-entry input queue, run ``clean-9`` made the cutoff
ECO with the script of ``0230fdc``: 120 patch cells, 130 added in all and 71
removed by ``eco-check``'s count, none moved, and the check passed. Its sign-off failed ``equiv`` and ``rtl``::

   FAIL  rtl          5 of 6 items passed, 1407 s
           fail registers: 1 of 10529 registers' next states differ from the RTL: u_loop.sum[19]

``equiv`` named ``u_loop.sum[18]`` and ``sum[19]`` against the synthesized
ECO netlist. A z3 probe on the two netlists, with the script's own
simulation and prover, found both next states different and the other 37
reconnected endpoints equal, while 6,144 random words showed no difference.
The script had taken the nets of the new netlist that registers drive from
the layout by their simulation words, without a proof. For an input of two
cells in those cones (``eco_cutoff_114`` and ``eco_cutoff_117``) it took
``_25561_``, a gate's net whose words matched those of the register output
``_10488_`` but whose function differs in states that the words missed.

Commit ``ab722cb`` takes registers, macro pins and ports from their
partners in the layout by name, reuses a gate's net only where z3 proves it
equal, and takes a constant only from a tie cell. The patch then connects
``_10488_`` in both places (and ``_10495_`` for the buffered copy
``net2527``). The probe proves all 39 reconnected endpoints equal, 133
cells are added, 108 dead gates removed and none moved. Only the ECO
revision's steps were made again in ``clean-9``.

An endpoint whose difference no random word shows is still left unpatched,
as before, and only the sign-off's equivalence check would find it.

Respun lane of the six-slot result buffer
-----------------------------------------

On the lane with the six-slot result buffer (67.2% after layout), run
``clean-10`` made the cutoff ECO with the script of ``cdf2f28``: 131 patch
cells, none moved, and ``eco-check`` passed. The stage's setup repair met its
estimate (+28.8 ps) and then took itself back::

   [INFO RSZ-9930] The repair is taken back (WNS 32.661, TNS 0.0, area +0.0%): it cost hold slack.
   cutoff eco: repair added 0 cells

On the placement estimate, 37 held ends of the lane's beat bus register miss
hold by up to 4.4 ps, which sign-off does not see, and the repair will not
leave hold worse. The lane's sign-off then failed ``slack`` at -101.8 ps
(``u_pass2.data_half`` to ``u_pass2.weight[11]``), ``electrical`` on 7 slew
pins of the patch at SS and the hold goal at -5.7 ps
(``u_pass2.data_score[43]/SI``, a new scan flop 0.3 um after its chain
neighbour). In run ``clean-9`` the same repair had met a positive hold
estimate and stood, with 10 buffers.

The stage was then run on a copy of ``clean-10``'s routed lane and patch,
23 s a try, with the repair's options changed one at a time:

========================================================= ============ =================
Setup repair                                              Cells added  Estimate after
                                                                       global route (ps)
========================================================= ============ =================
As committed, and with -skip_last_gasp, -few_cells,       135          -187.2 (taken back)
-sequence {size buffer}, -skip_size_down,
-allow_setup_violations, -hold_margin -10, or a hold
repair first
Hold checks at the registers false during setup repair,   159 to 161   +13.4 to +15.8
then hold repair (setup margins 0 to 10 ps)
The same, sizing only                                     137          -8.9
The same, rebuilding the patch's cones, with buffers      156          +15.8
The same, rebuilding the patch's cones, no buffers        145          +15.8
========================================================= ============ =================

Commit ``d28388d`` keeps the last: hold checks at the registers are false
during setup repair and restored after it, setup repair rebuilds the patch's
cones without buffers (the kept cells and nets stay held, so only patch
cells change), and ``repair_timing -hold -hold_margin 4`` pads the patch's
own ends. In ``clean-10``'s build the stage added 145 cells (``eco-check``:
144 added, 122 dead gates removed, 0 moved), the flow read +41.4 ps setup
and +8.1 ps hold, and the ECO lane's sign-off passed at +51.4 ps setup and
+6.8 ps hold, with ``equiv`` and ``rtl``. Its worst setup path is no longer
in the patch. The sign-off's slack item before and after the mend::

   setup/func/SS  -0.10185 ns (at least 0), u_pass2.data_half$_DFF_P_/QN to u_pass2.weight[11]$_DFF_P_/D; 19 of 23048 endpoints miss
   setup/func/SS  0.051399 ns (at least 0), u_input_queue.head_entry[26]$_DFFE_PP_/QN to u_score.product[3][14]$_DFF_P_/D

The buffered repair was not kept, because it passes the 150 cells that the
ECO may add.

Lane with the 28-entry descriptor queue
---------------------------------------

Run ``clean-11`` made the stage on the lane of ``00fbadd`` (three row
builder entries, 28 credits, gated descriptors), whose layout differs from
``clean-10``'s throughout. The stage added 126 cells and left the flow's
estimate at -126.6 ps setup (TNS -1,183.9 ps), from ``u_pass2.data_half``
to ``u_pass2.weight[2]``; the ECO lane's sign-off on it was stopped. The
path ran through the kept net ``_25077_``, whose driver ``_47900_``
(``INVxp33``, at 92.8, 8.4 um) the patch had given eight new gates of the
cut gating about 40 um away, at 42 to 50 um: 769 ps of slew and 353 ps in
that inverter alone. Setup repair may neither size the held driver nor
buffer, so it ended at -110.7 ps on the placement estimate.

Commit ``2de1208`` runs ``repair_design`` before setup repair. The kept
cells and nets stay held, so it sizes and buffers only nets that hold a pin
of a patch cell. On the same lane (build ``dev-18``, then ``clean-11``):

=============================== ================= =================
Figure                          Before the mend   After it
=============================== ================= =================
Buffers from ``repair_design``                    9 (8 nets)
Cells the repairs added         2                 20
``eco-check``                                     147 added, 101
                                                  removed, 0 moved
Flow setup (ps)                 -126.6            +37.3
Flow hold (ps)                  +9.2              +9.3
ECO lane sign-off               stopped           PASS, +37.6 setup,
                                                  +7.4 hold
=============================== ================= =================

The ECO adds 147 of its 150 cells. Its worst setup path is again the lane's
own ``result_ready`` input, as in the base lane.


Lane of the eight-slot result buffer
------------------------------------

On the lane with eight result slots (``992fb4b``), the development build
``dev-19`` made the cutoff ECO with the scripts of ``46331f5``. The patch held
141 cells, the stage's repair added 13 and ``eco-check`` failed::

   eco check: FAIL (157 cells added, more than 150)

The sum endpoints of the loop took most of the growth: ``u_loop.sum[0]`` and
``u_loop.sum[10]`` needed 12 cells each in place of 6, as the layout now
carried fewer nets of the new cones (335 of 625 nets with a net of the same
word, against 359 of 622 in run ``clean-12``). Commit ``5394a55`` takes a
net whose word the layout lacks through one inverter where the layout
carries the complement of its word and z3 proves the two complements. A
net's own gate costs a cell as well, so the count cannot rise. In the same
build, 33 nets had a complement in the layout and z3 proved 27 of them; the
patch held 127 cells, the repair added 7, and ``eco-check`` passed with 137
added, 113 removed and 0 moved. The flow read +35.9 ps setup on the ECO
lane. The figures of the clean run are in the run record "Clean sign-off of
both revisions".
