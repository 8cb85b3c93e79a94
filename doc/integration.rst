Integration notes
=================

Stromboli-XPC is delivered as one hard block, ``xpc_top``, which contains the spine and eight lane partitions. It takes symbols from the FEC encoder on its north edge and errors from the observation receiver on its south edge. Each lane's 128-bit DAC bus leaves from the west or east edge beside its partition, and the 513-bit receive data bus passes from the south edge to the north edge in three cycles. The die is 243.536 × 640.04 µm (155,872.8 µm², run 008), which is frozen with the RTL as the top's die-area goal of 155,900 µm². What is seen at the ports is defined in the Interface specification.

Views
-----

``make views`` builds every view from each level's final database, after ``make signoff`` or the flow targets of both levels. None of them is kept in the repository, and each is read back once written.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Level
     - Notes
   * - GDS
     - ``xpc_top``
     - Complete layout, with the lane's GDS merged into its eight instances.
   * - Verilog netlist
     - ``xpc_top`` and ``xpc_lane``
     - Final netlists with the scan chains stitched. The top's netlist instantiates ``xpc_lane``.
   * - LEF abstract
     - ``xpc_top`` and ``xpc_lane``
     - Outline, signal pins, supply pins and obstructions.
   * - Liberty timing model
     - ``xpc_top`` and ``xpc_lane``
     - One file per corner: slow (SS, 0.63 V, 100 °C), typical (TT, 0.7 V, 25 °C) and fast (FF, 0.77 V, 0 °C).
   * - SPEF
     - ``xpc_top`` and ``xpc_lane``
     - Extracted parasitics at SS, TT and FF, for timing across both levels.
   * - SDC
     - ``xpc_top`` and ``xpc_lane``
     - One file per mode, ``func`` and ``shift``. The lane also has its port budgets as SDC and as a table, per mode.
   * - Lane pin order
     - ``xpc_lane``
     - The spine-edge pin order of the lane's own layout and of each of its eight instances.
   * - Flat timing reports
     - both levels
     - Every boundary path of all eight lane contexts against its budget, setup at SS and hold at FF, in both modes.

The partition's abstract, its budgets and its pin order are described in the Partition abstract. Figures that rest on the memories' typical-only timing view, or on the lane's abstract, are estimates (Specification, *Memories*).

Ports
-----

Input budgets are the external delay from the clock edge to the port, and output budgets the time that the outside needs before the next edge. They count from the mean clock arrival at the block's registers (see *Clocks*), which the Liberty views include. Minimum delays are zero. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load of 10 fF on each output. Every port other than the clocks has a BUFx6f of its own at the block's edge.

.. list-table::
   :header-rows: 1
   :widths: 32 16 12 12 28

   * - Ports
     - Edge
     - Clock
     - Pins
     - Budget
   * - ``sym_valid``, ``sym_data``
     - north
     - ``clk``
     - 289
     - input 500 ps
   * - ``rxd_out``
     - north
     - ``clk``
     - 513
     - output 400 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - north
     - ``ring_clk``
     - 9
     - input 4 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - north
     - ``ring_clk``
     - 9
     - output 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - north
     -
     - 2
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - both
     - 11
     - 4 ns each way in ``shift``, 400 ps for chains 0 to 3 and 4 ns for chain 4 in ``func``
   * - ``err_data``
     - south
     - ``clk``
     - 104
     - input 550 ps
   * - ``rxd_in``
     - south
     - ``clk``
     - 513
     - input 400 ps
   * - ``dac0_code``, ``dac2_code``, ``dac4_code``, ``dac6_code``
     - west
     - ``clk``
     - 512
     - output 450 ps
   * - ``clk``, ``ring_clk``
     - west, in the channel between rows 1 and 2
     -
     - 2
     -
   * - ``dac1_code``, ``dac3_code``, ``dac5_code``, ``dac7_code``
     - east
     - ``clk``
     - 512
     - output 450 ps

