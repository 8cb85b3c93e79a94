Run 014: make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` was run once in a fresh clone of commit ``51b8e73`` with an
empty ``build/``, beside the specification's lock, so that ``signoff run`` compared it. The run
started at 19:40 and is described phase by phase below. Its first phase runs the lane's flow and
ECO, then the lane's sign-off beside the top's flow and ECO. The second runs the top's sign-off
beside the hand-off views and the project's checks.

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
