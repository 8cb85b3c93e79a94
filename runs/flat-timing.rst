Flat timing across both levels
==============================

The hand-off views and the flat timing reports were made by ``make views`` within the ``make signoff`` of run 025 (release 1.3), from the lane's final database and the top's final database, each after its ECO. These databases are byte for byte those of run 023 (release 1.2), and the reports of both runs agree. Run 017's figures, for release 1.1, follow. Both netlists were written from these databases and both were extracted with the platform's rules. The top's SPEF and one copy of the lane's SPEF for each instance are joined into one SPEF of the block (``scripts/views_stitch.py``), in which every partition pin is an inner node of the top's net. One ``sta`` session for each mode and corner links the top's netlist to the lane's, reads that SPEF and the top's constraints as handed off, and adds the lane's environment for the memories' 10% derate. Setup is timed at SS and hold at FF. Every lane port is judged against its budget in the lane's sign-off configuration, counted from the mean clock arrival at that lane's own registers: an input at its first cells inside the lane, an output at its driver there. The ports fall into three classes in each of the eight lane contexts (spine to lane, lane to spine, lane to top port), and the top's inputs that end in the spine form a fourth. The full reports are in ``build/views/flat``: a summary table, the worst path of each class for every lane, and the 50 worst paths of each run.

Results of runs 025 and 023
---------------------------

.. list-table:: Whole block
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``func``
     - +15.6 at ``u_lane2/u_learn/store_sum[14]`` (each lane alike), TNS 0
     - +3.1 at ``u_spine.u_sym_fanout.sym_s1_data[50]``, TNS 0
   * - ``shift``
     - +242.7
     - +3.1 at ``u_spine.u_sym_fanout.sym_s1_data[50]``

