Rebuild from a clean checkout
=============================

Run ``ci-3`` ran ``.ci/run`` on a fresh clone of commit ``40615b6`` with an
empty HOME. It took 1,180 s and passed 13 of its 14 steps. The lane's
layout check failed on its placed DEF::

   FAIL  grid         6 of 7 items passed, 17 s
           fail pins: 8 supply pins are on no net of their kind (global_connect ties cells
                that were added late): scan_out_buffer_0/VDD, scan_out_buffer_0/VSS, ...

The scan stitch adds a gate and a port buffer at the end of each chain after
global placement, and nothing tied their supply pins until the clock tree
stage. The stitch now runs ``global_connect`` after it adds them
(``95af2ed``). In the same clone, ``make place-bvp_lane layout-bvp_lane``
then passed placement, grid and macros.

The same clone then rebuilt every level to its final copy with the fixed
stitch (``make final-bvp_lane``, ``final-bvp_row_builder``, ``final-bvp_top``,
6 threads). The synthesized netlists were equal to those of the working
build byte for byte, and so were the final DEFs (header lines aside) and the
final netlists of all three levels, so the layouts that the sign-off judged
(``lane-final-6``, ``row-builder-final-7``, ``top-final-11``) are what the
committed flow builds. The GDS files differ only in their time stamps.

=================== ========= ========= ========== ======== =========
Level               Setup     Hold      Router     Time     Same DEF
                    (ps)      (ps)      violations (s)
=================== ========= ========= ========== ======== =========
``bvp_lane``        29.3      2.9       0          109      yes
``bvp_row_builder`` 16.1      -1.5      0          90       yes
``bvp_top``         3.7       5.1       0          114      yes
=================== ========= ========= ========== ======== =========

The row builder's -1.5 ps is the flow's own reading of ``result_data`` port
paths at the fast corner, which sign-off reads at +2.3 ps.
