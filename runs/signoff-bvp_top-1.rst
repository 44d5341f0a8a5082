Top: first whole sign-off
=========================

Run ``signoff-bvp_top-1`` judged the top's first routed final copy at commit
``0cf9868``, with time-outs doubled (``patience = 2``). The partitions'
views, GDS and final copies that the configuration names had been rewritten
after the top was routed: the lane with the flow's SRAM clock buffers and
scan port gates, the row builder on a new floorplan. The run therefore held
the top to partitions that it was not laid out against, and most of its
failures follow from that.

It took 31 minutes, most of them in the decks, and ended::

   SIGNOFF FAIL bvp_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
   constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

Checks that read the RTL or the testbench passed (design, bench, coverage,
mutants), and so did size, placement, grid and macros. The throughput goal
was met::

   PASS  goals        1 of 1 items passed, 0 s        bench_min_points_per_kcycle: 3998 (at least 3980)

Partitions that moved
---------------------

::

   FAIL  routing      3 of 7 items passed, 638 s
           fail opens: 1077 of 22357 signal nets open: net685 (u_row_builder/cell_data[100] on M5
                at 508.476 232.392 um does not reach output685/A), ...
           fail shorts: 1071 shorts: _05811_ to _06217_ on M5 at 329.772 124.236 um, ...
   FAIL  lvs          1 of 3 items passed, 496 s
           fail gds/cells: 1 cells differ between the GDS and the database: bvp_row_builder is not
                drawn as in its library

The opens sit at the row builder's north pins and the shorts on its south
edge (y = 124.224 um is its origin), where the top's wires end at pins of
the earlier abstract. ``cell_data[0]``, for example, now lies at x = 498.864
to 498.888 um in the top, and the top's M5 wire ends at 499.068 um. The
top's GDS holds the earlier row builder, so LVS finds it drawn unlike its
library.

The extractor writes the 165 nets that no longer reach a pin with an empty
``*CONN`` section, which the timer rejects, so every timing check stopped
at the first corner::

   ERROR slack        0 of 1 items passed, 37 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 1182921, syntax error

The same holds for parasitics, clocks, electrical, sdc, constrained,
corners and exceptions. The fix belongs to the layout flow: route the top
against the partitions' current views, and keep the partitions' final
copies and views unchanged from the top's routing until its sign-off.

Gates named like their nets
---------------------------