The north and south pins lie on M5, two tracks apart and centred on the spine. The north edge carries, from west to east, half of ``rxd_out``, lanes 0 to 3 of ``sym_data``, the control pins, lanes 4 to 7 of ``sym_data`` and the other half of ``rxd_out``. The south edge carries half of ``rxd_in``, ``err_data`` and the other half of ``rxd_in``. Lane *l* sits in row ⌊*l* / 2⌋ from the north, even lanes in the west half and odd lanes in the east half. Each DAC pin lies on the block edge level with its lane's own pin and on that pin's layer (M6). The clock pins are on M4.

Latency and alignment
---------------------

Symbols sampled at edge *k* give DAC codes seen at edge *k* + 8, in every lane and for every phase. The latency is exactly 8 cycles, without exception, so the lanes stay aligned with each other and with the neighbouring slices.

The observation receiver must observe the same phase sequence as the lanes. It restarts the sequence at ``SEQUENCE.start`` on the first valid cycle after ``sym_valid`` was low, and on all remaining cycles, valid or not, advances it by ``SEQUENCE.step`` modulo 16. ``OBS_LATENCY`` is set to *m* − *k* − 1, where *k* is the edge at which a symbol is sampled on ``sym_data`` and *m* the edge at which its error is sampled on ``err_data``. The allowed loop is therefore 2 to 129 cycles. A core reset also restarts every lane's sequence, which the receiver cannot see, so after a core reset ``sym_valid`` must be low for at least one cycle before learning is enabled.

Pass-through bus
----------------

``rxd_out`` seen at edge *k* + 3 equals ``rxd_in`` sampled at edge *k*, and the chip's latency for this bus already counts these three stages. The stages are placed in the south strip under the ``rxd_in`` pins, at the middle of the spine between rows 1 and 2, and in the north strip under the ``rxd_out`` pins, so each hop is about 310 µm of spine. The stages have no reset, so ``rxd_out`` is undefined for the first three cycles after power-up.

Clocks
------

``clk`` and ``ring_clk`` enter on the west edge, level with the channel between rows 1 and 2. Each runs along that channel to a branch point at the middle of the spine, from where matched branches reach a tap at each row and the north and south strips (Specification, *Clock distribution*). The registers of the spine are balanced against the lanes' registers, whose insertion delay the partition's views carry.

