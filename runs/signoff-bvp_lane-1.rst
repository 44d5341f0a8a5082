Lane: first whole sign-off
==========================

Run ``signoff-bvp_lane-1`` judged the routed lane of run ``lane-final-2``
(``build/bvp_lane/final/bvp_lane.def`` and the GDS streamed with it) at
commit ``c833382``, in both modes at SS, TT and FF. It took 13 minutes and
ended::

   SIGNOFF FAIL bvp_lane (not signed off): 25 passed; failed: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check of function, logic, layout and decks passed, and so did slack.
The two failures are both in the layout flow.

=================== ============ ============ ========== ===========
Source              Setup (ps)   Hold (ps)    Power      Clock slew
=================== ============ ============ ========== ===========
Flow, final report  42.3         4.6
Sign-off            49.9         4.1          27.6 mW    107.2 ps
=================== ============ ============ ========== ===========

Clock slew
----------

::

   FAIL  clocks       8 of 10 items passed, 757 s
           fail slew/func/TT: 107.22 ps (at most 60), weight[62]$_DFF_P_/CLK; 78 of 8493 pins over

All 78 pins hang on three leaf nets, and each of these nets also carries
both clock pins (``rclk`` and ``wclk``, 25 fF each) of one register file.
The clock tree hook takes the register files' clock pins off the tree and
joins them to the nearest register leaf afterwards, without resizing that
leaf's buffer:

================== ============== ===================== ===== ===========
Leaf net           Buffer         Register file         Flops Load (fF)
================== ============== ===================== ===== ===========
clknet_leaf_97_clk BUFx8          ``u_feature_low``     24    64.6-67.5
clknet_leaf_16_clk BUFx10         ``u_feature_high``    29    68.9-72.5
clknet_leaf_98_clk BUFx8          ``u_score_ring``      25    63.6-66.7
================== ============== ===================== ===== ===========

The fix belongs to the clock tree hook: each register-file clock pin needs a
driver of its own, off the net above the leaf, so that the leaf's flops keep
the slew that the tree builder gave them. Port skew passed at every corner
(30.4 ps at SS against 62.5).

Scan output without a buffer
----------------------------

::

   FAIL  electrical   12 of 13 items passed, 148 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The scan stitch connects ``scan_out[1]`` to the ``QN`` net of the last flop
of chain 1 (``u_result_buffer.channel_head[159]$_DFF_P_``), which also
drives functional logic. Slew repair put a buffer on ``scan_out[0]`` and
none on ``scan_out[1]``. The fix belongs to the stitch: end each chain in a
buffer of its own before the port.

Notes and what was not checked
------------------------------

* The register files have a typical view only, so every path that touches
  them is timed with 10% derates each way, and their power is what Liberty
  states.
* The deck ran on 36 of the die's 121 windows, and 32,710 markers in the 11
  rules that stock blocks break too were not judged.
* The netlist was proved equal to the RTL except for 580 of 26,949 compare
  points in the pass-2 products, which rest on 20,000 random cycles.
* Three mutants survived (the input queue's entry gate reset, the score
  file's read enable stuck at 1, the pass-2 weight-valid reset), within the
  bar.
* Glitch power is left out.

Later runs
----------

Run ``signoff-bvp_lane-2`` took the lane laid out from the new RTL with a
clock buffer for each register-file clock pin and a gate and port buffer at
each chain's end. Clock slew and the port buffer were met, but the new
buffers and gates had the names of their output nets, and the netlist
reader of sign-off stopped on the first::

   ERROR rtl          0 of 1 items passed, 9 s
           error run: yosys exited with 1: .../layout/final.v:140043: ERROR: Cannot add cell
                `\clkbuf_sram_0' because a signal with the same name was already created

Seven checks could not run, and eight clock nets lacked parasitics. Run
``signoff-bvp_lane-3`` took the lane with the nets named apart from their
cells, and every check passed. It ended in ``FAIL`` only because the rows
of the earlier faults were still in ``signoff/pending``, and these are now
gone.

=================== ============ ============ ========== ===========
Run                 Setup (ps)   Hold (ps)    Power      Clock slew
=================== ============ ============ ========== ===========
signoff-bvp_lane-1  49.9         4.1          27.6 mW    107.2 ps
signoff-bvp_lane-3  35.3         1.7          28.4 mW    34.8 ps
=================== ============ ============ ========== ===========

What follows
------------

The next run of the lane should pass as it stands. The hold margin fell
from 4.1 to 1.7 ps, which leaves little for the top's flat timing.

Fourth run
----------

Run ``signoff-bvp_lane-4`` judged the same final copy as run 3 (layout
``lane-final-6``, RTL at ``eee96ca``) at commit ``0ea0003``, after the stale rows
had left ``signoff/pending``. It took 11 minutes and passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  macros       11 of 11 items passed, 35 s
   PASS  bench        15 of 15 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 119 s
   PASS  corners      11 of 11 items passed, 122 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  routing      6 of 6 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  drc          3 of 3 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 420 s
   PASS  power        3 of 3 items passed, 458 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  exceptions   3 of 3 items passed, 650 s
   PASS  clocks       10 of 10 items passed, 650 s
   PASS  constrained  19 of 19 items passed, 650 s
   PASS  sdc          20 of 20 items passed, 651 s
   SIGNOFF PASS bvp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

