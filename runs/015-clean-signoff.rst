Run 015: make signoff from a clean checkout, with the lanes' clock measured at their pin slew
=============================================================================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit ``c67cafb`` with an
empty ``build/``, beside the specification's lock, in one invocation from 00:04 to 02:52 (2 hours
48 minutes). Sixteen minutes in, while the lane's flow was routing and before any stage of the
top had begun, the clone was brought to commit ``e415ae1`` by a fast-forward pull. The two commits
between them change only the top's ECO script (a cell added ahead of a one-cell chain, see below)
and documents; nothing that the lane's stages hash changed, and every stage of the top ran on
``e415ae1``. Its first phase (the lane's flow and ECO, then the lane's sign-off beside the top's
flow and ECO) ended at 02:06, the second (the top's sign-off beside the views and the project's
checks) at 02:52.

Changes since run 014
---------------------

Clock reference at the top (commits ``c196545`` and ``aadc427``)
  Run 014's flat timing put ``ring_clk``'s ring root 14.8 ps before the block's mean at SS, where
  the top's ECO had read 9.1 ps against the lanes' registers. The lanes' mean arrival that the top
  balances against is the arrival at each lane's clock pin plus the lane's insertion delay from its
  views, and the views measured that insertion for an ideal edge at the pin. At the pin's real slew
  the lane's first clock cells are slower: on the lane of run 014 the mean arrival grows by
  0.364 ps per ps of pin slew at SS and 0.252 at FF. On run 014's top the taps drive the lanes' pins
  with 17 to 23 ps (``clk``) and 16 to 27 ps (``ring_clk``) at SS, so the top saw the lanes about
  7 ps early at SS. Counting the slope, the top's final database of run 014 gives the lanes' ``ring_clk``
  mean as 519.8 ps at SS against 518.9 in the flat timing (513.0 without), and ``clk`` 704.9 ps
  against 704.0. The lane's views now write the slope for each clock and corner, and the top's tap
  balance and ECO add it at each lane's measured pin slew (``flow/xpc_top/lane_clock.tcl``).

  The ring root's branch has a delay chain of one cell, which the ECO could size but not lengthen.
  It may now add a cell ahead of it; the tap net it reconnects is dont_touch, which first stopped
  the ECO with ODB-0372 on a copy of run 014's top and is cleared for the reconnection alone. The
  ECO adds a cell to a branch still more than 6 ps off (was 10).

Chain hop budgets (commit ``c67cafb``)
  ``scan_out[3:0]`` leave 700 ps outside the lane in ``func`` (was 500): 350 ps of wire and 350 ps
  in the receiving lane. See the Specification, *Lane budgets*.

Lane
----

The lane's flow and ECO took 27 minutes on 6 threads and rebuilt the lane of run 014 exactly: every
figure of its sign-off equals run 014's, and ``runs/signoff.csv`` kept its rows. Its sign-off
ended::

    SIGNOFF PASS xpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +34.3 ps at SS, hold +4.1 ps at FF, port registers within 11.3 ps of the lane's mean, clock
pin slew 52.9 ps at TT, static drop 0.73%, 13,024 cells at synthesis and 15,812 placed, power on
the workload 129.8 mW at TT (estimate, typical-only memory view), mutants 29 of 30 and 19 of 20
(survivors 23 and 103, as in run 014). Its paths to ``scan_out[3:0]`` take about 220 ps at SS (an STA session on the
lane's sign-off database and parasitics), 50.8 ps inside the new 700 ps budget.

Top
---

The top's flow (8 threads) ran from 00:31 to 01:13. Its tap balance, now against the lanes' mean
with the pin slew counted, left each leaf within 12.4 ps at either corner (``FLW-0713``). It
reached its ECO with setup +22.0 ps at SS and hold +2.4 ps at FF on its own SPEF. The ECO's
branch trims, as distance of each branch's port registers from the lanes' registers, worst of SS
and FF::

    clk branch row3: 131 port registers within 6.1 ps ... HB4xp67_R HB4xp67_R HB4xp67_SL, 6.1 ps before
    clk branch row2: 163 port registers within 5.4 ps ... HB4xp67_R HB4xp67_R HB1xp67_SL HB2xp67_L, 9.5 ps before
    clk branch row1: 163 port registers within 8.7 ps ... HB4xp67_R BUFx2_R HB4xp67_L, 13.5 ps before
    clk branch row0: 131 port registers within 8.5 ps ... HB4xp67_R HB4xp67_R HB1xp67_SL HB1xp67_L, 12.6 ps before
    clk branch south: 617 port registers within 6.4 ps ... HB4xp67_R HB4xp67_R BUFx2_SL HB3xp67_SL, 18.1 ps before
    clk branch north: 802 port registers within 5.3 ps ... HB4xp67_R HB3xp67_R BUFx2_SL HB2xp67_SL, 25.6 ps before
    ring_clk branch north: 32 port registers within 2.6 ps ... BUFx2_L HB4xp67_L, 7.5 ps before

Rows 2, 1 and 0, the south and north branches and the ring root's branch took an added cell; row 3 kept its three. No hold
endpoint was under 4 ps, and one wire took a repeater (``net12365``, as in run 014). The ECO's
detailed routing stopped once on a pin without an access point (DRT-1231 at
``u_spine.u_sym_fanout.sym_s1_data[105]``), removed that net's wires and routed again, as the
stage provides; the ECO took 53 minutes. The top's sign-off (6 threads, beside the views and checks in a phase of 46 minutes; DRC took 36
minutes on 325 of the die's 1,625 windows) ended::

    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - Setup at SS, hold at FF
     - +14.4 ps, +2.9 ps
     - +31.1 ps, +6.5 ps
   * - Port registers about the mean (sign-off)
     - 8.9 ps
     - 10.2 ps
   * - Clock pin slew at TT
     - 43.0 ps
     - 44.8 ps
   * - Static drop (VSS, VDD)
     - 0.98%
     - 0.98%, 0.89%
   * - Cells placed, cell area
     - 15,620, 2,341 µm²
     - 15,580, 2,337 µm²
   * - Power on the workload at TT
     - 271.3 mW
     - 271.3 mW (estimate, typical-only memory view)
   * - Mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 106)