Port budgets count from the mean clock arrival at the block's registers, and the Liberty timing model of the top includes that insertion delay. It is 440.2 ps at SS and 286.2 ps at FF on average over the block's 28,235 registers on ``clk``, and 312.2 ps and 215.3 ps over its 884 registers on ``ring_clk`` (flat timing of run 023, release 1.2, with the SDC's driving cell on the clock ports). Release 1.1's block took 703.9 ps and 396.1 ps for ``clk`` (run 017), so a chip clock balanced to release 1.1 must be brought about 264 ps later at SS and 110 ps later at FF for release 1.2. A chip clock that is balanced to this block should be balanced to the mean arrival of its Liberty view.

The registers on port paths sit within 30 ps of their clock's mean arrival, at SS and at FF, across both levels. Flat timing of run 023 measures 10.4 ps at SS and 7.5 ps at FF for ``clk``, and 3.7 ps and 7.3 ps for ``ring_clk``. The top's own registers and the lanes' means keep within 7.2 ps of the block's mean, inside its share of 12 ps.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Description
     - Requirement
   * - ``rst_n``
     - Core reset, active low, asynchronous at the port.
     - Low for at least 64 ``clk`` cycles.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous at the port.
     - Low for at least 6 ``ring_clk`` cycles.

Both clocks must run while either reset is asserted. The resets can be asserted alone or together and in either order, and each can be released at any time after its minimum length. The block takes data at its ports from the second ``clk`` edge after the first edge that samples ``rst_n`` high. After every core reset each lane runs a clear of 132 ``clk`` cycles. During the clear corrections are zero and ring accesses to accumulators wait, while register accesses are served normally. Requests to a lane whose core domain is in reset are answered with an error response, and a ring reset discards every packet on the ring without a response. The effect of each reset alone is given in the Interface specification, *Clocks and resets*.

Power
-----

The block has one supply pair, VDD and VSS, with its supply pins on the M9 straps of the top's M8 and M9 mesh. It is fed from a flip-chip bump array at 35 µm pitch with VDD and VSS alternating, so that each rail has a bump every 50 µm. Over the die that is 126 bumps, 63 per rail. The static drop is analysed with each source taken as the M9 strap of its own net under a 16 µm pad, given as five points 4 µm apart along the strap. A chip that feeds the block in another way must repeat that analysis.

The specification allows 3% static drop per rail inside the block, shared as 1.25% in each partition and 1.75% at the top. Drop in the bumps, the package and the chip grid above M9 is not included. The top's analysis loads each lane with 30.4 mW, its power on the workload with each memory at the specification's 1.2 mW, and the spine with its own power on the workload. The measured power of the workload is recorded in the runs table.

Scan
----

The block has five scan chains. Chains 0 to 3 are clocked by ``clk`` and chain 4 by ``ring_clk``. Each chain runs from ``scan_in`` through lanes 0 to 7 and then through the spine's flip-flops of that chain, from the south strip to the north strip, and ends beside its ``scan_out`` pin. No chain mixes clocks, so the chains contain no lock-up latches.

.. list-table:: Chain lengths in flip-flops (lane of run 005, spine of run 007)
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Chain
     - Each lane
     - Spine
     - Block
     - Data at ``scan_out``
   * - 0
     - 790
     - 702
     - 7,022
     - as shifted in
   * - 1
     - 791
     - 702
     - 7,030
     - as shifted in
   * - 2
     - 791
     - 702
     - 7,030
     - as shifted in
   * - 3
     - 791
     - 703
     - 7,031
     - inverted
   * - 4
     - 100
     - 34
     - 834
     - as shifted in

Every flip-flop has an inverting scan path (SDFH with QN), so a chain with an odd number of flip-flops inverts its data. The eight lanes add an even number, so the spine's part alone decides. The synchronizers' flip-flops (12 in each lane and 20 in the spine) are on no chain.

Shifting uses the ``shift`` mode, with both clocks at 10 ns (100 MHz) and ``scan_en`` at 1. A load of the longest chain takes 7,031 cycles, or 70.3 µs. Capture uses the functional mode with ``scan_en`` at 0. ``scan_en`` must be 0 in normal operation.

Ring programming
----------------

The host sends five-byte packets on ``ring_in_*`` with ``frame`` set on the first byte, keeps one request outstanding and matches each response by order and address. The first byte of a request is {hop, op}, where the hop is the target's position (0 for the root and *l* + 1 for lane *l*) and the op is ``0x1`` for a read or ``0x2`` for a write. Bytes 1 and 2 carry the address and bytes 3 and 4 the write data, high byte first. A lane's register map is in the Interface specification, *Registers*.

.. list-table:: Example packets
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Request bytes
     - Response bytes
   * - Read the root's ``IDENT``
     - ``01 00 00 00 00``
     - ``09 00 00 58 54``
   * - Read ``IDENT`` of lane 3
     - ``41 00 00 00 00``
     - ``09 00 00 58 10``
   * - Write ``0x0055`` to ``LEVEL1`` of lane 3
     - ``42 00 09 00 55``
     - ``0A 00 09 00 55``

A lane is brought up as follows, after both resets:

1. Identify the block and every lane by reading the root's ``IDENT`` (``0x5854``) and each lane's ``IDENT`` (``0x5810``, 16 phases).
2. Write ``LEVEL0`` to ``LEVEL3`` and ``IDLE_CODE`` in each lane, then ``MU``, ``OBS_LATENCY`` and ``SEQUENCE``. A new ``SEQUENCE`` applies from the next restart, so ``sym_valid`` must be low for at least one cycle after it is written.
3. Set the lanes' bits in the root's ``ERR_ENABLE`` (all set after a ring reset).
4. Enable learning by writing ``0x0003`` to ``CONTROL`` (``corr_en`` and ``learn_en``).
5. Clear the tables by writing ``0x0007`` to ``CONTROL``, then read ``CONTROL`` until bit 2 reads 0.

An error response (op ``0xF``) means that the target was busy or its core domain in reset, that the op was unknown, or that the hop count was above 8. The request can be sent again, and a write repeated in this way is harmless. A request that gets no response was discarded by a ring reset and must be timed out by the host.

The ring runs from ``ring_in_*`` through the root in the north strip and lanes 0 to 7 back to ``ring_out_*``. Lane 7 sits in row 3, so the last hop runs about 500 µm up the spine to the north strip.

The lane partition
------------------

The lane partition is hardened once and placed eight times. Lanes 0, 2, 4 and 6 are placed in R0 on the west side, and lanes 1, 3, 5 and 7 mirrored about the vertical axis (MY) on the east side. Its outline is 96.768 × 145.26 µm (14,056.5 µm², run 006), frozen with the RTL as the lane's die-area goal of 14,060 µm².

The 128 ``dac_code`` pins lie on the outer edge and the 147 other pins on the spine edge, all on M6 between the supply straps. Mirroring keeps every pin at its height, so one pin order serves both orientations. Along the spine edge, from south to north, come ``scan_en`` and the ``scan_in`` pins, ``err_in``, ``sym_valid`` and the own symbols 0 and 1, the symbol pins of bits 0 to 15 interleaved as ``sym_lo[k]``, ``sym_own[k+2]``, ``sym_hi[k]``, the clock and reset pins at mid-height, bits 16 to 31 interleaved alike, the own symbols 34 and 35, the ring pins and the ``scan_out`` pins. In each row the shared symbol nets of the two lanes then cross the spine side by side with a jog of one pin slot, and no spine net crosses another. The DAC pins run in bit order from south to north in both orientations.

The partition's supply pins are its M6 straps. The top reaches them from M7 straps over every lane pin and keeps M1 to M6 out of the partitions, except for a margin along each edge that leaves every lane pin reachable on its own layer. Only M7 crosses a partition.

Every lane port has a budget of its own, which holds in all eight places of the lane. The inputs from the spine's row registers take 400 ps, ``dac_code`` takes 600 ps (the top's 450 ps and 150 ps for the edge buffer), and the ring and scan ports take 5.5 ns at the input and 5 ns at the output. In the ``func`` mode the inputs of scan chains 0 to 3 take 650 ps and their outputs 700 ps, so that a hop between lanes fits the core clock with 350 ps for the wire between them. The derivation is in the Specification, *Lane budgets*.

