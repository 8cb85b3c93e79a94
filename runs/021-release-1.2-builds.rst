Run 021: release 1.2's lane and top built through, working builds
==================================================================

The clock structure chosen in run 020 was built through routing and the ECO stages in working
build folders, not from a clean checkout: four lanes, each from synthesis with the lane's flow as
committed at the time, and one top on the lane of the second of them. Each lane was judged by
the lane's own report on its final database (``make lane-report``) and by ``signoff run`` with
``--only slack,clocks,electrical,power,ir,parasitics,corners``, the last lane by a whole
``signoff run``.

Lane
----

.. list-table:: Lane builds, final database (flow report: mean arrival of ``clk`` at 3,176 registers and port registers from it; ps)
   :header-rows: 1

   * - Build
     - Clock tree
     - Mean SS / FF
     - Port registers SS / FF
     - Clock slew
     - Setup / hold
     - Power at TT
   * - 1
     - SLVT, split buffer removed
     - 207.0 / 130.7
     - 9.9 / 14.9
     - 53.2 ps at SS
     - +9.0 / +3.7
     - 130.57 mW, over the goal of 129.8
   * - 2
     - LVT, no dummy loads, one BUFx16f for each history row
     - 234.5 / 137.5
     - 11.4 / 7.5
     - 81.8 ps at TT on 73 history pins, over 60
     - +16.9 / +4.0
     - 129.58 mW
   * - 3
     - LVT, no dummy loads, each row's ICGx2 driving two buffers
     - 249.3 / 142.8
     - 20.9 / 13.6
     - 189 ps at SS at a clock gate's output
     - +12.7 / +4.0
     - not run
   * - 4
     - LVT, no dummy loads, the tree builder's row trees
     - 240.5 / 140.0
     - 20.8 / 8.3
     - 53.8 ps at SS
     - +19.0 / +4.1
     - see below

One buffer for a history row (build 2) left 81.8 ps of clock slew at TT on 73 pins: a row's 15
registers span up to 100 µm of the history's height, and the net to them read 27 to 28 fF of
wire once extracted (``row_clock_113``, sinks from 20 to 123 µm). Two buffers behind a clock gate
with no root (build 3) put 28.8 fF of wire on the gate's output and 189 ps of slew there. The lane
therefore keeps the tree builder's root and two leaves behind each gate (build 4).

Build 4's port registers lie up to 20.8 ps from the lane's mean at SS (``sym_own_p1[25]``, early),
over the lane's share of 18 ps, although the ECO's own reading put every leaf that it delayed within
4 ps (57 leaves). Its leaf buffer ``clkbuf_leaf_90_clk_regs`` got no delay cell. The cause was not
traced in this run: this is the first item of the next build.

Top
---

The top was built from synthesis on build 2's views (``make top-final`` with the lane's views
held as built), as the top's flow stands in this commit.

.. list-table:: Top, tree stage and before the ECO
   :header-rows: 1

   * - Figure
     - Value
   * - Lanes' registers as the top sees them, SS / FF (flow report)
     - 461.4 / 304.0 ps, spread 3.5 / 2.1 ps
   * - Spine's port registers from the spine's mean, SS / FF, after balancing
     - 4.3 / 5.6 ps
   * - Hold cells at the tree stage
     - 919 (one on each input net) and 80 from the resizer, 9 more at global route
   * - Before the ECO, on the routed top's extraction
     - setup +98.1 ps at SS, hold +39.6 ps at SS and +2.2 ps at FF
   * - Branches against the lanes' registers before the ECO (ring_clk north, clk rows 2 and 3)
     - within 2.6, 5.0 and 3.1 ps
