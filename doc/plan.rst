Bludenz-BVP specification
=========================

Bludenz-BVP pools lidar pillars into a bird's-eye-view (BEV) grid for the
perception NPU. Points arrive on the west edge four a cycle, sorted by pillar.
Each point is scored against a learned weight vector, the scores become base-2
attention weights, and the weighted mean feature vector of every pillar leaves
on the north edge as one 256-bit cell of sixteen BF16 channels, row by row,
with empty cells filled with zeros. The block runs at 800 MHz in ASAP7 and
holds about 213,000 placed cells (run ``clean-4``) and 18 SRAM macros in three
levels: the top ``bvp_top`` with the point distributor and the register port,
four instances of the pooling lane ``bvp_lane``, and the row builder
``bvp_row_builder``.

The ports, the data formats at the ports and the registers are given in
"Bludenz-BVP interface". This document gives the function inside, the number
formats, the units and the physical plan.

Function
--------

A frame is a stream of pillars. The distributor drops pillars outside the grid
window, cuts each kept pillar into segments of at most 16 points and deals each
segment to one of the four lanes. A lane scores each point of a segment
(pass 1), keeps the segment's running maximum exponent and aligned sum, stores
features and scores in a ring, then weights each point against the final
maximum and accumulates the weighted features (pass 2). It sends the
unnormalized vector, the sum and the exponent to the row builder. The row
builder takes the lane results in dealing order, merges segments of one cell,
stores each finished cell in the bank of its row, and at readout divides the
vector by the sum, rounds to BF16, fills empty cells with zeros and streams
the rows out.

Number formats
--------------

Scores
~~~~~~

For a point with features ``f[c]`` and the configured weights ``w[c]`` and
bias ``b`` (all signed)::

   s = sum(w[c] * f[c], c = 0..15) + b          signed, 21 bits
   e = s >>> 4                                  exponent, signed, 17 bits
   r = s & 15                                   fraction, 0 to 15
   m(r) = round(2 ** (14 + r / 16))             mantissa, 15 bits

The products lie in [-16256, 16384], so the sum of products lies in
[-260096, 262144] and ``s`` in [-292864, 294911], which fits 20 bits; the
datapath carries 21. The mantissa table is:

=== ===== === ===== === ===== === =====
r   m(r)  r   m(r)  r   m(r)  r   m(r)
=== ===== === ===== === ===== === =====
0   16384 4   19484 8   23170 12  27554
1   17109 5   20347 9   24196 13  28774
2   17867 6   21247 10  25268 14  30048
3   18658 7   22188 11  26386 15  31379
=== ===== === ===== === ===== === =====

The weight of a point is ``2 ** (s / 16)``, represented as ``m(r)`` scaled by
``2 ** (e - 14)``.

Running maximum and sum
~~~~~~~~~~~~~~~~~~~~~~~

A segment keeps its running integer maximum ``M`` (17 bits, signed) and the sum
``S`` (20 bits, unsigned, Q6.14 aligned to ``M``). For each point in order:

* The first point of a segment loads ``M = e`` and ``S = m(r)``.
* If ``e > M``: ``S = (S >> (e - M)) + m(r)`` and ``M = e``.
* Otherwise: ``S = S + (m(r) >> (M - e))``.

A shift of 20 or more gives 0. ``S`` starts at 16384 or more and each point
adds less than 2 ** 15, so 16 points stay below 16 x 31379 = 502,064 < 2 ** 19.
Because ``floor(floor(x / 2**a) / 2**b) = floor(x / 2**(a+b))`` and a shifted
sum is at least the sum of the shifted terms, the final sum is at least the sum
of the pass-2 weights below.

The lane evaluates this loop at one point a cycle. The plain form (compare,
shift, add) is kept as ``bvp_lane_loop_ref``. The design uses
``bvp_lane_loop``. ``bvp_lane_loop_ref`` registers a point at one ``clk`` edge
and shows its effect on ``maximum`` and ``sum`` after the next edge, and
``rst_local_n`` clears it synchronously. ``bvp_lane_loop`` compares the next
point's exponent against both candidate maxima (the current maximum, and the
current point's exponent) one
cycle ahead, so that the loop itself is a select, a shift and an add. The
equivalence checker proves the two equal (``make loop-equiv``).

Pass-2 weights and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the final maximum ``M_f`` of the segment, each point gets the weight
``v = m(r) >> (M_f - e)`` (15 bits, Q1.14, 0 for a shift of 15 or more) and the
lane accumulates ``acc[c] = sum(v * f[c])`` in 28-bit signed accumulators. A
product is at most 32767 x 128 in magnitude, so 16 points need at most 27 bits.

Lane result normalization
~~~~~~~~~~~~~~~~~~~~~~~~~

Before the result leaves, the lane shifts vector and sum right by the least
``k`` for which ``S >> k < 2 ** 14``, and adds ``k`` to the exponent::

   sum      = S >> k                 14 bits, in [2**13, 2**14)
   channel  = acc[c] >>> k           22 bits, signed
   exponent = M_f + k                17 bits, signed

``S`` is at least 2 ** 14, so ``k`` is 1 to 6 and the sum is at least 2 ** 13.
Since ``|acc[c]| <= 128 * sum(v) <= 128 * S < 2 ** (21 + k)``, each channel lies
in [-2 ** 21, 2 ** 21 - 1] and fits 22 bits. The exponent stays within
[-18304, 18438].

