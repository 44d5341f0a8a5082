Top: drop over the row builder and the cell_ready setup miss
=============================================================

Run ``signoff-bvp_top-2`` failed the top on two figures besides stale
partition verdicts: the static drop over the row builder and the setup of
``cell_ready`` into the row builder. Both are mended in the top's own flow.
The partitions' final copies and views were not rebuilt or touched. The top
was laid out again as ``top-final-12`` (``make final-bvp_top``) and judged by
two partial sign-off runs, ``bvp_top.irfix`` (``--only power,ir``) and
``bvp_top.slackfix`` (``--only slack``).

Drop over the row builder
-------------------------

The row builder's 43.5 mW comes in through the top's M7 straps and their cuts
onto its M6 pins. In the second run's currents the M7 strap beside the worst
point dropped 12.5 mV between the feed point and that point, and the row
builder's own M6 pin about 3.5 mV more, out of 16 mV. The cuts took little.
More cuts would not have helped, since each crossing already holds a 4 by 7
array at the 0.078 um pitch.

The top grid now has a second set of M7 straps halfway between the first,
over the row builder's span and from the south edge to the north edge, so
that the pitch there is 4.32 um (``flow/floorplan.py``). ``make
pnr-feed-points`` wrote the feed points again by the rule of the floorplan
document, 644 points on 92 straps for each net, and they stand under
``[power] sources`` in ``signoff/bvp_top.toml``::

   Worstcase IR drop: 1.06e-02 V
   Percentage drop  : 1.52 %

cell_ready setup
----------------

The path took 22.5 ps in the top, 17.1 ps of it in the port buffer, against
the 30 ps that the levels' budgets leave. The top's pin already stands 7.5 um
straight above the row builder's, so a stronger buffer would have changed
little: the buffer's own delay was the cost. A top-only hook
(``flow/bvp_top/direct_ports.tcl``, ``DIRECT_PORTS = cell_ready``) removes the
port buffer before the resize step and freezes the net, and the port drives
the row builder's pin itself::

     1    1.8217    0.0170    0.0063    1.4962 v cell_ready (in)
                    0.0170    0.0000    1.4962 v u_row_builder/cell_ready (bvp_row_builder)
   ...
   slack	max	setup	0	0.004811	u_row_builder/cell_ready	cell_ready

The top's share fell from 22.5 to 6.3 ps. The new clock tree brings the
row builder's clock pin 10.5 ps earlier against the reference register than
in the second run, so the slack gained only 6.6 ps. The path is still the
top's worst at SS.

Figures
-------

=============================== ===================== =====================
Figure                          ``signoff-bvp_top-2`` After (runs below)
=============================== ===================== =====================
Drop VDD                        2.29 %                1.52 %
Drop VSS                        2.17 %                1.52 %
Setup func SS / TT / FF (ps)    -1.8 / 117.4 / 172.8  4.8 / 114.2 / 164.5
Hold func SS / TT / FF (ps)     19.3 / 10.0 / 3.1     29.3 / 15.4 / 3.2
Setup shift SS / TT / FF (ps)   287.5 / 594.5 / 767.0 338.6 / 627.5 / 788.1
Hold shift SS / TT / FF (ps)    19.3 / 10.0 / 3.1     29.3 / 15.4 / 3.2
cell_ready setup SS (ps)        -1.8                  4.8
cell_ready hold FF (ps)         35.8                  27.7
Router violations               0                     0
Utilization                     66.0 %                66.1 %
=============================== ===================== =====================

The drop comes from ``bvp_top.irfix`` and the timing from
``bvp_top.slackfix``. Router violations and utilization are the flow's, in
``top-final-11`` and ``top-final-12``. The lanes now see at most 1.15% on
VDD and 0.73% on VSS. The layout has 635 more cells than ``top-final-11``,
mostly from timing repair, and utilization rose by 0.1 point.

Not checked
-----------

* Both partial runs failed only on their pending rows
  (``bvp_top:ir:drop/*`` and ``bvp_top:slack:setup/func/SS`` in
  ``signoff/pending``), which no longer fail and can be removed.
* No whole sign-off of the top was run. Routing, decks, LVS, electrical and
  the other checks of ``top-final-12`` are unjudged.
* Flat timing across the levels was not run on the new layout.
