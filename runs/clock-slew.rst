Partitions: clock-pin slew
==========================

Sign-off holds every clock pin of a partition (registers, clock gates and SRAM
clock pins) to 60 ps of slew at the typical corner. The first routed
partitions broke that limit at a few dozen pins: 107 ps on 78 of 8,493 pins of
the lane (``lane-final-2``) and 114 ps on 52 of 7,438 pins of the row builder
(``row-builder-final-1``). The runs on the throughput netlists did the same
(``lane-final-4``, ``row-builder-final-5``).

Cause
-----

``make clock-slew-LEVEL`` reports the slew of every clock pin at the typical
corner, and the leaf nets of the worst pins with their driver, fanout, macro
pins and span. Every pin over the limit sat on a leaf that also drove an SRAM
clock pin, and every other leaf stayed under 36 ps:

.. code-block:: text

   lane-final-4, final, typical
   slew_ps  net                   driver               fanout  hpwl_um  input_ps
   127.2    clknet_leaf_124_clk   BUFx10_ASAP7_75t_R       32     43.3      20.7
   96.8     clknet_leaf_10_clk    BUFx8_ASAP7_75t_R        27     22.9      21.3
   88.4     clknet_leaf_12_clk    BUFx12_ASAP7_75t_R       30     34.4      19.3
   34.6     clknet_leaf_5__09509_ BUFx16f_ASAP7_75t_R      25     54.2      58.0

   row-builder-final-5, final, typical
   slew_ps  net                   driver               fanout  macros  hpwl_um
   124.6    clknet_leaf_109_clk   BUFx3_ASAP7_75t_R        10       1     43.8
   107.2    clknet_leaf_63_clk    BUFx4_ASAP7_75t_R         9       1     62.0
   97.2     clknet_leaf_133_clk   BUFx4_ASAP7_75t_R        14       1     31.9
   91.4     clknet_leaf_36_clk    BUFx5_ASAP7_75t_R        15       1     62.4
   33.5     clknet_leaf_4__09849_ BUFx10_ASAP7_75t_R       30       0     30.8

The SRAM clock pins are taken off the clock before the tree is built, so that
the tree builder does not give the macros a tree of their own, and were then
joined to the register leaf whose loads lay nearest the macro. Each such pin
loads 25 fF in the macros' Liberty, as much as some fifty register clock
pins, and the leaf buffer had been sized for its registers alone (``BUFx3``
in the row builder's worst case). The input slews of those buffers were
normal (20 to 35 ps), so the tree above the leaves was not at fault.

The gated branches behind the clock gates were checked too. Their leaves
reached 34 ps, which is the worst of the register leaves.

Fix
---

Each SRAM clock pin now gets a ``BUFx12f`` of its own, placed beside the pin
and fed from the net above the leaf buffer nearest the pin, so that the macro
is clocked at the depth of the registers around it and the register leaves
keep the loads that the tree builder sized them for
(``flow/hooks/post_cts.tcl``). The tree settings were left as they were: the
leaves aim at 37.5 ps at the registers (slow corner), drive 64 sinks at most,
and clock wires are estimated on M5. A lower slew aim, smaller clusters or
stronger buffers would have added clock cells without reaching the cause.

Results
-------

Slews are at the typical corner, from placement parasitics after the tree
and from the flow's extracted parasitics after routing.

===================== ======= ========== ========== ========== ===========
Run                   Stage   Worst (ps) Over 60 ps Clock pins SRAM pins
===================== ======= ========== ========== ========== ===========
lane-final-4          final   127.2      86         9,296      on leaves
lane-cts-5            cts     103.0      81         9,296      on leaves
lane-cts-4            cts     35.8       0          9,296      own buffer
lane-final-5          final   35.0       0          9,296      own buffer
row-builder-final-5   final   124.6      49         9,072      on leaves
row-builder-cts-7     cts     126.9      94         9,072      on leaves
row-builder-cts-6     cts     34.0       0          9,072      own buffer
row-builder-final-6   final   36.2       0          9,072      own buffer
===================== ======= ========== ========== ========== ===========

Runs ``lane-cts-5`` and ``row-builder-cts-7`` repeated the tree with the
earlier hook, from a checkout of the commit before the fix, on the same lane
netlist and on the row builder netlist that was current before its
constraints changed. The other runs are on the current netlists.

The SRAM clock pins themselves came to 21 to 23 ps in ``lane-cts-4``. On
``lane-final-5`` sign-off measured 34.8 ps at the worst of 9,293 clock pins,
with none over the limit. Its figures for both levels are in "Partitions:
closure on the throughput netlists".

The report counts the pins that the timer lists as register clock pins. These
include the SRAMs' read clocks (``rclk``) but not the lane's write clocks
(``wclk``), so a write clock pin is judged by sign-off alone.
