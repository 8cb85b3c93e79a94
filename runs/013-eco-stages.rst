Run 013: slew limits at the lane pins, and ECO stages on extracted parasitics
=============================================================================

Run 012 left one slew pin over the limit at the top and a flat clock window of 46.0 ps at SS.
Three faults were found on its databases, and each was fixed at its cause before the whole
sign-off of run 014. The figures below come from the flow's SPEF of each database, timed in
OpenROAD with the flow's constraints, unless they name the sign-off.

Slew at the lane pins
---------------------

The lane's timing models, as ``write_timing_model`` writes them, carry no ``max_transition``. The
top's repair and its sign-off therefore saw no limit at any lane pin. On sign-off's SS parasitics of
run 012, 46 lane inputs were over the cells' 320 ps, on the ring and scan hops between lanes (180 to
340 µm of unrepeated wire from one lane's output to the next lane's input) and on ``ring_rst_n``::

    Slew 678.6 ps at u_lane2/scan_in[4] on lane_scan_out[9]
    Slew 475.0 ps at u_lane6/ring_in_data[0] on lane_ring_data[40]
    Slew 360.8 ps at u_lane6/ring_rst_n on net16428

Inside the lane each of these pins drives a buffer whose input is held to 320 ps, which only a flat
electrical check would have seen. The lane's views now add ``max_transition`` to every pin: 320 ps
on outputs, and on inputs 320 ps less the slew that the lane's own wire from the pin to its first
cells adds (15.8 ps at most, so 304 ps). The top was rebuilt on these views from synthesis (run 013,
8 threads, with the lane of run 009). Its repair buffered those wires, and no load in the top came
within 10% of its limit on the routed database.

ECO stage at the top
--------------------

``flow/xpc_top/eco.tcl`` now runs on a copy of the top's routed database (``make top-final``), as the
lane's ECO does. It reads the SPEF at both corners and then the SDC, so that the reference register
for the mean clock arrival is chosen on extracted timing, and then:

* sizes the last delay cell of each branch's chain again, among the trim cells of the flow, for the
  least distance of the branch's port registers from the lanes' registers at either corner,
* puts an ``HB1xp67`` ahead of every register whose hold slack is under 4 ps where setup has 60 ps,
* repeats every wire with a load over 288 ps at SS, one ``BUFx4f`` for each started 100 µm of its
  longest span, placed on the line from driver to load and moved into the spine out of any lane,
* legalises only the new and resized cells and routes their nets again.

On run 012 the last step found the two pass-through wires of the south strip
(``rxd_south[492]`` 322.1 ps and ``rxd_south[4]`` 305.2 ps), the same figures that sign-off
reported. On run 013 it found none. The branch trims on run 013, distance of the branch's port
registers from the lanes' registers, worst of SS and FF:

.. list-table::
   :header-rows: 1

   * - Branch
     - Port registers
     - Before (ps)
     - After (ps)
     - Last cell
   * - ``clk`` row 0
     - 131
     - 10.1
     - 7.1
     - HB1xp67 LVT to BUFx2 LVT
   * - ``clk`` row 1
     - 163
     - 18.5
     - 8.0
     - HB4xp67 LVT to HB4xp67 SLVT
   * - ``clk`` row 2
     - 163
     - 5.8
     - 5.8
     - unchanged
   * - ``clk`` row 3
     - 131
     - 7.2
     - 7.2
     - unchanged
   * - ``clk`` south strip
     - 617
     - 13.8
     - 11.0
     - HB2xp67 SLVT to HB2xp67 LVT
   * - ``clk`` north strip
     - 802
     - 12.3
     - 12.3
     - unchanged
   * - ``ring_clk`` north strip
     - 32
     - 9.4
     - 9.4
     - unchanged

The north strip's registers spread over about 10 ps among themselves, so no size of the last cell
brings all of them within 12 ps at both corners. No hold endpoint was under 4 ps. Detailed routing
of the four resized cells' nets took 24 minutes on 8 threads, most of it in the router's passes over
the whole die, and ended with no violation. This database was not judged by sign-off, because the
lane changed under it (below).

Port registers of the lane
--------------------------

On extracted parasitics the lane's port registers spread from -39.3 to +12.9 ps about the lane's
mean at SS, and from -17.8 to +11.3 ps at FF. The flow's estimate on placement parasitics had read
23.6 ps. The early ones are the DAC-edge output registers on five leaves at about -39 ps, the symbol
input registers on the leaves near the middle of the lane at about -25 ps, and the DAC-edge leaves
near the south corner at about -21 ps.

``flow/xpc_lane/port_skew.tcl`` runs first in the lane's ECO (``flow/xpc_lane/eco_clock.tcl``) on the
routed database with its SPEF. It puts a delay cell ahead of each of the 37 leaf buffers whose port
registers lie more than 7 ps early at either corner, and chooses each cell, among BUFx2 to BUFx8 and
HB1xp67 to HB4xp67 in three thresholds, for the least distance of that leaf's port registers from
the mean at both corners, twice, the second time about the mean that the first choice gives. The
limit of 7 ps is under the 12 ps aimed at, because the rerouted net that feeds a leaf moved its
registers by up to 4 ps in a first trial with a limit of 10 ps, which ended at -13.1 ps. The lane is
then extracted again, and the hold stage runs on the new database and its parasitics.

The hold stage used to read the SDC before the SPEF, so the reference register for the mean arrival
was chosen on unextracted timing. Read that way, it mended 9 endpoints and left one at -1.0 ps at
FF. It now reads the SPEF, the SDC and the SPEF again, and mended 20.

.. list-table:: Lane of run 009 with the new ECO (``make lane-final``), whole sign-off
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 013
   * - Port registers about the lane's mean at SS
     - -39.3 to +12.9 ps
     - -8.1 to +11.3 ps
   * - The same at FF
     - -17.8 to +11.3 ps
     - -4.7 to +10.4 ps
   * - Setup at SS, hold at FF (sign-off)
     - +31.2 ps, +4.1 ps
     - +34.3 ps, +4.1 ps
   * - Port skew, clock pin slew at TT (sign-off)
     - 39.3 ps, 52.9 ps
     - 11.3 ps, 52.9 ps
   * - Static drop (sign-off)
     - 0.73%
     - 0.73%
   * - Cells added by the ECO
     - 10 hold
     - 37 clock, 20 hold

``signoff run signoff/xpc_lane.toml`` on this lane (6 threads, 12 minutes, beside other runs) ended
``SIGNOFF PASS xpc_lane: 29 passed``. The window figures at FF and the early side were measured on the flow's SPEF
of the database. The ECO took about 5 minutes, 3 of them in detailed routing.

Chain inputs between lanes
--------------------------

In the ``func`` mode the scan chains' inputs had 400 ps and their outputs 500 ps. The two together
are 900 ps, less than the 1 ns hop between lanes that they share, so flat timing of run 012 found
the hops up to 161.8 ps over the input budget with +149.6 ps of flat slack. The input budget is now
650 ps, the previous lane's 500 ps and up to 150 ps of repeated wire. Inside, the chain inputs had
+318 ps of slack against 400 ps on sign-off's parasitics of run 009. The flow's own constraints keep
400 ps, so the lane's layout is unchanged.

Parallel sign-off
-----------------

``make signoff`` now runs the lane's sign-off beside the top's flow and the top's sign-off beside the
views and checks (``make -j 2`` in two phases). Under ``-j 2`` the flow started its two synthesis
steps at once, and the second found no input. The flow's own make now runs one job at a time.
