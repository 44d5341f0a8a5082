Bludenz-BVP floorplan
=====================

Floorplan
---------

The die holds the top's own logic in a column along the west edge, the four
lanes in a row along the south edge and the row builder along the north edge,
east-aligned. ``flow/floorplan.py`` derives every size below from the
synthesized netlists and writes the floorplan of each level as Tcl (die and
core, pins, macro placement, taps and power grid). You run it through
``make pnr-floorplan``, and each ``place-<level>`` target runs it first.

Sizes
~~~~~

Each partition is sized from its synthesized cell area, with every plain flop
counted as the scan flop that replaces it (0.3645 um2 for ``SDFHx1`` against
0.2916 um2), plus its macros, at the utilization that the specification gives.
Areas are footprints from the LEF views.

=================== ======== ============ ========= ============= ===============
Level               Cells    Cell area    Macros    Utilization   Die (um)
=================== ======== ============ ========= ============= ===============
``bvp_lane``        44,752   7,124 um2    796 um2   54%           113.86 x 133.82
``bvp_row_builder`` 36,938   5,954 um2    8,427 um2 52%           309.50 x 92.16
``bvp_top``         10,742   1,784 um2    blocks                  540.48 x 245.57
=================== ======== ============ ========= ============= ===============

The row builder's height is set by its SRAMs (84 um tall) and a 1.08 um core
margin on each side, so its width follows from its area. The lane's width and
height are solved together so that the die comes out at 2.2:1. With the core
area ``A`` of a lane, its core width ``w`` satisfies::

   4 w + W_fixed = 2.2 * (H_fixed + A / w)

where ``W_fixed`` is the west column (40 um), four 10.18 um channels and the
margins, and ``H_fixed`` is the row builder, the channel above the lanes, the
5 um strip along the north edge for the ``cell_`` port buffers and the
margins. Partition origins and sizes are multiples of 0.192 um, the least
common multiple of the M4 to M7 track pitches, so that every partition's pins
sit on the top's tracks.

Channels
~~~~~~~~

The lanes are 10.18 um apart, and the channel between the lane row and the row
builder is 9.79 um. Both stay under the 12 um limit of the specification. The
horizontal channel carries the configuration bus and the credits, about 160
wires, across the lane row.

Pins
~~~~

All partition pins are placed on tracks by the generated Tcl, two tracks
apart.

=================== ======================================================= =========
Level               Pins                                                    Edge
=================== ======================================================= =========
``bvp_lane``        ``beat_in_*`` (M4 and M6)                               west
``bvp_lane``        ``beat_out_*`` at the heights of ``beat_in_*``          east
``bvp_lane``        ``result_*`` (M5 and M3, 19.6 um wide, 68.24 um from     north
                    the lane's west edge)
``bvp_lane``        credits, configuration, clock, reset and scan (M5)      north
``bvp_row_builder`` results of lanes 1 to 3, straight above each lane's      south
                    result pins
``bvp_row_builder`` results of lane 0, frame tokens, configuration, clock    west
                    and scan
``bvp_row_builder`` ``cell_*``, and ``rst_n`` beside ``cell_valid``         north
``bvp_top``         ``pt_*``, ``reg_*``, reset and scan                     west
``bvp_top``         ``cell_*``, above the row builder's cell pins           north
``bvp_top``         ``clk``, under the west column                          south
=================== ======================================================= =========

The row builder's ``rst_n`` stands beside ``cell_valid`` because ``cell_valid``
is gated with the reset through one gate, and the port budgets leave that
path about 125 ps. With the pin on the west edge the wire alone missed it by
101 ps (run ``row-builder-place-1``).

Macros
~~~~~~

Every macro is found by its master name and placed unrotated, with its pins
toward logic and a 2 um halo in which rows are cut.

The lane's two ``fakeregfile_128x64`` stand on the south edge on both sides of
a 30 um central column, the western one mirrored (MY) so that both pin edges
face the column, where pass 2 takes the 128 feature bits. The
``fakeregfile_64x64`` stands flush with the south-east corner, its pins facing
west into the logic between it and the feature files.

The row builder's six ``fakeram_256x128`` stand against its north edge in
three pairs. In each pair the western SRAM is mirrored, so that both pin edges
face the logic column between them. The generator chooses the column width
(49.6 um), the west strip (37 um), the gap between the second and third pair
(21 um) and the lanes' result pin offset together, so that the result pins of
every lane below the row builder open into logic and never under an SRAM:
lane 1 into the west strip, lanes 2 and 3 into the second and third columns.
Lane 0 lies west of the row builder, and its results turn east in the top's
north-west region into the row builder's west edge.

Power grid
~~~~~~~~~~

The partitions have M1 and M2 rails, M5 straps (0.12 um, 2.16 um pitch) and M6
straps (0.288 um, 4.32 um pitch), and their M6 straps are the supply pins that
the top joins. Over each SRAM, M5 straps join the macro's M4 supply bars. The
top has the same rails and straps in its own rows, and M7 straps (0.544 um,
8.64 um pitch) over the whole die, which are its supply pins (the feed
points) and drop onto the partitions' M6 pins. The M6 to M7 cuts are spaced
at 0.078 um.

Routing layers are M2 to M6 in the partitions and M2 to M7 at the top.

Scan
~~~~

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and
threshold flavor, except the synchronizer stages, which stay plain flops and
are on no chain. After the first global placement the chains are stitched by
location: each clock domain gets at least one chain, the flops of a domain are
split west to east into one group a chain, and each group is walked in rows
6 um high in alternating direction. Each partition has two chains on ``clk``.
The top's own chains use ``scan_in[11:10]``, one on ``clk`` and one on
``reg_clk``.

Checking a placed level
~~~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan`` holds each placed DEF and its flow settings to the
rules above: utilization, halos, macro orientation and pin fronts, pin edges,
routing layers, channels and the stitched chains. ``make
check-floorplan-negative`` turns one of the lane's register files a quarter
and must see the check fail.
