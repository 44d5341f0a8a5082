Bludenz-BVP verification
========================

Bludenz-BVP is built as the top ``bvp_top`` with four instances of the pooling
lane ``bvp_lane`` and one row builder ``bvp_row_builder``. Each level is
synthesized and laid out on its own, and the sign-off command checks every
level. Two checks that sign-off does not make are run by the project in the
four-state simulator: the reset from an unknown state, and the scan shift
through every chain. Both are make targets, print their progress, and end with
a line that reads ``PASS`` or ``FAIL`` and the matching exit code. An input
that does not exist yet, such as a netlist or a DEF that the flow has not
written, is a ``FAIL`` with the reason.

Reset from an unknown state
---------------------------

The testbench starts with every register and every memory word unknown. No
register has an initial value, and netlists run with the kit's cell models
without cell timing. Both resets are asserted from time zero, each for its
minimum length, while both clocks run and every input holds an idle value:

============================ ==========================================
Input                        Value
============================ ==========================================
``clk``                      800 MHz
``reg_clk``                  50 MHz, offset by 0.37 ns from ``clk``
``rst_n``                    0 for 8 ``clk`` cycles, then 1
``reg_rst_n``                0 for 4 ``reg_clk`` cycles, then 1
``pt_valid``, ``pt_data``    0
``cell_ready``               0 until the first ``cell_valid``, then 1
``reg_req`` and its fields   0
``scan_en``, ``scan_in``     0
============================ ==========================================

After the releases the block stays idle for 400 ``clk`` cycles. The testbench
then reads ``ID`` and expects 0x42565001, writes 0 to ``ROWS`` for one row a
frame, writes 1 to ``COMMIT``, and sends one frame of 32 points in 16 pillars
along row 0. It waits for the 256 cells of that row up to the one with
``cell_frame_end`` and then runs 300 more cycles.

The outputs are sampled at every falling edge of ``clk``. The ``clk`` side is
checked from the release of ``rst_n`` and the ``reg_clk`` side from the
release of ``reg_rst_n``:

==================================== ==============================
Output                               Checked from
==================================== ==============================
``pt_ready``                         ``rst_n`` release
``cell_valid``                       ``rst_n`` release
``cell_row_end``, ``cell_frame_end`` ``rst_n`` release
``scan_out[10:0]``                   ``rst_n`` release
``reg_ack``, ``scan_out[11]``        ``reg_rst_n`` release
==================================== ==============================

The check passes when none of them is unknown or high impedance in any sampled
cycle, the frame leaves with exactly 256 cells, ``ID`` reads correctly and the
simulator exits with 0.

You run it on the RTL or on netlists:

====================================================== ===================================================
Command                                                Design under test
====================================================== ===================================================
``make xreset``                                        RTL of every level
``make xreset-netlist LEVEL=bvp_lane``                 Synthesized lane netlist in all four instances,
                                                       the rest RTL
``make xreset-netlist LEVEL=bvp_row_builder``          Synthesized row builder netlist, the rest RTL
``make xreset-netlist LEVEL=bvp_top``                  Synthesized netlists of all three levels
``make xreset-netlist LEVEL=... XRESET_SOURCE=layout`` The stitched netlists that ``scan-shift`` wrote for
                                                       the same level
``make xreset-fault``                                  RTL with a deliberate fault, see below
====================================================== ===================================================

A single netlist can also be given as ``XRESET_NETLIST_<level>=PATH``. The
synthesized netlists are read from ``build/<level>/synth/<level>.v``.

The fault target applies a patch to a copy of the RTL that takes the reset off
the row builder's output valid register. It passes only when the check then
fails and reports ``cell_valid`` unknown.

The check does not cover the following:

* One reset sequence only: both resets together, each at its minimum length.
  A reset during traffic, or ``rst_n`` and ``reg_rst_n`` alone, is not run.
* Only the control outputs. ``cell_data`` and ``reg_rdata`` may be unknown
  while they are not qualified.
* One frame at the reset configuration apart from ``ROWS``, with the receiver
  ready throughout.
* No cell timing, so glitches, races in a clock tree and synchronizer
  metastability are not modelled. A layout netlist with a clock tree can
  therefore show races that the routed block does not have.
* In RTL an unknown condition takes the ``else`` branch of an ``if``, which can
  hide an unknown. The netlist runs do not have that optimism.

Scan shift
----------

