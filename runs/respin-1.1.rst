Clock trees, scan order and hold repair of release 1.1
======================================================

Release 1.0 left 34,411 hold buffers in the block, and its measurement
("Clock and hold measurement of release 1.0") traced most of them to two
causes: scan hops between flops on different leaves of the tree (49%), and
paths from input ports whose hold the estimate after the tree read worse than
the extraction (47%). These runs took the layouts of the three levels again
with the chains restitched after the tree, with other trees, margins and repair
stages, and with the spare cells, until every level met its setup and hold at
sign-off. Each run is one ``make final-LEVEL`` from the floorplan (or from the routed
stage, where the table says so), made in the working tree ahead of the commit
that ``runs/runs.csv`` names, with the settings of the table on make's command
line; thread counts do not change a result. The final settings are those of
the clean run of release 1.1, which made every layout again from committed
files. Hold buffers are the cells named ``hold*`` in the final DEF. Slacks
are the layout flow's final report, which reads both corners in one session,
and the sign-off figures where a ``signoff run --only slack`` was made.

Scan order after the tree
-------------------------

The restitch (``flow/hooks/scan_restitch.tcl``) runs in the clock tree hook
after the SRAM clock pins are hung and before repair. It keeps each chain's
ports, length and chain-end cells and walks each domain's flops in the order
of its tree.

========================= ========== ============= =====================
Run                       Level      Hops in leaf  Hold buffers at SI
========================= ========== ============= =====================
release 1.0               lane       (by location) 3,648
``respin-lane-1``         lane       96.1%         19
``respin-row-builder-1``  row b.     94.8%         16
``respin-top-1``          top        96.7%         5
========================= ========== ============= =====================

The hops that still change leaf are the joins between leaves, about one a leaf.
In the lane's first run, the hold buffers at the tree stage fell from 4,714 to
1,626 with the restitch alone, and the final count from 5,864 to 2,994.

Tree bound
----------

Without a bound the tree builder spends skew on setup. A bound of 15 ps on
the tree's skew gave a balanced tree, but about 25 to 40 ps more latency,
since the builder keeps back 53 to 54 ps for routing, and any bound under
about 66 ps gave the same tree (``respin-row-builder-6``
with 30 ps equals ``-5`` with 15 ps).

========================= ======================= ======== ========= ==========
Run                       Settings                Latency  Hold      Setup (ps)
                                                  SS (ps)  buffers   flow
========================= ======================= ======== ========= ==========
``respin-lane-1``         restitch, margin 5 at   276-296  2,994     33.1
                          tree and global route
``respin-lane-2``         and bound 15 ps         310-324  2,056     33.6
``respin-lane-3``         and margin scheme       310-324  1,523     37.3
                          below, no spares
``respin-lane-4``         and spares              310-324  1,768     23.4
``respin-lane-6``         spares, no bound        276-296  1,687     16.9
``respin-row-builder-1``  bound 15, margin 5      412-421  5,831     19.4
``respin-row-builder-3``  margin scheme, no       412-421  4,492     15.3
                          spares
``respin-row-builder-5``  and spares              388-395  5,175     -8.0
``respin-row-builder-7``  spares, no bound        357-373  4,505     14.4
========================= ======================= ======== ========= ==========

The bound cost the row builder its setup on ``cell_ready``, whose input
budget counts from a reference register on another branch: the capture
registers then sat 47 ps (SS, derated) before the reference and the path,
which carries three hold buffers for the port's 35 ps hold budget, missed. The
partitions' trees are built without a bound. Same-leaf pairs kept within
±1.4 ps and same-gate pairs within ±5.5 ps in release 1.0, so the sink
clusters, their buffers and the gates' balance stay as the tree builder sets
them (leaves aim at 37.5 ps of slew and drive 20 to 32 sinks).

Hold margins
------------

Three figures set them ("Clock and hold measurement of release 1.0",
section Margins):

* From the tree's estimate to the extraction the median endpoint gains 0.1 to
  1.0 ps, and 5% lose more than 5.2 (lane), 11.1 (row builder) and 16.3 ps
  (top).
* The target is 3 ps at sign-off.
* Flat timing takes at most 0.2 ps from the partitions' register paths in
  the functional mode, and 2.3 ps (lane) and 3.4 ps (row builder) in the shift
  mode.

A margin on the estimate would pad mostly endpoints that the extraction gives
back, and the repair tool pads ends that meet the margin narrowly as well
(``respin-row-builder-2``: margin 0, 6,520 buffers). So repair after the tree
pads only ends that miss, global route repairs nothing, and a stage after detailed routing (``flow/hooks/post_drt.tcl``)
repairs on extracted wires to ``ROUTED_HOLD_MARGIN``: 3 ps of target, 3.4 ps of
flat timing and 1.5 ps from the flow's extraction to sign-off's, 8 ps. In the
lane, sign-off read the beat bus and configuration inputs 8.7 ps worse than
that stage (``respin-lane-7``: 8.5 ps in the flow, -0.2 ps at sign-off), so
the lane takes 12 ps, for which it has room under its cap.

Setup
-----

Fill and the final extraction took up to 20 ps of setup after the routed stage
(``respin-row-builder-4``: 1.0 ps there, -18.9 ps in the final report). The
routed stage aims 35 ps past zero, which gave 35.1 ps in the row builder's
final report and 32.2 ps at sign-off (``respin-row-builder-9``).

Top clock entry
---------------