Merge of two segments of one cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the stored cell ``a`` and a new result ``b`` of the same cell, let ``E``
be the larger exponent and ``d`` the difference. The entry with the smaller
exponent is shifted right by ``d``: its sum gives 0 for ``d >= 14``, its
channels ``channel >>> d`` (which is 0 or -1 for ``d >= 22``). Then::

   sum      = sum_big + sum_small_shifted            15 bits
   channel  = channel_big + channel_small_shifted    23 bits
   if sum >= 2 ** 14:
       sum = sum >> 1, channel = channel >>> 1, exponent = E + 1
   else:
       channel = saturate(channel, -2 ** 21, 2 ** 21 - 1), exponent = E

Truncation can make the sum of two aligned channels exceed the 22-bit range
while the sum stays below 2 ** 14 (a 17-point pillar whose channel is -128 at
every point reaches -2,097,211), so the merge saturates. The rule is the same
whichever entry is older. The sum stays in [2 ** 13, 2 ** 14). Each merge adds
at most 1 to the exponent.

Readout and BF16 rounding
~~~~~~~~~~~~~~~~~~~~~~~~~

For a stored cell with sum ``S`` (in [2 ** 13, 2 ** 14)), the row builder forms
the reciprocal ``R = floor(2 ** 26 / S)``, in (4096, 8192]. For each channel
``a = |channel|`` and ``P = a * R`` (35 bits). Then:

* If ``P = 0`` the channel is 0x0000.
* Otherwise let ``L`` be the position of the leading one of ``P``. The top nine
  bits from the leading one are ``1``, ``t[6:0]`` and the guard bit ``g``, with
  zeros below bit 0 where ``L < 8``. The mantissa is ``{1, t} + g``; if it
  reaches 256 it becomes 128 and ``L`` grows by 1.
* The channel is ``{sign, L - 26 + 127, mantissa[6:0]}``, with the sign of the
  channel.

The value is ``channel / S`` rounded half up to 8 significant bits, within the
error of ``R``. An empty cell is 256 zero bits.

Units
-----

Clocking and resets
~~~~~~~~~~~~~~~~~~~

``clk`` clocks the distributor, the register bank, the lanes and the row
builder. ``reg_clk`` clocks only the register-port side of the handshake.

``rst_n`` enters a ``bvp_reset_sync`` on ``clk`` in the top. Its output (the
synchronized core reset) asserts asynchronously and releases on the second
edge. It feeds the ``rst_n`` pin of each partition and of each top unit, where
one register stage (``rst_local_n``) retimes it; every other register takes
``rst_local_n`` synchronously. All units therefore leave reset in the same
cycle, and every register except the synchronizers maps to a scan flop. The
handshake outputs ``pt_ready`` and ``cell_valid`` are ANDed with the unit's
``rst_n`` pin, so they fall as soon as the reset asserts. Every clock gate is
forced open while ``rst_local_n`` is 0, so registers behind it take their
reset.

``reg_rst_n`` enters a ``bvp_reset_sync`` on ``reg_clk`` for the
``reg_clk`` registers, and a ``bvp_sync`` on ``clk`` (both edges synchronized)
that clears the ``clk`` side of the handshake synchronously. Because assertion
is synchronized too, the ``clk`` side clears on a clock edge, never between
the write strobe and the registers it enables.

Minimum reset lengths follow from the stages to clear: ``rst_n`` needs 2
synchronizer edges and 1 retiming edge, so 8 ``clk`` cycles leave margin.
``reg_rst_n`` needs 2 ``reg_clk`` edges on the port side and 3 ``clk`` edges
on the core side, so 4 ``reg_clk`` cycles (80 ns, 64 ``clk`` cycles) cover
both.

