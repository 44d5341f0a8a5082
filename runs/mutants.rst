Mutant survivors and better tests
=================================

The sign-off draws 30 mutants over all modules of a level and 20 more in its
control logic, and the testbench runs must catch 26 and 14 of them. The
mutant checks of run ``ci-2`` and of the sign-off runs that followed it passed
at every level, with the survivors below. Each survivor was traced to the
input sequence that would show it at the ports. Where such a sequence exists,
a run now contains it. Where none exists, the reason is given here and the
mutant is still counted as a survivor.

The runs after the change are ``quick-bvp_lane``, ``quick-bvp_row_builder``
and ``quick-bvp_top`` (``make quick-<level>``), one at a time, at commit
``7b9a6df``, with the coverage check added to the quick steps.

=============== ====== =========================================== ======== ================================ ========
Level           Mutant Change                                      Before   Test added                       After
=============== ====== =========================================== ======== ================================ ========
bvp_lane        2      ``!rst_local_n`` off the enable of the      survived none, no input shows it          survived
                       clock gate of queue entry 16
bvp_lane        10     ``ren_in`` of the score register file at 1  survived none, no input shows it          survived
bvp_lane        29     reset of ``weight_valid`` lost              survived none, no input shows it          survived
bvp_lane        92     ``bank_write`` of queue bank 3 at 1         survived back-pressure phase on lane 3    caught
bvp_top         93     ``useful`` of the cutter at 1               survived none, no input shows it          survived
bvp_top         102    lane 92 in ``u_lane3``                      survived back-pressure phase on lane 3    caught
bvp_row_builder 102    bit 4 of the reset value of ``expected_q``  survived none needed                      caught
=============== ====== =========================================== ======== ================================ ========

Lane 92 was already caught by ``backpressure`` in the sign-off run of the
lane that followed ``ci-2``, and row builder 102 by ``mixed``, after earlier
changes to those runs. Both stay caught.

Queue bank written in every cycle (lane 92, top 102)
----------------------------------------------------

With ``bank_write[3]`` stuck at 1, bank 3 of the lane input queue loads its
entry in the write row in every cycle, with zeros when no slot goes there.
That entry holds a point only when the queue is nearly full: from 21 entries
when the write pointer stands in bank 0, and at 24 entries in any position.
The zeroed entry then leaves the queue as a marker that is not a point, and
the point is lost from its cell.

The back-pressure run filled the queues of lanes 1 and 2 to 24 entries, but
those of lanes 0 and 3 only to 21. The dealer gives a new segment to the lane
with the most point credits and breaks ties towards lane 0, so lane 3 was
never the lane that blocked the dealer. A lost point was not seen either. With
random weights the scores of a cell lie far apart, and a point whose score is
15 or more below the largest gets a weight of 0, so the cell follows its few
largest scores.

The run now ends its stall phases with one more. Its 68 pillars alternate 20
and 16 points, go four points a beat for 115 beats and one a beat after that,
and use zero weights, so that every point of a cell has the same weight. The
phase was chosen by trying pillar patterns behind the same 4000-cycle stall
in a build with a monitor bound into the queues, and there lane 3 reaches 24
entries under the default arbiter seed and seeds 1 to 3. In the sign-off's own mutant bench the
run now fails::

   ERROR 81030000 ns cycle 64824: cell 6848 (frame 23 row 0 column 192): expected c28140a6c2f2c27ec2fa...

Mutants that no input shows
---------------------------

These four mutants change no port in any cycle for any input that the ports
can apply. Each was argued from the RTL. The sign-off's proof did not settle
any of them, and none was proved with another tool, so they remain survivors
and count against the bars.

