Spare cells: placement stage and checks
=======================================

Release 1.1 places spare cells in every level, so that a later change to a
released layout can be made in the metal layers alone. The stage runs at the
end of the first global placement, right after the scan stitch, and places
one group of ten RVT gates and flops with their own tie cell in each tile of
a square grid over the level's free rows ("Bludenz-BVP floorplan", section
Spare cells). Runs ``spares-1-lane-place``, ``spares-1-row-builder-place``
and ``spares-1-top-place`` placed the three levels at commit ``b545f9a`` with
``make place-LEVEL PNR_THREADS=4``, each from its floorplan with the flow's
work folder emptied first. They read the synthesized netlists of release 1.0
(``synth-5``), and the top was placed against the partition views of run
``clean-3``, whose partitions hold no spares. The clock tree and routing were
not run.

Groups
------

Every group stands in a tile of its grid, and no group had to be added for
reach. The stage printed, for the lane::

   spare cells: 16 groups (16 on the 27.47 um grid), 19.7 um from the farthest of 9814 row points to a group
   spare cells: 176 cells (32 flops) in 16 groups, 23.8 um2, placed and checked in 0.1 s

=================== ====== ===== ===== ============ ========== ======== ==========
Level               Groups Cells Flops Area (um2)   Leakage    Pitch    Farthest
                                                    SS (nW)    (um)     (um)
=================== ====== ===== ===== ============ ========== ======== ==========
``bvp_lane``        16     176   32    23.8         223.0      27.47    19.7
``bvp_row_builder`` 36     396   72    53.5         501.8      29.77    23.1
``bvp_top``         56     616   112   83.3         780.6      32.74    23.0
=================== ====== ===== ===== ============ ========== ======== ==========

With four lanes the die holds 156 groups, 1,716 cells, 232.0 um2 and
2.17 uW of leakage at SS. The spares are 0.4% of the lane's cell area, 0.8%
of the row builder's and 3.9% of the top's. Area and leakage are the lines
``spare_area_um2`` and ``spare_leakage_slow_nw`` of each level's placed
report (``build/LEVEL/place/LEVEL.report.txt``), which sums the leakage that
the timer gives each spare instance from the platform's SS Liberty at the
slow corner, with the inputs at their tied state. No figure at TT was taken.

The farthest distance is the largest distance from a sampled free row point
to the nearest group centre. The samples lie on every fourth row, every
1.08 um and at the end of each free span, so the true largest distance can
exceed the figure by up to about 0.8 um. Free rows exclude the soft
blockages that the macro placer puts round the partitions at the top. These
cover the three channels between the lanes and keep logic out of them, so
those channels hold no spares and are not counted in the distance.

Layouts with and without spares
-------------------------------

The reference runs placed release 1.0 (commit ``9d921ec``, no spares) in a
clone of its own, from the same netlists and views and with the same four
threads. Their reports equal those of ``clean-3``'s placed copies, which
were placed with 6 threads.

=================== ====================================== ======= ======= ====== ========== ====== ====
Level               Run                                    Setup   Hold    Cells  Cell area  Util.  Time
                                                           (ps)    (ps)           (um2)      (%)    (s)
=================== ====================================== ======= ======= ====== ========== ====== ====
``bvp_lane``        ``spares-1-lane-reference``            49.0    -2.8    35,170 5,949.1    57.0   49
``bvp_lane``        ``spares-1-lane-place``                31.0    -3.6    35,275 5,994.8    57.4   54
``bvp_row_builder`` ``spares-1-row-builder-reference``     67.1    -5.4    41,238 6,606.0    53.2   54
``bvp_row_builder`` ``spares-1-row-builder-place``         43.8    -5.2    41,643 6,658.9    53.4   56
``bvp_top``         ``spares-1-top-reference``             84.7    -8.7    14,340 2,065.1    65.8   46
``bvp_top``         ``spares-1-top-place``                 67.1    -8.7    14,984 2,151.5    65.9   41
=================== ====================================== ======= ======= ====== ========== ====== ====

Setup at placement is 17 to 23 ps lower with the spares at every level. The
spares are fixed on sites that global placement had already filled, so the
detailed placer has to move those cells aside; that this is the cause was
not measured. In the lane the paths within 50 ps of failing are now four
score adder paths (``u_score.partial``, 30 to 33 levels), against one. Hold
is repaired after the clock tree, and the tree and repair were not run, so
what the spares cost at sign-off is not known. The stage itself takes 0.1 to
0.2 s of each run.

Checks on the placed layouts
----------------------------

Each check below ran on the placed DEFs of these runs, with the lane's final
copy of release 1.0 moved out of ``build/bvp_lane/final`` so that the scan
checks read the placed one.

============================================================== ======= =============================================
Command                                                        Result  Remark
============================================================== ======= =============================================
``make check-floorplan-all``                                   PASS    spares on their planned sites on all levels
``make equiv-placed-bvp_lane``                                 PASS    EQUIVALENT, 53 s
``make scan-shift LEVEL=bvp_lane``                             PASS    176 spare cells apart from the chains
``make scan-shift LEVEL=bvp_row_builder``                      PASS    396 spare cells apart from the chains
``make scan-shift LEVEL=bvp_top``                              PASS    12 chains, 49,362 flops
``make xreset-netlist LEVEL=bvp_top XRESET_SOURCE=layout``     PASS    the stitched netlists with spares
``make scan-shift-fault``                                      PASS    fork found, chain 0 one cycle early
``make eco-check``, release 1.0's lane as the base             PASS    0 spare cells in the base
``make early-placed-bvp_lane``                                 PASS    sign-off's early checks, as CI runs them
``make layout-bvp_lane``                                       PASS    sign-off's placement, grid and macro checks
============================================================== ======= =============================================