Point distributor (``bvp_point_distributor``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage holds two beats, each entry loaded from the west pins.
``pt_ready`` comes from a register and is 1 while the stage holds at most one
beat, so the beat taken in the cycle it falls still finds room. The next
stage applies the window test at the first point of each pillar, computes
local rows and columns and cuts segments: a segment
ends at a point with ``last``, at its 16th point, or at a frame end. If a frame
end comes in a beat without a kept point while a segment is open, the beat
carries a close marker for it (a slot with ``valid`` 0 and ``end`` 1).

The dealer assigns each segment at its first point to a lane. Each lane has
a point credit count (32, its input queue) and a segment credit count (28).
The lanes are ranked by point credits (most first, lower index on a tie),
skipping lanes without a segment credit. The lane of a segment that is still
open ranks last, because the segment's next points go to it in the same beats.
A new segment that is still open after its beat can grow to 16 points, so it
takes the first lane, and the other new segments of the beat, which end in
it, take the next lanes in slot order. A beat goes out only when every lane
it uses has the point and segment credits for it, and otherwise it waits.
Segments get 7-bit serial numbers in dealing order. A lane returns one point credit for each queue entry that
it pops and one segment credit for each of its results that the row builder
accepts.

For each frame end the distributor queues a frame token "after serial s" for
the row builder, where ``s`` is the last serial dealt up to and including the
ending beat, or the previous ``s`` for a frame without segments (127 after
reset).

The distributor applies the configuration as the interface describes: at the
first beat of a frame with ``COMMIT`` set it waits until every lane holds all
its segment credits and the row builder reports ``frame_drained``, then loads
the configuration in use from the shadow set. The configuration outputs
(``cfg_*``) are registers that change only then, so they are static while any
point is in flight.

The distributor is built in three stages: the input stage, the cutter (window
test and segment cutting) and the dealer, whose output register is the beat
bus. The following rules complete the description above:

* The lane ranking uses the current point credits. It is registered a cycle
  ahead, from the counts after a dealt beat and after a waiting beat, so that
  the sort stays out of the dealing path. A ranking one cycle old gave two
  consecutive segments to the same lane, whose results then reached the row
  builder at half rate. Eligibility (a segment credit left) and the credit
  check use the current counts. A beat with more new segments than eligible
  lanes waits.
* A close marker is placed in slot 0, which holds no kept point in that beat.
* The frame token queue holds 4 tokens. A beat that ends a frame waits while
  the queue is full.
* The apply also waits for an empty cutter stage, an empty token queue, all
  point credits home and ``frame_drained``, and this drained condition must
  have held for 4 cycles in a row. This covers the registered credit pulses and
  ``frame_drained``. The cycles are counted whether or not a beat waits, so
  the first beat of a frame that reaches an idle block waits for the apply
  cycle only. Counting only while the beat waited held every committed frame
  for 4 cycles (8 rows of 4-point pillars gave 3992 points per 1000 cycles,
  3998 with the count running ahead).
* ``pt_ready`` rises on the edge on which the retimed reset releases.
* ``FRAME_COUNT[15:0]`` counts a frame when its ending beat leaves the input
  stage, and ``DROP_COUNT`` counts the dropped points of a beat at the same
  point. Both counters lag that beat by two cycles.

Beat bus
^^^^^^^^

Each cycle the dealer sends one beat on the beat bus (``beat_valid`` and 624
bits of ``beat_data``), which enters lane 0 and is re-registered by each lane
on its way east. Slot k occupies bits 156k+155 : 156k:

============== ========== ===============================================
Field          Bits       Meaning
============== ========== ===============================================
``feature``    127 : 0    The point's 16 features
``cell``       143 : 128  Local row (15:8) and local column (7:0)
``valid``      144        The slot holds a point
``lane``       146 : 145  Lane that takes the slot
``start``      147        First point of a segment
``end``        148        Last point of a segment, or a close marker
``serial``     155 : 149  Serial of the segment, valid with ``start``
============== ========== ===============================================

A lane takes slot k if ``beat_valid`` is 1, ``lane`` equals its ``lane_id``,
and ``valid`` or ``end`` is 1. ``beat_valid`` is 1 when some slot is taken.

Pooling lane (``bvp_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input queue has 32 entries, takes up to four a cycle in slot order and
gives one a cycle. Pass 1 pops one entry a cycle, computes the score through a
pipelined multiplier array and adder tree, looks up ``m(r)`` and runs the
loop. It writes each point's features to the two 128x64 register files and its
score to the 64x64 register file at the point's ring address. The ring has 128
entries. A segment's descriptor (ring start, point count, ``M_f``, ``S``, cell,
serial) enters a descriptor queue when its last point leaves the loop.

Score entries are 32 bits, two to a word: entry i is in word ``i >> 1``, bits
31:0 for even i and 63:32 for odd i, written with the bit mask. Bits 20:0 hold
``s``; bits 31:21 are written as 0 and are read by nothing in the base
revision. When pass 2 would read the score word that pass 1 writes in the same
cycle, pass 2 waits one cycle, because the register file does not define the
read data of a word that is being written.

Pass 2 starts on a segment when its descriptor is available, reads one point a
cycle from the three register files, registers the read data beside the
macros, forms ``v`` and multiplies it into the 16 accumulators with
``COLUMNS`` multipliers (16; a point takes 16 / ``COLUMNS`` cycles). Ring
entries are freed as pass 2 reads them. After the last point the lane
normalizes and writes the result into a six-entry result buffer. A lane has at
most 28 segments in flight, which the segment credits enforce, and its
descriptor queue has as many entries, each behind its own clock gate.

Result bus
^^^^^^^^^^

``result_valid``, ``result_ready`` and 406 bits of ``result_data``. A result
moves when valid and ready are both 1.

============== ========== ===============================================
Field          Bits       Meaning
============== ========== ===============================================
``channel[c]`` 22c+21:22c Channel c, signed, 22 bits
``sum``        365 : 352  Sum, 14 bits
``exponent``   382 : 366  Exponent, signed, 17 bits
``cell``       398 : 383  Local row (15:8) and local column (7:0)
``serial``     405 : 399  Serial of the segment
============== ========== ===============================================

Lane pipeline
^^^^^^^^^^^^^

A point moves through pass 1 one stage a cycle and never stalls after it
leaves the input queue. Cycles count from the pop:

============== ===== ========================================================
Stage          Cycle Work
============== ===== ========================================================
Queue output   1     Popped entry; features written to the feature ring
Products       2     16 products ``w[c] * f[c]``
Partial sums   3     Four sums of four products
Score          4     ``s``, ``e`` and ``m(r)``; both loop comparisons formed
Loop           5     Running maximum and sum updated
Score write    6     Score entry written; descriptor queued at a segment end
============== ===== ========================================================

Pass 2 issues one read a cycle from its own ring address and follows this
order:

============== ===== ========================================================
Stage          Cycle Work
============== ===== ========================================================
Read           1     Address and enable at the register-file pins
Read data      2     Register-file output
Data register  3     Read data registered beside the register files
Weight         4     ``v`` from the score and ``M_f``
Product        5     ``COLUMNS`` products ``v * f[c]``
Accumulate     6     Accumulators updated; with the last point, the
                     normalized result is written into the result buffer
============== ===== ========================================================

The queue is popped only while fewer than 128 ring entries are held. An entry
is held from the pop of its point until pass 2 has read it, so pass 1 never
overwrites a point that pass 2 still needs. Every pop takes an entry, and a
close marker, which holds no point, gives it back in the next cycle. Segments follow one another in the
ring, so a descriptor holds the point count, ``M_f``, ``S``, the cell and the
serial but no start address. The shift ``k``, the 14-bit sum and the exponent
are formed when pass 2 takes the descriptor.

Pass 2 reads the last point of a segment only when a result buffer slot is
free, and reserves the slot with that read. The slot is freed when its result
is accepted. A slot is therefore held for at least 7 cycles, and a lane
finishes at most six segments in 7 cycles. Results leave in serial order, so
a finished result also waits for the earlier segments of the other lanes.
With two slots, a lane that held both stopped pass 2 behind that wait, and the
workload run reached 3360 points per 1000 cycles instead of 3975 with four.
With four, pillars of 1 to 7 points that average four lost 1.5% of the rate
(section Throughput).

When the read of pass 2 falls on the score word that pass 1 writes in the same
cycle, pass 2 keeps its address and reads again in the next cycle. A close
marker that finds no open segment returns its point credit and is otherwise
dropped. The ``ren_in`` and ``wen_in`` pins of the register files are taken as
active high, since the Liberty view states no polarity.

The loop registers the shift of the addend against both candidate maxima, so
the cutoff needs only a compare of the selected shift with 12, a zero on the
addend, and a flag carried through the score-write register into bit 21 of the
score entry. Pass 2 then gates the weight with bit 21 (bit 53 for odd
entries), which its data register would have to keep.

Row builder (``bvp_row_builder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's results enter a three-entry buffer in the row builder, and
``result_ready`` comes from a register. The row builder accepts one result a
cycle, the one whose
serial equals the next expected serial, so that results leave the lanes in
dealing order. The cell register holds the newest cell. A result of the same
cell is merged into it (two cycles a merge). A result of another cell first
writes the held cell into the bank of its row.

Rows are kept in two banks of three 256x128 SRAMs (384 bits a cell: channels,
sum, exponent and an occupied bit), with a valid bit per cell and bank in
registers. Rows that hold points alternate between the banks. A row is
complete when a result of a later row is accepted, or when a frame token is
due (the next expected serial equals ``s + 1``) and the held cell is written.
Readout of a complete row starts in the cycle after its last write; writes of
a new row into a bank start in the cycle after that bank's last read.

The readout walks columns 0 to 255, one a cycle, and reads the occupied
cells. Rows without points are walked without a bank and give zeros. The
reciprocal and the 16 BF16 channels take six pipeline stages, and a two-entry
skid buffer feeds the output register. The output register loads when
``cell_ready`` is 1 or ``cell_valid`` is 0, in the cycle in which
``cell_ready`` arrives. Its 258 bits are split into eight groups, each with
its own copy of the valid register, and each group's clock gate is enabled by
``cell_ready`` or the inverse of its copy. The port therefore drives nine
gates, and reaches the output flops only through clock-gate enables. Every frame gives exactly ``ROWS`` rows. ``frame_drained`` is 1 when
no result, token, row or readout of any frame is left in the row builder.

Cell word
^^^^^^^^^

A stored cell keeps the lower bits of the result bus and adds the occupied
bit. SRAM k of a bank (k = 0 to 2) holds word bits 128k+127 : 128k, at the
cell's column as address. The exponent is read by nothing at readout.

============== ========== ===============================================
Field          Bits       Meaning
============== ========== ===============================================
``channel[c]`` 22c+21:22c Channel c, signed, 22 bits
``sum``        365 : 352  Sum, 14 bits
``exponent``   382 : 366  Exponent, signed, 17 bits
``occupied``   383        Written as 1
============== ========== ===============================================

Acceptance and frame tokens
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane buffer holds three results, the oldest in the head register that
the serial compare reads. ``result_ready`` is registered from the count after
the cycle and is 1 while at most two results will be held, so a lane can
deliver a result every cycle while the row builder takes them. A single
register per lane gave at most one result every two cycles, and a serial that
followed another on the same lane then waited a cycle. The third entry holds
the results of runs of short pillars (section Throughput). The
accepted result waits in a register of its own before it meets the cell
register. A merge takes the cycle in which the exponents are compared and the
shifts registered, and the cycle in which the channels are added,
renormalized and saturated. No other result is taken from that register during
the merge.

The row builder registers ``frame_valid`` and ``frame_serial`` at its pins
every cycle, and a token taken on the port waits one cycle there before the
token register loads it. The row builder holds one frame token, and
``frame_ready`` is 1 while it holds none and none waits. No result is
accepted while the held token is due, or while the registered port showed a
token whose serial plus 1 equals the next expected serial. The second rule
covers a token of an empty frame that is offered while the token before it
is done. The distributor must therefore offer a frame's token at least one
cycle before the first result of the next frame can be accepted, which its
token queue does, since that result comes through a lane. At most three frames can be ended by their tokens
and not yet read out, and a fourth token waits.

Banks and rows
^^^^^^^^^^^^^^

Each bank has the state, the row and a 2-bit frame tag in registers:

========== ====================================================
State      Meaning
========== ====================================================
Idle       Free for the first write of a new row
Writing    Holds the row that accumulates
Complete   Its last write is at the pins or done; readout may start
Reading    The readout walks it
========== ====================================================

A bank becomes Complete when its last write is registered for the pins, so
the readout can present its first read in the next cycle. It becomes Idle in
the cycle its last column is presented, and a write can then be registered for
the following cycle. The occupied bits of a bank are cleared in that cycle.

The readout starts each row in frame order. It reads the next bank if that
bank holds the row, walks the row as zeros if the bank holds a later row of
the frame, if the frame has ended, or if the cell register holds a later row,
and waits otherwise. The last row of a frame starts only after its token is
done, so the readout never runs ahead of the frame being written.

Readout pipeline
^^^^^^^^^^^^^^^^

============== ===========================================================
Stage          Work
============== ===========================================================
Issue          Address and chip enable at the pins, for occupied cells
Access         Macro read
Capture        Read data registered beside the macros
1              Bank select, zeros for empty cells, channel magnitudes,
               ``3S`` and the first remainder ``2 ** 14 - S``
2              Channels shifted so their leading one is at bit 21,
               quotient bits 11 : 8 of ``R - 2 ** 12``
3              Quotient bits 7 : 4
4              Quotient bits 3 : 0 and ``R`` (``2 ** 13`` for ``S = 2 ** 13``)
5              Products of the shifted channels and ``R``, top ten bits
6              Rounding and packing into BF16
============== ===========================================================

Each quotient step retires two bits by comparing four times the remainder with
``S``, ``2S`` and ``3S``. Because a channel is shifted left by ``k`` before the
product, the product's leading one is at bit 33 or 34, and the BF16 exponent
is ``134 + p - k`` plus the rounding carry, where ``p`` is bit 34 of the
product.

Stages 1 to 6 advance together, on a clock gate, while the skid buffer had
room for one more cell at the last edge. The capture register loads only in
the cycle after a read, because the macro output is defined only then. A
column is therefore presented only when the skid buffer, counting the cell
that leaves stage 6 in the same cycle, holds at most one cell, so that stage 1
takes the captured cell before the next one arrives. ``frame_drained`` is a
register and also counts ``frame_valid`` and ``result_valid`` of the cycle
before.

Register port (``bvp_reg_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side captures ``reg_write``, ``reg_addr`` and ``reg_wdata``
into registers when it sees a new ``reg_req``, then raises its request level
one cycle later. The level crosses into ``clk`` through a ``bvp_sync``. The
``clk`` side performs the access once on the rising level, while the core is
out of reset, registers the read data and raises its acknowledge level, which
crosses back through a ``bvp_sync``. The ``reg_clk`` side loads ``reg_rdata``
and raises ``reg_ack`` on the same edge. Address, data and read data cross as
held data qualified by the synchronized levels.

The ``reg_clk`` side takes a new request only while its acknowledge level is
low, so a request that is still high when ``reg_rst_n`` releases is taken
then. It drops ``reg_ack`` after the acknowledge level has fallen, which ends
the handshake on both clocks before the next request. A write returns 0 as
read data. A write of 1 to ``COMMIT`` in the cycle of an apply keeps
``COMMIT`` set, so the new request is applied at the next frame.

Clock gates
~~~~~~~~~~~

Clock gates are instantiated through ``bvp_clock_gate`` (``ICGx1_ASAP7_75t_R``,
test enable on ``scan_en``) on the lane input queue, the pass-2 accumulators,
the result buffers, the row builder's readout pipeline and the register bank.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

The register map, the configuration apply, the outcome of requests that meet
and the effect of each reset alone are given in "Bludenz-BVP interface",
sections Registers, Configuration apply, Requests that meet and Resets. The
register map there includes the ``ID`` value of each revision and release.
The minimum reset lengths there follow from the stages in Clocking and resets
above.

Throughput
~~~~~~~~~~

Each lane takes one point a cycle into pass 1 and one point a cycle into pass
2, so four lanes take four points a cycle. The distributor deals one beat of
four points a cycle, the row builder accepts one result a cycle, and the
readout gives one cell a cycle, 256 cycles a row.

The distributor keeps that rate only while every lane pops a point in every
cycle, so each lane must have queued work and the lane of each new segment
must have room for it. A point credit spent at the dealer returns 5 cycles
later for lane 0 and 8 cycles later for lane 3 (the beat register, one
register a lane on the beat bus, the queue write, the credit pulse and the
count). A 16-point segment arrives at four points a cycle while its lane pops
one, so it leaves 12 points queued, and with lane 3's loop it needs 20 free
entries at its first beat. The dealer picks the lane at a segment's first
point without knowing its length. Pillars that end in a short segment after
full ones (49 to 72 points, for example) leave the lanes' loads up to a
segment apart, and the queues must hold that difference until the ranking
has moved the short segments round the lanes. A cycle model of the dealer's
rule and the credit loops (``model/dealer_rate.py``) gives these least rates
over every pillar size ``p`` from 4 to 300, in points per 1,000 cycles:

=============== ============== =====================
Queue entries   Least rate     Sizes below 3,980
=============== ============== =====================
24              3,631 (p = 58) 82
28              3,884 (p = 62) 18
32              3,999          none
=============== ============== =====================

The input queue therefore has 32 entries. The model has no row builder, so
it holds only the dealing.

A row of 256 occupied cells
with pillars of ``p`` points reaches the row builder in ``64 p`` cycles at four
points a cycle, and a bank needs one cycle for each occupied cell written and
256 cycles to read the row out. With two banks in turn, a row may take
``max(64 p, (256 + 256) / 2)`` cycles, so the block holds four points a cycle
for every ``p`` of 4 or more, with no cycle to spare at ``p = 4``. The bank
swap in the cycle after the last write and after the last read keeps that
spare at zero rather than negative.

With pillars of four points on average and every cell occupied, the row
builder's input also has no cycle to spare. It takes one result a cycle in
serial order, and a cycle in which the next serial has not reached it is
lost, since nothing downstream can take two results in one cycle. Pillars
drawn freely bring their results at a rate that wanders about one a cycle:
a run of short pillars brings up to four a cycle, a run of long ones fewer
than one. The block must hold the results of a run of short pillars until
the input catches up, and once it holds all it can, the dealer stops and
the cycles are lost for good.

A lane's finished results wait for serial order in its result slots, eight
in the lane's result buffer, and then in the row builder's input, which holds
three results a lane. A segment credit returns to the dealer when the row
builder's input takes the result, so a lane holds up to 28 segments
(queued, in pass 1, in the descriptor queue, in pass 2 or in its slots) and
the row builder three more. With 28 credits and the three entries, at most
``4 x (28 + 3) = 124`` segments are in flight, fewer than the 128 values of
the 7-bit serial, so the lane's slots, which are held within its credits,
are the room that can grow. Pass 2 reserves a slot with the last point of a
segment, and the loop from a take at the row builder to a new result in the
freed slot is nine cycles (the ready register, the acceptance, the
reservation, two read stages, two multiply stages, the normalization and the
write; ``model/cycle_estimate.py``).

The block's queues are empty when a lone frame starts and take up the first
part of the loss, so the loss grows with the frame. Frames whose pillars are
drawn independently and uniformly from 1 to 7 points and average four or
more give, with eight slots, 3,982 to 3,988 points per 1,000 cycles for one
frame of 256 rows (16 draws), 3,981 to 3,990 for two such frames back to
back (24 draws), 3,985 to 3,996 for one of 128 rows (16 draws) and 3,995 to
3,999 for one of 48 rows (48 draws). With six slots, 15 of the 16 single
256-row frames and 23 of the 24 pairs fell below 3,980 (run record
"Throughput", section Frames of 256 rows). Streams of more than two 256-row
frames were not run. A frame whose pillars average fewer than four points
is bounded by its average, since the input takes one result a cycle.

A configuration apply costs the cycles that the block takes to drain, and
one cycle.

The testbench measures the rate in four runs of its sign-off bench that print
``FIGURE points_per_kcycle`` (points accepted per 1,000 cycles from the first
accepted beat to the last): ``workload`` (every cell occupied, pillars of 1
to 9 points, average 5), ``pillar4`` (two frames of 256 rows back to back,
of pillars drawn uniformly from 1 to 7 points that average four or more),
``pillar16`` (then frames of 17-point and of 58-point pillars) and
``pillar32`` (then 14 frames of 1 to 8 points). The specification's bound is
3,980 in every run. The runs give 3,981 (``pillar4``) to 3,999 with the RTL
of commit ``992fb4b`` ("Bludenz-BVP verification", section Throughput
runs).

The rate assumes one pillar a cell. The row builder merges pillars that share
a cell at two cycles a merge, so a cell of ``k`` pillars takes ``2k - 1`` of
the row builder's cycles.

Size
~~~~

The plan's estimates were 22,000 cells for a lane and for the row builder and
9,000 for the top's own logic, about 119,000 placed cells in all. The
measured sizes replace them. Synthesis of the RTL frozen at ``14087b3`` (run
``synth-5``, and the same counts in runs ``clean-4`` and ``clean-6``)
gives these sizes, and the placed counts are those of the routed levels of
release 1.1 in run ``clean-4``, which run ``clean-6`` gave again:

=================== ======= =========== ======= ======== ======== =======
Level               Plan    Synthesized Flops   Ratio    Placed   Spare
                                                to plan           cells
=================== ======= =========== ======= ======== ======== =======
``bvp_lane``        22,000  30,689      9,293   1.39     37,274   176
``bvp_row_builder`` 22,000  36,839      9,083   1.67     46,541   396
``bvp_top``, own    9,000   10,606      3,117   1.18     17,342   902
=================== ======= =========== ======= ======== ======== =======

The block synthesizes to 170,201 cells. Scan, taps, the clock trees, timing
and hold repair and the spare cells bring it to about 213,000 placed cells,
against 232,363 in release 1.0, whose repair left 34,411 hold buffers where
release 1.1 has 12,737. The flops alone explain most of the difference from
the plan: the lane's 32-entry input queue holds 4,928 bits, its result buffer
2,436 and the beat bus register 625, and the row builder holds two results
of 406 bits for each lane and carries 16 channels through the six readout
stages. At that commit the lane and the top's own logic stayed within 1.5
times their plan, and the row builder, at 1.67 times, did not. The sign-off limits allow
44,000 cells for a partition and 18,000 for the top, and the synthesized
count of every level is below its limit.

Release 1.2 adds no cell to any layout: its ``ID`` field is made from the
top's spare cells. Synthesis of its patched top RTL (``make synth-id``, run
``clean-6``) gives 10,602 cells in the base revision and 10,610 in the
cutoff revision, against 10,606 for the top of release 1.1, each with 3,117
flops and so 1.18 times the plan; these netlists serve the equivalence
check of the changed tops and are not laid out.

Release 1.3 lays every level out again on the partitions' hold budgets from
the same netlists. Placed cells in run ``clean-8``, against release 1.2:

=================== ========= ========= ============== ==============
Level               Placed    Placed    Hold buffers   Hold buffers
                    1.2       1.3       1.2            1.3
=================== ========= ========= ============== ==============
``bvp_lane``        37,274    36,793    1,724          1,075
``bvp_row_builder`` 46,541    44,607    4,474          2,600
``bvp_top``, own    17,342    17,134    1,367          1,176
=================== ========= ========= ============== ==============

With four lanes the block holds 208,913 placed cells and 8,076 hold buffers.

The dealer's rule and the lane's 32-entry input queue (``272e71e``) add eight
queue entries of 154 bits to each lane, and the eight-slot result buffer
(``bc269c3``, ``992fb4b``) four result slots of 406 bits. The row builder's
third input entry a lane and the lane's twelve more descriptors
(``00fbadd``) add 1,624 flops to the row builder and 780 to each lane; the
descriptors' clock gates replace the enable multiplexers of the queue.
Synthesis (run ``clean-15``, ``runs/synth.csv``) gives 37,332 cells and
12,956 flops for the lane, 41,743 cells and 10,711 flops for the row
builder, and 10,674 cells and 3,122 flops for the top's own logic. Placed
cells and hold buffers of the layouts of run ``clean-15`` (``make
clock-measure`` on a build whose DEFs equal them,
``runs/clock-measure-clean-15``), against those of run ``clean-11``:

=================== ========= ========= ============== ==============
Level               Placed    Placed    Hold buffers   Hold buffers
                    clean-11  clean-15  clean-11       clean-15
=================== ========= ========= ============== ==============
``bvp_lane``        40,726    43,234    948            831
``bvp_row_builder`` 50,733    50,733    3,098          3,098
``bvp_top``, own    17,431    17,197    1,290          1,134
=================== ========= ========= ============== ==============

With four lanes the block holds 240,866 placed cells and 7,556 hold buffers.
737 of the lane's hold buffers lie on paths from its input ports, whose
least hold budget is the beat bus's, 2,649 of the row builder's pad its
result inputs, each of whose bits loads three entries (the row builder's
layout is that of ``clean-11``), and 1,132 of the top's lie on paths from
its input ports. The sign-off holds each level's synthesized count to
1.5 times its setting of 44,000 cells for a partition and 18,000 for the
top; the lane's count is 1.70 times its plan and the row builder's 1.90.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

The partition outlines, channels, pins, macro placement, power grid, the
derivation of the sizes from the measured areas, the measured clock insertion
delays and the top's clock balance are given in "Bludenz-BVP floorplan". The
top's tree reaches each partition's clock pin earlier than its own registers
by the partition's insertion delay, so that every port counts from the same
mean arrival.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``eee96ca``. The die outline follows from the
areas measured at that commit, at 54% utilization in the lanes and 52% in the
row builder: a lane is 110.78 x 112.13 um, the row builder 270.14 x 108.29 um,
and the die 528.19 x 240.00 um (2.20:1). A later RTL change needs a reason
from a report, a review or a failing test, and its record in the run table.

Three changes followed, and the outlines stayed those of the freeze (the
floorplan script holds them). The lane's close markers give their ring entries
back (``83b49a5``), since a lane hung after 128 of them in a testbench case.
The row builder registers the frame tokens at its pins (``fc7e278``) and
gates the clock of each of its eight output groups, and of the group's copy
of the valid bit, with the group's enable (``89a556d``, ``1a97d9c``), since
the top failed sign-off's port-buffer check on ``cell_ready`` (run
``signoff-bvp_top-3``). The run record "Cell-ready closure" gives the
figures. The RTL of the base revision was frozen again at ``14087b3``, which
only drops an assertion that a random power-up state fired.

The dealer's rule and the lane's 32-entry input queue (``272e71e``), the
lane's eight-slot result buffer (``bc269c3`` and ``RESULT_COMMIT``), and the
row builder's three input entries a lane, the dealer's 28 segment credits a
lane and the lane's 28-entry descriptor queue (``00fbadd``) follow from
throughput runs that missed the bound (run record "Throughput", sections
Dealer rule and queue depth, Result slots and serial order, Row builder input
and segment credits, and Frames of 256 rows). The outlines stay those of the
freeze, so the lanes and the row builder fill more of their cores than the
specification's 54% and 52% that sized them; "Bludenz-BVP floorplan",
section Sizes, gives their areas and utilization at the floorplan, and the
lanes miss theirs.

The requirements freeze the floorplan, pins, power grid, clock tree, top and
row builder for the cutoff ECO. The cutoff ECO keeps to that freeze in
release 1.2 as before, since it changes the lane only.

Release 1.2 is a separate change after the freeze, made the way the
requirements ask for an ECO. The frozen RTL and scripts stay as they are,
the change is a patch in ``eco/`` that make applies to a copy and a stage on
the routed database, and each top has its own sign-off configuration with a
``[frozen]`` table. Since release 1.0 the ``ID`` register reads
0x42565001 in both revisions, so software that reads it in either of the
chip's two engines (one per lidar) cannot tell a cutoff part from a base part,
or one metal revision from the next. Release 1.2 gives ``ID`` a metal
revision field and a variant field ("Bludenz-BVP interface", section
Registers). Its scope is the ``ID`` read path of the top, changed in the
metal and via layers alone on the top's spare cells, and it adds, removes,
moves or resizes no cell.

``rtl/`` and ``tb/`` stay as released. The change comes as patches in
``eco/``, which change only ``ID_VALUE`` in the register bank
(``bvp_reg_bank``), the testbench's expected ``ID`` and case folder, and the
case generator's ``ID`` and output folder. ``make id-source`` applies them
to copies in ``build/id/base/source`` and ``build/id/cutoff/source`` and
stops on any other RTL difference. The function of each revision in release
1.2 is defined by these sources:

========= ===================================================================
Revision  Sources
========= ===================================================================
Base      ``rtl/`` at ``14087b3`` with ``eco/revision-id.patch``
Cutoff    ``rtl/`` at ``14087b3`` with ``eco/cutoff.patch``, then
          ``eco/revision-id-cutoff.patch``
========= ===================================================================

Each revision's patched case generator writes its cases to a folder of its
own (``tests/cases/release-1.2`` and ``tests/cases/release-1.2-eco``), and
the released cases in ``tests/cases`` and ``tests/cases/eco`` stay as they
are. Both release 1.2 tops start from the routed top of release 1.1, and the
stage is described in "Bludenz-BVP integration", section Revisions.

Partition and unit ports
~~~~~~~~~~~~~~~~~~~~~~~~

Every level has ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``;
scan outputs are tied low in the RTL until the chains are stitched. A
partition's ``rst_n`` is the top's synchronized core reset.

``bvp_lane`` (parameter ``COLUMNS``, default 16):

================================ ====== ====== ===========================================
Port                             Dir    Bits   Meaning
================================ ====== ====== ===========================================
``scan_in``, ``scan_out``        in/out 2      Two scan chains
``lane_id``                      in     2      Tied at the top, 0 to 3 west to east
``beat_in_valid``                in     1      Beat bus from the west
``beat_in_data``                 in     624    Beat bus from the west
``beat_out_valid``               out    1      Beat bus to the east, one cycle later
``beat_out_data``                out    624    Beat bus to the east, one cycle later
``credit_point``                 out    1      One point credit returned (registered pulse)
``credit_segment``               out    1      One segment credit returned (registered pulse)
``cfg_weight``                   in     128    w[c] in bits 8c+7 : 8c
``cfg_bias``                     in     16     Bias, signed
``result_valid``                 out    1      Result bus
``result_ready``                 in     1      Result bus
``result_data``                  out    406    Result bus
================================ ====== ====== ===========================================

``bvp_row_builder``:

================================ ====== ====== ===========================================
Port                             Dir    Bits   Meaning
================================ ====== ====== ===========================================
``scan_in``, ``scan_out``        in/out 2      Two scan chains
``result_valid``                 in     4      Lane k in bit k
``result_ready``                 out    4      Lane k in bit k, from a register
``result_data``                  in     1624   Lane k in bits 406k+405 : 406k
``frame_valid``                  in     1      Frame token offered
``frame_ready``                  out    1      Frame token taken
``frame_serial``                 in     7      Token "after serial s"
``frame_drained``                out    1      Nothing of any frame is left inside
``cfg_rows``                     in     8      Rows a frame minus 1
``cell_*``                       ...    260    As at the top
================================ ====== ====== ===========================================

``bvp_point_distributor`` takes the point stream, the shadow set and
``COMMIT`` from the register port, the credits and ``frame_drained``, and
drives the beat bus, the frame tokens, the configuration in use
(``cfg_weight``, ``cfg_bias``, ``cfg_rows``), an apply pulse that clears
``COMMIT``, and the counters of ``FRAME_COUNT`` and ``DROP_COUNT``.

``bvp_reg_port`` holds the handshake on both clocks and the register bank
(shadow set, ``COMMIT``, read multiplexer).

Partition hold budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition budget counts from the mean clock arrival at the
partition's registers, midway between early and late. The maximum budgets
share out the period as given in the partitions' constraints. The minimum
budgets of the inputs come from the arrival that the top delivers, measured
in the top's context on the routed layouts of release 1.2 in both revisions,
both modes and every corner, with the derates and without hold uncertainty
or common-path credit. A group's budget is its least arrival less a margin of
10 ps, which covers the spread of the lanes' clock offsets against the top
(8.4 ps at FF) and the 0.2 ps by which the partitions' views can differ from
sign-off at the pins. An output that feeds another partition keeps the
receiver's budget less the least delay between the two pins and the 8 ps
hold uncertainty, so that the driver's own sign-off fails if it delivers
less.

=================== ===================================== ========== ==========
Partition           Ports                                 Functional Shift mode
=================== ===================================== ========== ==========
``bvp_lane``        ``beat_in_valid``, ``beat_in_data``   16.3 ps    16.3 ps
``bvp_lane``        ``cfg_weight``, ``cfg_bias``          18.4 ps    18.4 ps
``bvp_lane``        ``result_ready``                      87.8 ps    87.8 ps
``bvp_lane``        ``rst_n``                             69.7 ps    held at 1
``bvp_lane``        ``scan_in``                           66.8 ps    66.8 ps
``bvp_lane``        ``lane_id``                           0 ps       0 ps
``bvp_lane``        ``beat_out_valid``, ``beat_out_data`` -8.3 ps    -8.3 ps
``bvp_lane``        ``result_valid``, ``result_data``     -17.1 ps   -17.1 ps
``bvp_row_builder`` ``result_*`` of lane 0                53.9 ps    53.9 ps
``bvp_row_builder`` ``result_*`` of lane 1                9.1 ps     9.1 ps
``bvp_row_builder`` ``result_*`` of lane 2                3.8 ps     3.8 ps
``bvp_row_builder`` ``result_*`` of lane 3                5.0 ps     5.0 ps
``bvp_row_builder`` ``frame_valid``, ``frame_serial``     94.7 ps    94.7 ps
``bvp_row_builder`` ``cfg_rows``                          82.3 ps    82.3 ps
``bvp_row_builder`` ``cell_ready``                        -41.8 ps   -41.8 ps
``bvp_row_builder`` ``rst_n``                             250 ps     held at 1
``bvp_row_builder`` ``scan_in``                           82.8 ps    82.8 ps
``bvp_row_builder`` ``result_ready``                      -47.0 ps   -47.0 ps
=================== ===================================== ========== ==========

Input figures are minimum input delays; output figures are minimum output
delays. ``scan_en`` and ``clk`` carry no data change and keep 0 ps, and
every other output keeps 0 ps. Lane k's result bits are ``result_valid[k]``
and ``result_data[406k+405:406k]`` of the row builder; lanes 0 and 1 reach
them through the top's north-west region, so their budgets differ from those
of lanes 2 and 3. The budgets are generated into the partitions' constraints
and sign-off configurations from one table ("Bludenz-BVP verification",
section Partition hold budgets).

Three checks hold them. Each partition's sign-off times its inputs and
outputs against them, and its ``sdc`` check holds the constraints to the
generated entries. Each top's sign-off reads the partitions' views, whose
hold arcs check every partition input pin against the top's real arrival.
On the final layouts of both revisions, the context measurement runs again
and fails on any pin whose arrival is below its budget, and flat timing
holds hold across the levels to +3 ps.