Project checks
--------------

``make views`` wrote every hand-off view and read each back. ``make checks``:

* four-state run, SLVT share (lane 0.16%, spine 0.35%, block 0.19%), scan shift through every chain
  of both levels (top chains of 7,038 to 7,047 flip-flops and 834), flat timing: pass;
* flat clock window: fail on one line::

    PASS ring_clk top share at SS: worst mean of u_lane0 at 8.8 ps from the block's mean, at most 12.0 ps
    FAIL clk top share at SS: worst u_spine.u_sym_fanout.g_row[0].sym_s2_west[8]$_DFF_P_ at 12.5 ps
         from the block's mean, at most 12.0 ps

``make signoff`` therefore ended ``make signoff: missed checks``.

.. list-table:: Flat clock window (``make check-clock-skew``), SS / FF, ps
   :header-rows: 1

   * - Line
     - Limit
     - Run 014
     - Run 015
   * - ``clk`` port registers about the block's mean
     - 30
     - 13.0 / 15.0
     - 11.1 / 12.3
   * - ``ring_clk`` port registers about the block's mean
     - 30
     - 14.8 / 11.5
     - 5.6 / 0.9
   * - ``clk`` lane share
     - 18
     - 11.3 / 10.4
     - 11.3 / 10.4
   * - ``ring_clk`` lane share
     - 18
     - 11.1 / 10.0
     - 11.1 / 10.0
   * - ``clk`` top share
     - 12
     - 12.0 / 10.5
     - **12.5** / 7.4
   * - ``ring_clk`` top share
     - 12
     - **14.8** / 11.5
     - 8.8 / 6.6

The pin slew closed ``ring_clk``'s line, and the ring root now sits 5.6 ps from the mean. ``clk``'s
top share moved the other way at SS. Read on the top's final database with the lanes' mean counted
as the ECO counts it, the row-0 register above is 12.5 ps late at SS and 0.5 ps late at FF
(lanes' mean 704.2 and 396.2 ps, against the flat timing's block mean of 703.9 and 396.1 ps), so
the reference now agrees with the flat timing to 0.3 ps. The ECO had read that branch within
8.5 ps before its routing; the branch's chain took an added cell, and its nets were routed again
after the trim, which moved the branch about 4 ps later at SS. This is the fourth attempt at the
line, and it stays in the pending list. The next step is a trim by threshold voltage alone of the
chains' last cells, after the ECO's routing and on its extraction: such a swap keeps the cell's
footprint and wiring. Tried in an OpenROAD session on run 015's final database and SPEF, without
writing anything back, the best threshold voltages of each branch's last two cells bring row 0's
branch from 12.5 to 7.5 ps against the lanes' mean (its last HB1xp67 from L to SL) and leave every
other branch within 8.7 ps (estimate of that session; the stage was not written or run).

Flat timing (``make views``, ``build/views/flat/summary.txt``)
--------------------------------------------------------------

``func``: setup +31.1 ps at SS (``u_spine.u_sym_fanout.sym_s1_data[186]``, from ``sym_data[186]``),
hold +4.1 ps at FF (``u_lane3/u_learn/u_history/g_row[78].entry[6]``), no negative slack.
``shift``: setup +160.9 ps, hold +4.4 ps. No lane port is over its budget in any of the eight
places. The chain inputs take up to 607.4 ps of their 650 ps (lane 0, ``scan_in[3]``), and the chain
outputs up to 533.7 ps of their 700 ps (lane 3, ``scan_out[1]``, MY, flat slack +176.8 ps).
``make check-flat-timing`` judged the same databases on its own paths: setup +34.3 ps at SS, hold
+4.1 ps at FF, every lane's budgets met in both orientations.

Release runs
------------

After ``make signoff``, in the same folder and on the same databases, ``signoff run
signoff/xpc_top.toml --release`` (6 threads, 40 minutes) ended::

    SIGNOFF PASS xpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and then ``signoff run signoff/xpc_lane.toml --release`` (13 minutes)::

    SIGNOFF PASS xpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed in both, against the figures that run 015 wrote into ``runs/signoff.csv``. The
top's run was made first, because its ``levels`` check reads the lane's sign-off report, which a
lane run empties and writes again.

Run 016: the same make signoff as a new user
--------------------------------------------

``make signoff`` (without ``--record``) was run again in a second fresh clone, of commit
``e415ae1`` itself and with no pull, and an empty ``build/``, from 01:26 to 04:18 (2 hours 51
minutes, sharing the machine with run 015's second phase, its release runs and CI). Its
``runs/signoff.csv`` held run 014's top figures, which the ``record`` check compares within 2%. It
ended as run 015 did::

    SIGNOFF PASS xpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: missed checks

Every figure of both sign-off reports (94 at each level, run times aside) equals run 015's, and
so do the flat timing summary and every line of the project's checks, ``clk``'s top share of 12.5 ps
at SS included. The README's figures and verdicts, taken from run 015, therefore hold for this run
too.
