Used spares in the spare and scan checks
========================================

Release 1.2 changes the ID register of both routed tops in the metal layers
alone, with the top's spare cells. The spares that the metal-only stage
uses leave their tie nets and drive logic, and the stage lists them in
``spares_used.txt`` beside its DEF. The final spare check and the scan trace
take that list as their one allowance. Every other spare keeps the rules of
release 1.1.

No release 1.2 top exists yet, so run ``spares-used-1`` checked both at
commit ``ec88dc8`` on copies of the routed release 1.1 tops of run
``clean-4``. The copies stood in ``build/bvp_top/metal`` and
``build/bvp_top-eco/metal`` for the run and were removed after it. The
simulator and the netlist writer ran on one thread each.

What a listed spare may do
--------------------------

A listed spare gate may have its inputs off the tie net and its output
connected, and the net of a listed tie cell may reach cells outside its
group. A listed spare must keep its master, place, orientation and fixed
status, and an input of it may not be open. The check fails on a listed
name that is no spare, is not in the layout or is listed twice, and on a
listed spare flop, since the stage must use none. A listed spare that is
still tied and drives nothing is reported as a note.

==================================== =============================================================
Where                                How the list is given
==================================== =============================================================
``flow/spares.py check DEF``         ``--used FILE``
``tests/scan/scan_shift.py``         ``--used-spares FILE``, for the level's own spares; partitions
                                     keep the plain rules
``make spare-check-final-LEVEL``     reads ``build/DIR/metal/LEVEL.def`` where it exists, with
                                     ``spares_used.txt`` beside it, and the final DEF otherwise
``make scan-shift LEVEL=...``        the metal stage comes first in ``CHECKS_STAGES``, and a DEF
                                     read from it brings its list
==================================== =============================================================

``DIR`` is ``CHECKS_DIR_LEVEL``, so ``CHECKS_DIR_bvp_top=bvp_top-eco`` takes
the cutoff top in both checks. ``SPARES_USED_LEVEL`` gives another list. The
scan check refuses the cutoff lane with the base top's metal-only layout,
because the own checks of the ECO revision would otherwise read that mix.

Test copies
-----------

The copies were written with ``flow/spares.py fault``, one edit a call, for
example::

   python3 flow/spares.py fault build/bvp_top/final/bvp_top.def s1.def --kind connected
   python3 flow/spares.py fault s1.def s2.def --kind driving --spare spare_g41_inv_1
   python3 flow/spares.py fault s2.def build/bvp_top/metal/bvp_top.def --kind driving --spare spare_g42_tielo_1

A driving spare takes over the data input of the first scan flop that it
finds, so the shift path is untouched and every chain still shifts.

=========== ================================================================ =========================
Copy        Edits                                                            List
=========== ================================================================ =========================
base        ``spare_g01_nand2_1/A`` moved onto ``_00001_``, a scan link;     the three spares
            ``spare_g41_inv_1/Y`` drives ``cfg_weight[0]`` D, input tied;
            ``spare_g42_tie`` reaches ``cfg_weight[1]`` D
cutoff      ``spare_g10_inv_2/Y`` drives ``cfg_weight[0]`` D;                ``spare_g11_tielo_1``,
            ``spare_g11_tie`` reaches ``cfg_weight[1]`` D                    ``spare_g10_inv_2``
flop        base, and ``spare_g05_sdfh_1/D`` moved onto ``_00001_``          base list and
                                                                             ``spare_g05_sdfh_1``
=========== ================================================================ =========================

Results
-------

Times are wall-clock seconds of the make command.

===================================================================== ======== ==== ====================================
Command                                                               Result   Time Remark
===================================================================== ======== ==== ====================================
``make spare-check-final``, no metal-only top                         PASS     16   says that the used-spare negative
                                                                                    was not run
