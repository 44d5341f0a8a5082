Score-word hold after the ring wraps
====================================

No run reached the score-word collision one lap behind, in which pass 2 reads
the odd entry of a word while pass 1 writes the even entry of the same word
127 entries later. That write is always the pop that filled the ring, 6
cycles before the read, so pass 2 must have stopped at an odd entry with the
ring short of full, and must resume exactly when the last free entry is
written. Since a segment has at most 16 points, the only stop that can last
while pass 1 writes 127 entries is at the last point of a segment that finds
no free result slot. ``backpressure`` kept the
rings full for over 25,000 cycles a lane and never met the case. A local
trace showed why: its rings fill only in stalls of about 4,600 cycles, some
4,100 to 4,400 cycles before pass 2 goes on, and its short stalls find the
ring far from full.

Run ``score_word_wrap`` stops the cells, so that rows 0 and 1 hold both row
builder banks and each lane's pass 2 stops at the last point of its fifth
row-2 segment, and then sweeps the delay between the cells resuming and the
tail of row 2 from 160 to 184 cycles, one value a frame. Every segment has
16 points, so the stopped point is odd. A bound probe traced the pop that
filled each ring against the cycle in which pass 2 read again. The gap shrank
by one cycle for each cycle of delay. Lane 1 met the write at a delay of 166,
lanes 0 and 3 at 170 and lane 2 at 174.

What was run
------------

The runs were made at commit ``1fb2ca9``: ``make bench-verilator
SIM_JOBS=2``, the same runs in the team's simulator on two threads, and
``make bench-fault-score-word SIM_JOBS=2``, each with its build folder under
``build/score_word_wrap``. Every run of the bench passed in both simulators,
thirteen runs in 9.7 s of Verilator run time and 8.1 s in the team's
simulator. The probe's lines for ``score_word_wrap``::

   score words lane 0: 7860 entries written, 137 cycles with the ring full, same-word reads 0 in the lap (0 after a wrap), 1 a lap behind, 0 overwrites
   score words lane 1: 7700 entries written, 79 cycles with the ring full, same-word reads 0 in the lap (0 after a wrap), 1 a lap behind, 0 overwrites
   score words lane 2: 7700 entries written, 211 cycles with the ring full, same-word reads 0 in the lap (0 after a wrap), 1 a lap behind, 0 overwrites
   score words lane 3: 7540 entries written, 137 cycles with the ring full, same-word reads 0 in the lap (0 after a wrap), 1 a lap behind, 0 overwrites
   FIGURE score_word_same_lap 0
   FIGURE score_word_next_lap 4

================= ========== ========== ============== ============== ==========
Run               In the lap In the lap A lap behind   Hold removed   Run time
                             after a                                  
                             wrap                                     
================= ========== ========== ============== ============== ==========
score_word        26         3          0              FAIL, cell 514 1.5 s
score_word_wrap   0          0          4              FAIL, 4 cells  0.5 s
backpressure      17         17         0              not run        1.5 s
================= ========== ========== ============== ============== ==========

The second column counts collisions in the lap after a lane had written 128
entries, which ``score_word``, ``backpressure``, ``config_change``,
``long_pillars`` and ``mixed`` already reached. Only the third column needs a full ring.

Without the hold, ``score_word_wrap`` failed on exactly the four cells whose
segments held the collisions::

   bench-fault-score-word: running score_word_wrap
   ERROR 10008750 ns cycle 8007: cell 5178 (frame 6 row 2 column 58): expected 42ee3fc3412d41f942e7427fc2bb41a4427dc1fdc0fec288418542a7416d42c4 row_end 0 frame_end
   ERROR 14783750 ns cycle 11827: cell 8246 (frame 10 row 2 column 54): expected c283c286c2c342b8c2efc28f4145c1a742bf42ea4126c2c442e4c19b424fc2bd row_end 0 frame_e
   ERROR 14786250 ns cycle 11829: cell 8248 (frame 10 row 2 column 56): expected c270428ec2c7c2d2c2d1c23542b0c2dc41cc42d9408342d6c1b642854205424f row_end 0 frame_e
   FIGURE score_word_same_lap 0
   FIGURE score_word_next_lap 4
   bench-fault-score-word: PASS (score_word score_word_wrap fail on cell values without the hold)

Verilator keeps two states, so the unknown word reads as a wrong value and the
cells differ in their low bits. Both checks were seen to fail on bad input:
the same case with delays of 100 to 109 found no collision a lap behind and
ended ``BENCH FAIL`` on the probe's error, and the fault target with
``pillar4`` in place of ``score_word`` ended ``FAIL (pillar4; ...)``, since
``pillar4`` passes without the hold.

Found on the way
----------------

A close marker allocates a ring entry that is never freed. The lane pops
every input queue entry with ``pop = entry_available && ring_room``, which
is the ring's ``allocate``, while ``release_entry`` comes only from pass-2
reads of points. A marker has no point, so each one leaves the occupancy one
higher. After ``empty_and_dropped`` lane 1 ends idle with an occupancy of 2. A
case outside the repository that ends 140 frames with a close marker on an
open segment, all dealt to lane 0, hung in frame 125. Lane 0's occupancy
stood at 128, the 125 earlier markers and the frame's three points, whose
segment waits for the marker behind them in the input queue::

   ERROR 72833125 ns cycle 58266: no progress for 20000 cycles: stimulus line 386, cell 32000, pt_valid 0 pt_ready 1 cell_valid 0 cell_ready 1 reg_req 0 reg_ack 0

The lane RTL was left unchanged. The case is not in the bench, since it
would fail until the lane is changed.

Not checked
-----------

* The steady full ring, where pass 1 pops an entry in the cycle after pass 2
  frees one and the collision a lap behind needs a stall of exactly 6 cycles.
  Trial cases of rows near the row builder's readout rate met collisions a
  lap behind zero to six times in 14,400 cycles, depending on the seed.
  Which of the two ways each one took was not traced, and none was kept.
* Gate-level runs, which the sign-off makes without ``score_word_wrap``.
* The sign-off's own bench, coverage and mutant checks, which were not run.
