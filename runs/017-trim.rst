Run 017: release 1.1, the top's clock branches trimmed by threshold voltage
===========================================================================

Release 1.0 passed sign-off at both levels, but ``make check-clock-skew`` failed on one line in
runs 015 and 016 and in the release review's rebuild::

    FAIL clk top share at SS: worst u_spine.u_sym_fanout.g_row[0].sym_s2_west[8]$_DFF_P_ at 12.5 ps from the block's mean, at most 12.0 ps

The top's ECO had sized row 0's chain to within 8.5 ps and then routed the chain's changed nets
again, which moved the branch by about 4 ps. Release 1.1 adds a stage after the ECO that changes
no wire: the threshold voltage of each branch chain's last two cells, chosen on the final
database's own extraction (``make top-trim``, ``flow/xpc_top/trim.tcl``).

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit ``b7ecaab`` with an empty
``build/``, in one invocation from 09:06 to 12:26 (3 hours 20 minutes, beside run 018 and other work for
most of it). The lane's flow and ECO ended at 09:37, the top's flow at 10:27, its ECO at 11:27 and
the trim at 11:32; the second phase, the trimmed top's sign-off beside the views and checks, ended
at 12:26. The clone did not stand beside the specification's lock, so ``lock`` was not applicable
in its two sign-offs; the release runs below were made beside it, on this run's databases. Release
1.0's final top of this run is byte for byte the database of run 016, and the trimmed top is the
one that a working build folder on run 016's databases gave before it.

The trim
--------

For each of the seven branches that clock port registers, all nine combinations of the R, L and
SL flavors of the chain's last two cells are tried, and the one with the least distance of the
branch's port registers from the lanes' mean arrival at SS and FF is kept (the lanes' pin slew
counted, as in the ECO). A tie keeps release 1.0's masters. It swapped seven of the 14 cells::

    Swap clk_row3_delay_1: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_SL
    Swap clk_row3_delay_2: HB4xp67_ASAP7_75t_SL -> HB4xp67_ASAP7_75t_R
    Swap clk_row2_delay_eco: HB1xp67_ASAP7_75t_SL -> HB1xp67_ASAP7_75t_L
    Swap clk_row2_delay_2: HB2xp67_ASAP7_75t_L -> HB2xp67_ASAP7_75t_SL
    Swap clk_row0_delay_2: HB1xp67_ASAP7_75t_L -> HB1xp67_ASAP7_75t_SL
    Swap ring_clk_north_delay_eco: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    Swap ring_clk_north_delay_0: HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    Chain cells that may swap: 14; swapped: 7

.. list-table:: Each branch's port registers against the lanes' mean arrival (ps), the trim's own reading
   :header-rows: 1

   * - Branch
     - Registers
     - Before, SS
     - Before, FF
     - After, SS
     - After, FF
     - Worst before / after
   * - ``clk`` row 3
     - 131
     - -4.6 to +0.4
     - -6.4 to -2.6
     - -2.7 to +2.3
     - -5.8 to -2.0
     - 6.4 / 5.8
   * - ``clk`` row 2
     - 163
     - +1.0 to +6.9
     - -4.7 to -0.5
     - -1.9 to +4.0
     - -5.6 to -1.4
     - 6.9 / 5.6
   * - ``clk`` row 1
     - 163
     - -2.1 to +3.8
     - -7.4 to -2.6
     - unchanged
     - unchanged
     - 7.4 / 7.4
   * - ``clk`` row 0
     - 131
     - -0.9 to +12.5
     - -5.7 to +1.0
     - -6.8 to +6.5
     - -7.5 to -0.8
     - 12.5 / 7.5
   * - ``clk`` south strip
     - 617
     - +1.9 to +8.2
     - -5.1 to -0.2
     - unchanged
     - unchanged
     - 8.2 / 8.2
   * - ``clk`` north strip
     - 802
     - -1.8 to +8.7
     - -2.5 to +6.2
     - unchanged
     - unchanged
     - 8.7 / 8.7
   * - ``ring_clk`` north strip
     - 32
     - +4.1 to +5.4
     - -0.1 to +1.3
     - -1.5 to -0.1
     - -1.8 to -0.4
     - 5.4 / 1.8

Row 0 could only move as a whole: its registers spread over 13.4 ps at SS, so a branch centred
on the lanes' mean keeps about 7 ps at its ends. Row 1 has no combination better than release
1.0's masters. After the swap the flow wrote the GDS and extracted the database again, and
``flow/xpc_top/trim_check.tcl`` read every branch on that new extraction with the same figures
to 0.1 ps, for example::

    clk branch row0 on the new extraction: 131 port registers, slow -6.8 to +6.5 ps, fast -7.5 to -0.8 ps; worst 7.5 ps ...
    ring_clk branch north on the new extraction: 32 port registers, slow -1.5 to -0.1 ps, fast -1.8 to -0.4 ps; worst 1.8 ps ...