The ``clk`` pin moved from the south edge under the west column (x = 22.2
um) to the south edge between the two middle lanes (x = 289.07 um). The tree
now runs up that channel as a trunk to the channel above the lanes and parts
there, so that the four lanes, the row builder and the top's own registers
share its first 115 um.

===================== ============ ============ ============ ============
Run                   Lane pins    Row builder  Top regs     Top regs
                      SS (ps)      pin SS (ps)  SS (ps)      FF (ps)
===================== ============ ============ ============ ============
release 1.0           410-416      361          670.1        379.4
``respin-top-1``      235-240      167          524.5        296.2
``respin-top-4``      252-266      207          511.2        292.4
===================== ============ ============ ============ ============

``respin-top-4`` reads the partitions' views of ``respin-lane-8`` and
``respin-row-builder-9``, whose insertion delays are 260.5 and 318.1 ps at SS.

Runs of the final settings
--------------------------

============================ ========= ====== ====== ======= ======= =========
Run                          Level     Hold   Cells  Setup   Hold    Sign-off
                                       bufs          flow    flow    setup/hold
============================ ========= ====== ====== ======= ======= =========
``respin-lane-8``            lane      1,724  37,274 35.5    12.1    44.2/3.3
``respin-row-builder-9``     row b.    4,474  46,541 35.1    8.1     32.2/3.0
``respin-top-4``             top       1,227  16,936 33.1    8.2     52.1/7.3
============================ ========= ====== ====== ======= ======= =========

Runs that repeated another
~~~~~~~~~~~~~~~~~~~~~~~~~~

``respin-lane-5`` and ``respin-row-builder-6`` gave the routed stage a setup
aim of 10 ps and ``respin-row-builder-6`` a bound of 30 ps; each equalled the
run before it (``respin-lane-4``, ``respin-row-builder-5``), since the routed
stage met 10 ps in the lane and the bound left the tree as it was.
``respin-row-builder-8`` and ``-9`` differ only in that ``-9`` reads the
constraints again on the extracted layout, and gave the same layout.
``respin-lane-9`` repeated ``respin-lane-8`` once the layout tool's own
repair step had moved into ``tools/pnr_repair.tcl``, and equalled it (37,274
cells, 1,724 hold buffers, +35.5 / +12.1 ps).

Sign-off slack between layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only slack`` (and once ``--only power``) judged the layouts
that a choice rested on. Each wrote to a folder of its own under
``build/signoff/``.

========= ============================ ======= ======= =========================
Run       Layout                       Setup   Hold    Result
                                       SS (ps) (ps)
========= ============================ ======= ======= =========================
``so-1``  ``respin-lane-6``            +33.8   +5.7    PASS
``so-2``  ``respin-row-builder-7``     +12.3   +3.0    PASS, setup 24 ps short
                                                       of release 1.0's
``so-3``  ``respin-top-3``             +48.8   +7.3    PASS
``so-4``  ``respin-lane-7``            +44.2   -0.2    FAIL, ``cfg_weight[0]``
                                                       into ``weight[0]`` at FF
``so-5``  ``respin-row-builder-9``     +32.2   +3.0    PASS
``so-6``  ``respin-lane-8``            +44.2   +3.3    PASS
``so-7``  ``respin-top-4``             +52.1   +7.3    PASS
``so-8``  ``respin-lane-8``            -       -       PASS, power 28.33 mW
========= ============================ ======= ======= =========================

``so-2`` set the routed stage's setup aim of 35 ps, and ``so-4`` the lane's
hold margin of 12 ps. A release run with ``--record`` (``so-9``, on
``respin-lane-8``) stopped at once: a release run compares with the record
and will not write it, so the whole sign-offs of ``make signoff`` keep
``--record`` and the release runs follow them.

The cutoff ECO on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO (``eco-1``) added 168 cells and failed its bound of 150. Its
setup repair had put 31 hold buffers on the base lane's beat bus,
configuration and register file inputs. Three tries to stop that through
the repair's own options (``eco-2`` to ``eco-4``) changed nothing, since
that repair pads hold whatever its hold settings. ``eco-5`` held every net
without a pin of a new cell as well as every kept cell, and added 137 cells;
``eco-check`` counts 136 of them (``eco-6`` in ``eco-layout-all``).

Caps
----

The lane is under its cap of 2,900 hold buffers. The row builder is 24 over
its cap of 4,450 and the top 227 over its cap of 1,000 in these runs; with
the spares in the top's channels, run ``clean-4`` gave the top 1,367. In both
most of the rest are on paths from input ports with a hold budget of 0 ps from the mean
clock arrival, which the measurement found at least 5.3 ps better in flat
timing. The three attempts for each were the bound on the tree, the margin
scheme and the routed stage with its setup aim; the figures stay listed as
misses. No sign-off check counts hold buffers, so ``tb/pending`` has no row
for them.

Flat timing bound
-----------------

Run ``flat-bound-1`` was ``make flat-timing`` with the bound of 3 ps on the
sign-off runs of release 1.0 (``clean-3``). It failed as it must::

   flat-timing: func_FF: func  FF hold  WNS      0.2 ps  TNS        0.0 ps  9 failing endpoints
   hold slack 0.2 ps in func at FF, under 3 ps

The other three sessions passed. On the layouts of the final settings
(``respin-lane-8``, ``respin-row-builder-9``, ``respin-top-4``, the flow's
parasitics, run ``flat-dev-1``) flat hold was 7.9 ps at FF and 14.1 ps at SS
in both modes, and setup 36.7 ps at SS.
