First synthesis
===============

Runs ``synth-1`` and ``synth-2`` synthesized the three levels at the slow
corner with ``make synth`` (the LVT, RVT and SLVT libraries mixed, registers
kept, the partitions as black boxes at the top) against the functional
constraints at 1.25 ns. Each level took under 6 s on 4 threads.

Run ``synth-1`` took each level as its first RTL landed. The lane came out at
44,752 cells, about twice the 22,000 that the plan expects, with 8,838 flops.
Most of the excess was the 24-entry input queue, whose write and read
selection over 154-bit entries mapped to wide and-or trees (7,417 ``AO32x1``
cells). The lane's input queue was then banked by four with a clock gate for
each entry, and the descriptor narrowed (``dfe5bee``), and the row builder's
reciprocal was registered once for every four channels (``0eff19a``). Run
``synth-2`` took the RTL at ``0eff19a``.

================ ======= ======== ======= ====== ========== =========== ========
Level            Run     Cells    Flops   Clock  Cell area  Macro area  SLVT
                                          gates  (um2)      (um2)
================ ======= ======== ======= ====== ========== =========== ========
bvp_lane         synth-1 44,752   8,838   3      6,480.0    779.7       4.9%
bvp_row_builder  synth-1 36,938   7,396   7      5,415.2    8,255.6     9.9%
bvp_top          synth-1 10,742   3,112   1      1,557.4    0           1.1%
bvp_lane         synth-2 28,274   8,493   29     4,608.4    779.7       6.6%
bvp_row_builder  synth-2 32,316   7,438   15     4,924.8    8,255.6     8.0%
bvp_top          synth-2 10,715   3,112   1      1,556.3    0           1.4%
================ ======= ======== ======= ====== ========== =========== ========

With four lanes, ``synth-2`` gives 156,127 cells against the 119,000 of the
plan, before scan, taps and repair. Each level stays below 1.5 times its
locked planned size (44,000 for a partition, 18,000 for the top). The SLVT
share is below the 25% limit at every level. The flops are all ``DFFHQN``
(``DFFHQx4`` is barred) and the instantiated clock gates are kept.

The synthesis estimate meets 1.25 ns at every level, by 4 ps at the lane and
the top and by 0 ps at the row builder. The latest paths were:

=================== ======= ============================================================
Level               Spare   Latest path
=================== ======= ============================================================
``bvp_lane``        4 ps    ``u_pass2.weight[9]`` to ``u_pass2.product[5][22]``
``bvp_row_builder`` 0 ps    ``u_output.out_valid_q`` to ``cell_valid``
``bvp_top``         4 ps    ``u_distributor.u_input.read_index_q`` to
                            ``u_distributor.u_counters.drop_count[6]``
=================== ======= ============================================================

Synthesis spends spare time on area, so these small margins say that the
clock sets the size of the logic, not that a path is out of reach. No path
missed the clock, so no long path was handed back to the RTL.

Equivalence
-----------

``make equiv-LEVEL`` proved each ``synth-2`` netlist equal to its RTL (lane
9 s, row builder and top under 5 s each). A first proof of the lane ran
against a netlist of the older RTL and ended NOT-EQUIVALENT at
``credit_point`` in frame 10, so the check was seen to fail on a netlist that
does not match its RTL.

Early sign-off
--------------

``signoff run --early`` on each ``synth-2`` netlist passed lock, sdc,
constrained and exceptions in both modes (lane 20 items of sdc, row builder
20, top 23). At the top the partitions had no Liberty yet, so paths into and
out of them, and the exceptions' matches there, were not judged. These runs
used stand-in design files that named the RTL and the clocks, since the
project's own ones were not written yet.

Warnings
--------

In ``synth-1`` the synthesis warned that two reads could pass the end of
their array (``bvp_lane_input_queue.sv`` line 108, ``bvp_lane_pass2.sv``
line 117), where simulation gives x and the netlist any value. Neither
warning remains in ``synth-2``. The one warning left at every level says that
the netlist holds the instantiated ``ICGx1_ASAP7_75t_R``, which the layout
flow bars from its own use, and is expected.
