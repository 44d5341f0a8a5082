Partitions: clock tree, routing and GDS
=======================================

Runs ``lane-final-2`` and ``row-builder-final-1`` took both partitions from
their placement through the clock tree, global and detailed routing, filler
cells and the GDS merge, with the floorplan of "Bludenz-BVP floorplan" after
the row builder grew to 108.29 um. Timing is at 1.25 ns at the slow corner in
the functional mode, from the router's extracted parasitics. Hold is the
worse of the slow and fast corners.

=================== ========= ========= ======== =========== ====== ======== ===========
Run                 WNS (ps)  TNS (ps)  Hold     Overflow    DRC    Cells    Utilization
=================== ========= ========= ======== =========== ====== ======== ===========
lane-final-2        42.3      0.0       4.6      1,207       0      37,625   61.7%
row-builder-final-1 11.2      0.0       -50.6    148         0      45,446   56.3%
=================== ========= ========= ======== =========== ====== ======== ===========

Two faults were met and fixed on the way:

* With the SRAM origins on the site grid alone, the router gave the lane 727
  violations (``Metal Spacing``, ``Corner Spacing`` and ``Short`` on M4),
  all at the register files' pin edges, between a signal's via and the end of
  the macro's own M4 supply bars. The floorplan now moves each macro by a few
  nanometres until no M3 or M5 track crosses its pin edge, and the lane routed
  with none.
* The lanes' result pins stood on M3 and M5 at the lane's track grid, and the
  0.192 um origin grid does not keep M3 (0.036 um) tracks aligned across
  levels. The row builder's copies of those pins broke ``RightWayOnGridOnly``
  on M3 408 times. The result pins are now on M5 alone, 39.2 um wide.

The row builder misses hold by 50.6 ps from ``rst_n`` to ``rst_local_n``, an
input whose minimum delay counts from the mean clock arrival, into a flop
whose clock comes 51 ps after it. The same input reaches ``cell_valid``
through one gate inside a setup budget of about 125 ps, and timing repair
left the path alone. A hold buffer on the branch to ``rst_local_n`` alone
would mend it, and was not yet tried.

The clock trees took 4,208 hold buffers in the lane and 5,738 in the row
builder at a hold margin of 5 ps, about one buffer for each SRAM input and
shift path. Metal fill was not inserted, since the platform has no fill
rules, and sign-off (``signoff run``) was not run on these layouts.
