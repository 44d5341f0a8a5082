Top: first placement
====================

Run ``top-place-1`` placed ``bvp_top`` (10,742 synthesized cells of its own)
with the four lanes and the row builder as blocks. Their abstracts and timing
views were written from the placed partitions (``lane-place-2`` and
``row-builder-place-2``), one corner a session, from each partition's
constraints without ``set_driving_cell``.

In the functional mode the worst path is the synchronized core reset to
``cell_valid`` through the row builder (17.8 ps of slack, 7 levels). The top's
chains hold 3,020 flops on ``clk`` and 82 on ``reg_clk``, and the six
synchronizer stages stayed off them.

With ``SCAN_ENABLE_FREE`` set, as the flow runs to give the shift paths hold
repair, ``scan_en`` is timed at 1.25 ns and misses by 67.9 ps into ``u_lane3``
across the die. The shift mode runs at 10 ns, so this path does not count in
the functional figures below, but the flow's repair still spends buffers on
it.

============ ========== ========= ======== ======== ===========
Run          WNS (ps)   TNS (ps)  Hold     Cells    Utilization
============ ========== ========= ======== ======== ===========
top-place-1  17.8       0.0       -8.9     14,459   71.0%
============ ========== ========= ======== ======== ===========

The utilization counts the partitions as macros. Timing inside the partitions
is not part of the top's figures, and flat timing across the levels was not
run.

After the row builder grew to 108.29 um and both partitions were routed, run
``top-place-3`` placed the top again against views written from the
partitions' final databases and parasitics. The die is 518.21 x 235.39 um.

============ ========== ========= ======== ======== ===========
Run          WNS (ps)   TNS (ps)  Hold     Cells    Utilization
============ ========== ========= ======== ======== ===========
top-place-3  3.1        0.0       -10.2    14,571   64.4%
============ ========== ========= ======== ======== ===========

The top's clock tree and routing were not run.