The flat timing of both levels, against the block's mean rather than the lanes', gives the top's
share as 9.0 ps at SS (``u_spine.u_rxd_pipe.rxd_out[32]``, north strip) and 7.5 ps at FF (row 0).

Sign-off
--------

The lane's sign-off ended ``SIGNOFF PASS xpc_lane: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` with every figure of run 015 (setup +34.3 ps, hold
+4.1 ps). The trimmed top's ended::

    SIGNOFF PASS xpc_top-trim: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

with setup +30.8 ps at SS, hold +6.5 ps at FF, static drop 0.89% on VDD and 0.98% on VSS, clock pin
slew 44.8 ps at TT, mutants 30 of 30 and 19 of 20, and DRC clean in 325 of 1,625 windows.
``--record`` wrote its rows of ``runs/signoff.csv``, which equal release 1.0's top but for setup
(0.030777 ns against 0.031082). Beside the lock, on this run's databases,
``signoff run --release`` ended::

    SIGNOFF PASS xpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpc_top-trim: 31 passed; not applicable: antenna, rebuilt, faults

The first release run of the trimmed top failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail xpc_lane: no run of its own has judged this GDS; see 'signoff help levels'

It had started in the same second as the lane's release run, which empties the lane's report
folder when it starts, and every other check passed. Once the lane's run had ended with PASS on
the same GDS (hash ``073fc799...`` for the lane's final GDS and the top's copy of it), the top's
release run was started again and gave the line above.

.. list-table:: Frozen figures against release 1.0's final top (``[frozen]`` and goals of ``signoff/xpc_top_trim.toml``)
   :header-rows: 1

   * - Figure
     - Goal
     - Run 017
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 0
     - 0
   * - ``cells_resized``
     - at most 14
     - 7

Ports, pins, pin order, outline, placement, logic, the clock tree but the seven swapped cells, and
the wires and vias on M1 to M9 are unchanged. Base layers and the netlist comparison are left
out, since a flavor has its own threshold-voltage layer and a new master counts as a changed cell.

Three worst paths at the top after the trim, from sign-off's reports in ``func``::

    setup at SS  +30.8 ps  sym_data[186] -> u_spine.u_sym_fanout.sym_s1_data[186]
                 +31.2 ps  sym_data[83] -> u_spine.u_sym_fanout.sym_s1_data[83]
                 +33.0 ps  sym_data[110] -> u_spine.u_sym_fanout.sym_s1_data[110]
    hold at FF    +6.5 ps  u_spine.u_sym_fanout.sym_s1b_data[151] -> u_spine.u_sym_fanout.g_row[1].sym_s2_hi[5]
                  +8.0 ps  u_spine.u_sym_fanout.sym_s1b_data[175] -> u_spine.u_sym_fanout.g_row[1].sym_s2_hi[29]
                  +8.6 ps  u_spine.u_sym_fanout.sym_s1b_data[95] -> u_spine.u_sym_fanout.g_row[1].sym_s2_hi[11]

The setup figures are 0.3 ps under release 1.0's, because the port budgets count from the mean
clock arrival, which the trim moved. The hold paths lie in row 1, which the trim left alone.

Project checks
--------------

``make views`` and ``make checks`` ran on the lane and the trimmed top: ``5 passed, 0 failed``
and ``make signoff: every step passed``. Four-state, SLVT (57 of 15,580 cells in the spine, 0.37%;
0.19% of the block), scan shift through every chain and flat timing (+30.8 ps at SS, +4.1 ps at FF,
every lane port within its budget) pass, and so does the clock window::

    PASS clk top share at SS: worst u_spine.u_rxd_pipe.rxd_out[32]$_DFF_P_ at 9.0 ps from the block's mean, at most 12.0 ps
    PASS clk top share at FF: worst u_spine.u_sym_fanout.g_row[0].sym_s2_hi[8]$_DFF_P_ at 7.5 ps from the block's mean, at most 12.0 ps
    PASS ring_clk top share at SS: worst mean of u_lane0 at 9.0 ps from the block's mean, at most 12.0 ps
    PASS clk port registers at SS: 2443 registers, 0 beyond 30.0 ps of the mean, worst ... at 11.0 ps

