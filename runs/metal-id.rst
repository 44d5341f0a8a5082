Metal-only revision ID
======================

Release 1.2 gives the ``ID`` register a revision field: bits 7:4 read the
metal revision (1) and bits 3:0 the variant (1 base, 2 cutoff), so that the
base top reads ``0x4256_5011`` and the cutoff top ``0x4256_5012``. The change
is made in the metal and via layers of the routed release 1.1 top alone, once
for each revision, with the top's spare cells. Every figure below comes from
run ``clean-6``, one ``make signoff`` on a fresh clone of commit ``b131794``
with ``build/`` empty and an empty HOME. An earlier run, ``clean-5`` at
``728640c``, whose build files are the same, gave the same spares, nets,
lengths and slacks; its machine and builds were lost before its record was
written, so its figures are not used here.

The stage
---------

``make metal-all`` runs the stage of both revisions (``tools/metal.mk``), in
three steps a revision, each writing to the revision's own folder
(``build/bvp_top/metal`` and ``build/bvp_top-eco/metal``). Neither writes
into ``build/bvp_top/final``, and both start from the same routed release 1.1
top there; the cutoff stage does not read the base stage's result.

1. **Start check.** ``flow/eco/layout_digest.py check`` hashes the start's
   DEF section by section (die area, rows, vias, rules, components with
   their masters, places and orientations, fill included, pins, blockages,
   special nets, and every net's connections with its wire and via shapes)
   and compares it with ``flow/eco/release-1.1-top.digest``, written from
   the final top of run ``clean-4`` at ``60eb6bc``, the release 1.1 run. The
   stage stops on any difference. ``metal-start-negative`` shifts one wire of
   net ``_14339_`` by 144 database units in a copy and must see the check
   fail on ``NETS``; it did.
2. **Patch.** ``flow/eco/spare_patch.py`` reads the RTL difference between
   the revision's sources before and after the change, which must be the
   ``ID_VALUE`` constant of ``bvp_reg_bank.sv`` and nothing else. It pairs
   the registers of the routed netlist with those of a synthesis of the new
   RTL by name, finds the read-hold registers whose next state changes by
   random simulation with the register address biased towards 0, and
   searches the nets in their fan-in for the term "address 0 is read" and
   its complement. Each candidate plan (a spare gate per changed bit, fed by
   the bit's old next-state net and the term) is proved equal to the new
   netlist's next state by z3; the first plan proved is used, with the spare
   of the right master nearest to the logic it joins. It writes the patch
   (``patch.tcl``) and the list of used spares (``spares_used.txt``).
3. **Route.** ``flow/eco/metal_eco.tcl`` takes each used spare off its
   group's tie net, joins its inputs and output, and moves the flop's data
   pin to the new net. It holds every other net as fixed wiring and runs the
   global and detailed router on the changed nets alone. Only the used spare
   loses its ``dont_touch``, and its tie net while its pins move.
   ``flow/eco/splice_def.py`` puts the routed nets into a copy of the
   start's DEF, and ``flow/eco/metal_final.tcl`` writes the database,
   netlist and parasitics. The GDS and a picture of the changed nets follow.

No cell is added, removed, moved or resized, and no spare flop is used, so
the clock tree keeps its cells, places and sinks.

Start check and patch
---------------------

The start equalled the recorded digest in all nine sections, 168,409
components and 21,768 nets among them, and the negative test failed on
``NETS`` as it must. Release 1.1's top is therefore rebuilt exactly by the
committed flow from the frozen sources.

=============== ============================= ========================= ==========
Revision        ``ID_VALUE``                  Registers whose next      Term true
                                              state changes             in
=============== ============================= ========================= ==========
base            ``0x42565001`` to ``…11``     ``read_hold_q[4]``        51 of 16,384
cutoff          ``0x42565001`` to ``…12``     ``read_hold_q[0]``,       176 of 16,384
                                              ``[1]``, ``[4]``
=============== ============================= ========================= ==========

Of 542 nets in the fan-in of the read registers, the search found the term
on net ``_14380_`` (an AND3) and its complement on ``_14381_`` (its
inverter). The base plan needs one gate: the new next state of bit 4 is
``_14339_ OR _14380_``. The cutoff plan needs three: bits 1 and 4 take the
same OR form with an AO22, and bit 0, which goes from 1 to 0 at address 0,
takes ``_14313_ AND NOT _14380_`` with an OA22 fed by the complement. z3
proved each patched next state equal to the new netlist's (unsat on the
difference).

Spares used
-----------

Distances are from the spare's place to the centre of the pins that it
joins, and to the farthest of them, in um.

=========== ==================== ====================== ============ ========= ==========
Revision    Spare                Master                 Place (um)   Distance  Farthest
=========== ==================== ====================== ============ ========= ==========
base        ``spare_g13_ao22_1`` AO22x1                 17.98, 70.74 16.74     39.04
cutoff      ``spare_g13_oa22_1`` OA22x2 (bit 0)         18.63, 70.74 18.49     38.23
cutoff      ``spare_g13_ao22_1`` AO22x1 (bit 1)         17.98, 70.74 17.61     39.04
cutoff      ``spare_g19_ao22_1`` AO22x1 (bit 4)         17.98, 103.41 17.77    31.81
=========== ==================== ====================== ============ ========= ==========

Each AO22 has both inputs of a pair on one net (A1 and A2 on the old next
state, B1 and B2 on the term), and the OA22 likewise, so no input is left on
the tie net or open.

Rerouted nets
-------------

=========== ======== ================================================ ======= ========
Revision    Nets     Nets and routed length (um)                      Held    Router
                                                                      nets    violations
=========== ======== ================================================ ======= ========
base        4        ``_14339_`` 20.66, ``_14380_`` 39.20,            21,765  0
                     ``eco_id_0`` 21.74, ``spare_g13_tie`` 5.19
cutoff      10       ``_14313_`` 16.86, ``_14321_`` 16.95,            21,761  0
                     ``_14339_`` 30.15, ``_14380_`` 49.79,
                     ``_14381_`` 69.85, ``eco_id_0`` 16.93,
                     ``eco_id_1`` 17.75, ``eco_id_2`` 31.93,
                     ``spare_g13_tie`` 4.50, ``spare_g19_tie`` 4.92
=========== ======== ================================================ ======= ========

The splice replaced 3 nets and added 1 in the base top, and replaced 7 and
added 3 in the cutoff top. The stage took 96 s (base) and 94 s (cutoff).

.. image:: ../doc/images/bvp_top_metal_base.png

.. image:: ../doc/images/bvp_top_metal_cutoff.png

The pictures (``make metal-picture-base`` and ``metal-picture-cutoff``) show
the changed nets in colour over the cells around them, in windows of
34.0 x 31.5 um (base) and 48.0 x 47.4 um (cutoff) from (4.1, 66.4) um, near
the die's west edge.

Timing of the changed paths
---------------------------

``make metal-timing-REVISION`` times the worst path through each changed net
in the functional mode, one corner a session, on the changed top and on its
start, both extracted by the stage with the platform's rules, so that the
two compare. Slack in ps:

=========== ====================== ========= ========= ========= =========
Revision    Path to                Setup SS  Setup SS  Hold FF   Hold FF
                                   before    after     before    after
=========== ====================== ========= ========= ========= =========
base        ``read_hold_q[4]``     434.5     289.4     44.0      81.3
cutoff      ``read_hold_q[0]``     559.1     470.4     42.1      74.3
cutoff      ``read_hold_q[1]``     447.6     307.8     42.1      79.8
cutoff      ``read_hold_q[4]``     434.5     254.8     44.0      91.6
=========== ====================== ========= ========= ========= =========

Setup is from ``address_q[4]`` and hold the register's own enable loop. The
spare adds a gate to each path, which costs setup and gives hold. The top's
worst slack on this extraction is unchanged by the stage in both revisions
(setup 34.6 and 34.5 ps at SS, hold 7.0 ps at FF); sign-off's extraction
reads the top's worst setup about 7 ps better.

XOR of the top cell
-------------------

``make gds-xor`` (``flow/xor.mk``, ``flow/gds_xor.py``) compares the top
cell of two GDS files layer by layer, with the lane and the row builder
emptied to references first, so that only the top's own cells, wires and
pins count. It ran in the clone of run ``clean-6`` on its builds, with its
output in a folder of its own beside the clone, before that run's own
checks ran it again. Polygons that differ, by layer; every layer that the
table does not name (40 were compared, M1 and V0 among them) is the same:

======= ========= ============= ============= ==================
Layer   Class     Base, 1.1     Cutoff, 1.1   Base against
                  against 1.2   against 1.2   cutoff, 1.2
======= ========= ============= ============= ==================
M2      metal     22            62            61
V1      via       20            56            48
V2      via       27            87            76
M3      metal     20            56            52
V3      via       19            54            49
M4      metal     15            43            48
V4      via       17            44            55
M5      metal     10            26            34
V5      via       4             12            16
M6      metal     3             6             9
V6      via       2             0             2
M7      metal     1             0             1
======= ========= ============= ============= ==================

Each comparison ended ``result: PASS``, with 12, 10 and 12 layers differing,
all metal or via. ``gds-xor-negative`` must see a moved metal shape listed
and passed, and must see a moved base-layer shape, a moved partition, an
unnamed layer and a cut file fail; it passed in run ``clean-6``, among the
base revision's own checks.

Sign-off
--------

The whole sign-offs of run ``clean-6`` judged both changed tops with a
``[frozen]`` table whose start is the routed release 1.1 top as the flow
builds it (``build/bvp_top/final/bvp_top.def``), keeping ``ports``,
``netlist``, ``logic``, ``clock_tree``, ``base_layers``, ``pins`` and
``outline``, and excepting only the used spares and the ``read_hold_q``
registers whose data input the change moves. Their last lines::

   SIGNOFF PASS bvp_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS bvp_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

================== ============ ============ ================================
Figure             ``bvp_top``  ``bvp_top-  Release 1.1 (``clean-4``)
                                eco``
================== ============ ============ ================================
frozen items       8 of 8       8 of 8
cells added,       0, 0, 0, 0   0, 0, 0, 0
removed, moved,
resized
nets rerouted      4 (goal 4)   10 (goal 10)
setup SS (func)    +41.4 ps     +41.5 ps     +41.3 ps, +41.3 ps
hold FF            +7.2 ps      +6.9 ps      +7.2 ps, +7.2 ps
setup SS (shift)   +329.8 ps    +300.3 ps    +357.2 ps (base)
power              163.21 mW    163.27 mW    163.21 mW, 163.27 mW
IR drop            1.53%        1.53%        1.53%
================== ============ ============ ================================

The shift mode's worst setup at SS is the changed path from
``address_q[4]`` to ``read_hold_q[4]`` in both tops. ``equiv`` of each top
compares the routed netlist with a synthesis of that revision's patched RTL
and passed. The release runs, the own checks and the XOR's negative test of
the same run are given in the run record "Clean sign-off of both
revisions".
