Clock and hold measurement of release 1.1
=========================================

The scripts of "Clock and hold measurement of release 1.0" ran unchanged on
the layouts of release 1.1, which run ``clean-4`` built from commit
``60eb6bc``. ``make clock-measure`` ran in the clone of ``clean-4`` on its
final copies, tree stage databases and views, beside the run's first
sign-off, in 400 s: flat timing at FF in both modes 316 s, then 30 s for the
lane, 37 s for the row builder and 17 s for the top. The summary tables of
each level are in ``runs/clock-measure-1.1/``, with the same columns as those
of release 1.0; the full tables are not committed.

Hold buffers
------------

Buffers by the kind of path that they serve, at FF, against release 1.0:

=========== ========================= ============= =============
Level       Path                      Release 1.0   Release 1.1
=========== ========================= ============= =============
lane        scan hop                  3,647         21
lane        from an input port        2,005         1,607
lane        from or to a macro        194           96
lane        all                       5,864         1,724
row builder scan hop                  2,154         11
row builder from an input port        6,148         4,178
row builder from or to a macro        244           283
row builder all                       8,920         4,474
top         scan hop                  169           0
top         from an input port        1,857         1,365
top         all                       2,035         1,367
=========== ========================= ============= =============

The restitch took the scan hops out almost entirely, and the rest of the
buffers now sit on paths from input ports, whose hold budget is 0 ps from the
mean clock arrival. In release 1.0 flat timing found those endpoints at least
5.3 ps and in the median 45 to 133 ps better than the budget gives. The row
builder's cap of 4,450 and the top's of 1,000 leave room for 272 and none
beside those port buffers, so at the present port budgets neither cap can be
met with 3 ps of hold; meeting them would take a hold budget at the ports
that the upstream level then guarantees.

Endpoints inside the repair margins, functional mode at FF, with the hold
buffers on their paths:

=========== =========== ========= ========= ========= =========
Level       Margin      0-5 ps    5-10 ps   10-15 ps  15-20 ps
=========== =========== ========= ========= ========= =========
lane        12 ps       0         1         87        419
row builder 8 ps        235       919       1,024     1,093
top         8 ps        0         31        494       1,121
=========== =========== ========= ========= ========= =========

Clock sharing and skew
----------------------

Register pairs on one leaf rose from 17.0 to 50.7% of the lane's, from 32.4
to 58.4% of the row builder's and from 21.5 to 35.8% of the top's, since
nearly every scan hop now joins flops on one leaf. Functional pairs on
different branches at FF, p1 to p99:

=========== ==================== ====================
Level       Release 1.0 (ps)     Release 1.1 (ps)
=========== ==================== ====================
lane        -23.7 to +25.2       -11.0 to +19.2
row builder -14.7 to +15.4       -15.8 to +11.0
top         -5.8 to +9.4         -5.2 to +4.8
=========== ==================== ====================

Margins
-------

From the tree stage's estimate to the final extraction, at FF in the
functional mode, the median endpoint gained 0.3 ps in the lane and 0.1 ps in
the row builder and lost 0.7 ps at the top; 5% lost more than 5.6, 6.9 and
15.5 ps. The routed repair stage takes these losses up on extracted wires.
Flat timing took at most 0.2 ps from the partitions' register paths in the
functional mode and 0.6 ps from the top's; in the shift mode it took up to
1.9 ps in the lane and 8.9 ps in the row builder, where release 1.0 lost
3.4 ps.
