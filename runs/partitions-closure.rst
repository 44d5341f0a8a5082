Partitions: closure on the throughput netlists
==============================================

Runs ``lane-final-5`` and ``row-builder-final-6`` took the lane and the row
builder from their synthesized netlists through the clock tree, routing,
filler cells, the GDS merge and their views, with floorplans derived again
from those netlists at 54% and 52% of the synthesized area (scan flops
counted). The row builder's netlist is the one synthesized after its reset
paths to the cell outputs were left untimed and the frame tokens got 600 ps
outside.

=================== ======== ============ ================= ============
Level               Cells    Cell area    Die (um)          Runs
=================== ======== ============ ================= ============
``bvp_lane``        30,608   5,648 um2    110.78 x 112.13   cts-4, final-5
``bvp_row_builder`` 37,372   6,356 um2    270.14 x 108.29   cts-6, route-2, final-6
=================== ======== ============ ================= ============

Cell counts are synthesized cells, and cell areas count every flop as its
scan flop. The clock-pin slew and its fix are in "Partitions: clock-pin
slew".

Scan outputs
------------

Each chain used to end on its last flop's output, which also drives
functional logic, so ``scan_out`` had no port buffer and was unknown after
reset in functional mode, since no scan flop has a reset. The stitch step now
ends each chain in an ``AND2x2`` with ``scan_en``, placed at the last flop,
and a ``BUFx4`` at the port, both kept from repair. In functional mode
``scan_out`` is therefore 0. The floorplan check and the scan tracer of the
shift check follow the gate when its other input carries ``scan_en`` through
buffers or inverter pairs. On the lane after the tree they traced both chains
to their ports (4,647 and 4,646 flops). While the floorplan check followed
the enable through buffers alone, it failed both chains, since repair puts
inverter pairs on ``scan_en``.

Row builder clock gate enables
------------------------------

The enables of the input clock gates (``u_input.g_lane[k].u_head_gate`` and
``u_input.u_incoming_gate``) come from ``frame_serial`` through nine to
eleven levels, and the tree clocks these gates about 180 ps before the
registers at the slow corner. In ``row-builder-cts-4`` they missed by 204 ps
when repair after the tree began, and by 39.8 ps after it:

.. code-block:: text

   -39.8  10  frame_serial[0]  u_input.g_lane[2].u_head_gate.u_icg/ENA
   -36.4  11  frame_serial[0]  u_input.g_lane[3].u_head_gate.u_icg/ENA

The tree builder had moved each gate toward its registers, up to 100 um from
the logic of its enable (``g_lane[3].u_head_gate`` from (36, 23) to (129, 9)),
and the repair before the tree had seen the gates clocked with the registers.
Two settings of the row builder fix it. The placement repair times every
clock gate 200 ps early (``CLOCK_GATE_EARLY``), with every register clock
pin held at zero, and the clock gates are then held where they were placed
(``CLOCK_GATE_FIXED``). Without the hold at zero, the early latency also
reached the registers behind the gates, and repair relaxed the paths that
they launch, which left -91.9 ps on ``u_merge.shift_incoming_q[2]`` in
``row-builder-cts-3``. With both settings the enables left the list of paths
within 50 ps of failing (``row-builder-cts-5`` and ``-6``).

The layout tool also estimates the early clock of the gates on its own while
the clocks are ideal, and a latency set on a pin turns that estimate off. A
run with the gates held in place and without ``CLOCK_GATE_EARLY`` was not
made, so it is not known which of the two settings carries the fix.

Row builder hold
----------------

The branch to ``rst_local_n`` gets one ``HB4xp67`` from the hold delay step
(hold -55.8 ps before it, +10.1 ps after it, setup 750 ps in
``row-builder-cts-6``). The nets from ``rst_n`` up to the registers are kept
from repair (``HOLD_FROZEN_PORTS``). Before, repair had padded them to mend
hold at the cell outputs, which the layout tool reads 56 ps worse than
sign-off does: it derates the reference register's clock early at the launch
end and late at the capture end. On the database after the tree, OpenSTA
read +42.8 ps of hold and +61.8 ps of setup from ``rst_n`` to
``cell_valid`` where the flow's report read -13.6 ps and +5.3 ps. Since the
constraint change these paths are not timed.

Results
-------

Flow figures come from the final report of each run (slow and fast corner,
functional mode, extracted parasitics). Sign-off figures come from
``signoff run --only slack,clocks,electrical`` on the final DEF, the worst of
both modes.

=========================== ================ ====================
Figure                      ``bvp_lane``     ``bvp_row_builder``
=========================== ================ ====================
Flow setup WNS / TNS (ps)   29.3 / 0.0       16.1 / 0.0
Flow hold WNS (ps)          2.9              -1.5 (fast)
Sign-off setup SS (ps)      35.3             9.8
Sign-off setup TT / FF (ps) 166.4 / 235.8    121.9 / 172.0
Sign-off hold SS (ps)       13.0             15.2
Sign-off hold TT / FF (ps)  9.4 / 1.7        7.5 / 2.3
Clock-pin slew TT (ps)      34.8             35.5
Router violations           0                0
Cells after layout          40,312           50,312
Utilization                 61.2%            55.9%
Flow run time               166 s            182 s
=========================== ================ ====================

The lane ran in one call on 6 threads. The row builder ran to the tree, to
routing and to the end in three calls on 3, 3 and 2 threads, beside sign-off
runs. The row builder's worst sign-off setup path runs from ``cell_ready``
to ``u_output.out_q[16]``, and its worst hold path from ``result_data[725]``
to ``u_input.g_lane[1].second_q[319]``. The same checks on its routed DEF
before filler cells (``-D stage=route``) gave the same figures.

The flow's hold misses of the row builder (-1.5 ps at the fast corner, from
``result_data`` ports into ``u_input`` registers) are port paths, which the
layout tool reads with the derate gap above; sign-off passes them.

Open items
----------

* Sign-off failed ``clocks`` and ``electrical`` on the lane only on the
  pending rows ``bvp_lane:clocks:slew/*`` and
  ``bvp_lane:electrical:port_buffers``, under which nothing fails now.
  The row builder's slack and clock checks failed only on the pending rows
  ``bvp_row_builder:slack:setup/func/SS`` and
  ``bvp_row_builder:clocks:slew/*`` in the same way. Its electrical check
  passed.
* The lane's hold at the fast corner is 1.7 ps at sign-off, less than the 4
  to 6 ps that flat timing of a top has been seen to lose against a block.
* The reset check on the layout netlists and the scan shift simulation were
  not run on these layouts, and neither was a whole sign-off.
* The frame token enables still come through up to eleven levels inside a
  cycle that the tree shortens by 180 ps; they meet only with the gates held
  next to their logic.
