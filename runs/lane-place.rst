Lane: first placement
=====================

Runs ``lane-place-1`` and ``lane-place-2`` placed the lane (44,752 synthesized
cells, about twice the planned 22,000, three register files) at 1.25 ns at the
slow corner. The first run ended with the flow's placement and missed by
0.7 ps on a pass-2 product (34 levels). With setup repair after the legal
placement the second run met with 31.8 ps.

============== ========== ========= ======== ======== ===========
Run            WNS (ps)   TNS (ps)  Hold     Cells    Utilization
============== ========== ========= ======== ======== ===========
lane-place-1   -0.7       -0.7      -0.3     51,821   57.9%
lane-place-2   31.8       0.0       0.2      51,823   57.1%
============== ========== ========= ======== ======== ===========

The paths within 50 ps of failing are the score adder tree (``u_score``,
27 to 34 levels) and the pass-2 products and accumulators (``u_pass2``, 32 to
36 levels).

From the netlist to the placed database the flow took 47 s of wall time on 6
threads in the first run, and the setup repair after detailed placement adds
14 s. With the floorplan script, the DEF and the timing report, ``make
place-bvp_lane`` took 66 s, which leaves most of the CI's 20 minutes to the
other checks.
