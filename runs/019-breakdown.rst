Run 019: release 1.1 measured by clock segment, hold cell and power group
=========================================================================

Release 1.2 shortens the clock and recovers the spine's hold area, and its split of the insertion
delay, its clock structure and its hold repair are to be set from release 1.1 as built. This record
measures release 1.1 on run 017's final databases, read in place and not rebuilt: the lane's
``eco/6_final.odb``, the trimmed top's ``trim/6_final.odb``, the hand-off views of run 017 (both
netlists and the joined flat parasitics at SS and FF) and the sign-off power reports of
``xpc_lane`` and ``xpc_top-trim``. Every figure below is of release 1.1, run 017's build.

Four scripts were added for it. ``scripts/clock_breakdown.sh`` (``make clock-breakdown``) writes the routed length of every
clock net of each level (``scripts/clock_wires.tcl``, one OpenROAD session per database) and then
runs ``scripts/clock_breakdown.tcl`` at SS and at FF, one corner per session, on the flat netlist
loaded as ``scripts/flat_load.tcl`` loads it for ``make check-clock-skew``.
``scripts/check_hold_cells.tcl`` (``make check-hold-cells``) counts the top's hold delay cells by
port group and fails above 1,000. Release 1.1 fails it, as it must, and its bad case
(``tests/cases/hold_cells_added.tcl``, two more delay cells behind every ``rxd_in`` bit) fails it at
3,033.

Clock insertion by segment
--------------------------

Each register's clock path is traced back to the clock port and cut into segments by the names
of its cells. A segment's delay is the arrival at the first input of the next segment (or at the
register's clock pin) less the arrival at its own first input, each arrival midway between early
and late as in ``make check-clock-skew``, so a register's segments add up to its latency. A cell's
output wire is in the cell's segment, and a tap's wire includes the lane's 1.1 µm from its clock
pin to the pin buffer. Delays are means over the registers that the segment serves. Cell counts
are per lane for lane segments.

The flat means reproduce the check's figures of run 017::

    MEAN clk SS 703.9 ps over 28235 registers, flat
    MEAN ring_clk SS 520.1 ps over 884 registers, flat
    MEAN clk FF 396.1 ps over 28235 registers, flat
    MEAN ring_clk FF 303.1 ps over 884 registers, flat

The 25,408 lane registers on ``clk`` average 703.7 ps at SS and 396.6 ps at FF, and the 2,827
spine registers 705.3 ps and 392.1 ps. Of a lane register's 703.7 ps at SS, 376.4 ps lies in the
top (port, trunk, branch and tap) and 327.3 ps in the lane (173.2 ps of 396.6 ps at FF).