::

   ERROR rtl          0 of 1 items passed, 8 s
           error run: yosys exited with 1: .../layout/final.v:63768: ERROR: Cannot add cell
                `\scan_out_gate_10' because a signal with the same name was already created

The scan stitch names each chain's end gate and its output net alike
(``scan_out_gate_10`` and ``_11`` at the top). Yosys keeps cells and wires
in one name space and refuses the netlist, so rtl, equiv, structure,
crossings, power, ir and the gate-level simulation of the final netlist did
not run. The same names break the parasitics of those nets, and the lane's
SRAM clock buffers (``clkbuf_sram_0`` to ``_7``) have the same fault. Each
new net needs a name of its own.

Partition runs
--------------

::

   FAIL  levels       0 of 2 items passed, 0 s
           fail bvp_lane: build/signoff/bvp_lane.full/report.json says FAIL
           fail bvp_row_builder: no run of its own has judged this GDS

The lane's second run failed on the names above, and the row builder's GDS
was rewritten after its second run.

=========================== =========== =============================================
Checks                      Result      Cause
=========================== =========== =============================================
design, bench, coverage,    pass
mutants, goals
size, placement, grid,      pass
macros
routing, lvs, drc           fail        Top routed against earlier partition views
parasitics, slack, clocks,  error       Sign-off's SPEF of the top does not parse,
electrical, sdc,                        from the same cause
constrained, corners,
exceptions
rtl, equiv, structure,      error       Gate and net of one name in the final
crossings, power, ir,                   netlist
gatesim (final)
levels                      fail        Partition runs failed or are stale
=========================== =========== =============================================

Second run
----------

Run ``signoff-bvp_top-2`` took the top routed again against the partitions'
current views, with every added net named apart from its cell, at commit
``9458f7b``. It took 31 minutes and ended::

   SIGNOFF FAIL bvp_top (not signed off): 25 passed; failed: structure, ir, slack, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

========================== ============ ========== ========= ========= ===========
Run                        Setup (ps)   Hold (ps)  Routing   Decks     Drop (VDD)
========================== ============ ========== ========= ========= ===========
signoff-bvp_top-1          not timed    not timed  fail      fail      not run
signoff-bvp_top-2          -1.8         3.1        pass      pass      2.29 %
========================== ============ ========== ========= ========= ===========

``structure`` listed 22 unread inputs, the reserved bits 159:155 of each
point slot and ``reg_addr[1:0]``, which the interface leaves unread. The
configuration now allows them, and the check passes alone.

::

   fail setup/func/SS: -0.001799 ns (at least 0), cell_ready to u_row_builder/cell_ready
   fail drop/VDD: 2.2907 % (at most 2), 16 mV at u_row_builder (390.798, 179.032)

The two levels' budgets leave the top 30 ps for ``cell_ready`` (810 ps
outside the top, 840 ps outside the row builder). The top spends 22.5 ps in
its input buffer and wire, and with the view's setup arc the row builder's
pin misses by 1.8 ps. Flat timing on the sign-off parasitics of all three
levels misses by the same 1.8 ps inside the row builder
(``u_output.out_q[16]``), and shows 30 ps of wire between the top's input
buffer and the row builder's. On the layout flow's own parasitics the same
flat path passed with 3.3 ps. A shorter input path at the top, or 10 ps
more for the top in the row builder's budget, mends it.

The drop peaks at the row builder, whose 43.5 mW comes through the top's M7
straps and their cuts onto its M6 pins. The top's own cells see at most
0.81 % and the lanes 1.15 %. More M7 or more cuts over the row builder are
the fix. ``levels`` failed because both partitions' latest runs still
failed on stale rows of ``signoff/pending``, although every check of theirs
passed.

Notes and what was not checked
------------------------------

* The first run gave no slack, clock or power figure, and flat timing could
  not read its parasitics (see "Bludenz-BVP verification", section
  "Sign-off").
* The second run timed the partitions by their Liberty views. Flat timing
  across the levels is the project's own check.
* The deck ran on 255 of the die's 1,272 windows, and 207,370 markers in
  the 15 rules that stock blocks break too were not judged.
* One control mutant survived (``u_distributor.u_cutter.frame_end`` stuck at
  1 in the ``useful`` term), within the bar, and 26 were set aside by rule
  without proof.

What follows
------------

The drop, the ``cell_ready`` setup miss and ``levels`` stand in
``signoff/pending``. The partitions must run again on their current GDS,
and the top after the fixes above.

Third run
---------

Run ``signoff-bvp_top-3`` judged layout ``top-final-12`` (the grid with the extra M7
straps over the row builder, and ``cell_ready`` driving the row builder's pin
without a port buffer) at commit ``1c8b2f5``, after both partitions had
passed on the GDS that the top was laid out with. It took 29 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  crossings    7 of 7 items passed, 50 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 55 s
   FAIL  electrical   12 of 13 items passed, 56 s
   PASS  rtl          6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  slack        39 of 39 items passed, 56 s
   PASS  corners      11 of 11 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 103 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  power        4 of 4 items passed, 115 s
   PASS  macros       11 of 11 items passed, 234 s
   PASS  clocks       16 of 16 items passed, 386 s
   PASS  constrained  19 of 19 items passed, 396 s
   PASS  exceptions   3 of 3 items passed, 408 s
   PASS  sdc          23 of 23 items passed, 413 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  lvs          7 of 7 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL bvp_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The drop (1.52%), the slack of every mode and corner, ``levels`` and the
throughput goal passed. The one failing item is the port buffer that the
``cell_ready`` fix took away::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cell_ready

With the buffer, the port's path missed setup by 1.8 ps, and without it the
port has no buffer. Both are the same shortage: the levels' budgets leave the
top 30 ps for ``cell_ready``, and the row builder spends its own share on
the fanout of ``cell_ready`` to the 259 output-register enables (+9.8 ps at
SS). The item stands in ``signoff/pending``, where a partial run
(``--only electrical``) reads it as open. The fix moves about 10 ps of the
budget from the row builder to the top and gives the row builder's
``cell_ready`` fanout a faster tree, then puts the port buffer back.