Lane 2 takes the reset term off the enable of the clock gate of queue entry
16, so that the entry keeps its old contents through a reset. The queue
entries have no reset, and after a reset the write pointer, the read pointer
and the count start at 0. Entry 16 is therefore written before it is read
again, and the head register loads an entry only on a pop, which needs a
nonzero count. Nothing reads the old contents. The sign-off's set-aside rules
do not apply: they cover RAM pins and test pins, and this is a functional
enable of a flop array.

Lane 10 holds the read enable of the score register file at 1, so that it
also reads in idle cycles. Pass 2 registers the read data in every cycle, but
every later stage that keeps a value (the accumulators behind their clock
gate, the result buffer) loads only with the valid bit that travels with a
real read. A read that meets a write of the same word gives an unknown word
in the register-file model, and in an idle cycle that word is dropped the
same way. This is the case of reads that no output uses, which the sign-off
sets aside for macros with the pin names of a kit's RAM. The register file is
the kit's ``fakeregfile_64x64``, but the sign-off left the mutant a survivor.
The report does not say whether the pin names were not recognized or the
analysis did not finish.

Lane 29 drops the reset of ``weight_valid`` in pass 2, which then copies
``data_valid`` during a reset. ``data_valid`` is cleared at the first reset
edge, so ``weight_valid`` is 0 after the second. Inside ``bvp_top`` the lanes
take ``rst_n`` through the top's reset synchronizer and their own retiming
flop. The synchronizer is cleared at once and releases on the second rising
edge after ``rst_n`` rises, so a lane sees its reset at no fewer than two
edges, even when ``rst_n`` is low for only part of a cycle. The specification
asks for 8 cycles in any case. At the level of the lane, where ``rst_n`` is a
port, a reset of one cycle with a point in flight does show the mutant, so it
is not equivalent at the lane's own ports. The testbench drives the top and
cannot apply such a reset. Its ``resets`` run already asserts ``rst_n`` in
mid-traffic and reads ``ID`` in the first register cycle after each release.

Top 93 sets ``useful`` in the cutter to 1, so that a beat that keeps no point
and ends no frame is held for the dealer for one cycle instead of being
dropped. The dealer takes such a beat in the cycle it is offered, because it
needs no credit, so ``pt_ready`` follows the same cycles as before. Its
credits, lane order, serial number and open lane stay unchanged, and it
pushes no token and sends no beat to the lanes. Only ``drained`` is low for
that cycle, which restarts the quiet count of the configuration apply. An
apply needs the first beat of a frame at the head. The useless beat clears
that state when it is popped, and the beat that ends the frame, which comes
later, clears ``drained`` in both designs in the cycle after it. The quiet
count is therefore equal again before any apply can happen. The set-aside
rules do not apply here either.

Queue bank written in every cycle, with six result slots
--------------------------------------------------------

With the six-slot result buffer (``bc269c3``), lane 92 and its copy in
``u_lane3`` at the top (top 103 in the draw of run ``clean-10``) survive the
sign-off runs again, after ``backpressure`` had caught them from ``ci-2``
through run ``clean-9``. The mutant loads a zero entry into bank 3 at its
next write position in every cycle. That entry holds an unread point only
when the 32-entry queue holds 29 entries or more.

No input can fill a lane's queue that far now. The queue is popped whenever
the ring has room, so it holds more than a few entries only while the ring's
128 entries are held, and that needs pass 2 to stop, which it does only at a
segment's last point with all six result slots reserved. A segment holds at
most 16 points, and pass 2 frees the ring entries that it has read, so the
ring then holds the stopped segment's last point and at least 8 more
segments. With the six finished results, 15 of the lane's 16 segment
credits are spent before the queue fills, and the last segment brings at
most 16 points and its close marker. In the build with a monitor bound into
the queues, the back-pressure stall of 16-point pillars, which fills every
ring, left 17 entries in every queue, and a copy of the RTL with
``bank_write[3]`` forced to 1 in every lane, or in lane 3 alone, passed
``backpressure`` and 60 variants of its last phase (pillar count, spacing,
sizes of 16 to 32 points and the beat at which one point a beat begins).
With four slots, lane 1's queue reached 32 entries in the run's stall
phases, and the forced copy failed the run.

