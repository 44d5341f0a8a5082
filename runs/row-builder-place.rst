Row builder: first placement
============================

Runs ``row-builder-place-1`` and ``row-builder-place-2`` placed the row
builder (36,938 synthesized cells, six ``fakeram_256x128``) at 1.25 ns at the
slow corner, in the functional mode, with the floorplan of "Bludenz-BVP
floorplan".

The first run stopped after the flow's placement, which repairs slew and
capacitance but not setup. Two groups of paths failed:

.. code-block:: text

   -136.4  38  u_merge.shift_held_q[2]/QN  u_merge.held_q[20]/D   u_merge
   -104.0   9  rst_n                        cell_valid             cell_valid

The merge paths (alignment shift and add of a held cell, 33 to 38 levels)
were within reach of timing repair. The second path runs from the ``rst_n``
pin on the west edge through one gate to ``cell_valid`` at the north-east
corner. Its budget is 1,250 - 250 (input) - 840 (output) - 35 (uncertainty),
about 125 ps, and some 280 um of wire took more than that.

For the second run the flow repairs setup once the placement is legal
(``flow/hooks/place_repair.tcl``), and the floorplan puts ``rst_n`` on the
north edge beside ``cell_valid``. The top now carries its synchronized reset
to that corner, inside the input budget.

===================== ========== ========= ======== ======== ===========
Run                   WNS (ps)   TNS (ps)  Hold     Cells    Utilization
===================== ========== ========= ======== ======== ===========
row-builder-place-1   -136.4     -16,935.7 -1.0     43,269   54.1%
row-builder-place-2   61.3       0.0       -3.5     42,659   53.5%
===================== ========== ========= ======== ======== ===========

Slacks come from placement parasitics and ideal clocks. Hold was not judged
before the clock tree. The netlist was the one synthesized before the
reciprocal was registered four times, so a later netlist will differ.
