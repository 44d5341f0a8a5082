Bludenz-BVP interface
=====================

Bludenz-BVP takes lidar points on the west edge, four a cycle, and returns one
256-bit BEV cell a cycle on the north edge. Software sets the weights, the bias
and the grid window through a 32-bit register port on its own clock. This
document gives what you see at the ports of ``bvp_top``: the signals, the data
formats, the registers, and what happens when requests meet, so that you can
build a model or a testbench from it alone. The arithmetic is defined in the
specification ("Bludenz-BVP specification", section Number formats), and the
reference model in ``model/`` implements it bit for bit.

Ports
-----

All ``pt_`` and ``cell_`` signals are sampled and driven on the rising edge of
``clk``. All ``reg_`` signals belong to ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz (1.25 ns), on the south edge between the two
       middle lanes (x = 289.07 um)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - Register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register-port reset, active low, asynchronous assertion
   * - ``pt_valid``
     - in
     - 1
     - A beat of four point slots is offered
   * - ``pt_ready``
     - out
     - 1
     - The block takes the beat in this cycle if ``pt_valid`` is 1
   * - ``pt_data``
     - in
     - 640
     - Four 160-bit point slots, slot 0 in bits 159:0
   * - ``cell_valid``
     - out
     - 1
     - ``cell_data`` holds a cell
   * - ``cell_ready``
     - in
     - 1
     - The receiver takes the cell in this cycle if ``cell_valid`` is 1
   * - ``cell_data``
     - out
     - 256
     - Sixteen BF16 channels, channel 0 in bits 15:0
   * - ``cell_row_end``
     - out
     - 1
     - The cell is the last (column 255) of its row
   * - ``cell_frame_end``
     - out
     - 1
     - The cell is the last of its frame
   * - ``reg_req``
     - in
     - 1
     - Register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read, stable from the rise of ``reg_req`` until
       ``reg_ack`` rises
   * - ``reg_addr``
     - in
     - 16
     - Byte address, stable from the rise of ``reg_req`` until ``reg_ack``
       rises
   * - ``reg_wdata``
     - in
     - 32
     - Write data, stable from the rise of ``reg_req`` until ``reg_ack`` rises
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; hold at 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs

Point stream
------------

A beat is taken in each cycle in which ``pt_valid`` and ``pt_ready`` are both
1. ``pt_ready`` comes straight from a register and does not depend on
``pt_valid`` in the same cycle. While ``pt_valid`` is 1 and ``pt_ready`` is 0
you must hold ``pt_data``. A beat that is taken enters a two-entry input stage.

Each slot holds one point:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits of the slot
     - Meaning
   * - ``feature[c]``
     - 8c+7 : 8c
     - Feature c (0 to 15), signed INT8
   * - ``row``
     - 139 : 128
     - BEV row, unsigned
   * - ``column``
     - 151 : 140
     - BEV column, unsigned
   * - ``last``
     - 152
     - Last point of its pillar
   * - ``valid``
     - 153
     - The slot holds a point
   * - ``frame_end``
     - 154
     - The frame ends with this beat
   * - reserved
     - 159 : 155
     - Ignored

Valid slots are packed from slot 0: if slot k is valid, so are slots 0 to k-1.
In a slot with ``valid`` 0 only ``frame_end`` has a meaning, and the other
fields are ignored. A beat with no valid slot is taken and has no effect
unless it ends a frame or is the first beat of a frame, where a pending apply
takes place.

Points arrive sorted by pillar. A pillar is the run of points up to and
including the next point with ``last`` set, and all of its points lie in one
cell. Pillars of a frame come in raster order of their local position in
the grid window (see Grid window below): row by row, local rows increasing,
and within a row local columns increasing. Where the window wraps past
coordinate 4095, this order differs from the order of the absolute
coordinates. Pillars outside the window may come in any order.

A frame ends with the first beat in which any slot, valid or not, has
``frame_end`` set. All valid points of that beat belong to the ending frame.
A frame end also ends a pillar that has no ``last`` flag yet. A beat that has
no valid slot and sets ``frame_end`` closes a frame that may be empty.

Grid window
~~~~~~~~~~~