.. list-table:: ``clk`` to the lanes' registers (25,408), release 1.1, run 017
   :header-rows: 1

   * - Segment
     - Registers
     - SS (ps)
     - FF (ps)
     - Stages
     - Cells
     - Wire (µm)
   * - Port and driving cell (SDC's BUFx2)
     - 25,408
     - 7.2
     - 3.9
     - 0
     - none
     - 0.2
   * - Trunk
     - 25,408
     - 93.1
     - 59.1
     - 2
     - 2 BUFx24
     - 122.1
   * - Branch, rows 0 to 3
     - 6,352 each
     - 246.4 / 238.9 / 241.6 / 238.7
     - 143.4 / 138.9 / 140.5 / 138.5
     - 6
     - 6 BUFx12
     - 316.0 / 318.0 / 313.2 / 315.4
   * - Tap, rows 0 to 3
     - 6,352 each
     - 34.3 / 36.6 / 34.3 / 33.9
     - 19.6 / 21.0 / 19.8 / 19.8
     - 1
     - 1 BUFx16f
     - 55.4 / 67.2 / 49.9 / 49.3
   * - Lane pin buffer
     - 25,408
     - 40.1
     - 22.0
     - 1
     - 1 BUFx12
     - 55.7
   * - Gate tree: delay ahead of its root
     - 15,360
     - 35.0
     - 18.4
     - 1
     - 1 BUFx8
     - 0.3
   * - Gate tree above the leaves
     - 15,360
     - 88.7
     - 46.8
     - 2
     - 5 BUFx8
     - 57.5
   * - Gate tree leaves
     - 15,360
     - 46.2
     - 24.1
     - 1
     - 32 BUFx8
     - 7.7
   * - ICGs
     - 15,360
     - 26.3
     - 12.5
     - 1
     - 128 ICGx1
     - 1.2
   * - Trees below the ICGs
     - 15,360
     - 97.2
     - 50.8
     - 2
     - 384 BUFx8
     - 104.9
   * - Register tree above the leaves
     - 10,048
     - 225.3
     - 121.7
     - 5
     - 12 BUFx12, 18 BUFx8
     - 209.6
   * - Lane ECO leaf delay cells
     - 2,104
     - 32.4
     - 16.5
     - 1
     - 37 (BUFx2 to BUFx8, HB1xp67 to HB3xp67)
     - 0.5
   * - Register tree leaves
     - 10,048
     - 45.3
     - 23.9
     - 1
     - 174 BUFx8
     - 10.1

The 15,360 registers behind the ICGs (the history, 1,920 per lane) reach 333.5 ps inside the lane
at SS, and the 10,048 on the register tree 317.5 ps. The 18 SRAM clock pins of a lane hang on the
register tree one level above its leaves (4 stages, 176.2 ps at SS and 96.6 ps at FF) and then on
their own BUFx12 (58.2 ps and 31.3 ps, 4.5 µm), and arrive at 652.5 ps at SS and 374.6 ps at FF.

.. list-table:: ``clk`` to the spine's registers (2,827) by leaf, release 1.1, run 017. Port 7.2 and 3.9 ps and trunk 93.0 and 59.0 ps as above.
   :header-rows: 1

   * - Leaf
     - Registers
     - Branch SS / FF (ps), wire (µm)
     - Tap SS / FF (ps)
     - Delay chain SS / FF (ps), cells
     - Tree below SS / FF (ps), stages
   * - North strip
     - 804
     - 252.9 / 148.5, 322.5
     - 31.1 / 17.8
     - 181.8 / 93.3, HB4xp67, HB3xp67, HB2xp67_SL, BUFx2_SL
     - 141.5 / 75.5, 3
   * - Middle
     - 802
     - 242.6 / 141.8, 316.8
     - 29.5 / 16.8
     - 168.8 / 82.8, 2 HB4xp67
     - 159.5 / 80.6, 3
   * - Row 0
     - 141
     - 246.4 / 143.4, 316.0
     - 34.0 / 19.3
     - 194.9 / 98.6, 2 HB4xp67, 2 HB1xp67_SL
     - 126.7 / 67.6, 3
   * - Row 1
     - 167
     - 238.9 / 138.9, 318.0
     - 38.1 / 22.3
     - 196.1 / 100.0, HB4xp67, HB4xp67_L, BUFx2
     - 131.1 / 66.7, 2
   * - Row 2
     - 165
     - 241.6 / 140.5, 313.2
     - 33.2 / 18.7
     - 207.4 / 105.0, 2 HB4xp67, HB2xp67_SL, HB1xp67_L
     - 122.3 / 65.1, 3
   * - Row 3
     - 131
     - 238.7 / 138.5, 315.4
     - 33.1 / 18.9
     - 209.3 / 108.5, 2 HB4xp67, HB4xp67_SL
     - 123.0 / 63.8, 3
   * - South strip
     - 617
     - 230.9 / 133.3, 313.6
     - 28.2 / 16.0
     - 210.2 / 108.9, 2 HB4xp67, HB3xp67_SL, BUFx2_SL
     - 140.0 / 73.1, 3

Every branch has six BUFx12 over 313 to 323 µm and a BUFx16f tap, and its delay scales from SS to
FF by 0.58 to 0.59. The delay chains scale by 0.49 to 0.52. With the trees below them they take
322 to 350 ps at SS (south strip the most), against the lanes' 327 ps behind their pin.

``ring_clk`` has the same port (7.2 and 3.9 ps), trunk (93.1 and 59.0 ps, 2 BUFx24, 122.3 µm) and
branches (235.1 to 245.7 ps at SS, 134.9 to 143.7 ps at FF, 315 to 321 µm). Its 848 lane registers
then take a tap of 32.6 to 36.7 ps (45 to 77 µm), the lane's pin buffer (44.4 and 25.7 ps, 68.5 µm)
and the lane's tree (2 stages of BUFx8, 100.2 and 55.1 ps, 78.0 µm). Its 36 spine registers are
34 behind the north tap (29.6 ps, a chain of HB4xp67_SL and BUFx2 of 72.0 ps and a tree of 78.1
ps at SS) and two behind row 0's tap.

Hold delay cells at the top
---------------------------

A hold delay cell is recognised by its name as one of repair_timing's hold buffers (``hold<n>``)
or of the top ECO's (``eco_hold_<n>``), and otherwise as any HB1xp67 to HB4xp67 off the clock
network (names ``clk_*`` and ``ring_clk_*`` are the chains). Its bit is found by walking back
through buffers and delay cells to an input port, a lane pin or a spine cell. The final top holds
2,007, all named ``hold<n>`` by the hold repair of the top's clock tree stage (none by the ECO,
and no stray delay cell): 1,946 HB3xp67_ASAP7_75t_R, 60 BUFx2_ASAP7_75t_R and one
BUFx3_ASAP7_75t_R. No HB1xp67, HB2xp67 or HB4xp67 was used. No hold cell sits on a path from a
lane pin (``dac_code``, ``ring_out``, ``scan_out``) or from ``scan_in``::

    FAIL xpc_top hold delay cells: 2007 (at most 1000): err_data 208, other ports (scan_en) 3, ring_in_* 9, rxd_in 1073, spine logic to spine registers 1, spine registers to spine registers 103, sym_valid/sym_data 610

