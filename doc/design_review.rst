Bludenz-BVP design review
=========================

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, and the landed design once more before the
row builder and the top were frozen for the ECO. The plans of releases 1.1,
1.2 and 1.3 were each reviewed once before their work began. The reviews
worked concrete cases through the plan and reported only faults that they
could show with a failing case. Every
finding below changed the plan, and none eased a requirement. The last column
names the testbench run (``+test=NAME``) or the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 32-point segment meets a 16-entry lane queue. Waiting for room for the
       whole segment hangs the stream, and dealing on partial credit leaves one
       lane doing all the work. The segment length is unknown at its first
       beat.
     - high
     - Segments are cut at 16 points, the queue has 24 entries, and a segment
       is assigned at its first point while its later beats wait for point
       credits.
     - ``pillar16``, ``pillar32``, ``long_pillars``
   * - 2
     - Nine identical points with one 8 below the maximum come out as 97.0
       instead of 100, because pass 2 kept fewer fraction bits than the sum.
     - high
     - Pass 2 uses the same 15-bit Q1.14 weight as the sum, with 28-bit
       accumulators, and the lane normalizes vector and sum together.
     - Model comparison in every run; the model's own test of identical
       features and of points 1 to 11 below the maximum
   * - 3
     - Eight segment credits and in-order acceptance stall the credit loop
       behind a 32-point segment, which gives about 3,680 points per 1,000
       cycles.
     - high
     - 16 segment credits a lane, 7-bit serials, 16-point segments.
     - ``FIGURE points_per_kcycle`` of the throughput runs
   * - 4
     - With ``cell_ready`` as the only enable of the output register, an
       arbiter that grants only valid requesters never grants.
     - medium
     - The output register loads when ``cell_ready`` is 1 or ``cell_valid`` is
       0.
     - ``backpressure``, with an assertion
   * - 5
     - A reset that asserts just after an edge while a beat is offered lets
       the next edge take the beat and clear it, so four points vanish.
       Registers behind a closed clock gate keep their values through reset.
     - high
     - ``pt_ready``, ``cell_valid`` and ``reg_ack`` are gated with the
       synchronized reset, and clock gates are forced open during reset.
     - ``resets``
   * - 6
     - An empty frame, or one whose last points are dropped, has no last
       segment to report, so frames shift by one.
     - medium
     - Frame tokens "after serial s" queued by the distributor.
     - ``empty_and_dropped``
   * - 7
     - ``rst_n`` alone during a register write drops the acknowledge, so the
       access is lost, repeated or acknowledged twice.
     - medium
     - The ``clk`` side of the handshake is cleared only by ``reg_rst_n``;
       ``rst_n`` holds the access off.
     - ``resets``
   * - 8
     - A weight update of five writes while points stream scores about 2,000
       points with a mixed set.
     - medium
     - Shadow registers applied at a frame's first beat.
     - ``config_change``
   * - 9
     - Three side-by-side SRAMs on the row builder's west edge face about
       1,400 result wires over 84 um.
     - high
     - SRAMs in facing pairs with logic columns between pin edges, the row
       builder's input logic above the lanes' result pins, and the top's
       north-west region carries the western lanes' buses.
     - Floorplan and global route of the row builder and the top; the
       floorplan check
   * - 10
     - The lane's registers alone take 56% of the planned cell area.
     - medium
     - Sizes from 0.3645 um2 a flop and 0.09 um2 for other cells, replaced by
       the measured areas after synthesis.
     - First synthesis per level (run table)
   * - 11
     - With the row builder on the north edge the top reaches the ``cell_``
       pins only over it, about 80 ps each way of a 390 ps budget.
     - medium
     - A 5 um top-owned strip on the north edge for the ``cell_`` buffers, and
       the row builder's budgets taken after them.
     - Top timing of the ``cell_`` paths; flat timing
   * - 12
     - About 2,550 SRAM inputs need about 50 ps of hold each, which costs
       buffers that the cell estimate did not hold.
     - medium
     - Feature register-file masks tied high; an allowance for hold buffers.
     - Cell count after hold repair, per level

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A long frame is still being read out when an empty frame and then a
       frame with a new row count arrive. A single configuration bus lets the
       frame in flight take the new row count, and points waiting in a lane
       take new weights.
     - high
     - At the first beat of a frame with a pending apply, the distributor
       waits until the lanes and the row builder are drained, then changes the
       configuration.
     - ``config_change``
   * - 14
     - Software cannot time its four weight writes against frame starts, so a
       frame can start with half the new weights.
     - high
     - ``COMMIT``: the shadow set is applied only after software sets it, and
       it reads 1 until the apply.
     - ``config_change``
   * - 15
     - A 17-point pillar with a channel of -128 throughout merges to
       -2,097,211, which wraps to a positive 22-bit channel.
     - high
     - The merge saturates each channel to 22 bits.
     - ``long_pillars``; the model's own test
   * - 16
     - With every cell holding a 4-point pillar, a row completion latency of
       about 25 cycles costs 9% of throughput, and no run measured it.
     - high
     - Readout starts in the cycle after a row's last write, and a bank takes
       writes in the cycle after its last read.
     - ``pillar4`` (two frames of 256 rows, 4 points on average), and the 4-point frame
       of ``paired4``
   * - 17
     - Pass 2 can read the score word that pass 1 writes in the same cycle.
       The register file does not define that read, and a behavioural model
       hides it.
     - medium
     - Pass 2 waits a cycle on a word match, and the project's register-file
       model returns X for such a read.
     - Every run, because the register-file model's X reaches the output; ``workload`` and ``mixed``
   * - 18
     - ``reg_rst_n`` alone, with its assertion unsynchronized on the ``clk``
       side, can enable part of a shadow register write.
     - medium
     - The ``clk`` side clears its handshake on a synchronized copy of
       ``reg_rst_n``, assertion included.
     - ``resets``