The window has ``ROWS`` rows and 256 columns and starts at ``ORIGIN_ROW`` and
``ORIGIN_COLUMN``. The local position of a point is
``local_row = (row - ORIGIN_ROW) mod 4096`` and
``local_column = (column - ORIGIN_COLUMN) mod 4096``. The pillar lies in the
window if ``local_row < ROWS`` and ``local_column < 256``. This test is made on
the first point of each pillar and applies to the whole pillar, so a pillar is
kept or dropped whole. Every point of a dropped pillar adds one to
``DROP_COUNT``.

Pillars are pooled in segments of at most 16 points. Segments of one pillar,
and pillars that follow one another in the same cell, are merged into one cell
of the output (see "Bludenz-BVP specification", section Row builder).

Cell output
-----------

The output register drives ``cell_valid``, ``cell_data``, ``cell_row_end`` and
``cell_frame_end``. It loads a new cell when ``cell_ready`` is 1 or
``cell_valid`` is 0, so ``cell_valid`` never waits for ``cell_ready``.
``cell_ready`` may be 1 in any cycle, and a cell is taken only while
``cell_valid`` is 1, in each cycle in which both are 1. You may keep
``cell_ready`` low for any number of cycles. While ``cell_valid`` is 1 and
``cell_ready`` is 0, the outputs hold.

Each frame gives exactly ``ROWS`` rows of 256 cells, in raster order, whether or
not its rows hold points. A frame that ends with no points gives ``ROWS`` rows
of zeros. ``cell_row_end`` is 1 on column 255 of each row, and
``cell_frame_end`` is 1 on column 255 of the last row. A cell without points is
256 zero bits. A cell with points gives, for each channel c, the attention
weighted mean of feature c over the points of the cell, as BF16 in bits
16c+15 : 16c. The rounding is defined in the specification.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``:

#. You set ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and
   raise ``reg_req`` with them or later. They must stay stable until ``reg_ack``
   rises.
#. The block performs the access once and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data from the rising edge of ``reg_ack`` until
   ``reg_ack`` falls.
#. You drop ``reg_req``.
#. The block drops ``reg_ack``. You may then start the next access, in the
   cycle after you see ``reg_ack`` low.

With both clocks at their nominal periods, the block raises ``reg_ack`` on
the fourth rising edge of ``reg_clk`` after the first edge that samples
``reg_req`` at 1. That is 5 cycles from a ``reg_req`` driven just after an
edge. A request raised in the first cycle after ``reg_rst_n`` releases takes
one edge more, and an access waits while ``rst_n`` holds the core in reset.
The block drops ``reg_ack`` on the third edge after the first edge that
samples ``reg_req`` at 0. ``reg_ack`` and ``reg_rdata`` come from ``reg_clk``
registers. ``reg_rdata`` is 0 while ``reg_ack`` is 0, and 0 during the
acknowledge of a write.

Registers
~~~~~~~~~

Addresses are byte addresses. ``reg_addr[1:0]`` is ignored. Reads of an
address that is not listed return 0, and writes to it are ignored. Fields not
listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - See below
     - [31:8] 0x425650, [7:4] metal revision, [3:0] variant (1 base, 2
       cutoff)
   * - 0x0004
     - ``CONTROL``
     - R/W
     - 0
     - [0] ``COMMIT``: write 1 to request the apply of the shadow set; reads 1
       until the apply. Writing 0 has no effect.
   * - 0x0008
     - ``FRAME_COUNT``
     - R
     - 0
     - [15:0] frames ended since reset, [31:16] number of the frame (the value
       of [15:0] when it started) that first used the current configuration
   * - 0x000C
     - ``DROP_COUNT``
     - R
     - 0
     - [31:0] points dropped outside the window since reset, wrapping
   * - 0x0010 to 0x001C
     - ``WEIGHT0`` to ``WEIGHT3``
     - R/W
     - 0
     - Shadow weights: ``WEIGHTi`` bits 8j+7 : 8j hold w[4i+j], signed INT8
   * - 0x0020
     - ``BIAS``
     - R/W
     - 0
     - [15:0] shadow bias, signed
   * - 0x0024
     - ``ORIGIN``
     - R/W
     - 0
     - [11:0] shadow ``ORIGIN_ROW``, [27:16] shadow ``ORIGIN_COLUMN``
   * - 0x0028
     - ``ROWS``
     - R/W
     - 0xFF
     - [7:0] shadow ``ROWS`` minus 1, so 1 to 256 rows a frame

Reads of ``WEIGHTi``, ``BIAS``, ``ORIGIN`` and ``ROWS`` return the shadow
registers, not the configuration in use.

