Run 023: release 1.2, clean sign-off of both levels
===================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the specification's lock, with
``build/`` a link to an empty folder, started at 22:03 on commit ``33ebedc``. At 23:26, during the
top's detailed routing and before its ECO stage, the clone was brought to ``8ef6fca``: run 022 had
found the far register (see its record), and the commits in between change the top's ECO script,
the specification, the README and run 022's record only. The ECO stage's input stamp
(``build/xpc_top/stamps/eco.sha256``) had been hashed at 22:41 from the earlier script; its line for
``flow/xpc_top/eco.tcl`` was written anew with the hash of the script that then ran, so that a
later ``make`` reads the stage as current. The final databases of both levels have the same
SHA-256 as the working build of run 022 with the same scripts (``7eec97a6...`` top,
``f14a68b1...`` lane). Run 024 repeats the whole ``make signoff`` from a fresh clone of
``8ef6fca`` in one invocation (below).

Verdicts::

    SIGNOFF PASS xpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: check-fourstate passed
    checks: check-slvt passed
    checks: check-scan passed
    checks: check-flat-timing passed
    checks: check-clock-skew passed
    checks: check-hold-cells passed
    make signoff: every step passed
    real	196m52.309s

The lane's sign-off ran beside the top's flow, and the top's beside the views and checks, with
other runs on the machine (run 022's working builds, then run 024).

Targets of release 1.2
----------------------

.. list-table:: Before (release 1.1, runs 017 and 019) and after (run 023)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2
   * - ``clk`` flat mean, SS / FF (``make check-clock-skew``)
     - at most 560 / 315 ps
     - 703.9 / 396.1 ps
     - 440.2 / 286.2 ps
   * - ``ring_clk`` flat mean, SS / FF
     - not above release 1.1
     - 520.1 / 303.1 ps
     - 312.2 / 215.3 ps
   * - Top's hold delay cells (``make check-hold-cells``)
     - at most 1,000
     - 2,007
     - 914: ``rxd_in`` 513, ``sym_valid``/``sym_data`` 289, ``err_data`` 96, spine logic 14, ``scan_en`` 2; 912 bits, 2 with two cells
   * - Lane power at TT, the lane's sign-off
     - at most 129.8 mW
     - 129.75 mW, clock network 2.83 mW
     - 129.61 mW, clock network 2.70 mW
   * - Block power at TT, lanes at their power less 99.3 mW
     - at most 271.3 mW
     - 271.3 mW (lanes at 30.4 mW), top's clock network 3.33 mW
     - 270.05 mW (lanes at 30.31 mW), top's clock network 3.55 mW
   * - Locked limits and project checks
     - pass
     - pass
     - pass

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 017)
     - Release 1.2 (run 023)
   * - Lane setup / hold in sign-off
     - +34.3 / +4.1 ps
     - +15.6 / +4.2 ps
   * - Top setup / hold in sign-off
     - +30.8 / +6.5 ps
     - +166.9 / +1.9 ps
   * - Flat setup / hold (``make check-flat-timing``)
     - +30.8 / +4.1 ps
     - +15.6 / +0.3 ps
   * - Flat window of ``clk``, SS / FF; ``ring_clk``
     - 11.0 / 12.3 ps; 1.1 / 2.1 ps
     - 10.4 / 7.5 ps; 3.7 / 7.3 ps
   * - Lane share, top share (``clk``, SS / FF)
     - 11.3 / 10.4, 9.0 / 7.5 ps
     - 5.6 / 7.1, 6.4 / 7.2 ps
   * - Clock pin slew at TT, lane / top
     - 52.9 / 44.8 ps
     - 44.5 / 24.6 ps
   * - Static IR drop, lane / top
     - 0.73% / 0.98%
     - 0.66% / 0.98%
   * - Placed cells, lane / spine
     - 15,812 / 15,580
     - 14,991 / 14,134
   * - Cell area, lane / spine
     - 2,461.9 / 2,337 µm²
     - 2,396.4 / 2,105.5 µm²
   * - SLVT share, lane / spine / block
     - 0.16% / 0.37% / 0.19%
     - 0.09% / 0.77% / 0.16%
   * - Mutants killed, lane / top
     - 29 of 30 and 19 of 20 / 30 of 30 and 19 of 20
     - the same
   * - DRC
     - 0 in 36 of 150 windows (lane), 325 of 1,625 (top)
     - the same sample, 0

