Run 025: release 1.3, flat session with the memories' derate
=============================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``45be7a2`` beside the
specification's lock, with ``build/`` a link to an empty folder on a newly installed machine,
started at 11:06 and run in one invocation. The commit keeps release 1.2's RTL, constraints, flow
and ECO scripts. Against release 1.2 it changes the flat session (``scripts/flat_load.tcl``) and a
comment in the top's flow settings. The lane's sign-off ran beside the top's flow, and the top's
beside the views and checks and, from the end of the top's ECO, beside the top's release run.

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

It took 5 hours 35 minutes, with the release runs below, a CI pre-check and the side sessions of
the table below on the machine. ``record`` wrote the same figures to ``runs/signoff.csv`` as run
023 had, so the file did not change. Beside the lock, ``signoff run --release`` on run 025's
databases, the lane's once its sign-off in run 025 had passed and the top's from the end of the
top's ECO::

    SIGNOFF PASS xpc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both final databases have the same SHA-256 as run 023's (``f14a68b1...`` lane,
``7eec97a6...`` top), and each level's ``figures:`` line equals run 023's.

Memories in the flat session
----------------------------

The memory (``fakeregfile_128x64``) has a typical timing view only, and sign-off derates such an
instance by 10% each way. The lane's environment and the flat reports of ``make views`` add that
derate. The flat session of ``make check-flat-timing``, ``make check-clock-skew`` and
``make clock-breakdown`` read only the top's functional constraints, whose environment derates
every cell by 5% and knows no memory. The session now sources the lane's environment after the
top's constraints.

The worst paths through the 144 memories, on run 025's flat views, in a session built with the
earlier and with the corrected script (``report_checks -from`` and ``-to`` the memories):

.. list-table::
   :header-rows: 1

   * - Path
     - 5% derate
     - 10% derate
   * - Read arc ``rclk`` to ``rdata_out`` at SS
     - 228.9 ps
     - 239.8 ps
   * - Setup at SS from a memory: ``u_learn/u_acc_ram1`` to ``u_learn/store_sum[16]``
     - +54.0 ps
     - +43.1 ps
   * - Hold at FF from a memory: ``u_table_bank/g_phase[13].u_table_ram`` to ``correction_p3[1]``
     - +185.1 ps
     - +174.2 ps
   * - Setup at SS into a memory: ``u_learn/store_sum[16]`` to ``u_acc_ram1``
     - +284.2 ps
     - +284.2 ps
   * - Hold at FF into a memory: ``u_learn/acc_wr_en[1]`` to ``u_acc_ram1``
     - +11.0 ps
     - +11.0 ps

``make checks`` in the same run, with the corrected session::

    PASS flat setup at SS: worst slack 15.6 ps, total negative 0.0 ps
    PASS flat hold at FF: worst slack 0.3 ps, total negative 0.0 ps
    PASS clk mean arrival at SS: 440.2 ps over 28235 registers, at most 560.0 ps
    PASS clk mean arrival at FF: 286.2 ps over 28235 registers, at most 315.0 ps
    PASS clk port registers at SS: 2443 registers, 0 beyond 30.0 ps of the mean, ... at 10.4 ps
    PASS clk port registers at FF: 2443 registers, 0 beyond 30.0 ps of the mean, ... at 7.5 ps

No path misses, and the check's worst paths are launched by registers, so its worst figures are
those of release 1.2. What went unchecked is unchanged from run 023: DRC ran on sign-off's sample
of windows (325 of 1,625 at the top, 36 of 150 in the lane).