``ID`` holds a constant that depends on the revision and the release of the
part:

=========== ============== ==============
Release     Base           Cutoff
=========== ============== ==============
1.0, 1.1    0x42565001     0x42565001
1.2, 1.3    0x42565011     0x42565012
=========== ============== ==============

The revision field reads 0 only in releases 1.0 and 1.1. Their variant
field reads 1 in both revisions, so ``ID`` cannot tell a base part of those
releases from a cutoff part.

Configuration apply
~~~~~~~~~~~~~~~~~~~

Writes go to shadow registers and change nothing by themselves. To change the
configuration, write the shadow registers, then write 1 to ``COMMIT``, then
poll ``CONTROL`` until ``COMMIT`` reads 0 before you write the shadow
registers again.

The block applies the shadow set at the first beat of the next frame that
arrives after ``COMMIT`` was set. The first beat of a frame is the first beat
taken after reset or after a beat that ended a frame. When that beat reaches
the head of the two-entry input stage, the block waits until every earlier
frame has left the lanes and the row builder, then copies the whole shadow set
into use, clears ``COMMIT``, records the frame number in
``FRAME_COUNT[31:16]`` and passes the beat on. The port goes on taking beats
while the block waits, and ``pt_ready`` falls when the stage is full. Every
frame is therefore processed with exactly one configuration, and a frame that
is still being read out keeps its own row count.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Shadow register write while a frame flows
     - Has no effect on any frame until ``COMMIT`` is applied.
   * - Shadow register write while ``COMMIT`` is pending
     - The apply copies the shadow registers as they stand in the cycle of the
       apply. A write whose ``reg_ack`` rose before the port took the frame's
       first beat is included. A later one may or may not be.
   * - ``COMMIT`` written while the first beat of a frame arrives
     - Order is free: the apply happens at this frame or at the next one.
       ``FRAME_COUNT[31:16]`` tells which.
   * - Two accesses back to back
     - Each is performed once, in order. A read after a write to the same
       register returns the written value.
   * - Read of ``FRAME_COUNT`` or ``DROP_COUNT`` while points flow
     - Returns the value in one ``clk`` cycle during the access; all 32 bits
       come from the same cycle. A frame end or a dropped point is counted
       2 cycles after its beat leaves the two-entry input stage. Up to two
       beats that the port has taken can wait there uncounted while the block
       is stalled.
   * - ``cell_ready`` low for a long time
     - The output holds. The row builder, then the lanes, then the distributor
       fill and ``pt_ready`` falls. No cell and no point is lost.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` low
for at least 4 ``reg_clk`` cycles. Both clocks must run during a reset.
``reg_clk`` may stop between accesses, after ``reg_ack`` has fallen and before
you raise ``reg_req``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the distributor, the lanes, the row builder and all registers of
       the register bank to their reset values. ``pt_ready`` and ``cell_valid``
       fall at once, with no clock edge, and stay 0 until 2 ``clk`` cycles
       after ``rst_n`` rises; points and cells in flight are lost. A register
       access that is pending is held until the core leaves reset and is then
       performed on the reset values; ``reg_ack`` is not disturbed.
   * - ``reg_rst_n`` alone
     - Clears the register-port handshake on both clocks. ``reg_ack`` falls at
       once and ``reg_rdata`` reads 0. An access that was in progress is
       either performed whole or not at all; no register is left partly
       written. A request that is still high when ``reg_rst_n`` releases is
       taken as a new access, so an access in progress at the reset can be
       performed twice. The register bank and the core keep running.
   * - Both
     - Both effects. The block is idle and configured with reset values.

After ``rst_n`` rises, ``pt_ready`` is 0 after the first rising edge of
``clk`` and 1 after the third. After
``reg_rst_n`` rises, a request is accepted from the first ``reg_clk`` cycle
in which ``reg_req`` is seen; raise ``reg_req`` no earlier than the first
cycle after the release.

Scan
----

In shift mode ``scan_en`` is 1, ``rst_n`` and ``reg_rst_n`` are held at 1, and
both clocks run at 100 MHz. Chains 0 to 7 run through the lanes (two a lane,
lane k on chains 2k and 2k+1), chains 8 and 9 through the row builder, chain 10
through the top's ``clk`` registers and chain 11 through its ``reg_clk``
registers. Synchronizer stages are not on the chains. The scan flops of ASAP7
have only an inverting output, so a chain may invert the pattern.