No lane port is over its budget at SS or FF in any of the eight places, R0 and MY, in either mode. The chain inputs between lanes take up to 580.9 ps of their 650 ps in the ``func`` mode (lane 0, ``scan_in[1]``), and the chain outputs up to 487.8 ps of their 700 ps (lane 1, ``scan_out[0]``, MY). The top's inputs that end in the spine keep +167.0 ps of setup (``err_data[36]``, 550 ps budget) and +3.1 ps of hold (``sym_data[50]``). ``make check-flat-timing`` passed on the same databases in run 025 with setup +15.6 ps at SS and hold +0.3 ps at FF on its own path search, the hold on ``sym_data[50]`` too: this report's hold is 2.8 ps above the check's on the same path. Its session now derates the memories by 10%, as this report does, where run 023's check took 5%. The worst path launched by a memory keeps +43.1 ps at SS (``u_acc_ram1`` to ``store_sum[16]`` in each lane's learning unit), which the 5% derate read as +54.0 ps (run 025). The shorter clock took the flat setup margin from +30.8 ps to +15.6 ps, now on a lane's own path, and the hold margin from +4.1 ps to +0.3 ps, now on the top's input bits (README, *Open items of release 1.2*).

Results of run 017
------------------

.. list-table:: Whole block
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``func``
     - +30.8 at ``u_spine.u_sym_fanout.sym_s1_data[186]``, TNS 0
     - +4.1 at ``u_lane3/u_learn/u_history/g_row[78].entry[6]``, TNS 0
   * - ``shift``
     - +160.9
     - +4.4 at ``u_lane0/u_table_bank/g_phase[13].correction_p3[0]``

No lane port is over its budget at SS or FF in any of the eight places, R0 and MY, in either mode. The chain inputs between lanes take up to 607.7 ps of their 650 ps in the ``func`` mode (lane 0, ``scan_in[3]``), and the chain outputs up to 533.7 ps of their 700 ps (lane 3, ``scan_out[1]``, MY, flat slack +176.8 ps). The top's inputs that end in the spine keep +30.8 ps of setup (``sym_data[186]``, 500 ps budget) and +11.8 ps of hold (``err_data[3]``). The trim moved the top's clock branches by a few picoseconds, so these figures differ from run 015's by at most 2.3 ps. ``make check-flat-timing`` passed on the same databases (setup +34.3 ps at SS, hold +4.1 ps at FF, on its own path search).

Results of run 015
------------------

.. list-table:: Whole block
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``func``
     - +31.1 at ``u_spine.u_sym_fanout.sym_s1_data[186]``, TNS 0
     - +4.1 at ``u_lane3/u_learn/u_history/g_row[78].entry[6]``, TNS 0
   * - ``shift``
     - +160.9
     - +4.4 at ``u_lane0/u_table_bank/g_phase[13].correction_p3[0]``

No lane port is over its budget at SS or FF in any of the eight places, R0 and MY, in either mode. The chain inputs between lanes take up to 607.4 ps of their 650 ps in the ``func`` mode (lane 0, ``scan_in[3]``). The chain outputs take up to 533.7 ps of their 700 ps (lane 3, ``scan_out[1]``, MY, flat slack +176.8 ps); the MY lanes 1, 3 and 5 drive the diagonal hop to the next row and take 489.6 to 533.7 ps, the R0 lanes 300.3 to 334.5 ps. The top's inputs that end in the spine keep +31.1 ps of setup (``sym_data[186]``, 500 ps budget) and +14.1 ps of hold (``err_data[3]``). ``make check-flat-timing`` passed on the same databases (setup +34.3 ps at SS, hold +4.1 ps at FF, on its own path search).

Run 014
-------

Run 014 gave +14.4 ps of setup at SS (``u_spine.u_sym_fanout.sym_s1_data[78]``) and +2.9 ps of hold at FF in the ``func`` mode, and +178.6 ps and +2.9 ps in ``shift``. The chain inputs took up to 604.1 ps of 650 ps. In three MY places ``scan_out[1]`` took 502.7 ps (lane 1), 527.2 ps (lane 3) and 523.9 ps (lane 5) of its budget of that run, 500 ps, with at least +185.5 ps of flat slack on those hops. The output budget had assumed a wire of up to 150 ps between lanes, where the diagonal hop from the north end of a MY lane to the south end of the next row's R0 lane took about 300 ps; the hop budgets were derived again from that wire (Specification, *Lane budgets*).

Earlier runs
------------

The first joined runs, on the lane of run 009 and the stock clock tree of the top of run 007, gave the figures below. They are kept for the record of what the planned clock structure and the ECO stages changed.


.. list-table:: Whole block
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``func``
     - -127.1 at ``scan_out[1]``, TNS -364.0
     - -69.4 at ``u_lane6/sym_hi_p1[16]``, TNS -7,824.6
   * - ``shift``
     - +366.4
     - -69.4 at the same flip-flop, TNS -7,786.1

The setup misses are lane 7's four paths to the top's ``scan_out`` ports (-127.1, -123.8, -69.5 and -43.7 ps). The lane's own miss on ``read_select`` of run 006 is gone in run 009. The hold misses lie at the lane inputs of rows 0 and 3, which the row banks reach before the lanes' own clock. The top's inputs that end in the spine keep 8.8 ps of setup (``err_data[85]``, 550 ps budget) and 25.1 ps of hold.

.. list-table:: Lane budgets in the ``func`` mode, worst port of each class, ports over budget in parentheses
   :header-rows: 1

   * - Lane
     - Inputs at SS (ps)
     - Outputs at SS (ps)
     - Inputs at FF (at least 0 ps)
     - Outputs at FF (at most 0 ps)
     - Least flat slack (ps)
   * - 0, R0
     - ``sym_own[35]`` 310.3 of 400 (0)
     - ``dac_code[124]`` 568.7 of 600 (0)
     - ``sym_own[9]`` -67.2 (85)
     - ``ring_out_data[3]`` -49.7 (0)
     - -36.6
   * - 1, MY
     - ``scan_in[1]`` 412.4 of 400 (1)
     - ``scan_out[1]`` 613.4 of 500 (4)
     - ``sym_hi[21]`` -66.3 (110)
     - ``dac_code[47]`` -124.3 (0)
     - -40.1
   * - 2, R0
     - ``scan_in[1]`` 643.8 of 400 (4)
     - ``dac_code[38]`` 566.7 of 600 (0)
     - ``sym_lo[8]`` 24.3 (0)
     - ``dac_code[27]`` -30.3 (0)
     - 35.5
   * - 3, MY
     - ``err_in[4]`` 376.5 of 400 (0)
     - ``scan_out[1]`` 555.1 of 500 (2)
     - ``sym_hi[14]`` 16.3 (0)
     - ``dac_code[65]`` -33.9 (0)
     - 38.7
   * - 4, R0
     - ``scan_in[2]`` 555.2 of 400 (6)
     - ``dac_code[42]`` 555.8 of 600 (0)
     - ``sym_lo[10]`` 38.1 (0)
     - ``dac_code[65]`` -17.8 (0)
     - 24.1
   * - 5, MY
     - ``sym_lo[14]`` 413.6 of 400 (1)
     - ``dac_code[42]`` 471.2 of 600 (0)
     - ``sym_hi[15]`` 20.2 (0)
     - ``ring_out_data[3]`` 21.7 (3)
     - 26.6
   * - 6, R0
     - ``scan_in[1]`` 348.3 of 400 (0)
     - ``dac_code[124]`` 588.9 of 600 (0)
     - ``sym_hi[16]`` -92.6 (117)
     - ``ring_out_data[4]`` -50.9 (0)
     - -69.4
   * - 7, MY
     - ``scan_in[3]`` 386.4 of 400 (0)
     - ``scan_out[3]`` 872.1 of 500 (4)
     - ``sym_own[18]`` -87.0 (82)
     - ``dac_code[54]`` -141.8 (0)
     - -127.1

An output at FF is the hold that the outside asks of the lane. A positive figure is not granted by the budget's minimum of zero. No lane meets every budget at both corners. In the ``shift`` mode no budget is missed at SS, and at FF the same inputs of lanes 0, 1, 6 and 7 (82 to 117 ports, down to -88.7 ps) and lane 5's ring outputs miss as in the ``func`` mode.

The scan hops between rows miss at SS because the launching lane is clocked later than the capturing one (lane 1's last flip-flop of chain 1 at 802.5 ps, lane 2's first at 593.4 ps). At FF the row banks of rows 0 and 3 are clocked 155 to 191 ps before their lanes, which the hold delay at the lane inputs does not cover::

    Startpoint: u_spine.u_sym_fanout.g_row[3].sym_s2_east[18]$_DFF_P_
    Endpoint: u_lane6/sym_hi_p1[16]$_DFF_P_
                   329.9  329.9   clock network delay (propagated)
                   521.2  521.2   clock network delay (propagated)
                     2.8  521.9   library hold time
                          -69.4   slack (VIOLATED)

Lane 7's scan outputs feed the top's ``scan_out`` ports directly, through five buffers along the spine, so the 500 ps that a hop between lanes allows cannot hold there::

    Startpoint: u_lane7/u_learn/u_history/g_row[38].entry[1]$_DFF_P_
    Endpoint: scan_out[3] (output port clocked by clk)
                   823.5  823.5   clock network delay (propagated)
                   689.1 1689.1   clock network delay (propagated)
                  -400.0 1259.1   output external delay
                          -123.8   slack (VIOLATED)

Much of the lanes' lateness is the wire behind their clock pins, which neither level's sign-off sees as one net: the lane's own timing starts at its ``clk`` pin, and the top sees only the pin's capacitance in the lane's Liberty model. Joined, the net from the top's last clock buffer to lane 7's first takes 57.9 ps, and the slew there is 177.6 ps at SS::

      33.1   22.5   33.2  420.0 ^ wire16532/Y (BUFx16f_ASAP7_75t_SL)
            177.6   57.9  477.9 ^ u_lane7/clkbuf_regs_0_clk/A (BUFx8_ASAP7_75t_R)
       0.9   20.8   76.6  554.5 ^ u_lane7/clkbuf_regs_0_clk/Y (BUFx8_ASAP7_75t_R)

The top's clock tree of run 007 was the stock one. The trunk from mid-spine came with run 010.

Before and after
----------------

``make check-flat-timing`` had timed the lane of run 006 and the top of run 007 from the netlists and SPEF files of each level's sign-off run. That SPEF has ``|`` as its divider while the lane's names keep their ``/``, so most of the lane's nets were not found under ``read_spef -path`` (1,109,240 warnings of a net not found in each corner) and had no parasitics. Its constraints also leave out the memories' 10% derate.

The first run of ``make views``, on the same databases, read the views' SPEF of each level with ``read_spef -path``, which annotates every lane net, but OpenSTA keeps the two pieces of a boundary net apart: 1,835 drivers were only partly annotated, and a load across a partition pin saw no wire (0.0 ps from ``_5889_/Y`` to ``u_lane4/hold4500/A``, against 16.5 ps once joined). The lanes' clock pins are such loads, so the lanes' clocks came out early (lane 7's ``g_row[105].entry[11]`` at 708.6 ps against 820.9 ps at SS). The joined runs leave only the clock tree's dummy loads without parasitics (2,456 drivers on the lane of run 006, 2,552 on that of run 009). They also read the top's constraints as handed off, in which the port budgets count from the top's own registers. With the committed constraints read in the flat session they count from the mean over both levels, and ``err_data`` missed by up to 42.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure, ``func`` mode
     - ``check-flat-timing``, lane of run 006
     - Levels read apart, lane of run 006
     - Levels joined, lane of run 006
     - Levels joined, lane of run 009
   * - Setup at SS, whole block (ps)
     - +38.2
     - -8.7 (TNS -100.2)
     - -129.6 (TNS -437.7)
     - -127.1 (TNS -364.0)
   * - Hold at FF, whole block (ps)
     - -14.2 (TNS -1,099)
     - -5.9 (TNS -23.5)
     - -54.4 (TNS -5,715.5)
     - -69.4 (TNS -7,824.6)
   * - Top inputs into the spine, setup at SS (ps)
     - +48.1
     - +24.3
     - +8.8
     - +8.8
   * - Lanes over budget at SS
     - 0, 1, 4, 5
     - 0, 1, 2, 4, 7
     - 1, 2, 3, 4, 5, 7
     - 1, 2, 3, 4, 5, 7
   * - Lanes over budget at FF
     - 5, 6
     - 0, 1, 5, 6, 7
     - 0, 1, 5, 6, 7
     - 0, 1, 5, 6, 7

Not checked
-----------

In the ``shift`` mode ``scan_en`` holds the clock gates open, which OpenSTA passes no clock edge through, so ``scan_in[3:2]`` and ``scan_out[3:2]`` have no timed path in any lane and are listed as untimed.

In run 014 the top was built on the views and GDS of the same lane whose netlist and parasitics are read. The memories have a typical-only timing view, so paths through them are estimates. Coupling capacitance was extracted and taken to ground, and no crosstalk analysis was run. The platform has one set of extraction rules, so SS and FF share their parasitics. The join of the two SPEF files was checked by OpenSTA's annotation report and by the boundary paths above, not against an extraction of the merged layout. Clock slew at the lanes' clock pins was not measured against the 60 ps limit at TT.