``make scan-shift LEVEL=bvp_top``, no metal-only top                  PASS     18   final DEF, no list
``make scan-shift-used-negative``, no metal-only top                  FAIL     9    as it must: no metal-only layout
``make spare-check-final``, base copy                                 PASS     26   runs ``spare-check-used-negative``
``make spare-check-final-bvp_top``, base copy                         PASS     3    3 used spares listed
``make spare-check-used-negative``, base copy                         PASS     7    fails on ``spare_g01_nand2_1``
the same, ``spare_g41_inv_1`` listed first                            PASS     6    ``spare_g41_inv_1/Y drives
                                                                                    eco_spare_g41_inv_1_Y``
the same, ``spare_g42_tielo_1`` listed first                          PASS     8    ``spare_g42_tielo_1/L drives
                                                                                    spare_g42_tie, which reaches ...``
``make scan-shift LEVEL=bvp_top``, base copy                          PASS     17   12 chains, 49,362 flops
``make scan-shift-used-negative``, base copy                          PASS     29   fails on ``spare_g01_nand2_1``
``make scan-shift LEVEL=bvp_top`` with the cutoff lane, base copy     FAIL     1    as it must: base top with cutoff
                                                                                    lane
the same with ``CHECKS_DIR_bvp_top=bvp_top-eco``, cutoff copy         PASS     18   12 chains, 49,374 flops
``make spare-check-final-bvp_top CHECKS_DIR_bvp_top=bvp_top-eco``     PASS     4    2 used spares listed
``make spare-check-used-negative CHECKS_DIR_bvp_top=bvp_top-eco``     PASS     9    fails on ``spare_g11_tielo_1``
``make scan-shift-used-negative``, cutoff copy and lane               PASS     26   fails on ``spare_g11_tielo_1``
``make check-floorplan-all``                                          PASS     18   placed levels, unchanged
``make eco-check-spares``                                             PASS     21   unchanged
``make scan-shift-spares``                                            PASS     19   unchanged
``make scan-shift-fault``                                             PASS     10   unchanged
===================================================================== ======== ==== ====================================

The negative targets were seen to fail too. With an untouched spare
(``spare_g50_inv_1``) listed first, leaving it out changes nothing, and
both printed ``FAIL (the check passed without spare_g50_inv_1 in the
list)``.

Each bad list failed both checks on the base copy. The trace printed the
same problems after ``trace: bvp_top:``, and for a missing file ``FAIL
(cannot read the list of used spares: ...)``.

=============================================== =================================================================
List                                            The spare check printed
=============================================== =================================================================
base list without ``spare_g01_nand2_1``         ``spare_g01_nand2_1/A is on _00001_, not on the tie net of
                                                spare_g01``
base list and ``spare_g99_inv_1``               ``spare_g99_inv_1 is listed as used but is not in the layout``
base list and ``_15778_``, a NAND of the top    ``_15778_ is listed as used but is no spare cell``
flop list, flop copy                            ``spare_g05_sdfh_1 is listed as used, but a spare flop must stay
                                                unused`` and ``spare_g05_sdfh_1/D is on _00001_, not on the tie
                                                net of spare_g05``
no list                                         all three edits of the base copy
a missing file                                  ``FAIL (no list of used spares: ...)``
=============================================== =================================================================

The spare check also failed on the base copy with ``spare_g41_inv_1`` moved
one site, turned to FS, resized to ``INVx2``, left out or with its input
open, each with the whole list. The release 1.1 top with the base list
passed both checks with a note for each of the three spares.

Not covered
-----------

No release 1.2 top has been checked, so neither negative has run on the
stage's own list. ``scan-restitch-spares`` did not run, since this build
folder holds no placement database of the flow, and the restitch does not
read the list. The own-check lists of the make file were not changed:
``scan-shift-used-negative`` is in none of them, and the ECO revision's list
does not yet set ``CHECKS_DIR_bvp_top=bvp_top-eco`` or check the cutoff
top's spares. Until it does, its scan check fails once the base top has a
metal-only layout.

The trace reads a netlist, which holds neither places nor unconnected pins,
so a moved used spare and an open input are left to the spare check. Only a
used inverter is traced as logic, so a used gate on a shift path would read
as a broken chain. The other fields of a list line are not compared, since
the plan gives each spare's master and place.
