Row builder: first whole sign-off
=================================

Run ``signoff-bvp_row_builder-1`` judged the routed row builder at commit
``6735d93``, in both modes at SS, TT and FF, and ended::

   SIGNOFF FAIL bvp_row_builder (not signed off): 21 passed; failed: equiv, rtl, drc, lvs, slack;
   open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Three of the failures were not the design's. The configuration still read
the GDS from the flow's first results folder, while the layout flow had
moved to a routed variant and copied the new database, DEF and GDS into
``build/bvp_row_builder/final``. The decks compared a new DEF with an old
GDS::

   fail gds/wires: 404770 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 15437 cells differ between the GDS and the database

The configurations now read each level's GDS from its final copy, beside
the DEF. The RTL had changed a few minutes before the run (the row builder
takes up to two results a lane) and the synthesized netlist with it, while
the layout that the run read was older, so ``equiv`` and ``rtl`` failed::

   fail registers: 2039 of 7438 registers' next states differ from the synthesised netlist
   fail registers: 854 of 5314 registers' next states differ from the RTL

The input hold miss (``rst_n`` to ``rst_local_n``, -50.6 ps in the flow's
report) had been mended, and ``slack`` failed only because its row was still
in ``signoff/pending``. The row is gone.

Second run
----------

Run ``signoff-bvp_row_builder-2`` took 23 minutes at commit ``f39f226``, on
the next final copy, which the flow had laid out from the new RTL, and
ended::

   SIGNOFF FAIL bvp_row_builder (not signed off): 25 passed; failed: slack; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================== ============ ========== ========= ========= ============
Run                        Setup (ps)   Hold (ps)  Equiv     Decks     Clock slew
========================== ============ ========== ========= ========= ============
signoff-bvp_row_builder-1  28.8         3.0        fail      fail      114.0 ps
signoff-bvp_row_builder-2  -15.2        3.1        pass      pass      122.0 ps
========================== ============ ========== ========= ========= ============

Frame token setup
~~~~~~~~~~~~~~~~~

::

   fail setup/func/SS: -0.015188 ns (at least 0), frame_serial[0] to u_input.g_lane[3].u_head_gate.u_icg/ENA;
        1 of 18978 endpoints miss, by 0.01519 ns in all

``frame_serial`` enters the acceptance logic of the new input stage without
a register, through nine cells to the enable of the lane 3 head register's
clock gate. The port budget is 750 ps outside, counted from the mean
register arrival (370 ps at SS), but the gate's clock pin is reached at
189 ps, so the enable has 181 ps less than a register endpoint. The fix
belongs to the RTL: take the token comparison from the held token register,
or register ``frame_valid`` and ``frame_serial + 1`` before they meet the
acceptance. The flow's own final report shows the same endpoint at
-13.9 ps, and a worse one that sign-off does not see (``rst_n`` to
``cell_valid``, -41.4 ps, from the flow's parasitics).

Clock slew
~~~~~~~~~~

::

   fail slew/func/TT: 122 ps (at most 60), u_banks.write_data_q[374]$_DFF_P_/CLK; 44 of 9066 pins over

Five of the six SRAM clock pins were joined after the tree to register
leaves driven by BUFx3 to BUFx5 (``clknet_leaf_36_clk``, ``_63_``,
``_109_``, ``_133_`` and ``_20_``), and the 44 pins are the flops on those
leaves. This is the lane's fault again, and the flow's clock buffer for each
SRAM pin answers it once the row builder is routed with it.

Notes and what was not checked
------------------------------

* The SRAMs have a typical view only, and their power is what Liberty states.
* The deck ran on 62 of the die's 308 windows, and 46,755 markers in the 12
  rules that stock blocks break too were not judged.
* 160 of 28,423 compare points of the netlist against the RTL (readout
  products) rest on 20,000 random cycles.

What follows
------------

Both misses stand in ``signoff/pending`` with their figures. The row builder
must be routed again with the SRAM clock buffers, and the frame token path
needs the RTL change above, after which the run is repeated.

Fourth run
----------

Run ``signoff-bvp_row_builder-4`` judged the same final copy as run 3
(layout ``row-builder-final-7``, RTL at ``eee96ca``) at commit ``0ea0003``,
after the stale rows had left ``signoff/pending``. It took 18 minutes and
passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  macros       7 of 7 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  corners      11 of 11 items passed, 139 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  power        3 of 3 items passed, 315 s
   PASS  routing      6 of 6 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 333 s
   PASS  gatesim      24 of 24 items passed, 377 s
   PASS  drc          3 of 3 items passed, 421 s
   PASS  ir           2 of 2 items passed, 431 s
   PASS  exceptions   3 of 3 items passed, 877 s
   PASS  clocks       10 of 10 items passed, 878 s
   PASS  constrained  19 of 19 items passed, 878 s
   PASS  sdc          20 of 20 items passed, 879 s
   SIGNOFF PASS bvp_row_builder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