Worst paths
-----------

- Lane, setup at SS: ``u_learn/add_take_ram[6]`` to ``u_learn/store_sum[14]``, +15.6 ps. Hold at
  FF: ``sym_lo[8]`` to ``sym_lo_p1[8]``, +4.2 ps.
- Top, setup at SS: ``err_data[36]`` to ``u_spine.u_err_fanout.err_capture[36]``, +166.9 ps. Hold at
  FF: ``sym_data[50]`` to ``u_spine.u_sym_fanout.sym_s1_data[50]`` on the north strip, +1.9 ps,
  from the input delay's reference register on row 1's branch.
- Flat, setup at SS: ``u_lane0/u_learn/add_take_ram[6]`` to ``u_lane0/u_learn/store_sum[14]`` (each
  lane alike), +15.6 ps. Hold at FF: ``sym_data[50]`` to ``sym_s1_data[50]``, +0.3 ps.

The top's hold is its thinnest margin since release 1.0. The ECO read every endpoint at 4 ps or
more on the flow's own extraction, and took out a hold cell only where its loads kept 5 ps without
it; sign-off's extraction reads the worst input path 2.1 ps below that, and the flat timing, whose
input delays count from a register chosen among all 28,235, 3.7 ps below. The count of 914 leaves
86 cells for a larger margin.

Clock latency by segment
------------------------

``make clock-breakdown`` on run 023's databases (in the working folder of run 022, whose final
databases are identical), shares of the mean arrival at the lanes' 25,408 registers on ``clk``:
port and driving cell 7.9 / 4.3 ps, trunk 68.6 / 50.5 ps, branch and tap 126.8 / 92.6 ps, lane pin
buffer 30.8 / 19.1 ps, lane trees, gates, leaves and ECO cells 205.8 / 119.6 ps (SS / FF). The
lane's views give a mean arrival of 232.3 / 171.2 / 136.2 ps for an ideal edge at SS / TT / FF and a
slope of 0.267 / 0.221 / 0.176 ps per ps of pin slew.

Release runs and run 024
------------------------

Beside the lock, on run 023's databases, after the commit of its recorded figures
(``runs/signoff.csv``), lane first and the top once the lane had passed::

    SIGNOFF PASS xpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 024 is one ``make signoff`` (without ``--record``) in a second fresh clone of ``8ef6fca``,
beside the lock, started at 23:25 while run 023 was in its top's routing. Its final databases of
both levels have the same SHA-256 as run 023's, and each level's ``figures:`` line equals run
023's. Its sign-offs failed ``record`` alone, and the top's also ``levels``, which reads the lane's
verdict::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 2396.4, recorded as 2461.9 (within 49.2)
    SIGNOFF FAIL xpc_lane (not signed off): 28 passed; failed: record; ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail xpc_lane: build/signoff/xpc_lane/report.json says FAIL
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 2105.5, recorded as 2337.4 (within 46.7)
            fail setup_slack_ns: 0.16695, recorded as 0.031082 (within 0.02)
            fail wire_length_um: 6.4148e+05, recorded as 6.2257e+05 (within 1.25e+04)
    SIGNOFF FAIL xpc_top (not signed off): 28 passed; failed: levels, record; ...

That clone's ``runs/signoff.csv`` held release 1.1's figures: run 023's were committed after the
clone was made. The README was right to name the commit that declares release 1.2, which carries
them, as the one to rebuild; a clone of the code commit alone does not pass ``record``. Its six project checks passed, every PASS line equal to run 023's, and it ended ``make signoff: missed xpc_lane xpc_top`` after 194 min 36 s.
