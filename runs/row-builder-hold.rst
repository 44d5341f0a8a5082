Row builder: hold on the local reset
=====================================

In run ``row-builder-final-1`` the row builder missed hold by 50.6 ps from
``rst_n`` to ``rst_local_n``. The input's minimum delay counts from the mean
clock arrival, and the register's clock comes about 50 ps after it with the
late derate. Timing repair buffers a net after its driver, and the same input
reaches ``cell_valid``, ``cell_row_end`` and ``cell_frame_end`` through one
gate with 10 to 13 ps of setup slack, so repair left the whole net alone.

The flow now puts delay cells on a named branch after the tree and its
repair (``HOLD_DELAY_ENDS`` in the level's settings). Each cell is tried from
the smallest up and kept if it gives the most hold slack that setup can
spare. Run ``row-builder-final-2`` took one ``HB4xp67`` in front of
``rst_local_n$_DFF_P_/D``::

   hold delay: rst_local_n$_DFF_P_/D starts at hold -52.8 ps, setup 859.5 ps
   hold delay: rst_local_n$_DFF_P_/D gets HB4xp67_ASAP7_75t_R, hold 11.3 ps, setup 764.3 ps

==================== ========= ========= ========== ========== ===== ======
Run                  WNS (ps)  TNS (ps)  Hold SS    Hold FF    DRC   Cells
==================== ========= ========= ========== ========== ===== ======
row-builder-final-1  11.2      0.0       -50.6      -31.3      0     45,446
row-builder-final-2  10.4      0.0       -7.6       -4.8       0     45,545
==================== ========= ========= ========== ========== ===== ======

What is left are the three combinational paths from ``rst_n`` to the cell
outputs (-7.6 ps at SS and -4.8 ps at FF on ``cell_valid``). Both ends count
from the mean arrival with a minimum delay of 0, so the path must be longer
than the uncertainty and the early and late derates on the whole clock
latency, while its setup budget is 160 ps less the same derates. Setup and
hold slack add up to under 6 ps, and the smallest buffer (``BUFx2`` in SLVT,
about 9 ps at SS) does not fit. A trial of the same step on these three ports,
on the database after the tree and after global route, found no cell that
keeps setup. These misses need a change of the ``rst_n`` or ``cell_*`` budgets or of the
reset gating in the RTL.

After the RTL change that lets the row builder take two results a lane, runs
``row-builder-final-4`` and ``-5`` repeated the layout. There repair met hold
on every path, ``rst_local_n`` included, and padded ``rst_n`` itself by one
buffer, which took the reset paths to ``cell_*`` to -41.4 ps of setup. The new
input logic adds a second setup miss, from ``frame_serial`` straight into the
enables of the lanes' head clock gates (``u_input.g_lane[3].u_head_gate``,
-13.9 ps). Run ``-4`` also left one router violation (M4 spacing between two
SRAMs that stood 0.031 um apart), which the floorplan cures by keeping
back-to-back SRAMs 0.1 um apart.

==================== ========= ========= ========== ===== ======
Run                  WNS (ps)  TNS (ps)  Hold       DRC   Cells
==================== ========= ========= ========== ===== ======
row-builder-final-4  -31.5     -250.4    0.6        1     50,203
row-builder-final-5  -41.4     -104.3    2.0        0     51,230
==================== ========= ========= ========== ===== ======

Run ``row-builder-final-3`` stopped in the tree step on a fault of the new
step's script and gave no figures. Sign-off was not run on these layouts.