Review of the landed design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - ``cell_ready`` reached the row builder's pin without a port buffer,
       which sign-off fails. With the buffer, the port missed setup by 1.8 ps,
       because the port drove 259 data enables through one gate and the
       levels' budgets left the top 30 ps.
     - high
     - The output register is split into eight groups, each with a copy of
       the valid register and a clock gate enabled by ``cell_ready`` or the
       inverse of its copy. The row builder's budget is 860 ps, which leaves
       the top 50 ps, and a 35 ps hold budget on the port pads the short
       branches inside the row builder. The port buffer is back.
     - ``backpressure``; runs ``row-builder-final-10``, ``top-final-16`` and
       the flat timing of the cell_ready paths (run record "Cell-ready
       closure")
   * - 20
     - ``frame_valid`` and ``frame_serial`` reached the input clock-gate
       enables in the cycle they arrived, and met timing only with the clock
       gates held where placement put them and modelled 200 ps early.
     - medium
     - The row builder registers the tokens at its pins. A token taken waits
       one cycle, and the hold rule reads the registered port. The two
       settings are gone.
     - ``config_change``, ``empty_and_dropped``; run ``row-builder-final-10``
   * - 21
     - The row builder's ``rst_n`` nets were kept from hold repair, a
       workaround from before the reset-to-output paths were untimed.
     - low
     - The setting is gone, and so are the branch hold delays that it needed.
     - Run ``row-builder-final-10``
   * - 22
     - No run reached a score-word collision one lap behind, after the
       128-entry ring has wrapped.
     - medium
     - None needed: run ``score_word_wrap`` reaches it once in each lane, and
       the same-word hold covers it. The search found that every close
       marker kept a ring entry, so that a lane hung after 128 of them. A
       marker now gives its entry back in the cycle after its pop.
     - ``score_word_wrap`` (``make bench``), ``empty_and_dropped``,
       ``bench-fault-score-word``, ``bench-fault-close-marker``
   * - 23
     - Hold at FF signed off at 1.7 to 3.2 ps in the levels, and flat timing
       had not been read for hold in both modes on the final layouts.
     - medium
     - Flat timing at SS and FF in both modes on the final layouts, with the
       cell_ready paths written out. Where it is short, the level that owns
       the path is repaired.
     - ``make flat-timing`` (run record "Cell-ready closure")


Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (clock trees, hold repair and spare cells) was
reviewed once before work began, against the requirements, the plan and the
released project. The numbers are those of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Spare flops made before the scan swap are swapped, their tied clock
       stops the placement stitch as a domain of its own, and every scan
       shift check fails. Spare ``SDFH`` flops look like scan flops on no
       chain to the scan tracer.
     - high
     - Spares are ``SDFH`` with clock, scan input and enable tied, made after
       the placement stitch under the prefix ``spare_``. That prefix is the
       one exception of the scan tracer, the floorplan check, the ECO check
       and the restitch, and each fails on a spare that is connected, moved
       or missing.
     - ``check-floorplan-spares``, ``scan-shift-spares``,
       ``eco-check-spares``, ``scan-restitch-spares``,
       ``spare-check-final`` (run record "Spare cells")
   * - 14
     - The cone patch pairs the ECO netlist's registers with the base lane's
       by name and removes every layout register without a partner, so it
       would remove every spare flop. Its net index would offer the spares'
       tied outputs as constants.
     - high
     - The spares stay out of the patch's pairing and net index. The ECO
       check fails if a base spare is missing, moved or connected in the ECO
       lane.
     - ``eco-patch-spares``, ``eco-check-spares``, ``eco-check``
   * - 15
     - A hold margin set to the loss from the estimate to the extraction
       alone lands near 0 ps routed, flat timing loses a few ps more, and no
       check enforces +3 ps.
     - high
     - The margin takes the loss to the extraction, the 3 ps target and the
       loss to flat timing, each recorded. Each configuration has a goal on
       ``hold_slack_ns`` of 0.003, and flat timing a bound of 3 ps, which
       release 1.0's layouts fail (0.2 ps at FF).
     - The goals of the five sign-off runs, ``make flat-timing``; run
       records "Clock and hold measurement of release 1.0" and "Clock trees,
       scan order and hold repair of release 1.1"
   * - 16
     - A restitch after the top's clock tree repair leaves every new scan hop
       unrepaired, strands the old hold buffers on dead nets, and renamed
       chain ends break the ECO check.
     - high
     - The restitch runs in the clock tree hook, after the SRAM pins are hung
       and before repair. It keeps the chain-end cells and removes the
       buffers of the discarded hops. The placement stitch stays for CI, and
       ``make signoff`` checks the chains on the final layouts.
     - ``scan-shift`` of each level and ``eco-scan-shift`` on the final
       layouts, ``eco-check``; runs ``respin-lane-1``,
       ``respin-row-builder-1`` and ``respin-top-1``


Review of the release 1.2 plan
------------------------------

The plan for release 1.2 gives the ``ID`` register a revision field by a
metal-only change of both tops, on the base layers of release 1.1. It was
reviewed once before work began, against the requirements, the plan and the
released project. The numbers are those of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The released ``registers`` and ``resets`` cases expect 0x42565001
       with a full mask, so a testbench patch that changes only the expected
       ``ID`` fails the bench, gate simulation and mutant runs at both tops.
       Writing new cases beside the old ones means editing the generator,
       which ``eco/cutoff.patch`` also rewrites, and that patch then no
       longer applies.
     - high
     - Each revision's patch also covers the case generator and the
       testbench's case folder. Every run of each revision is generated into
       a folder of its own, and the release 1.2 configurations read their
       bench data from there. The reset check expects the ``ID`` of the
       revision that it simulates.
     - ``id-source``, ``id-cases``, ``bench-id``, ``bench-id-fault``,
       ``xreset-id``, ``xreset-id-netlist``, ``xreset-id-fault``; the bench,
       gate simulation and mutant checks of the ``bvp_top`` and
       ``bvp_top-eco`` sign-off runs in ``make signoff``
   * - 18
     - The top's GDS holds the lanes, and the cutoff lane differs from the
       base lane in its base layers (136 cells added, 98 removed). An XOR of
       the base top against the cutoff top therefore reports base-layer
       differences, and "the two tops share base layers" is false of the
       block's masks.
     - high
     - The XOR compares the top cell alone, with the partitions as empty
       references. "Bludenz-BVP integration", section Masks, says that the
       lane masks differ between the revisions in every layer.
     - ``gds-xor``, ``gds-xor-negative``
   * - 19
     - A start digest of names, masters, places and orientations passes
       three wrong starts: a top that the base stage has already changed,
       when the cutoff stage starts from the same folder, a second run on
       the stage's own output, and a rebuild whose routing differs from
       ``clean-4``.
     - high
     - The digest covers every net's connections and its wire and via
       shapes too. The stage writes to its own folder and never changes its
       start, and the cutoff stage starts from the top of release 1.1. The
       stop is seen to fire once on a start whose routing differs.
     - ``metal-start-check`` (inside ``metal-base`` and ``metal-cutoff``),
       ``metal-start-negative``
   * - 20
     - The cutoff revision's own checks set only the lane's folder, so its
       scan shift and reset checks read the base top. The scan tracer
       reports every spare off its tie net as an error, so the base top's
       scan check fails on the used spares.
     - high
     - The cutoff revision's checks read ``build/bvp_top-eco``, with a spare
       check of its final layout. The scan tracer and the spare checks take
       the stage's list of used spares, and each fails once on a used spare
       that the list does not name.
     - ``own-checks-eco``, ``spare-check-used-negative``,
       ``scan-shift-used-negative``
   * - 21
     - The requirements freeze the top for the cutoff ECO. A ``[frozen]``
       table that keeps only ``base_layers``, ``pins``, ``outline`` and
       ``clock_tree`` passes any other reconnection or reroute of a top net.
     - high
     - The freeze binds the cutoff ECO and stays true of it, and release
       1.2's own scope is the ``ID`` read path in metal. Both tops keep
       ``ports``, ``netlist``, ``logic``, ``clock_tree``, ``base_layers``,
       ``pins`` and ``outline``. The exceptions name only the used spares
       and the ``ID`` read-path registers, with a reason, and a goal bounds
       ``nets_rerouted`` to the stage's count.
     - The ``frozen`` and goal checks of the ``bvp_top`` and
       ``bvp_top-eco`` sign-off runs

The review also read the timing of the changed paths. They run from the
register port's address register on ``reg_clk`` to the read-data hold
register on ``clk``, under the crossing's maximum delay of 1,250 ps with no
hold check. A few x1 spares and about 25 um of wire leave ample margin
there.

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 gives every partition input a hold budget measured
in the top's context, respins every level on it, and runs one clean ``make
signoff`` of both revisions in one working session. It was reviewed once
before work began, against the requirements, the plan and the released
project. The numbers are those of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Lane 1's ``beat_out`` feeds lane 2's ``beat_in``, and every lane's
       result bus feeds the row builder, while the drivers keep a 0 ps
       minimum output delay. If the respin, or the cutoff ECO with its 600
       moves, makes such an output 12 ps faster, the driver's sign-off still
       passes, the receiver is padded only to the arrival of release 1.2
       less the margin, and the frozen cutoff top cannot add a buffer. Only
       the cutoff revision's flat timing would find the miss, after the
       whole run.
     - high
     - Every partition output that feeds another partition's input gets a
       minimum output delay of the receiving budget less the least delay
       between the two pins and the 8 ps hold uncertainty, negated, and
       never looser than 0 ps. It is generated with the budgets into both
       lane configurations and the row builder's.
     - ``port-budgets``; the ``sdc`` and ``slack`` checks of the
       ``bvp_lane``, ``bvp_lane-eco`` and ``bvp_row_builder`` sign-offs;
       ``port-budgets-check`` on both revisions
   * - 23
     - The views are written from the layout flow's extraction, which read
       hold at these ports up to 8.7 ps better than sign-off. A row builder
       input signed off at +3 ps against its budget then carries a hold arc
       up to 8.7 ps low, and a top that delivers 5 ps less than the budget
       passes its own flow and sign-off with the real slack at -2 ps. The
       views also carry the partitions' 5% derates in their arcs, and the
       top derated them again, about 13 ps on a lane's beat and result
       paths, which the top would pad in the channels.
     - high
     - The views are written from an extraction that agrees with sign-off's
       at the pins, and the agreement is shown. The tops derate the
       partition instances by 1.0, with a ``depth_derates`` reason, so that
       each delay is derated once.
     - Run record "Partition port hold budgets", section Gap; the ``sdc``
       check of both top sign-offs; ``flat-timing`` of both revisions
   * - 24
     - The context arrival was to be read with flat timing's hold
       uncertainty and common-path credit. The partition's own check adds
       its 8 ps and its own credit, and lane 1 into lane 2 shares about
       200 ps of the top's tree at FF, so a common-path credit in the
       arrival gives back about 10 ps, the whole margin, and the 8 ps would
       be counted twice.
     - high
     - The context arrival is the early data arrival at the pin less the
       midway mean clock arrival at the receiving partition's registers,
       with derates and without uncertainty or common-path credit. Ports
       with no data change are listed with their reason. The margin comes
       from the partitions' clock-offset spread and the gap, and is at
       least 10 ps.
     - ``port-context``; run record "Partition port hold budgets"
   * - 25
     - Flat timing, the clocks across the levels and the context script read
       each level's sign-off folder. Run beside the top sign-offs, which
       empty their folders first, they fail on a clean checkout and pass on
       the previous run's files in a used one. That was the cause of the
       cutoff top's failed first release run in ``clean-6``. A release run
       into a folder of its own leaves the ``report`` paths and the levels
       suffix pointing at the whole run's folder.
     - high
     - Every check that reads a sign-off folder waits for every sign-off of
       its revision, and each top's sign-off for the partition sign-offs
       that it reads. The release run takes the place of the whole run, in
       the folder that the other steps read. The critical chain is stated.
     - The step graph of ``make signoff`` (``SIGNOFF_GRAPH`` in the
       Makefile); run record "Clean sign-off of both revisions"
   * - 26
     - Sign-off reads the first value of ``input_ns`` as the highest
       ``-min`` allowed, and a named entry can only tighten ``"*"``, so a
       generated ``beat_*`` entry of ``[0.030, 0.75]`` under a ``"*"`` of
       ``[0.0, 0.25]`` is refused. The ECO lane's configuration keeps its
       own copies at 0.0 while it reads the lane's constraints, so it would
       fail on every raised budget.
     - high
     - The generator writes ``"*"`` at the partition's largest input budget
       and a named entry for every input group, tied and scan ports
       included, into one file that both lane configurations include, and
       one for the row builder, from the table that the constraints read.
     - ``port-budgets``; the ``sdc`` check of the ``bvp_lane``,
       ``bvp_lane-eco`` and ``bvp_row_builder`` sign-offs
