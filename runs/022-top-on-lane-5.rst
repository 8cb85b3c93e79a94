Run 022: the top on release 1.2's lane, hold cells behind untrimmed branches
===========================================================================

A working build, not a clean run: the top from synthesis through routing and its ECO
(``make top-final``) on lane build 5 of run 021, whose databases a clean rebuild of the lane
reproduced to the byte at placement, tree and global route (SHA-256 of ``3_place.odb``,
``4_cts.odb`` and ``5_1_grt.odb``). The ECO as committed at the time, and then with the change
below, was run on the same routed top.

Hold cells
----------

``scripts/check_hold_cells.tcl`` on the top's databases (``make check-hold-cells`` reads the
final one):

.. list-table:: Top's hold delay cells by stage
   :header-rows: 1

   * - Database
     - Cells
     - By port group
   * - ``4_cts.odb``, after the one cell a bit and the resizer
     - 978 (916 bits, 62 with two)
     - ``rxd_in`` 513, ``sym_valid``/``sym_data`` 350, ``err_data`` 96, spine logic 18, ``scan_en`` 1
   * - ``5_1_grt.odb``, after the routed stage's repair
     - 1,158 (919 bits, 239 with two)
     - ``rxd_in`` 535, ``sym_valid``/``sym_data`` 490, ``err_data`` 111, spine logic 18, ``scan_en`` 2, ``ring_in_*`` 2
   * - ECO, removal before the branch trims
     - 1,115 before its own repair (43 of 1,158 taken out)
     - stopped during routing; not judged
   * - ECO, removal after the branch trims
     - 914 (244 of 1,158 taken out, no endpoint left to mend)
     - see below

The stage after global routing put 180 BUFx2 cells on 191 hold endpoints (run 021's top took 9
there). Its timing reads the clock as the tree stage left it, balanced on placement parasitics,
and by the ECO's reading of the extracted top the branches then sat off the lanes' registers by
27.9 ps (north strip), 24.7 ps (south strip), 17.5 ps (row 0) and 22.4 ps (``ring_clk``'s north
strip), against 4.4 to 6.0 ps for rows 1 to 3. At FF, ``sym_data[186]`` came from the input delay's
reference register on row 2's branch at 267.2 ps and reached its register on the north strip,
clocked at 326.3 ps, with 3.6 ps of hold slack behind two cells (a BUFx2 and its HB4xp67).

The ECO trims every branch to within 8.0 ps, but its hold removal ran before the trims, read the
strips late, and took out 43 cells. It now runs after them: the trims, the removal, then the
incremental router, which is told of every net that the trims or the removal changed by connecting
the net's pins again (``flow/xpc_top/eco.tcl``). On the same routed top the ECO then took out 244
of 1,158 cells and found no hold endpoint under 4 ps.

Sign-off on the working top
---------------------------

``signoff run signoff/xpc_top.toml`` on the top with the first change alone (removal after the
trims) passed ``lock``, ``size``, ``structure``, ``design``, ``placement``, ``crossings``,
``electrical``, ``parasitics``, ``corners``, ``slack``, ``constrained``, ``exceptions``, ``grid``,
``sdc``, ``equiv``, ``power``, ``rtl``, ``lvs``, ``macros``, ``coverage``, ``routing``, ``ir``,
``bench``, ``gatesim`` and ``mutants``, and failed ``clocks`` on one pin::

    FAIL  clocks       14 of 16 items passed, 191 s
            fail slew/func/TT: 73.615 ps (at most 60), u_spine.u_err_enable_sync.sync_out[5]$_DFF_P_/CLK; 1 of 2863 pins over

It was stopped before ``drc`` and the later checks, to free memory for the clean run beside it.
The register is a synchronizer output that fans out to the error rows of several lanes. The placer
left it at y = 463.7 µm, between rows 0 and 1, and the tree builder hung it on row 1's leaf buffer
``clkbuf_4_9_0_clk_row1`` at y = 392.2 µm, 74.0 µm of wire away. Of the 2,863 registers of the
spine, two sit more than 35 µm from the buffer that drives their clock (this one and
``sync_out[7]``, 53.8 µm), and 2,861 within 40 µm.

The ECO now moves a register whose clock pin lies more than 40 µm from its clock buffer next to
that buffer, and routes its nets again. On the same routed top it moved both, and
``signoff run --only clocks,slack`` then passed both::

    PASS  slack        30 of 30 items passed, 90 s
    PASS  clocks       16 of 16 items passed, 207 s
    figures: period_ns=1 setup_slack_ns=0.16695 hold_slack_ns=0.001919

The top's hold in sign-off is +1.9 ps at FF, on ``sym_data[50]`` into the north strip's
``sym_s1_data[50]`` (reference register on row 1's branch), where the ECO's own extraction read
every endpoint at 4 ps or more. Release 1.1's top read +6.5 ps.
