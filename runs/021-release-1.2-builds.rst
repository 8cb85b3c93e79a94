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
     - 129.6 mW

One buffer for a history row (build 2) left 81.8 ps of clock slew at TT on 73 pins: a row's 15
registers span up to 100 µm of the history's height, and the net to them read 27 to 28 fF of
wire once extracted (``row_clock_113``, sinks from 20 to 123 µm). Two buffers behind a clock gate
with no root (build 3) put 28.8 fF of wire on the gate's output and 189 ps of slew there. The lane
therefore keeps the tree builder's root and two leaves behind each gate (build 4).

Build 4's whole ``signoff run`` passed 28 checks and failed ``record`` alone, whose cell area
(2,396 µm² against release 1.1's 2,461.9 µm²) a closing run with ``--record`` writes anew::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 2396, recorded as 2461.9 (within 49.2)
    figures: ... power_mw=129.6 period_ns=1 setup_slack_ns=0.019009 hold_slack_ns=0.00411 ...

By the flow's own report, build 4's port registers lie up to 20.8 ps from the lane's mean at SS (``sym_own_p1[25]``, early),
over the lane's share of 18 ps, although the ECO's own reading put every leaf that it delayed within
4 ps (57 leaves). Its leaf buffer ``clkbuf_leaf_90_clk_regs`` got no delay cell, and
its registers were within 3.4 ps of the mean before the ECO (233.8 ps against 237.2 ps at SS) and
20.8 ps early after it (219.7 ps against 240.5 ps). The ECO put delay cells ahead of 57 leaves, and
each took its leaf's input off the parent net, whose load then fell, so the leaves that kept their
place on those parents came earlier by up to 14 ps while the mean moved later by 3.3 ps. The ECO
read only the leaves that it delays.

The lane's clock ECO now runs twice, the second time on the first round's routed and extracted
lane (build 5, build 4's routed database with the new ECO)::

    Port registers before at slow: -20.8 to 9.7 ps about the mean arrival of clk
    Port registers before at fast: -8.3 to 6.3 ps about the mean arrival of clk
    Leaf buffers with early port registers: 4
    Ahead of clkbuf_leaf_90_clk_regs: BUFx6f_ASAP7_75t_R, slow -1.7 to -1.5 ps, fast 0.8 to 1.0 ps

The lane's report then reads its port registers within 9.5 ps of the mean at SS and 7.1 ps at FF,
with the mean at 240.7 ps and 140.1 ps, setup +15.6 ps and hold +3.5 ps, and clock slew up to
53.8 ps at SS. ``signoff run`` with ``--only slack,clocks,electrical,power,ir,parasitics,corners``
passed all seven on it (``power_mw=129.61``, setup +15.6 ps, hold +4.2 ps). The flat window was
not checked on this lane, and the top was not built on it.

Top
---

The top was built from synthesis on lane build 2's views (``make top-final`` with the lane's views
held as built), through routing and its ECO, and judged by ``make views``, ``make checks`` and
``signoff run`` with ``--only slack,clocks,electrical,power,ir,parasitics,corners,routing,antenna,
equiv,goals,placement,grid`` (no DRC, LVS or bench on it).

The first ECO stopped at ``GRT-0703`` when hold cells were removed under incremental global
routing, and the second on an instance that ``pin_location`` could not find: the ECO looked
instances up by their timing names, which escape the brackets of a bus bit, so a repeater for
``rxd_out[71]``'s register was never placed. The removal now runs before incremental routing
starts and touches each joined net afterwards, and every lookup goes through the database
objects. This lookup had been in the ECO since release 1.0, which never met a bracketed name
there.

.. list-table:: Top of run 021 on lane build 2
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 017, 019)
     - Run 021
   * - ``clk`` flat mean, SS / FF (``make check-clock-skew``)
     - 703.9 / 396.1 ps
     - 431.7 / 281.8 ps
   * - ``ring_clk`` flat mean, SS / FF
     - 520.1 / 303.1 ps
     - 312.9 / 215.3 ps
   * - Port registers from the flat mean, SS / FF
     - 11.0 / 12.3 ps
     - 7.0 / 4.9 ps
   * - Lane share, top share (``clk``), SS / FF
     - 11.3, 9.0 / 10.4, 7.5 ps
     - 11.4, 8.3 / 7.5, 7.9 ps
   * - Top's hold delay cells (``make check-hold-cells``)
     - 2,007
     - 924: ``rxd_in`` 516, ``sym_valid``/``sym_data`` 291, ``err_data`` 96, spine logic 20, ``scan_en`` 1
   * - Top's setup / hold in sign-off
     - +30.8 / +6.5 ps
     - +180.5 / +6.5 ps
   * - Flat setup / hold (``make check-flat-timing``)
     - +30.8 / +4.1 ps
     - +16.9 / +4.0 ps
   * - Block power at TT, lanes at 30.4 mW
     - 271.3 mW
     - 271.09 mW
   * - Spine's placed cells
     - 15,580
     - 14,585

The ECO took out 89 of 1,007 hold cells whose loads kept 4 ps without them and put 6 back on the
extracted parasitics. Every branch came within 8.3 ps of the lanes' registers after its trims.
``make clock-breakdown`` on this build gives at SS the port 7.9 ps, the trunk 68.4 ps, the branch
and tap 124.9 ps and the lane 230.3 ps, and at FF 4.3, 50.3, 91.4 and 135.9 ps.

``make checks`` on this build (lane build 2 and this top) ended ``6 passed, 0 failed``, with
``check-hold-cells`` among them::

    PASS clk mean arrival at SS: 431.7 ps over 28235 registers, at most 560.0 ps
    PASS clk mean arrival at FF: 281.8 ps over 28235 registers, at most 315.0 ps
    PASS xpc_top hold delay cells: 924 (at most 1000): err_data 96, other ports (scan_en) 1, rxd_in 516, spine logic to spine registers 20, sym_valid/sym_data 291

The two new checks failed on their bad inputs in ``tests/cases``: 300 ps on the wire from the
``clk`` port (``make check-clock-skew-case``, ``FAIL clk mean arrival at SS: 723.8 ps``), and two
more delay cells behind every ``rxd_in`` bit (``make check-hold-cells-case``). The first version of
the clock case named the port's net through the port, which the timer refuses, and the check then
failed on its run stopping rather than on the line expected, as ``expect_failure`` reported.

Not done in this run: the top on lane build 4 or 5, DRC and LVS of the top, the bench on its netlists,
and any clean run. The lane's load in the top's power (``macro_mw.xpc_lane``) is still
release 1.1's 30.4 mW. Lane build 2 fails the clock slew limit, so this top is a measurement of
the top's structure and hold repair, not a candidate for release.