The floorplan check printed, for example::

   pass 616 spare cells in 56 groups on their planned sites, each tied to its own group, farthest row point 23.0 um from a group

The check reads masters, places, orientations, fixed status and every
connection of the spares, so the flow's resize, repair and detailed
placement after the stage used, moved, resized, removed and re-tied none of
them. Repair at placement did try: it would give every load of a tie cell
a tie cell of its own, and dont_touch held each spare tie net whole, one
warning a group (16, 36 and 56 outputs)::

   [WARNING RSZ-9918] 16 constant output(s), such as spare_g01_tielo_1/L, hold too many pins or too much wire and were left so.

In a separate session on each level's placed database, every spare gate,
tie cell and tie net was still dont_touch and ``::spare_problems`` returned
an empty list. That session was run by hand and is not a make target.

Negative tests
--------------

Each check was seen to fail on copies of the placed lane that
``flow/spares.py fault`` wrote: the input ``A`` of ``spare_g01_nand2_1``
moved from its tie net onto ``_00001_``, a net that a scan flop drives and a
gate reads (connected), the cell moved one site east (moved), and the cell
left out (missing).

================================ ========= ===========================================================
Target                           Faults    The check printed
================================ ========= ===========================================================
``check-floorplan-spares``       all three ``FAIL spare_g01_nand2_1/A is on _00001_, not on the tie net
                                           of spare_g01``; ``FAIL spare_g01_nand2_1 moved to 14094
                                           14040 N, planned at 14040 14040 N``; ``FAIL
                                           spare_g01_nand2_1 (NAND2x1_ASAP7_75t_R) is missing``
``scan-shift-spares``            connected ``FAIL (1 trace errors, first: bvp_lane: spare_g01_nand2_1/A
                                 and       is on _00001_, not on the tie net of spare_g01)``;
                                 missing   ``FAIL (1 trace errors, first: bvp_lane: spare_g01_nand2_1
                                           is missing)``
``eco-check-spares``             all three ``FAIL (spare_g01_nand2_1/A is on _00001_, ...)``, ``FAIL
                                           (spare_g01_nand2_1 moved to 14094 14040 R0, at 14040 14040
                                           R0 in the base)``, ``FAIL (spare_g01_nand2_1
                                           (NAND2x1_ASAP7_75t_R) is missing)``
================================ ========= ===========================================================

The scan trace reads a netlist, which holds no places, so it has no test for
a moved spare. ``eco-check-spares`` ran with ``ECO_SPARE_BASE`` set to the
placed lane, since no routed lane with spares exists yet.
``::spare_problems`` was run by hand in OpenROAD on the same three copies
and named the same cell each time (``spare_g01_nand2_1/A is on _00001_, not
on the tie net of spare_g01``, ``moved to 14094 14040 R0, planned at 14040
14040 R0``, ``(NAND2x1_ASAP7_75t_R) is missing``), and returned an empty
list on the placed lane.

``eco-patch-spares`` makes the cone patch of the cutoff ECO against the
netlist of the placed lane with spares. With the present generator it
printed ``9312 registers in the new netlist, 9293 in the layout, 176 spare
cells left out`` and ``0 registers to remove``, and passed. With release
1.0's ``flow/eco/cone_patch.py`` (``ECO_PATCH_SCRIPT``) the spare flops had no
partner: it printed ``9325 in the layout`` and ``32 registers to remove``,
the patch held ``eco_remove {spare_g01_sdfh_1}`` and 31 more such lines, and
the target failed with ``32 patch lines name a spare``. Neither patch took a
spare's tie net, so the exclusion of the tie nets from the net index was not
put to the test.

Open
----

* The clock tree, routing and fill were not run with spares. That the tree
  builder, hold and setup repair, the router and fill leave the spares alone
  rests on their fixed status and dont_touch, and the flops, which are not
  dont_touch, on the platform's bar on scan flops in repair.
* No check reads the spares of a routed layout. ``::spare_problems`` is
  there for the restitch after the clock tree, and ``python3
  flow/spares.py check`` reads any DEF, but neither runs in ``final-LEVEL``.
* The ECO check passes a base without spares, as release 1.0's lane is.
* Each tie net carries 26 loads. Whether sign-off's electrical checks accept
  that at the final stage is not known, since no final layout was made.
* ``::spare_problems`` does not look at dont_touch, because a database read
  from DEF has none.
* The partitions' views and the top's placement against them are those of
  release 1.0.

Channels of the top
-------------------

The channels between the lanes are rows of the top's own, but the macro
placer covers them with soft blockages, so ``spares-1-top-place`` put no group
there, and a point at the foot of a channel lay about 110 um from the nearest
group. The plan now counts only hard blockages. Run ``spares-2-top-place``
placed the top again at commit ``60eb6bc`` (working tree):

=================== ====== ===== ===== ============ ========== ======== ==========
Level               Groups Cells Flops Area (um2)   Leakage    Pitch    Farthest
                                                    SS (nW)    (um)     (um)
=================== ====== ===== ===== ============ ========== ======== ==========
``bvp_top``         82     902   164   121.9        1,143.0    32.74    23.0
=================== ====== ===== ===== ============ ========== ======== ==========

The farthest point is now taken over 38,439 sampled row points, the channels
included, against 33,094 before. The die holds 182 groups and 2,002 spare
cells with four lanes. Setup at placement was +89.1 ps and the floorplan check
passed.