The need per bit is an estimate. With the cells in place, each bit's worst hold path through its
cells was timed flat at SS and at FF (slack S), and the cells' own early delays on that path were
summed at FF (D, the Liberty arc delay, mean of rise and fall, times the 0.95 early derate). The
bit's slack without its cells is taken as S − D, so its need is D − S. The estimate leaves out the
change of load and slew that removing the cells would bring and keeps their wires. The binding
corner is the one with the smaller S.

.. list-table:: Hold delay cells on release 1.1's final top (trim/6_final.odb, run 017), need per bit estimated at FF
   :header-rows: 1

   * - Group
     - Bits
     - Cells
     - Bits with 1 / 2 / 3+ cells
     - Cells added at FF, D (ps)
     - Slack at FF, S (ps)
     - Need, D − S (ps), mean (range)
     - Binding
   * - ``sym_valid``, ``sym_data``
     - 289
     - 610
     - 0 / 257 / 32
     - 73.9
     - 32.5 (min 15.7)
     - 41.4 (32.1 to 51.4)
     - FF for all
   * - ``err_data``
     - 104
     - 208
     - 0 / 104 / 0
     - 63.9
     - 22.6 (min 15.5)
     - 41.2 (27.7 to 45.0)
     - FF for all
   * - ``rxd_in``
     - 513
     - 1,073
     - 0 / 466 / 47
     - 69.9
     - 29.4 (min 15.8)
     - 40.5 (35.9 to 48.8)
     - FF for all
   * - ``ring_in_*``
     - 9
     - 9
     - 9 / 0 / 0
     - 35.9
     - 25.7
     - 10.2 (-4.1 to 13.6)
     - FF for all
   * - ``scan_en``
     - 1
     - 3 (2 HB3xp67, 1 BUFx3)
     - 0 / 0 / 1
     - not measured
     - not measured
     - not measured (no path in ``func``)
     -
   * - Spine S1b to S2 and others
     - 103
     - 104 (60 BUFx2, 44 HB3xp67)
     - 102 / 1 / 0
     - 25.5
     - 32.1
     - -6.6, 85 bits below zero
     - FF for all

The 906 input bits carry 1,891 of the cells, 2.09 per bit, with a need of about 41 ps each at FF,
against the plan's 27 ps. One HB3xp67 adds 32 to 35 ps at FF on these paths, so the repair
stacked two and left 23 to 33 ps of slack on average (at least 15.5 ps). At SS the same bits keep 58 to 92 ps on average. The
spine's register-to-register cells (S1b to the row banks, 100 of them) show a negative need, so
they appear not to be needed on the final parasitics. That is an estimate and was not tried.

The top's 15,580 placed cells (synthesis: 5,880) are, by name and type:

.. list-table:: Placed cells of the final top, release 1.1, run 017
   :header-rows: 1

   * - Group
     - Membership rule
     - Cells
   * - Repeaters
     - ``place<n>`` (timing-driven global placement's repair), ``wire<n>``, ``load_slew<n>``, ``eco_slew_<n>``
     - 4,544 (3,995, 471, 77, 1)
   * - Registers
     - sequential master
     - 2,863
   * - Logic
     - every other cell (2,865 of them inverters, mainly on the registers' QN)
     - 3,000
   * - Port buffers
     - ``input<n>``, ``output<n>``
     - 2,464
   * - Hold delay cells
     - as above
     - 2,007
   * - Clock network
     - ``clk_*``, ``ring_clk_*``, ``clkbuf_*``, ``clkload*``
     - 638
   * - Tie cells
     - TIE masters
     - 64

Power by group at TT on the workload
------------------------------------

Each sign-off report's ``instances.tsv`` gives every instance's power at TT on the workload
(mode ``func``). Instances were summed by group with the membership rules of the table above, and
the clock network further split by name: ``clkbuf_*`` (tree builder), ``clkload*`` (the tree
builder's dummy loads), ``clk_*_delay_*`` (the spine's chains), the trunk, branch, tap and lane pin
buffers and the lane's ``clock_tree_delay``, ``clock_port_delay_*`` (the lane ECO's leaf delay
cells), ``sram_clock_buffer_*`` and the ICGs. The register groups include each register's clock
pin, because the report gives power per instance only. Taps, decaps and fill draw none.

.. list-table:: Power at TT on the workload (mW), sign-off of run 017
   :header-rows: 1

   * - Group
     - Lane (``xpc_lane``)
     - Top's own cells (``xpc_top-trim``)
   * - SRAMs, the Liberty typical view
     - 99.29 (18)
     - 
   * - SRAMs, 1.2 mW each added by sign-off
     - 21.60 (derived: 129.75 less the instances' 108.15)
     - 
   * - Clock tree buffers (tree builder)
     - 1.823 (634)
     - 2.420 (321)
   * - Trunk, branches, taps, pin buffers, root delay
     - 0.015 (3)
     - 0.485 (88)
   * - Spine delay chains
     - 
     - 0.027 (27)
   * - Lane ECO leaf delay cells
     - 0.069 (37)
     - 
   * - SRAM clock buffers
     - 0.639 (36)
     - 
   * - ICGs
     - 0.046 (128)
     - 
   * - Dummy loads
     - 0.238 (293)
     - 0.394 (202)
   * - Clock network in all
     - 2.831 (sign-off's clock figure 2.831)
     - 3.327 (sign-off's 3.327)
   * - Registers, with their clock pins
     - 2.703 (3,282)
     - 5.888 (2,863)
   * - Logic
     - 1.734 (8,554)
     - 3.887 (3,000)
   * - Repeaters
     - 1.255 (1,343)
     - 10.632 (4,544)
   * - Port buffers
     - 0.229 (273, with 10 scan port buffers)
     - 3.688 (2,464)
   * - Hold delay cells
     - 0.115 (1,229)
     - 0.708 (2,007)
   * - Total
     - 129.75
     - 28.13, and 8 lanes at 30.4 each: 271.33

Each lane's fixed 30.4 mW in the top is 129.75 mW less the 99.3 mW of the SRAM view, that is the
18 SRAMs at 1.2 mW (21.6 mW) and the lane's cells (8.9 mW, of which 2.8 mW are its clock network).
The block's clock network draws 3.3 mW at the top and 8 x 2.8 mW in the lanes, 26.0 mW in all.

Not measured
------------

- The clock pin power of the registers, which the instance report does not separate.
- The hold need of the ``scan_en`` bit, which ``func`` holds constant, and hold in ``shift``.
- The need per bit rests on the cells' arc delays and does not retime the top without them.
- The lane's own 1,229 hold cells were summed for power but not grouped by port.
- ``check_hold_cells.tcl`` ran on release 1.1's final top (FAIL at 2,007, as expected) and with
  its bad case (``tests/cases/hold_cells_added.tcl``, 1,026 more cells on ``rxd_in``: FAIL at
  3,033). No database under 1,000 cells exists yet, so its PASS line has not been seen.
