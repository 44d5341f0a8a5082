Top: clock tree, routing and GDS
================================

Runs ``top-final-1`` to ``-10`` took ``bvp_top`` from its netlist through
the clock tree, routing, filler cells and the GDS merge, against the final
views of the partitions. Timing is at 1.25 ns from the extracted parasitics,
setup at SS and hold the worse of SS and FF, in the functional mode. The
partitions' GDS is merged into the top's: the top cell holds the five
partition instances with their full layouts.

Runs ``-1`` and ``-2`` used the first RTL and the partitions of runs
``lane-final-3`` and ``row-builder-final-2``. The RTL then changed (the row
builder takes two results a lane), the floorplan grew to 528.19 x 240.00 um,
and runs ``-4`` to ``-10`` used the new netlists. Run ``-3`` placed the new
top netlist against the old partitions' views and is not a valid layout.

Router violations
-----------------

Run ``-1`` left 131 violations (66 ``Short``, 30 ``Lef58EolKeepOut``, 20
``Metal Spacing`` on M5 to M7), all at two partition edges, x = 160.2 and
288.8 um::

   9 at ( 160.22 68.70 ) - ( 160.26 69.06 ): pins or wires hemmed in by obstructions or supply wires

The top's M6 straps in the channels ran to 0.1 um from the lanes' M6 beat
pins. The partitions' grid now has a halo of 1.08 um, which keeps the top's M5
and M6 straps off their edges, and every later run routed with none.

Clock tree
----------

With the partitions' clock pins held back as SRAM pins are, they would hang
on register leaves and reach the partitions' registers one insertion delay
late. They now stay sinks of the tree. With a skew limit of 20 ps the tree
builder balances each pin against the latest arrival in the partition's
timing model, which left the pins 58 to 67 ps (lanes) and 73 to 86 ps (row
builder) early at SS against the mean insertion delay. In a trial of the tree
without the limit, on the placed top of run ``top-place-3``, the pins lay 13
to 144 ps early and far apart. One buffer in front of each pin takes
out the difference (the hook ``block_clock.tcl``).

Repair after global route
-------------------------

Run ``-2`` missed setup by 77.1 ps on 256 ``cell_data`` outputs. Hold repair
after global route had put two or three buffers (about 100 ps at SS) behind
each output buffer. A report on run ``-2``'s final database gave those
outputs about 80 ps of hold slack at FF without them::

   1.0   1028.6 ^ hold14823/Y (BUFx2_ASAP7_75t_R)
   ...
        -77.1   slack (VIOLATED)

A global route of run ``-4``'s tree put the top's registers at 812 ps at SS
by the estimate, against 648 ps once extracted, and the row builder's clock
pin 40 ps early against them. The top now repairs once, after the tree, with margins of 15 ps
(setup) and 10 ps (hold). Run ``-5`` kept the repair after global route with
the layout tool's setting that closes every end within reach, and missed
setup on ``cell_data`` by 4.4 ps with 27,484 cells.

The estimate after the tree has the opposite error for the row builder's
``cell_ready`` input, a one-gate path that read 30 ps less setup slack and
15 ps more hold slack than the routed layout has. Runs ``-6`` and ``-8``
missed hold there by 13.7 and 12.7 ps, and a hold margin of 25 ps in run
``-7`` left 9.9 ps. The hold delay step now puts one cell in front of
``u_row_builder/cell_ready`` (``BUFx2`` in SLVT in run ``-10``), with targets
that allow for that error.

Results
-------

============ ========= ========== ========= ===== ======= ======= ====
Run          WNS (ps)  TNS (ps)   Hold (ps) DRC   Cells   Util.   s
============ ========= ========== ========= ===== ======= ======= ====
top-final-2  -77.1     -13,823.1  -17.6     0     24,449  65.1%   105
top-final-4  -4.1      -4.1       -0.2      0     16,797  66.1%   129
top-final-5  -4.4      -10.6      6.3       0     27,484  66.9%   167
top-final-6  25.1      0.0        -13.7     0     16,893  66.1%   131
top-final-7  17.9      0.0        -9.9      0     19,118  66.2%   171
top-final-8  26.3      0.0        -12.7     0     16,702  66.1%   139
top-final-10 10.6      0.0        5.2       0     17,112  66.1%   178
============ ========= ========== ========= ===== ======= ======= ====

Run ``-9`` repeated ``-8``, since its hold delay step refused the cell on its
setup target. In run ``-10`` the worst setup path is ``cell_ready`` into the
row builder (10.6 ps), then the distributor's segment counter (24.2 ps, 27
levels). In the shift mode the same layout has 380.4 ps of setup slack and
5.2 ps of hold slack, and no hold miss at either corner. The clock offsets of
the partitions are in the Clocking section of "Bludenz-BVP floorplan".

Not run or not met
------------------

* Sign-off was not run on these layouts. The drop at the feed points, the
  decks, the clock slew limit and the port register skew are unchecked here.
* The top is timed with the partitions' Liberty views. Flat timing across the
  levels was not run.
* The row builder of run ``row-builder-final-5``, which the top contains,
  misses setup by 41.4 ps on ``rst_n`` to ``cell_valid`` and by 13.9 ps on
  ``frame_serial`` into the head clock gates (see "Row builder: hold on the
  local reset").
* The offsets of the partitions' clocks come from an aim that allows for a
  measured estimate error, so they can move by some 10 ps when the netlists
  change. The final report prints them after each run.
