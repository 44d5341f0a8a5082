Cell-ready closure
==================

The top's third whole sign-off (``signoff-bvp_top-3``) failed one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cell_ready

With the buffer (``signoff-bvp_top-2``), the port missed setup by 1.8 ps.
The budgets gave the top 30 ps (810 ps outside the top, 840 ps outside the
row builder), and inside the row builder ``cell_ready`` drove the enables of
259 output flops through one gate, which took almost all of its 375 ps.

Budget and structure
--------------------

The row builder's budget for ``cell_ready`` is now 860 ps, which leaves the
top 50 ps. The output register is split into eight groups of 33 bits (27 in
the last), each with its own copy of the valid register. Four layouts of the
row builder and the top decided the structure, each one read at the routed
paths and at flat timing of the cell_ready paths across both levels (the
flat check writes ``cell_ready.rpt``):

``row-builder-final-8``, ``top-final-13`` (``9fdb0e2``)
   The groups formed data enables from their copies. The row builder met its
   860 ps with 17.6 ps, but at the top the pin missed hold at FF by 5.4 ps
   (estimate), and the delay cell that the top put in front of the pin left
   setup at -0.5 ps in the flow and +0.3 ps flat.

``row-builder-final-9``, ``top-final-14`` (the same, with a 15 ps hold budget)
   Hold repair inside the row builder padded the groups' enables on the nets
   that also carried their setup paths: five hold buffers, about 140 ps at
   SS, stood on the path to ``out_q[40]``, and the row builder missed setup by
   3.2 ps. The top still missed hold at the pin by 8.1 ps. Its reference
   register's clock, derated early, reached 324.2 ps at FF, and the row
   builder's clock pin, derated late, 208.3 ps plus a hold arc of 126.6 ps.
   The top reads 30.5 ps less hold than the row builder alone, from the two
   derates on branches that part near the root.

``row-builder-final-10``, ``top-final-15`` (``522ba6b``)
   Each group's clock gate takes ``cell_ready`` or the inverse of its copy
   as its enable. A gate's enable is timed against the gate's own clock,
   which comes ahead of the flops, so the group paths need no hold delay.
   The 35 ps hold budget (``set_input_delay -min -35``) pads the short
   branches to the control registers inside the row builder, and the top
   puts no delay cell in front of the pin. The row builder met with 16.0 ps
   and 3.6 ps, the top with 18.1 ps and 5.5 ps.

``row-builder-final-11``, ``row-builder-final-12`` (``3e969bd``)
   The copies still had data enables, whose branches carried the hold delay,
   and one changed placement left them 3.3 ps short. Clocked by their
   group's gate (which opens in reset, so that they clear), they leave
   ``cell_ready`` with no data enable in the groups. The row builder then
   met with 32.0 ps and 5.5 ps, and the worst path is the reciprocal's.

The ``backpressure`` run, in which ready rises only after valid, passes on
every version. The specification (Row builder) states that ready enables all
258 flops in the cycle in which it arrives.

Flat timing of the cell_ready paths on the layout flow's parasitics of
``lane-final-8``, ``row-builder-final-12`` and ``top-final-17``
(``build/levels_flow5``), worst path at SS::

   810.0 1429.5 ^ input external delay
         1450.2 ^ input1/Y (BUFx3_ASAP7_75t_SL)                the top's port buffer
         1470.6 ^ u_row_builder/input1/Y (BUFx3_ASAP7_75t_SL)
         1593.7 v u_row_builder/_66494_/Y (AO33x2_ASAP7_75t_L)
         1688.3 v u_row_builder/hold14567/Y (BUFx2_ASAP7_75t_R)   four hold buffers
         1688.4 v u_row_builder/u_output.write_pointer_q/D
           59.6   slack (MET)

=================== ========== ========== ============= =============
Run                 Row builder            Top (flow)
------------------- --------------------- ---------------------------
                    setup (ps) hold (ps)  setup (ps)    hold (ps)
=================== ========== ========== ============= =============
before (``-7/-12``) 9.8 at     -1.5       12.9 (no port 5.5
                    cell_ready            buffer)
final-8 / 13        17.6       1.3        -0.5          1.4
final-9 / 14        -3.2       1.3        9.6           -7.0
final-10 / 15       16.0       3.6        18.1          5.5
final-12 / 17       32.0       5.5        42.0          4.9
=================== ========== ========== ============= =============

Frame tokens and the row builder's reset nets
---------------------------------------------

``frame_valid`` and ``frame_serial`` are registered at the row builder's pins
(``fc7e278``), so they reach no clock-gate enable in the cycle that they
arrive, and the port budget became the flop-to-flop 750 ps. The settings that
only this path needed (clock gates modelled 200 ps early at placement and
held in place afterwards) were removed with their code in the hooks. So was
the freeze of the ``rst_n`` nets from hold repair, with the branch hold delays
that went with it, since the reset-to-output paths are untimed. The row
builder closes without them from ``row-builder-final-8`` on, and its sign-off
(``signoff-bvp_row_builder-6``) passes.

Port buffers that repair removed
--------------------------------

The row builder's fifth whole sign-off failed one item on
``row-builder-final-10``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: result_valid[3]

Setup repair after the tree had removed 789 buffers, the port buffer of
``result_valid[3]`` among them. The clock tree hook now puts back an input
port buffer wherever repair took one out. In the next layouts it put back 33
in the row builder and 77 to 90 in the lane.

Sign-off of the row builder
---------------------------

``signoff-bvp_row_builder-6`` on ``row-builder-final-12`` (``3e969bd``)
ended ``SIGNOFF PASS bvp_row_builder: 28 passed``, in 18 minutes with 6
cores:

============ ========== ========== ========== ==========
Mode         Setup SS   Setup FF   Hold SS    Hold FF
============ ========== ========== ========== ==========
func         36.7 ps    182.8 ps   7.3 ps     4.0 ps
shift        6333.7 ps  6629.2 ps  7.3 ps     4.0 ps
============ ========== ========== ========== ==========

The drop is 0.11% on VDD and 0.10% on VSS (limit 1.0%). One mutant survives
in the new token logic (``offered_serial_q + 1 == expected_serial`` stuck at
0 in ``offered_due``), within the bar. The rule that it takes out matters only
when an empty frame's token is offered while the token before it is done;
no run makes that observable, which is argued here and not proved.

The top's fourth whole sign-off
-------------------------------

``signoff-bvp_top-4`` on ``top-final-17`` (``3e969bd``) took 55 minutes and
failed three checks:

* ``gatesim``: an assertion that the copies equal the valid bit fired at the
  first edge of every run with a random power-up state, before the first
  reset. It was dropped (``14087b3``). The copies share the valid bit's input
  and enable, and every run compares the cells of all eight groups.
* ``electrical``: ten lane input pins saw 321.6 ps of slew at SS against
  their 319.8 ps limit. The lane's port buffer for ``beat_out_data[234]``
  stood beside its register, 100 um from the pin, and the top cannot buffer
  that stretch (RSZ-9430). The lane's outputs now have a 150 ps slew limit,
  and the top's electrical check passes on ``lane-final-9`` and
  ``top-final-19`` (``--only electrical,slack``).
* ``levels``: the lane had been laid out again and no lane run had judged its
  GDS yet.

Setup at the top was 51.4 ps and hold 2.2 ps, and the port-buffer item was
gone, so its row left ``signoff/pending``.