Both mutants are therefore counted as survivors that no input shows. The
lane's control mutants score 95% and the top's 90%, above the bar of 70%.

Descriptor queue of 28 entries (run ``clean-11``)
-------------------------------------------------

The lane of ``00fbadd`` has a descriptor queue of 28 entries, each behind
its own clock gate, and a new netlist, so run ``clean-11`` drew anew. The
lane caught 27 of 30 over all modules (two more set aside as equivalent by
the sign-off) and 17 of 20 in control logic (one set aside), 90% and 85%,
above the bars of 85% and 70%. The row builder kept its two survivors of
run ``clean-10`` (row builder 8 and 93), and the queue mutant of section
Queue bank written in every cycle, with six result slots is not in this
draw. Its argument counted 16 segment credits and no longer holds at 28.

=========== ============================================================ ============================
Mutant      Change                                                        Verdict
=========== ============================================================ ============================
lane 10     read enable of the score register file held at 1              as in section Mutants that
                                                                          no input shows
lane 14     reset term off the gate enable of input queue entry 16        as in section Mutants that
                                                                          no input shows
lane 27     bit 20 of descriptor entry 9 (bit 5 of the local row) held    open: needs a test
            at 0
lane 93,    reset term off the gate enable of descriptor entries 19       no input shows it
lane 102    and 12
lane 96     ``segment_end`` held at 1 in the gate enable of descriptor    no input shows it
            entry 16
=========== ============================================================ ============================

Lanes 93 and 102 leave a descriptor entry unloaded during reset, so it holds
x until its first write, as lane 14 does for a queue entry. The queue reads
an entry only after the entry has been written, so no port changes. Lane 96
loads entry 16 with the descriptor being formed in every cycle in which the
write pointer stands at 16. The write that moves the pointer on is the last
such load, so the entry holds the written descriptor whenever it is read.
These arguments were made by reading the RTL, not with a tool.

Lane 27 changes the descriptor of a segment whose local row is 32 or more
when the segment passes through entry 9. No run of the sign-off bench puts
such a segment there: the throughput runs fill at most 31 rows, and the runs
with more rows hold few pillars. A frame with pillars in rows 32 to 47, enough
to pass every lane's 28 entries, would catch it. It has not been added: the
bench change that run ``clean-12`` signs off is the register test's alone
(section Register write into the next register), and the survivor is listed
as open.

Register write into the next register
-------------------------------------

A ``WEIGHT1`` write widened by one bit, to ``shadow_weight[64:32]``, takes
32 bits zero-extended to 33 and so also clears bit 0 of ``WEIGHT2``. It was
not among the drawn mutants, and every CI step passed on it at ``39df78c``:
the ``registers`` run wrote the seven writable registers only in rising
address order, so ``WEIGHT2`` was always written after ``WEIGHT1`` before it
was read, and the other runs write the weights in the same order.

Commit ``cea3d1c`` adds six passes that write the seven registers in falling
order and then read all seven ("Bludenz-BVP verification", section Register
writes). On a copy of ``9fdb431`` with ``tests/faults/weight1_write_wide.patch``
applied, the sign-off's bench check (``signoff run signoff/bvp_lane.toml
--only bench``, and ``signoff/bvp_top.toml`` on the patched top of
``make id-source``) failed on ``registers`` alone, with the other runs
passing::

   FAIL  bench        14 of 15 items passed, 20 s
           fail run/test=registers: BENCH FAIL, after: ERROR 50998310 ns cycle 40799: read of 0018 gave fffffffe, expected ffffffff (mask ffffffff)

In Verilator on that copy, ``registers`` failed on two reads of ``WEIGHT2``
(``fffffffe`` for ``ffffffff`` and ``69696968`` for ``69696969``), the other
eleven runs of the sign-off bench passed, and ``registers`` of ``39df78c``
passed. ``make bench-fault-register-write`` repeats this in CI.