.. list-table:: The clock window before and after the trim (ps, flat timing)
   :header-rows: 1

   * - Line
     - Release 1.0 (run 015)
     - Release 1.1 (run 017)
   * - ``clk`` top share, SS / FF
     - 12.5 / 7.4
     - 9.0 / 7.5
   * - ``ring_clk`` top share, SS / FF
     - 8.8 / 6.6
     - 9.0 / 6.5
   * - ``clk`` window, SS / FF
     - 11.1 / 12.3
     - 11.0 / 12.3
   * - ``ring_clk`` window, SS / FF
     - 5.6 / 0.9
     - 1.1 / 2.1

In both releases the ``ring_clk`` top share is lane 0's mean against the block's. The trim moved
the ring root's registers 5 to 6 ps earlier, to 1.8 ps from the lanes, and with them the block's
mean, so that line went from 8.8 to 9.0 ps. ``make check-flat-timing-case``
and ``make check-clock-skew-case`` still failed as required on the trimmed top, in the working
build folder.

The STA-0101 warnings of release 1.0's ECO
------------------------------------------

Release 1.0's top ECO prints 202 ``[WARNING STA-0101] object 'NULL' not found.`` during its branch
trims. A copy of that ECO was run on the release's database with ``sta::sta_warn`` wrapped to
print its callers, and stopped after the trims; every one of the warnings has the same stack::

    get_pins -of_objects NULL -filter {direction == input} <= clock_sinks NULL <= clock_sinks <net> <= clock_sinks <net>

``clock_sinks`` walks a branch through buffers and inverters down to its registers. The release
database holds 202 buffers and inverters with an open output, all named ``clkload*``: the tree
builder's dummy loads (75 BUFx8, 63 BUFx4, 26 INVx2 and 38 others). ``get_nets -of_objects``
returns NULL for an open output pin, and the walk then asks for that net's pins, warns and finds
none. A dummy load drives nothing, so finding no register below it is right, and the walk's
result, the branch's port registers, is the same as without the warning. No result of release 1.0
depends on the warnings. The trim's walk (``flow/xpc_top/branches.tcl``) passes over open outputs
and its log has no STA-0101.

Attempts that failed
--------------------

* The first ``make top-trim`` in a working build folder copied from run 016 began to write the
  lane's views again, because ``build/xpc_lane/views/xpc_lane.lef`` depended on the date of
  ``flow/xpc_lane/views.tcl``, which a new checkout makes newer. It was stopped, and the views were
  found equal to run 016's. The abstract now has a content stamp like every other stage.
* The first ``[frozen]`` table kept ``clock_tree`` whole, which failed on the seven swapped cells
  (``was HB1xp67_ASAP7_75t_L ... is HB1xp67_ASAP7_75t_SL`` at the same place and connection).
  Listing all 14 cells that may swap under ``except`` failed too, because each name must match a
  change (``7 frozen.except names that match no change``). The table lists the seven swapped cells.

Run 018
-------

Run 018 is the same ``make signoff SIGNOFF_ARGS=--record`` in a second fresh clone, of commit
``d90ab40`` (the code of ``b7ecaab``), beside the lock, started at 10:08 beside run 017. At 12:25,
with run 017's second phase and both release runs beside it, the kernel's OOM killer ended the top
ECO's router, and make stopped after 2 hours 17 minutes::

    Out of memory: Killed process 26464 (openroad.bin) total-vm:21637332kB, anon-rss:20279676kB
    make[1]: *** [mk/top.mk:93: build/xpc_top/stamps/eco.done] Error 2

The lane's stages and the top's flow up to its routed database had finished (the lane's sign-off
``SIGNOFF PASS xpc_lane: 28 passed``, lock included). The same command was started again in the
same folder at 12:44. It ran the lane's sign-off again and every stage from the top's ECO on,
since the earlier stages were current by content, and ended at 14:41 (1 hour 57 minutes)::

    SIGNOFF PASS xpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_top-trim: 30 passed; not applicable: antenna, rebuilt, faults, record
    5 passed, 0 failed
    make signoff: every step passed

Its final databases of the lane's partition, release 1.0's top and the trimmed top have the same
SHA-256 as run 017's, the trim swapped the same seven cells, the rows that ``--record`` wrote in
``runs/signoff.csv`` equal run 017's, and so do the flat timing summary and every line of the
clock window. The README's verdicts and figures stand as written.

Not done or not checked
-----------------------

* DRC ran on sign-off's sample of 325 of the top's 1,625 windows, which need not include the
  swapped cells.
* Run 017 ran in a folder that does not stand beside the specification's lock, so its two
  sign-offs did not compare the lock; run 018 and the release runs did.
* Neither clean run is one uninterrupted invocation beside the lock: run 017 was not beside it,
  and run 018 was stopped by the OOM killer and resumed. Two runs of ``make signoff`` with two
  release runs beside them needed more than the machine's 48 GB.