The lane's Liberty views limit the slew at every pin to 320 ps at the outputs and 304 ps at the inputs, which is the cells' own limit less what the lane's wire from the pin adds. The top's repair and sign-off hold the wires between lanes to these limits, and so must any other user of the partition.

What was not checked
--------------------

* The top's drop analysis loads each lane at 30.31 mW, the lane's own sign-off power with each memory at the specification's 1.2 mW (129.61 mW in run 023) less the 99.3 mW that the memories' view adds. Run 023 measures 0.98% at the top and 0.66% in the lane.
* Every figure through a memory rests on its typical-only timing view, derated by 10%, and is an estimate. In the lane's own drop analysis each memory draws its Liberty power of about 5.5 mW with the specification's 1.2 mW added, which is more than the specification assumes.
* DRC ran on the windows of the die that sign-off draws (36 of 150 in the lane, run 009), and its markers lie in rules that stock blocks break too.
* DRC of the top ran on 325 of its 1,625 windows (run 023).
* The top's hold margin at FF is +1.9 ps in its sign-off and +0.3 ps in the flat timing, on input bits into the north strip's registers (run 023).
* The top's reset crossings into the lanes are taken on their reason, because each lane synchronizes both resets inside, which the lane's own sign-off checks.
* The drop in the bumps, the package and the chip grid above M9 is outside the block and is not analysed.

Release 1.3 is signed off: run 025 gives SIGNOFF PASS at both levels on the databases of release 1.2, every one of the project's own checks passes, and the pending list is empty.