Eight result slots (runs ci-34, ci-35 and clean-15)
---------------------------------------------------

The lane of ``992fb4b`` has eight result slots, and ``pillar4`` sends two
frames of 256 rows. The draws keep their mutants, but for a shift by one in
the lane's control draw (descriptor entry 12's reset term is lane 103, lane
102 in run ``clean-12``). CI run ``ci-34`` (``f10b0a6``) ran the sign-off's
bench and mutant checks at every level:

* Lane 27 (bit 20 of descriptor entry 9 held at 0) is now caught by
  ``pillar4``, whose segments of rows 32 and later pass through every
  descriptor entry. ``tb/pending`` no longer lists it.
* Lane 94, ``bank_write`` of queue bank 3 held at 1, survived. ``backpressure``
  had caught it in runs ``clean-11`` and ``clean-12``, but behind eight
  slots a lane each lane holds two more results, and the run's last stall
  phase filled no lane's queue past 21 of its 32 entries (a monitor of the
  queues bound into a scratch build, not in the repository). The zeroed
  entry holds an unread point only with 29 entries or more queued. Its copy
  in ``u_lane3`` at the top (top 104, top 103 in runs ``clean-11`` and
  ``clean-12``) had survived since the queue grew to 32 entries, on the
  argument of section Queue bank written in every cycle, with six result
  slots, which counted 16 segment credits and does not hold at 28.

Commit ``dd34689`` gives ``backpressure`` a last stall phase of 84 pillars
of 12 to 24 points (size seed 3), at every third column, four points a beat
for 210 beats and one a beat after that. Of 60 seeded patterns tried behind
the same stall with the monitor, it fills the queues of lanes 0 to 3 to 32,
31, 27 and 32 entries, under arbiter seeds 1 to 5. With the sign-off's own
mutant benches of ``ci-34``, the run then failed on lane mutant 94 and on
top mutant 104 and passed with no mutant. CI run ``ci-35`` (``dd34689``)
caught both:

=================== ==================== ==================== ====================
Level               ``clean-12``         ``ci-34``            ``ci-35``
=================== ==================== ==================== ====================
``bvp_lane``        90% and 85%          93.3% and 80%        93.3% and 85%
``bvp_row_builder`` 96.7% and 95%        96.7% and 95%        96.7% and 95%
``bvp_top``         100% and 90%         100% and 90%         100% and 95%
=================== ==================== ==================== ====================

The shares are of all mutants and of control mutants; the bars are 85% and
70%. The lane's survivors are now lanes 10 and 14 (section Mutants that no
input shows) and lanes 93, 96 and 103 in the descriptor queue's clock gates
(section Descriptor queue of 28 entries); the row builder's are 8 and 93,
and the top's is 93 in the cutter. The queue fills behind the new phase
were measured in the scratch build alone; the committed runs check only the
ports.

Score-word hazard
-----------------

Two score entries share each word of the 64 x 64 score register file. The
lane holds a pass-2 read for a cycle when pass 1 writes the same word in that
cycle, because the register file returns an unknown word for that read.

The run ``score_word`` (the twelfth run) sends beats of four one-point
pillars, one to each lane, with gaps of 0 to 12 idle cycles between the beats,
one frame a gap. A lone pillar ahead of every other gap flips the parity of
each lane's score pointer. With a gap of 2 cycles a point's score write falls
in the cycle of the pass-2 read of the point before it, in the same word. The
same pillars are then sent at seven gaps with packings of one to four points
under slow grants (12 and 48 of 256), so that pass 2 waits for result room
and resumes at other phases of pass 1. In the build with bound monitors the
hold was taken 26 times, in every lane (5, 7, 6 and 8 times in lanes 0 to 3),
always on an even entry being read while the odd entry of the word was
written. The one-point segments keep a lane's ring far from full, so the case
where a new entry meets the oldest entry in the same word after the ring
wraps is not reached.

