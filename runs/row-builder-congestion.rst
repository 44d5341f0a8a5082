Row builder: global route congestion
====================================

The first global route of the row builder (``row-builder-grt-1``), 92.16 um
tall with its six SRAMs against the north edge, ended with an overflow of
25,469 tracks, 20,505 of them on M6:

.. code-block:: text

   M6   414395   252748   60.99%   3 / 0 / 20505
   19% of the die asks for more than detailed routing can fill, up to 136%
   near (88.9, 14.8) um

The congestion lay over the two back-to-back SRAM pairs between the logic
columns, and was horizontal. Over an SRAM only M6 runs east to west, less
its supply straps, which leaves some 800 tracks across the 84 um. Counting
the placed nets whose pins lie on both sides of each pair gave 1,186 and 794,
mostly the SRAMs' read data and the anonymous logic of the merge and the
readout.

Ordering the SRAMs by part and then bank (``row-builder-grt-2``), so that
each pair holds one third of the cell word of both banks, took the overflow
only to 22,948. The traffic between the columns was not the SRAMs' own.

The row builder was then made 108.29 um tall, so that a 20 um strip of rows
runs under the SRAMs across the whole width, with M2, M4 and M6 free for the
east-west traffic. The input logic of lanes 2 and 3 stands in that strip
above their result pins. The lanes became 108.29 x 107.52 um to keep the die
at 2.2:1, and the row builder 253.82 um wide at the same 52%.

=================== ========== ============ ============
Run                 Height     Overflow     M6 usage
=================== ========== ============ ============
row-builder-grt-1   92.16 um   25,469       61.0%
row-builder-grt-2   92.16 um   22,948       60.4%
row-builder-grt-3   108.29 um  237          38.5%
=================== ========== ============ ============

The part-then-bank order was kept, since it shortens the read and write
paths at no cost.