Scan chains are stitched in the layout flow after the first global placement.
The check writes a Verilog netlist from the newest DEF of each level (placed,
clock tree, routed or final, whichever was written last) with an OpenROAD
script, traces the chains in that netlist, and then shifts every chain in the
simulator.

The trace starts at each ``scan_in`` bit and follows buffers and inverters to
the ``SI`` pin of a scan flop, and from its ``QN`` to the next one, until it
reaches a ``scan_out`` bit. At the top it passes through the partitions'
chains, which are traced in their own netlists. The number of flops gives the
chain length, and the inverters and the inverting flops give its polarity. The
trace fails when any of these is found:

* A chain that forks, ends at no ``scan_out``, or ends at another chain's
  ``scan_out``.
* A flop that is reached twice.
* A scan flop that is on no chain.
* A flop without scan other than a synchronizer stage (an instance name with
  ``_sync``).
* A chain with flops on another clock than its own. Chain 11 of the top runs
  on ``reg_clk`` and every other chain on ``clk``. Clocks are traced back
  through buffers, inverters and clock gates to an input port.
* A top chain that does not pass the partition chain of its number. Lane k
  holds chains 2k and 2k+1, the row builder chains 8 and 9, and chains 10 and
  11 pass no partition.

In the simulation ``scan_en``, ``rst_n`` and ``reg_rst_n`` are 1, every other
input is 0, and ``clk`` and ``reg_clk`` are one 100 MHz clock. Every register
starts unknown. Each chain of length L is shifted L + 128 cycles with its own
pseudo-random pattern. Its ``scan_out`` must stay unknown until exactly L
rising edges have passed and then show the 128 following bits, inverted where
the chain inverts. A chain that is one flop short or long fails both parts.

========================================== ==============================================
Command                                    Netlists
========================================== ==============================================
``make scan-shift LEVEL=bvp_lane``         Lane
``make scan-shift LEVEL=bvp_row_builder``  Row builder
``make scan-shift LEVEL=bvp_top``          Top with both partitions inside, all 12 chains
``make scan-shift-fault``                  Lane with one flop cut out of chain 0
========================================== ==============================================

Reading the top's DEF needs the partitions' views
(``build/<level>/views/<level>.lef``), which the layout flow writes.

The fault target copies the lane netlist and takes the ``SI`` of the 102nd
flop of chain 0 from the net that feeds the 101st, so that the 101st leaves
the chain. It passes only when the trace reports the fork and the simulation,
with the lengths traced in the unbroken netlist, sees chain 0 arrive one
cycle early.

The check does not cover the following:

* Capture. ``scan_en`` never falls, so the functional ``D`` paths and the
  scan multiplexers in capture are not exercised.
* Timing. Shift hold and the ``scan_en`` tree are left to sign-off.
* The order of the flops on a chain, which is not specified.
* Generations. At the top each partition's chains come from that partition's
  newest DEF, which need not be the run whose views the top was placed
  against.
* The RTL, whose scan outputs are tied low until the chains are stitched.

Results
-------

These results come from the runs of each target on the netlists that existed
at the time: RTL, the synthesized netlists of every level, and the placed DEF
of every level.

========================================================== ======= ============================================
Run                                                        Result  Remark
========================================================== ======= ============================================
``make xreset``                                            PASS
``make xreset-netlist LEVEL=bvp_lane``                     PASS
``make xreset-netlist LEVEL=bvp_row_builder``              PASS
``make xreset-netlist LEVEL=bvp_top``                      PASS
``make xreset-netlist LEVEL=bvp_top XRESET_SOURCE=layout`` FAIL    ``scan_out`` bits 0 to 7 and 9 unknown
``make xreset-fault``                                      PASS    ``cell_valid`` unknown, as intended
``make scan-shift LEVEL=bvp_lane``                         PASS    Two chains of 4,247 and 4,246 flops
``make scan-shift LEVEL=bvp_row_builder``                  PASS    Two chains of 3,719 flops
``make scan-shift LEVEL=bvp_top``                          PASS    Chains 10 and 11 hold 3,025 and 82 flops
``make scan-shift-fault``                                  PASS    Fork found, chain 0 one cycle early
========================================================== ======= ============================================

In the layout run, the lane chains end on result buffer registers
(``u_result_buffer.channel_head``) and row builder chain 1 ends on a readout
channel register, none of which has a reset. Their ``scan_out`` bits are
therefore unknown in functional mode after reset. Either each chain must end
on a flop that is reset, or the scan outputs must be gated with ``scan_en``.