``make bench-fault-score-word`` applies the patch in ``tests/faults`` that
removes the hold to a copy of the RTL, builds the testbench on it and runs
``score_word``. The target passes only when the run ends ``BENCH FAIL`` on
cell values::

   bench-fault-score-word: running score_word
   ERROR 2837500 ns cycle 2270: cell 514 (frame 2 row 0 column 2): expected 423c42a842f4c228...
   bench-fault-score-word: PASS (score_word fails on cell values without the hold)

Frame 2 is the frame with a gap of 2 cycles. On the same faulty copy,
``workload``, ``backpressure``, ``long_pillars``, ``empty_and_dropped``,
``config_change``, ``resets`` and ``mixed`` fail as well, and the three
pillar runs and ``registers`` pass.

Runs
----

After the cases were generated again, ``make bench-verilator`` passed all
twelve runs in 10.2 s of run time, ``backpressure`` being the longest at
2.7 s, and the same runs passed in the team's simulator in 7.7 s. Only
``backpressure`` and the new ``score_word`` changed. Their case files take
1.2 MB and 0.5 MB.

Coverage and step times
-----------------------

The coverage check of the sign-off (90% of lines and of branches) now runs in
every quick step.

=============== ========= ========== =========================================
Level           Lines     Branches   Not reached
=============== ========= ========== =========================================
bvp_lane        98.3%     98.0%      the pass-2 phase select and the step to a
                                     next phase, which a 16-column lane never
                                     takes, and a shift of 6, which needs a sum
                                     of 2^19 from at most 16 mantissas below
                                     2^15
bvp_row_builder 99.4%     99.2%      positive saturation of a merged channel
bvp_top         99.1%     98.6%      the lane's and the row builder's branches
                                     above, and the idle and default arms of
                                     the shadow register write, whose clock
                                     gate opens only for a write to a shadow
                                     register
=============== ========= ========== =========================================

===================== ======= ======= ====================================
Step                  ci-2    Now     Remark
===================== ======= ======= ====================================
quick-bvp_lane        112 s   142 s   coverage 52 s, mutants 140 s, 4 cores
quick-bvp_row_builder 95 s    138 s   coverage 64 s, mutants 135 s, 3 cores
quick-bvp_top         433 s   519 s   coverage 61 s, mutants 516 s, 3 cores
===================== ======= ======= ====================================

The sign-off runs its checks side by side, so a step takes less than the sum
of its checks. The lane's step ran on 4 cores, as CI runs it, and the other
two on 3, so their times are high for CI. Every mutant now repeats twelve
runs instead of eleven, and the back-pressure run is longer. The three steps
took 799 s together, against 640 s in ``ci-2``. Added to the other steps of
``ci-2``, a CI run would take about 1,200 s, which is the 20 minutes planned.

The top's mutant check ended::

   PASS  mutants      2 of 2 items passed, 516 s
           note: survivor 93 (control): rtl/bvp_distributor_cutter.sv:122: u_distributor.u_cutter.frame_end
           stuck at 1 in 'frame_end || (keep != 4'd0)', in the logic of u_distributor.u_cutter.useful

At the top 30 of 30 mutants over all modules were caught, with one set aside
for a clock gate's test pin and redrawn, and 19 of 20 in control logic. The
lane caught 27 of 30 and 20 of 20, and the row builder 30 of 30 and 20 of 20.

Not checked
-----------

* The arguments for lanes 2, 10 and 29 and top 93 were made by reading the
  RTL. None was proved with a tool.
* Queue fills and hold counts come from a local build with monitors bound
  into the RTL. That build is not part of the repository, and the committed
  runs check only the ports.
* The ring-wrap case of the score-word hazard is not reached by
  ``score_word``.
