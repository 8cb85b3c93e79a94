Run 014: make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit ``51b8e73`` with an
empty ``build/``, beside the specification's lock, so that ``signoff run`` compared it. Its first
phase runs the lane's flow and ECO, then the lane's sign-off beside the top's flow and ECO. The
second runs the top's sign-off beside the hand-off views and the project's checks. The first phase
took 1 hour 37 minutes (19:40 to 21:17).

The top's sign-off then failed ``grid`` and stopped ``ir`` on two cells that the top's ECO had
added to the delay chains of rows 0 and 1::

    FAIL  grid   fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that
                 were added late): clk_row0_delay_eco/VDD, clk_row0_delay_eco/VSS, clk_row1_delay_eco/VDD, ...
    ERROR ir     error run: the current of clk_row0_delay_eco, clk_row1_delay_eco cannot be counted,
                 since their supply pins are on no supply net

The ECO had made them dont_touch with the rest of the chain before its ``global_connect``, which
passes over such cells. Every other check of the top that had run by then passed (slack,
electrical, clocks, LVS, equivalence, crossings, routing, bench, gate-level runs and mutants); DRC
had not ended. The run was stopped, the ECO fixed (commit ``f99d7e5``), and ``make signoff`` run
again in the same folder. Make redid only the top's ECO stage and what follows it, and the lane's
sign-off, which has no stamp. The figures of the top below come from that second run.

An earlier start from commit ``da2d84d`` reproduced the lane of run 013 to the last figure and was
stopped in the top's ECO, once its log showed branches of the top's tree left 15.6 and 18.1 ps from
the lanes' registers (row 1 and row 0). The ECO was then given its second cell and the added cell
(run 013, *ECO stage at the top*), and the run was started again from an empty folder.

Lane
----

The lane's flow and ECO took about 32 minutes on 6 threads and rebuilt the lane of run 013 exactly.
Its sign-off, 12 minutes on 6 threads beside the top's flow, ended::

    SIGNOFF PASS xpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which writes the figures rather than
comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
   * - Setup at SS, hold at FF
     - +34.3 ps, +4.1 ps
   * - Port registers about the lane's mean (sign-off)
     - 11.3 ps
   * - Clock pin slew at TT
     - 52.9 ps
   * - Static drop
     - 0.73%
   * - Cells at synthesis, cell area
     - 13,024, 2,462 µm²
   * - Power on the workload at TT
     - 129.8 mW (estimate, typical-only memory view)

Top
---

The top's flow (8 threads) began once the lane's views were written, and reached its ECO with setup
+27.8 ps at SS and hold +3.0 ps at FF on its own SPEF. The ECO's branch trims, distance of each
branch's port registers from the lanes' registers, worst of SS and FF::

    clk branch row3: 131 port registers within 5.4 ps ... HB4xp67_R HB4xp67_R HB4xp67_SL, 9.6 ps before
    clk branch row2: 163 port registers within 5.5 ps ... HB4xp67_R HB4xp67_R HB3xp67_SL, 5.5 ps before
    clk branch row1: 163 port registers within 8.9 ps ... HB4xp67_L BUFx2_SL HB4xp67_R, 20.5 ps before
    clk branch row0: 131 port registers within 10.0 ps ... HB4xp67_R HB1xp67_L HB4xp67_R, 18.1 ps before
    clk branch south: 617 port registers within 9.4 ps ... HB4xp67_R HB4xp67_R HB3xp67_SL, 17.0 ps before
    clk branch north: 802 port registers within 5.9 ps ... HB4xp67_R HB4xp67_L HB2xp67_L, 25.5 ps before
    ring_clk branch north: 32 port registers within 9.1 ps ... HB4xp67_L, 9.1 ps before

Rows 1 and 0 took an added cell (the middle one above). No hold endpoint was under 4 ps, and one
wire had a load over 288 ps at SS (``net12365``, 293.7 ps), which took one repeater.

The second pass of ``make signoff`` (commit ``f99d7e5``) routed the ECO's nets again in 23 minutes
on 8 threads with no violation, and the top's sign-off (6 threads, 38 minutes, DRC on 325 of the
die's 1,625 windows) ended::

    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Setup at SS, hold at FF
     - +14.4 ps, +2.9 ps
   * - Port skew (the top's own registers), clock pin slew at TT
     - 8.9 ps, 43.0 ps
   * - Static drop, each lane loaded at 30.4 mW
     - 0.98% (lane 0.73%, 1.71% in all against 3%)
   * - Spine cells placed, cell area, SLVT
     - 15,620, 2,341 µm², 50 (0.32%)
   * - Power on the workload at TT
     - 271.3 mW (estimate: the lanes at the configuration's 30.4 mW)
   * - Mutants
     - 30 of 30 and 19 of 20 (survivor 106, argued in the specification)

The setup figure fell from +36.1 ps in run 012 to +14.4 ps. The worst path is the top's input
``sym_data[78]`` to the first symbol stage, whose hold delay cells take part of its 500 ps budget.

Project checks and views
------------------------

``make views`` wrote and read back every hand-off view. ``check-fourstate`` and ``check-slvt``
passed (SLVT 0.18% of the block's 142,116 cells). ``check-clock-skew`` fails on one line::

    PASS clk port registers at SS: 2443 registers, 0 beyond 30.0 ps of the mean, worst ... at 13.0 ps
    PASS clk lane share at SS: worst u_lane1/sym_own_p1[35]$_DFF_P_ at 11.3 ps from its lane's mean, at most 18.0 ps
    PASS clk top share at SS: worst u_spine.u_rxd_pipe.rxd_out[328]$_DFF_P_ at 12.0 ps from the block's mean, at most 12.0 ps
    FAIL ring_clk top share at SS: worst u_spine.u_ring_root.ring_out_data[4]$_SDFF_PP0_ at 14.8 ps from the block's mean, at most 12.0 ps
    PASS clk port registers at FF: 2443 registers, 0 beyond 30.0 ps of the mean, worst ... at 15.0 ps

The flat window of run 012 was 46.0 ps at SS. The ring root's branch has a single delay cell, which
the ECO sized against the lanes' mean arrival (9.1 ps before routing), while the check counts from
the mean over the lanes' and the spine's ``ring_clk`` registers. The flat timing is summarised in the
record *Flat timing across both levels*. ``check-scan`` passed, shifting through every chain of both levels (the top's chains of 7,038 to
7,047 flip-flops on ``clk`` and 834 on ``ring_clk``), and so did ``check-flat-timing``. The second
pass took 73 minutes and ended::

    checks: check-clock-skew FAILED
    4 passed, 1 failed
    make signoff: missed checks

Release run
-----------

After the second pass, ``signoff run signoff/xpc_lane.toml --release`` (4 threads, 21 minutes) on the
same lane ended ``SIGNOFF PASS xpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. The top's release run was not made.
