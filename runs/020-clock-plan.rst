Run 020: release 1.2's clock structure judged at the tree stage
================================================================

Release 1.1's clock reaches the block's registers 703.9 ps after the clock port at SS and 396.1 ps
at FF (run 019), against release 1.2's 560 ps and 315 ps. Each idea below was tried on the clock
tree stage alone, from release 1.1's placed databases (``3_place.odb`` of run 016's build), with the
flow's own reports on placement parasitics: the lane's ``report_stage.tcl`` (mean arrival at its
3,176 registers on ``clk``) and the top's ``report_arrivals`` (arrival at the lanes' registers as
the top sees them, from the lane's timing views). Both read about 60 ps at SS and 37 ps at FF above
the flat mean of ``make check-clock-skew`` on release 1.1, so only differences between rows are
compared here. Power at the tree stage is OpenSTA's clock group at SS without switching activity
from simulation, again for comparison only.

Lane
----

.. list-table:: Lane, tree stage (ps; clock group power at SS in mW)
   :header-rows: 1

   * - Case
     - Change
     - Mean SS / FF
     - Port registers from the mean, SS / FF
     - Clock power
   * - L0
     - release 1.1's tree (RVT)
     - 320.8 / 168.9
     - 23.6 / 19.8
     - 2.26
   * - L1
     - LVT tree buffers, pin and SRAM buffers
     - 253.4 / 146.7
     - 22.4 / 19.3
     - not read
   * - L2
     - L1, and each clock gate (ICGx4) drives its row's 15 registers directly
     - 253.8 / 151.6
     - 27.4 / 25.5, clock slew 223 ps at SS
     - not read
   * - L3
     - L2, sink clusters of 30 within 80 µm
     - 254.6 / 150.8
     - 45.0 / 32.6
     - not read
   * - L4
     - L1, the tree builder's buffer ahead of the register tree's root removed
     - 238.8 / 138.0
     - 25.7 / 14.8
     - not read
   * - L5
     - L4 in SLVT, clock gates too
     - 201.2 / 127.1
     - 22.5 / 21.8
     - 3.41
   * - L6
     - L4 with ICGx2
     - 235.4 / 137.2
     - 22.6 / 15.4
     - not read
   * - L8
     - L5, each history row on one BUFx12 behind its gate, no dummy loads
     - 195.8 / 124.4
     - 23.2 / 22.3
     - 2.93
   * - L9
     - L8 in LVT
     - 228.6 / 133.4
     - 18.8 / 16.0, clock slew 78.5 ps at SS
     - 2.18
   * - L10
     - L8 with the dummy loads
     - 196.0 / 124.4
     - 26.7 / 24.4
     - 3.31

A clock gate driving its row directly (L2) met 37.9 fF of wire and 223 ps of slew, because the
placer spreads a row's registers over the history's bit bands. Larger sink clusters (L3) spread
the port registers to 45 ps. SLVT (L5) took the most, but a lane built through to its sign-off with
L5's tree drew 130.57 mW at TT, 0.82 mW over release 1.1's 129.75 mW and over the lane's power
goal: the SLVT tree buffers drew 0.44 mW more, the SRAM clock buffers 0.09 mW, the dummy loads
0.12 mW and the ECO's leaf delay cells 0.08 mW. Its sign-off passed slack (setup +9.0 ps, hold
+3.7 ps), clocks, electrical and IR. L9 keeps LVT, one buffer for each history row and no dummy
loads, which draws less clock power than release 1.1's tree at SS and keeps 33 ps at FF of L5's
42 ps cut. It was built through with a BUFx16f for each row, for the slew (run 021).

Top
---

.. list-table:: Top, tree stage, on release 1.1's lane views unless named (ps)
   :header-rows: 1

   * - Case
     - Change
     - Lanes' registers SS / FF
     - Spread of the lanes
   * - release 1.1
     - six hops of BUFx12 over 314.2 µm, RVT
     - 764.2 / 433.2
     - 3.6
   * - T1
     - three hops, LVT
     - 622.7 / 374.4
     - 22.2
   * - T2
     - four hops, LVT
     - 634.7 / 377.8
     - 14.1
   * - T3
     - six hops, LVT
     - 675.7 / 400.7
     - 3.1
   * - T4
     - six hops, SLVT
     - 629.7 / 386.0
     - 2.6
   * - T7
     - T4 with four hops over 232.7 µm to the farthest row, the strips' taps at that distance, zigzag within 11 µm
     - 573.8 / 347.8
     - 2.8
   * - T8
     - T7 on the lane views of L5's tree built through
     - 449.3 / 303.2
     - 2.5
   * - T11
     - T10 with BUFx16f stages
     - 433.7 / 297.2
     - 2.4
   * - T14
     - the top as configured, placed anew on the lane views of L9's tree built through, LVT chains
     - 461.4 / 304.0
     - 3.5

On its own new placement (T13) the top's south strip showed one register 32 ps early at SS: the
tree builder had hung it on a branch buffer a stage above the rest of the strip's tree. Moving such
registers to the nearest leaf buffer (T14) brought the spine's port registers within 4.3 ps at SS and
5.6 ps at FF of the spine's mean.

Three and four hops over the full 314.2 µm (T1, T2) spread the lanes by 14 to 22 ps, because
sideways steps of up to 44 µm took stages out of the 40 µm spine and the legaliser moved them.
Ending the branches at the farthest row (T7) keeps every stage within 11 µm of the spine's centre
and matches the lanes within 2.8 ps. With chains of SLVT BUFx4 balanced to the SLVT lane (T8),
every leaf came within 3.9 ps of the lanes' registers at both corners.

Hold at the top's inputs, tree stage:

.. list-table:: Top's hold delay cells at the tree stage (``make check-hold-cells`` on ``4_cts.odb``)
   :header-rows: 1

   * - Case
     - Hold margin in the flow
     - Input buffers
     - One cell per input net
     - Added by the resizer
     - Count
   * - T8
     - 10 ps
     - BUFx6f
     - 920, 716 short of the margin
     - 589
     - 1,509
   * - T9
     - 4 ps
     - BUFx6f
     - 917, 144 short
     - 45
     - 962
   * - T10
     - 4 ps
     - BUFx2 where the buffer drives one pin
     - 911, 108 short
     - 0
     - 911
   * - T14
     - 4 ps
     - BUFx2 where the buffer drives one pin
     - 919
     - 80
     - 999

At a margin of 10 ps even HB4xp67, the largest delay cell (41.7 ps on a rising edge at FF with the
early derate), left most input bits short, and the resizer stacked a second cell. The ECO mends hold
to 4 ps on extracted parasitics, so the flow now repairs to that margin too. An input buffer that
drives one pin needs no BUFx6f, and a BUFx2 adds a few picoseconds to every input's hold path. On the top's own new
placement (T14) 80 input bits still took a second cell from the resizer, an HB3xp67 ahead of the
input buffer. On ``sym_data[284]`` the reference register of row 2 arrives at 283.4 ps (early) and
the capturing S1 register of the north strip at 329.2 ps (late) at FF, and the bit ends with
31.7 ps of hold slack with both cells, where the HB4xp67 alone would leave about 6 ps on this
reading. Why the resizer still saw it short was not traced.

Not run here: routing and extraction of these trees. The flat mean, the window and the final
hold count come from a build through routing and its ECO.
