Specification
=============

Stromboli-XPC is the cross-lane crosstalk precompensator slice of a PAM4 optical transmit DSP, built in ASAP7 for a core clock of 1.0 GHz. Every cycle it takes 16 phases of PAM4 symbols for each of eight lanes, maps each symbol to an 8-bit DAC code and adds a signed correction. The correction is read from a table of 1,024 entries, indexed by the symbol's previous, current and next symbols in its own lane and by the current symbols of both neighbour lanes. Each lane learns its table in place from the errors that an observation receiver returns, one error per lane and cycle. A control ring on its own clock reaches the configuration, the counters and the learning accumulators. The block also carries the 513-bit receive data bus up its spine in exactly three register stages.

Behaviour at the ports and registers is defined by the Interface specification and is not repeated here. Figures taken from the kit or from the specification's limits are marked as such. A measured figure names the run that made it, and the runs are listed in the runs table. Figures that pass through a memory, which has a typical timing view only, and figures taken from the lane's abstract are estimates. The remaining figures are planning estimates and are marked as such.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Module
     - Instances
     - Placement
   * - Block top
     - ``xpc_top``
     - 1
     - Die of 243.536 × 640.04 µm (see *Floorplan*).
   * - Spine, part of the top
     - ``xpc_spine``
     - 1
     - North and south strips, and the vertical spine between the partition pairs.
   * - Lane partition, hardened
     - ``xpc_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - Die of 96.768 × 145.26 µm, in rows 0 to 3 from the north. Lane 2\ *r* is west in R0 and lane 2\ *r* + 1 is east in MY.

The lane partition is hardened once and placed eight times, four of them mirrored, and each level has its own sign-off configuration. The spine contains the symbol capture and row banks (``xpc_sym_fanout``), the error capture and row registers (``xpc_err_fanout``), the pass-through stages (``xpc_rxd_pipe``) and the ring root (``xpc_ring_root``). A lane contains the datapath of its 16 phases, the learning unit (``xpc_learn``), the ring node (``xpc_ring_node``) and the register block (``xpc_lane_regs``). Memories, clock gates and synchronizers are used only through the wrappers ``xpc_ram_128x64``, ``xpc_clock_gate``, ``xpc_sync`` and ``xpc_reset_sync``.

Number of phases
^^^^^^^^^^^^^^^^

The number of phases is the parameter ``PHASES`` in ``xpc_pkg``. ``PHASES`` = 16 is the supported value, which gives 18 memories per lane and 144 in the block. The specification also accepts 14, and a build at 14 would need the following changes:

* The observation phase sequencer in ``xpc_learn`` counts modulo 16 and must count modulo ``PHASES``. ``SEQUENCE.start`` must then stay below ``PHASES``.
* The Interface specification is written for 16 phases. Its port widths change (``sym_data`` to 32 bits per lane and 256 in all, ``sym_lo`` and ``sym_hi`` to 28 bits, ``dac_code`` to 112 bits per lane), and so does ``IDENT`` of every lane (``0x580E``, which the RTL derives from ``PHASES``).
* Each lane holds 16 memories instead of 18, so the four table columns of the floorplan, the outline, its die-area goal and the top's die change with it.
* The reference model and the testbench are written for 16 phases.

Pipeline
--------

Symbols sampled at edge *k* give DAC codes seen at edge *k* + 8 in every lane. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 10 50

   * - Stage
     - Level
     - Placement
     - Edge
     - Contents
   * - S1
     - spine
     - north strip
     - *k*
     - ``sym_valid`` and ``sym_data``, 289 flip-flops.
   * - S1b
     - spine
     - middle of the spine, between rows 1 and 2
     - *k* + 1
     - The same 289 bits.
   * - S2
     - spine
     - beside each row
     - *k* + 2
     - One bank per row with the row's two lanes (36 bits each), their outer neighbours (32 bits each) and valid. Rows 1 and 2 hold 137 bits. Rows 0 and 3 hold 105, and the missing neighbour's symbols are tied to zero.
   * - P1
     - lane
     - spine-edge region
     - *k* + 3
     - Port registers for ``sym_own``, ``sym_lo``, ``sym_hi``, ``sym_valid`` and ``err_in``.
   * - P2
     - lane
     - table macros
     - *k* + 4
     - Each phase's table copy latches its word address (index[9:3]). The byte number and the current symbol are carried in registers.
   * - P3
     - lane
     - channels between facing table columns
     - *k* + 5
     - The correction byte of each phase, selected from the 64-bit read word.
   * - P4
     - lane
     - DAC strip
     - *k* + 6
     - clamp(level + correction, 0, 255), or the idle code for an invalid symbol.
   * - P5
     - lane
     - DAC strip, at the outer edge
     - *k* + 7
     - Output register driving ``dac_code``.

Alignment with the neighbouring slices sets the latency at exactly 8 cycles. Six stages would be enough for the function, and the two others are placed where the wires are longest. Without S1b the hop from S1 to the bank of row 3 is about 580 µm, which takes about 660 ps at SS on the planning figures of *Port budgets* (planning estimate). With S1b at mid-spine the longest symbol hop is about 340 µm (about 450 ps). P5 makes the lane's DAC output a register followed by a short wire, which the lane's output budget relies on.

Errors sampled at edge *m* are captured in the south strip, registered beside their row at *m* + 1 and taken by P1 at *m* + 2. The longest error hop, from the south strip to row 0, is about 540 µm and fits in one cycle, with 294 ps of slack at SS after placement with ideal clocks (run 004). The pass-through bus has its three stages in the south strip, at mid-spine and in the north strip, with hops of about 310 µm. None of the pass-through stages is reset.

Learning unit
-------------

History and sequencer
^^^^^^^^^^^^^^^^^^^^^

Each cycle the observation phase sequencer picks one phase, and the history stores that phase's index. The history holds 128 entries of 15 bits (valid, phase[3:0] and index[9:0]), which is 1,920 flip-flops per lane. Every entry has its own clock gate, which opens only in the cycle that the entry is written.

The sequence starts at ``SEQUENCE.start`` on the first valid cycle after ``sym_valid`` was low and on the first cycle after a core reset, and otherwise advances by ``SEQUENCE.step`` modulo 16. The restart gives the observation receiver and every lane a common reference, since ``sym_valid`` is the only cycle marker that both see. The exact rule is in the Interface specification, *Observation phase sequence*.

Matching and update
^^^^^^^^^^^^^^^^^^^

An error word is matched with the history entry of the symbols sampled ``OBS_LATENCY`` + 1 cycles before it (Interface specification, *Matching errors*). A valid entry with the same phase is an update, and anything else is counted as a mismatch. When ``OBS_LATENCY`` is 128 the matched entry is the oldest in the history, so the match must read it in the cycle before it is overwritten.

An update reads the 16-bit accumulator at *m* + 4, registers the saturated sum at *m* + 5 and writes it back at *m* + 6. Because a read and a write of one word at one edge return the old word, a read sees only writes made at earlier edges. The updates that entered one and two cycles earlier write at the read edge or later, so their results are taken by bypass, compared on bank, word and slot, with the newer one preferred. A bypass depth of two is therefore exactly enough, and updates of one entry at gaps of 0, 1, 2 and 3 cycles each have a test.

Table write
^^^^^^^^^^^

The new accumulator value is rounded on bit 7, saturated to a signed byte and written to all 16 table copies as one 79-bit broadcast write (7-bit word address, 8 byte enables and 64 data bits with the byte in its lane). The broadcast is registered once more before it fans out to the 16 macros, so the table write lands at *m* + 7. Each byte enable drives 128 mask pins (8 bits in each of 16 macros, 0.64 pF of pin load in the kit's view) and is buffered as a tree.

Ring accesses
^^^^^^^^^^^^^

A ring read or write of an accumulator enters the pipeline at the match stage in place of that cycle's error, which is dropped and counted. The access is then ordered with updates and sees bypassed values. A ring write sets the accumulator and writes its rounded byte to the table copies with the timing of an update.

Clear
^^^^^

A clear stops taking errors and accumulator accesses and lets the pipeline drain for 4 cycles (accumulator address, sum, accumulator write and broadcast register). It then writes zero to one word of all 18 memories per cycle, for 128 cycles. Corrections are forced to zero from the command until the first table read issued after the last sweep write reaches P3. Errors during the clear are dropped and counted, and accumulator accesses wait until it ends.

A full clear also starts after every core reset. This replaces the random contents of the memories after power-up, and it brings the tables and accumulators back into agreement when a reset has cut an earlier clear short.

Core reset
^^^^^^^^^^

A core reset clears only the entry stage of the learning pipeline. The later stages drain while reset is held (4 cycles, well within the minimum reset length), so an accumulator write is never separated from its table write.

Control ring
------------

The ring runs from ``ring_in_*`` through the root (position 0) and lanes 0 to 7 (positions 1 to 8) back to ``ring_out_*``, one byte per ``ring_clk`` cycle. Packets are five bytes with the frame bit on the first, and their format and routing are given in the Interface specification, *Control ring*.

Each node forwards through-traffic through one register. It takes a request whose hop count reaches zero at it when it is idle, and removes the request from the ring. Its response leaves at a packet boundary, and through-traffic that arrives meanwhile waits in a 5-byte holding buffer. A request for a node that is busy is rewritten into its error response as it passes, and a request taken while the core domain is in reset, judged at its last byte, is answered with an error response. The root answers hop counts above 8 with an error response.

A lane node passes an access to its core domain by a four-phase request and acknowledge handshake through two-register synchronizers. Address, data and direction are held while the request is high, and the read data is held while the acknowledge is high. Each domain's reset state crosses to the other as a synchronized level, and both handshake levels are forced low while either domain is in reset. A reset therefore never looks like the completion of a handshake, which a toggle handshake could not ensure. In the core domain the access is a single-outstanding Wishbone classic cycle to the register block or to the learning unit's accumulator port.

Memories
--------

Every memory is the kit's ``fakeregfile_128x64`` behind the wrapper ``xpc_ram_128x64``. It has 128 words of 64 bits, one read port and one write port, both clocked by ``clk`` in the wrapper, and a write mask per bit. The macro measures 8.36 × 33.6 µm (kit LEF). Its signal pins lie on one 33.6 µm edge on M4, its power stripes are on M4 and its obstruction covers M1 to M4.

.. list-table:: Memories of one lane
   :header-rows: 1
   :widths: 20 10 35 35

   * - Use
     - Count
     - Word
     - Address
   * - Table copy, one per phase
     - 16
     - Eight signed 8-bit corrections
     - word = index[9:3], byte = index[2:0]
   * - Accumulators
     - 2
     - Four signed 16-bit accumulators
     - bank = index[9], word = index[8:2], slot = index[1:0]

The block holds 144 memories. The kit's simulation model of this macro does not have the ports of its LEF and Liberty, so the project uses its own model, in which a read and a write of one word at the same edge return the old word.

Only a typical timing view exists. It gives 218 ps from clock to read data and 50 ps of setup and of hold on every input, at every corner. Sign-off derates instances that have only a typical view by 10%, so the read is timed at 240 ps, and every figure that rests on this view is an estimate. At FF a flip-flop's clock-to-output is 47 to 57 ps (kit FF Liberty, 3 to 6 fF), so a register that drives a macro input directly needs hold delay to meet the 50 ps hold and 8 ps uncertainty.

The view's power on the workload is about 5.5 mW per memory, almost all of it internal power. Sign-off adds the specification's 1.2 mW to each memory, so the 18 memories of a lane draw 120.9 mW of the lane's 129.7 mW at TT (run 006). Power and drop figures that rest on this view are estimates as well.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - ``func``
     - ``shift``
     - Description
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Core clock.
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Control ring clock, asynchronous to ``clk``.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes (specification). In ``shift`` mode ``scan_en`` is held at 1, and in ``func`` mode at 0.

Both resets are active low and asynchronous at the ports. Each is synchronized by ``xpc_reset_sync`` in each domain of each level and applied synchronously, since no ASAP7 scan flip-flop has an asynchronous reset. Only control state is reset. Because the spine and every lane synchronize ``rst_n`` separately, lanes can leave reset one edge apart when ``rst_n`` rises close to a ``clk`` edge. This is harmless, because the spine's valid bits are reset and every lane's sequence restarts on the first valid cycle.

The minimum reset lengths are given in the Interface specification, *Clocks and resets*. A reset must last long enough for its level to reach the other domain and for the other domain's handshake level to come back low before the reset ends. The reset synchronizers delay the start and the end of a reset alike, so they do not add to the length. The worst cases at 100 MHz for ``ring_clk`` are:

.. list-table:: Core reset, 64 ``clk`` cycles (64 ns)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - Core reset level reaches the ring domain through two registers, including the wait for the first ``ring_clk`` edge
     - 3 ring cycles (30 ns)
   * - Ring node lowers its request and prepares the error response
     - 1 ring cycle (10 ns)
   * - Request level returns through the core's two-register synchronizer
     - 3 ``clk`` cycles (3 ns)
   * - Total, against 64 ns
     - 43 ns, 21 ns spare

.. list-table:: Ring reset, 6 ``ring_clk`` cycles (60 ns)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - Ring reset level reaches the core domain through two registers
     - 3 ``clk`` cycles (3 ns)
   * - Core abandons an access not yet started and lowers its acknowledge
     - 1 ``clk`` cycle (1 ns)
   * - Acknowledge level returns through the ring's two-register synchronizer, including the wait for the first ``ring_clk`` edge
     - 3 ring cycles (30 ns)
   * - Total, against 60 ns
     - 34 ns, 26 ns spare

The core reset also covers the 4-cycle drain of the learning pipeline, and one ``ring_clk`` edge under reset clears every node, holding buffer and forwarding register. Both figures are far below the lengths above.

Floorplan
---------

Lane partition
^^^^^^^^^^^^^^

The partition outline follows from the synthesized cell area and the macro area at the specification's starting utilization and aspect ratio. Utilization counts cells and macros over the core, as the floorplan and sign-off count it. The floorplan script computes the outline from the netlist every time it runs.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Value
     - Basis
   * - Standard cells
     - 2,162.9 µm², with each of the 3,275 flip-flops counted as its scan twin
     - synthesis, run 003
   * - Macros
     - 18 × 8.36 × 33.6 = 5,056.1 µm²
     - kit LEF
   * - Utilization at floorplan
     - 52%
     - specification
   * - Core area
     - (2,162.9 + 5,056.1) / 0.52 = 13,882.7 µm²
     -
   * - Aspect ratio
     - 1.5 : 1, long side on the DAC edge
     - specification
   * - Core width
     - √(13,882.7 / 1.5) = 96.20 µm, rounded up to 223 × 0.432 = 96.336 µm
     - a whole number of 8-site groups, so that mirrored copies share sites and M5 tracks
   * - Core height
     - 1.5 × 96.336 = 144.50 µm, rounded up to 268 × 0.54 = 144.72 µm
     - an even number of rows, so that mirrored copies share supply rails
   * - Die
     - core and a margin of 0.216 µm at each side and 0.27 µm at top and bottom, 96.768 × 145.26 µm (14,056.5 µm²)
     - run 003
   * - Utilization reached
     - 51.8%, which is 24.3% outside the macros
     - run 003

The die is frozen with the RTL as the lane's die-area goal of 14,060 µm². The cell area can grow to 2,182.8 µm², 0.9% more, before the rounded core grows and the goal fails. The core is 1.502 times as high as it is wide.

The partition is arranged in columns from its DAC edge to its spine edge. The spine-edge region keeps 20 µm, and the DAC strip and both channels share the rest of the width equally, (96.336 − 5 × 8.36 − 20) / 3 = 11.5 µm each.

.. list-table:: Partition columns, R0 copy, from west to east (run 003)
   :header-rows: 1
   :widths: 25 15 60

   * - Region
     - Width (µm)
     - Contents
   * - DAC strip
     - 11.5
     - P4 and P5 (256 flip-flops) and the ``dac_code`` pins.
   * - Table column, phases 0 to 3
     - 8.36
     - Four macros in MY, pins facing east.
   * - Channel
     - 11.5
     - P3 byte select of phases 0 to 7 and the broadcast fan-out to these eight macros.
   * - Table column, phases 4 to 7
     - 8.36
     - Four macros in R0, pins facing west.
   * - Table column, phases 8 to 11
     - 8.36
     - Four macros in MY, pins facing east.
   * - Channel
     - 11.5
     - P3 byte select of phases 8 to 15 and the broadcast fan-out to these eight macros.
   * - Table column, phases 12 to 15
     - 8.36
     - Four macros in R0, pins facing west.
   * - Accumulator column
     - 8.36
     - Both accumulator macros in MY at mid-height, back to back with the inner table column and facing the learning unit.
   * - Spine-edge region
     - 20.0
     - P1, index logic, history, learning unit, ring node, register block and the spine-edge pins.
   * - Total
     - 96.336
     -

A table column holds four macros, phase order from the south, with a gap of 10 µm at mid-height that carries horizontal wiring on M2 and M4 past the macros' obstruction. The column is 4 × 33.6 + 10 = 144.4 µm tall, which leaves 0.16 µm at each end of the core. Macros are placed in R0 or MY only and never rotated, because their pins are on M4, a horizontal layer, along a vertical edge.

Block top
^^^^^^^^^

The top's die is the sum of its parts around the measured lane, and the floorplan script computes it from the lane's abstract.

.. list-table:: Top outline (runs 004 and 008)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Height (µm)
     - Width (µm)
   * - North strip (S1, third pass-through stage, ring root, north pins)
     - 20
     -
   * - Four rows of partitions
     - 4 × 145.26 = 581.04
     -
   * - Three channels between rows
     - 3 × 8 = 24
     -
   * - South strip (error capture, first pass-through stage, south pins)
     - 15
     -
   * - West and east strips (one buffer per DAC port)
     -
     - 2 × 3 = 6
   * - Two partitions
     -
     - 2 × 96.768 = 193.536
   * - Gaps between partitions and spine
     -
     - 2 × 2 = 4
   * - Spine
     -
     - 40
   * - Total
     - 640.04
     - 243.536

The die is 243.536 × 640.04 µm, or 155,872.8 µm², which is frozen with the RTL as the top's die-area goal of 155,900 µm². With the partitions counted as macros the top is 74.0% full (run 008).

The strips are sized for their registers. The north strip holds 289 S1 flip-flops, 513 of the third pass-through stage and the ring root, in a fence of 80.1 × 8.6 µm (run 004) below a band of 3 µm for the port buffers. The south strip holds 104 error capture and 513 pass-through flip-flops in a fence of 59.1 × 8.6 µm (run 004). Each fence takes its registers and their output inverters at 50% utilization.

Each partition's outer edge lies on the block's west or east edge except for a strip of 3 µm. The strip holds one BUFx6f for each DAC port beside the partition's pin, because sign-off's electrical check wants a buffer at every top-level port and sees only the partition's pin. The gaps of 2 µm between each partition and the spine hold no cell rows, so the spine's cells keep clear of the partitions' pins. The channels between rows are 8 µm, within the specification's 12 µm. They carry the clock entry between rows 1 and 2 and the top's horizontal wiring, with 166 tracks on M4 and 125 on M6 in each channel. The top routes over partitions on M7 alone, which is a vertical layer, so every horizontal top-level connection runs in the spine, the strips or the channels.

The spine width is set by its vertical wiring and not by its cells. The densest cut lies just north of S1b:

.. list-table:: Vertical nets at the densest spine cut
   :header-rows: 1
   :widths: 70 30

   * - Nets
     - Count
   * - Pass-through, second to third stage
     - 513
   * - Symbols, S1 to S1b
     - 289
   * - Symbols, S1b to the banks of rows 0 and 1 (lanes 0 to 3 and the phases of lane 4, with valid)
     - 177
   * - Errors to rows 0 and 1
     - 52
   * - Ring and scan links, clock branches, resets and ``scan_en``
     - about 35
   * - Total
     - about 1,070

A 40 µm spine offers 1,111 tracks on M3, 833 on M5 and 625 on M7, which is 2,569 vertical tracks. The cut uses about 42% of them, leaving room for the vias of the power grid and the spine's own cells. A 30 µm spine would need 56% before any of that. A trial global route of the placed top had no overflow, with M3 at 48% and M5 at 21% of their resources (run 004).

Pins
^^^^

.. list-table:: Top-level pin sides
   :header-rows: 1
   :widths: 15 65 20

   * - Edge
     - Ports
     - Pins
   * - North
     - ``sym_valid``, ``sym_data``, ``rxd_out``, ``ring_in_*``, ``ring_out_*``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, on M5 and centred on the spine
     - 833
   * - South
     - ``err_data``, ``rxd_in``, on M5 and centred on the spine
     - 617
   * - West
     - ``dac0_code``, ``dac2_code``, ``dac4_code``, ``dac6_code``, each beside its lane on M6, and ``clk`` and ``ring_clk`` on M4 in the channel between rows 1 and 2
     - 514
   * - East
     - ``dac1_code``, ``dac3_code``, ``dac5_code``, ``dac7_code``, each beside its lane on M6
     - 512

A lane partition has its 128 ``dac_code`` pins on the outer edge and its other 147 pins on the spine edge, all on M6 between the supply straps, with the clock pins at the middle of the spine edge. Along the spine edge the symbol pins are interleaved bit by bit as ``sym_lo[k]``, ``sym_own[k+2]``, ``sym_hi[k]`` for *k* from 0 to 31. The own symbols 0, 1, 34 and 35 (``sym_own[1:0]`` and ``sym_own[35:34]``) have no neighbour counterpart and close the run at each end. The scan inputs sit at the south end of the spine edge and the scan outputs at the north end.

One pin order serves both orientations, because mirroring about the vertical axis keeps every pin at its height. In row *r* the west copy (lane 2\ *r*) and the east copy (lane 2\ *r* + 1) then face each other across the spine with their slots at the same heights. Bit *k* of lane 2\ *r* is the middle slot (own) of the west copy and the first slot (lo) of the east copy. Bit *k* of lane 2\ *r* + 1 is the third slot (hi) of the west copy and the middle slot (own) of the east copy. Both shared nets therefore cross the spine side by side with a jog of one slot in the same direction. The outer neighbours enter the first slot of the west copy and the third slot of the east copy from bank registers on their own side of these jogs, so no spine net crosses another.

Clock distribution
------------------

Block top
^^^^^^^^^

``clk`` and ``ring_clk`` enter on the west edge on M4, two tracks either side of the middle of the channel between rows 1 and 2. Each clock has a trunk of its own that runs along that channel to a branch point at the middle of the spine, 317.6 µm from the south edge, with ``clk`` 1.5 µm west of the spine's centre line and ``ring_clk`` 1.5 µm east of it. The trunk is about 120 µm long and has a BUFx24 at each end. The threshold voltages of the clock cells are given under *Clock latency*. Entering at the branch point's height keeps the trunk short. From the north edge it would first run 320 µm down the spine, about 200 ps at SS that every register would carry, and every input port register would need hold delay for its derate.

From the branch point, matched branches run to a leaf at each row and at both strips. The heights below are those of the floorplan of run 004, from the south edge.

.. list-table:: Leaves of ``clk``
   :header-rows: 1
   :widths: 22 22 56

   * - Leaf
     - Height (µm)
     - Sinks
   * - North strip
     - 631.8
     - S1 and the third pass-through stage
   * - Middle
     - 317.6
     - S1b and the second pass-through stage
   * - Row 0 to row 3
     - at the mean height of the row's two lane clock pins
     - Both lanes' clock pins, and the row's S2 bank and error register
   * - South strip
     - 8.1
     - The error capture and the first pass-through stage

The rows' taps stand at their leaves. The strips lie farther from the branch point than any row, so their taps stand on the spine at the distance of the farthest row, 550.2 µm and 84.9 µm from the south edge, and the trees below the strips' delay chains cover the remaining 80 µm to their registers.

Every branch has the length of the branch to the farthest row, 232.7 µm for ``clk`` (row 3) and 230.4 µm for ``ring_clk``, in four equal hops. Its stages and its tap are BUFx16f. A branch whose tap is nearer first runs away from it and then returns in a zigzag about the centre line, at most 11 µm to either side, so that every hop is as long as its wire and every stage stays within the spine. Every branch therefore has the same wire and the same cells, and the arrivals at its tap scale alike between SS and FF. The lanes' clock pins hang directly on their row's tap. Release 1.1's branches ran the 314.2 µm to the north strip in six hops, which cost two stages and 80 µm of wire on the way to every lane.

Each spine register is assigned to the leaf nearest to it in height and hangs on a chain of delay cells behind that leaf's tap. The chain is lengthened with LVT BUFx4 cells, the kind that the lane's tree is built of, until the mean arrival of the leaf's registers at SS reaches that of the lanes' registers. That is the mean arrival at the lanes' clock pins, midway between the shortest and longest clock path, plus the lane's insertion delay from its timing views, plus the delay that the pin's slew adds to the lane's first clock cells. The views give the insertion delay for an ideal edge at the pin and its slope against the pin's slew (Partition abstract), so the taps' 16 to 27 ps of slew at SS (top of run 014) add about 6 to 10 ps. Without the slope the top balanced its spine registers about 7 ps early against the lanes at SS (run 014). The chain's last cell is then chosen from BUFx2, BUFx3, BUFx4, BUFx4f and HB1xp67, each in RVT, LVT and SLVT, to make the larger of the two corners' errors smallest. A chain of buffers scales between SS and FF as the lane's tree does, where release 1.1's HB4xp67 chains scaled by 0.49 to 0.52 against the branches' 0.58 (run 019) and had to be trimmed again on extracted parasitics at both corners. The tree builder, with LVT BUFx4, BUFx8 and BUFx12 and sink clustering, builds only the trees below the delay chains. It can hang a register that it left out of its clusters on a branch buffer, a stage above the rest of the tree, which put one register of the south strip 32 ps early at SS (run 020). Such a register is moved to the nearest leaf buffer of its tree.

The trunks, branches, taps and delay chains are placed by the flow's own script and are not changed by timing repair. The nets of the trunks and branches are routed at twice the width and twice the spacing. The taps' nets keep the default rule, because the lanes' clock pins sit between symbol pins and wide wires there overflowed global routing. Clock nets are routed on M4 and above. ``ring_clk`` has the same structure with its own cells. It has no middle or south leaf, since no ``ring_clk`` register sits there, and its row taps carry mainly the lanes' ``ring_clk`` pins.

Lane partition
^^^^^^^^^^^^^^

``clk`` and ``ring_clk`` enter at the middle of the spine edge, where a BUFx12 at each pin drives the roots of that clock's trees. The top's tap then drives one buffer input at the pin and not the wire to the roots, which the tree builder places up to 70 µm inside and which neither level's own timing sees whole (run 009). The lane's trees are built by the tree builder with LVT BUFx4, BUFx8 and BUFx12, without dummy loads and without a wider spacing on their root nets, because the 128 row clocks of the history each have a root net and the doubled spacing overflowed the vertical tracks over the history (run 005). Five steps around the tree builder set the lane's clock structure.

* The tree builder parts the registers from the clock gates and puts a buffer of its own ahead of the register tree's root, which drives only that root. It is taken out, which removes a stage from the 1,256 registers of the register tree (14.6 ps at SS and 8.7 ps at FF on the lane's mean at the tree stage, run 020).
* The 36 clock pins of the 18 memories (25 fF each) are taken off ``clk`` before the tree, so that the tree builder does not balance them as a tree of their own. Once the tree is built, each gets a BUFx12 hung one level above the nearest leaf buffer of the register tree and placed on the first VDD strap of the channel that its pins face, so that its current does not run along the cell rails of a row end (run 009). The memories are then clocked a little ahead of their registers, which eases their 50 ps input hold and costs their write paths part of their 400 ps of setup slack.
* The tree builder balances the clock gates' tree against the register tree only roughly, and the 1,920 history registers behind the gates pull the mean arrival away from the port registers. A delay buffer is tried ahead of the root of either tree, in seven sizes from BUFx2 to BUFx12, and the one that brings the port registers nearest the mean arrival of ``clk`` is kept. None is kept if none improves on the tree as built.
* The placer puts the history in bands of one register bit, so that each bit's 128-input read tree stays short, and each row's clock leaf then crosses the bands. Gathering each row into a slot of its own stretched every read tree over the history and missed setup by 272 ps at placement, and splitting the leaves by height moved the history's clocks ahead of the register tree and broke hold on its scan hops, so both were dropped (run 009). The leaves stay as the tree builder draws them.
* The tree builder balances its leaves on placement parasitics, which put the port registers within 23.6 ps of the mean, and extraction of the routed lane spreads them from -39.3 to +12.9 ps at SS (run 009). The lane's ECO therefore works on extracted parasitics. Ahead of each leaf buffer whose port registers lie more than 7 ps early at SS or FF it puts one delay cell, chosen among BUFx2 to BUFx8 and HB1xp67 to HB4xp67 in three threshold voltages for the least distance of that leaf's port registers from the mean at both corners (37 leaves, run 013). The limit is below the share, because the rerouted net that feeds a leaf moves its registers by a few picoseconds. The lane is then routed and extracted again, and the same step runs a second time on the new parasitics, because each delay cell takes its leaf's input off the parent net and brings the leaves beside it earlier (up to 14 ps at SS, run 021). Hold is then mended on the parasitics of the second round.

The lane's insertion delay, the mean arrival at its registers, was 328.3 ps for ``clk`` and 147.4 ps for ``ring_clk`` at SS, and 173.6 ps and 82.0 ps at FF (run 009, after the ECO). Before its ECO the lane's port registers lay up to 39.3 ps from the mean at SS and 17.8 ps at FF (run 009), because the register tree is not balanced along the 145 µm DAC edge. After the ECO's delay cells they lie within 11.3 ps at SS and 10.4 ps at FF (runs 014 and 015).

Clock latency
^^^^^^^^^^^^^

The block's clock latency is the mean arrival of ``clk`` at its 28,235 registers on ``clk``, flat across both levels, as ``make check-clock-skew`` prints it with the SDC's driving cell on the clock port. It must stay at or below 560 ps at SS and 315 ps at FF, and the mean arrival of ``ring_clk`` at or below release 1.1's, 520.1 ps at SS and 303.1 ps at FF (run 019). FF binds, because it sets the hold need of every input bit. The table gives the budget of each segment on the way to a lane's registers, which carry 90% of the block's registers on ``clk``. The spine's registers are balanced to the lanes' by their chains and follow the same mean.

.. list-table:: ``clk`` latency to the lanes' registers by segment (ps, SS / FF)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Segment
     - Release 1.1 (run 019)
     - Budget
     - Release 1.2 (run 023)
   * - Port and the SDC's driving cell
     - 7.2 / 3.9
     - 7 / 4
     - 7.9 / 4.3
   * - Trunk, two BUFx24
     - 93.1 / 59.1
     - 80 / 60
     - 68.6 / 50.5
   * - Branch and tap
     - 276.1 / 160.4
     - 160 / 110
     - 126.8 / 92.6
   * - Lane pin buffer
     - 40.1 / 22.0
     - 25 / 15
     - 30.8 / 19.1
   * - Lane trees, clock gates, leaves and the ECO's leaf cells
     - 287.2 / 151.2
     - 190 / 120
     - 205.8 / 119.6
   * - Block mean
     - 703.9 / 396.1
     - 462 / 309
     - 440.2 / 286.2

The budget keeps 98 ps at SS and 6 ps at FF against the limits, with room for routing and extraction, which moved release 1.1's lane from 320.8 to 328.3 ps at SS and from 168.9 to 173.6 ps at FF. The last column is ``make clock-breakdown`` on release 1.2's databases, flat, routed and extracted, the segments' shares of the mean arrival at the lanes' 25,408 registers on ``clk``, and the block's mean over all 28,235 (the final databases of run 023, to which a working build of run 022 with the same scripts is identical). The lane pin buffer and the lane's trees run 5.8 ps and 15.8 ps over their budgets at SS, and the trunk, branches and taps 44.6 ps under theirs, so the mean stays 119.8 ps under the limit at SS and 28.8 ps under it at FF. Four changes against release 1.1 make up the saving, each measured first at the tree stage on placement parasitics (run 020):

* The top's trunks, branches and taps are SLVT BUFx24 and BUFx16f. Every register's arrival passes through them, and they are about 50 cells. An SLVT BUFx8 into 10 fF takes 28.8 ps at SS and 18.6 ps at FF, against 43.5 ps and 25.2 ps in RVT and 34.3 ps and 21.0 ps in LVT (the kit's Liberty).
* The lane's tree buffers, pin and SRAM clock buffers and clock gates are LVT, and so are the top's delay chains and the trees below them, so that a spine leaf scales between corners as the lanes do. SLVT there would take another 9 ps off the lane at FF, but its internal power drew the lane 0.8 mW over its goal (Design review, R23).
* The branches end at the farthest row rather than at the strips, 232.7 µm in four hops against 314.2 µm in six.
* The lane's register tree loses the tree builder's split buffer ahead of its root, and the lane's trees are built without the tree builder's dummy loads, which keeps the lane's clock network power near release 1.1's. Each history row keeps the tree builder's root and two leaf buffers behind its clock gate. A row's 15 registers span up to 100 µm of the history's height, and one buffer for a row, or a clock gate driving two, left up to 189 ps of clock slew at SS once routed (run 021).

Port registers
^^^^^^^^^^^^^^

Port budgets at both levels count from the mean clock arrival at the registers of the level being timed. The registers on port paths must therefore sit close to that mean. They sit within 30 ps of their clock's mean arrival across both levels, at SS and at FF. The 30 ps are shared out as 18 ps for the partition's own port registers about the partition's mean, and 12 ps for the top's taps, strips and spine leaves (Design review, R15).

.. list-table:: Port registers from the mean arrival of ``clk``
   :header-rows: 1
   :widths: 30 14 28 28

   * - Level
     - Share
     - Measured
     - Run
   * - Lane partition
     - 18 ps
     - 5.6 ps at SS, 7.1 ps at FF (``ring_clk`` 9.2 and 8.0 ps); release 1.1: 11.3 and 10.4 ps
     - run 023, ``make check-clock-skew``
   * - Top (lanes' means, spine registers at ports and lane pins)
     - 12 ps
     - 6.4 ps at SS, 7.2 ps at FF; ``ring_clk`` 5.6 and 7.3 ps; release 1.1: 9.0 and 7.5 ps (release 1.0, run 015: 12.5 ps at SS, row 0's branch)
     - run 023, ``make check-clock-skew``
   * - Flat, both levels
     - 30 ps
     - 10.4 ps at SS, 7.5 ps at FF (``ring_clk`` 3.7 and 7.3 ps); release 1.1: 11.0 and 12.3 ps
     - run 023, ``make check-clock-skew``

With the structure above, the lanes' clock pins are reached within 12.9 ps of each other at SS (370.4 to 383.3 ps), and the mean arrival at the lanes' registers is 5.2 ps ahead of the spine's at SS and 3.3 ps behind it at FF (flow report of run 012). The insertion delay at the spine's registers is 700.9 ps at SS and 389.2 ps at FF. The stock tree of runs 007 and 008 had reached the lanes of rows 0 and 3 about 100 ps after those of rows 1 and 2, with 647.0 ps at SS. Those are the flow's figures on placement parasitics. The window as built is given in the table above.

The taps are balanced on placement parasitics, and extraction of the routed top moves the branches by up to 25.6 ps against the lanes' registers (run 015: north strip 25.6 ps, south strip 18.1 ps, row 1 13.5 ps, row 0 12.6 ps). The top's ECO therefore sizes the last two cells of each branch's delay chain again on extracted parasitics, in turn and twice, for the least distance of the branch's port registers from the lanes' registers at SS and FF. A branch still more than 6 ps off gets one more delay cell ahead of the last where that helps, and a chain of one cell, as the ring root's, gets it ahead of that cell. In run 015 six of the seven branches took one, and every branch then lies within 8.7 ps, measured in the ECO's session before its nets are routed again. The routing that follows moved row 0's branch by about 4 ps at SS, to 12.5 ps late against the block's mean in the flat timing, over the top's share of 12 ps (run 015). From release 1.2 the ECO also moves a register whose clock pin lies more than 40 µm from the buffer that drives it next to that buffer, since the wire alone breaks the clock slew limit: the placer left a synchronizer register that fans out to several rows 74 µm from its leaf buffer, at 73.6 ps at TT against 60 ps (run 022).

Release 1.1 trims that result on the top's final database itself (``make top-trim``). The last two cells of each branch's chain take whichever of their three threshold-voltage flavors (R, L, SL) brings the branch's port registers nearest the lanes' mean arrival at SS and FF, read on that database's own extraction, with the lanes' pin slew counted as in the ECO. All nine combinations are tried for each branch, and a branch that none improves keeps its cells. A flavor has the footprint, pins and pin shapes of the others, so no wire is routed again and the reading after the swap is the final one. Seven of the 14 cells changed, and row 0's branch went from 12.5 ps late at SS to within 7.5 ps at either corner. Every branch then lies within 8.7 ps, and a new extraction of the trimmed database reads each branch as the trim did (run 017). Release 1.2 has no trim stage: its ECO trims the chains on the routed top's extraction, and brings the branches of ``clk`` within 6.7 ps of the lanes' registers and ``ring_clk``'s within 8.0 ps, from up to 27.9 ps before (run 023).

The input port registers need hold delay for the derate on their clock path. Input delays count from a reference register's clock, and OpenSTA gives no reconvergence credit between that clock path and the port register's, so the 5% derates take about 10% of the insertion delay, with the 8 ps of hold uncertainty on top. The port path covers about 15 ps of it. The tree is kept short and matched rather than fast at one end (Design review, R16). After the stock tree the top's hold repair inserted 2,095 delay cells (run 007), and in release 1.1 2,007, of which 1,891 on the 906 input bits, two or more a bit, at a need of about 41 ps a bit at FF (run 019). The resizer mends hold in steps of a cell and stacked a second HB3xp67 wherever the first left the bit short of its margin.

Each net from an input to its registers therefore gets one delay cell of its own, ahead of the registers, before the resizer mends hold (``flow/xpc_top/hold_inputs.tcl``). Of fifteen cells in order of their delay at FF, from BUFx2 SLVT (11.8 ps into 1.5 fF) to HB4xp67 RVT (47.6 ps), the first that meets hold with the flow's margin is kept, unless it leaves setup at SS under 10 ps, in which case the one before it stays. The resizer then mends what is left, to the flow's hold margin of 4 ps, and an input buffer that drives one pin is a BUFx2 in place of the BUFx6f that every port gets. On the routed top, once it has trimmed the branches' chains and before it mends hold on the extracted parasitics, the ECO takes out each hold cell whose loads keep 4 ps of hold without it by the cell's own early delay and a picosecond more (``flow/xpc_top/hold_recovery.tcl``). Before the trims the strips' registers can sit 25 to 28 ps late against the lanes' registers at FF, and the routed stage's hold repair, which reads them there, stacks cells on their input bits that the trimmed clock does not need (run 022). The need per bit follows the insertion delay, so the shorter clock and the one cell a bit together bring the top's hold delay cells under 1,000 (Design review, R18 and R22).

A trunk rooted at one end of the spine cannot meet the window at both corners. The port registers of the north and south strips are about 620 µm apart along the spine. On M5 the RC part of a repeated wire is about 17 ps per 100 µm (0.5 × 19.3 Ω/µm × 0.172 fF/µm × (100 µm)², from the platform's layer RC), which is about 105 ps over that distance and does not change with corner. Buffer delay at FF is about half of its SS value (BUFx4 at 11.5 fF, 25 ps against 50 ps). A trunk balanced at SS by buffers on its short branches is therefore off by about 55 ps at FF, and by more on lower layers (planning estimates).

Port budgets
------------

Budgets count from the mean clock arrival at the registers of the level being timed, and every minimum delay is zero. The estimates below are taken from the kit's SS Liberty (RVT, 0.63 V, 100 °C) with the platform's layer RC.

.. list-table:: Planning figures at SS
   :header-rows: 1
   :widths: 60 20 20

   * - Element
     - Figure
     - Basis
   * - Flip-flop clock-to-output (SDFHx1, 20 ps clock slew, 3 to 6 fF)
     - 97 to 118 ps
     - kit
   * - Flip-flop setup
     - about 40 ps
     - kit
   * - BUFx4 into 11.5 fF, 20 to 40 ps input slew
     - 54 to 66 ps
     - kit
   * - BUFx6f into 11.5 fF, 20 to 40 ps input slew
     - 36 to 44 ps
     - kit
   * - Repeated wire on M5, BUFx4 every 100 µm
     - about 80 ps per 100 µm
     - planning estimate
   * - Derate on cells and nets
     - 5%
     - sign-off
   * - Setup uncertainty
     - 30 ps
     - specification

Top-level budgets
^^^^^^^^^^^^^^^^^

The top-level budgets are the specification's. The time left inside the block is the period less the budget and the uncertainty.

.. list-table:: ``xpc_top`` budgets
   :header-rows: 1
   :widths: 20 14 14 26 26

   * - Ports
     - Budget
     - Left inside
     - Register inside
     - Need (estimate)
   * - ``sym_valid``, ``sym_data``
     - input 500 ps
     - 470 ps
     - S1, north strip
     - about 110 ps
   * - ``err_data``
     - input 550 ps
     - 420 ps
     - error capture, south strip
     - about 110 ps
   * - ``rxd_in``
     - input 400 ps
     - 570 ps
     - first stage, south strip
     - about 110 ps
   * - ``rxd_out``
     - output 400 ps
     - 570 ps
     - third stage, north strip
     - about 190 ps
   * - ``dac0_code`` to ``dac7_code``
     - output 450 ps
     - 520 ps
     - P5 in the lane
     - 370 ps in the lane and 150 ps for the strip
   * - ``ring_in_*``
     - input 4 ns
     - 5.97 ns
     - ring root, north strip
     - about 0.1 ns
   * - ``ring_out_*``
     - output 4 ns
     - 5.97 ns
     - ring root, north strip
     - about 0.2 ns
   * - every port in ``shift``
     - 4 ns each way
     - 5.97 ns
     - first and last flip-flops of each chain
     - under 1 ns

Each input need is a port buffer, a short wire and the setup of a register next to the pins. ``rxd_out`` adds a clock-to-output and a port buffer. ``ring_out_*`` leaves from the ring root's output register, which takes lane 7's output through about 500 µm of spine.

Lane budgets
^^^^^^^^^^^^

The lane's budgets are the project's own and hold in all eight contexts, both orientations included.

.. list-table:: ``xpc_lane`` budgets
   :header-rows: 1
   :widths: 24 14 31 31

   * - Ports
     - Budget
     - Outside the lane (estimate)
     - Inside the lane
   * - ``sym_valid``, ``sym_own``, ``sym_lo``, ``sym_hi``, ``err_in``
     - input 400 ps
     - About 230 ps
     - 570 ps allowed, about 115 ps needed
   * - ``dac_code``
     - output 600 ps
     - 150 ps for the strip buffer, then the top's 450 ps
     - 370 ps allowed, about 130 ps needed
   * - ``ring_in_*``, ``ring_out_*``
     - input 5.5 ns, output 5 ns
     - about 0.3 ns per link
     - 4.47 ns allowed at the input and 4.97 ns at the output, about 0.2 ns needed
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` in ``func``
     - input 650 ps, output 700 ps
     - at the input, 300 ps in the sending lane and 350 ps of wire; at the output, 350 ps of wire and 350 ps in the receiving lane
     - 320 ps allowed at the input, about 245 ps needed; 270 ps allowed at the output, about 220 ps needed
   * - every port in ``shift``
     - input 5.5 ns, output 5 ns
     - about 0.3 ns per link
     - 4.47 ns and 4.97 ns allowed, about 0.2 ns needed

The symbol and error inputs are driven from the row's S2 bank or error register in the spine. Outside the lane, 118 ps of clock-to-output, a 60 ps buffer and about 15 ps of wire across the 42 µm to the partition and up to 80 µm along its edge give 200 ps with derate. Adding up to 30 ps for the bank register's offset from the mean clock arrival, the whole clock window, gives about 230 ps against the 400 ps budget. Inside, a buffer, the wire to P1 and the setup take about 115 ps of the 570 ps left.

The DAC output budget is the top's 450 ps plus 150 ps for the strip buffer and its 3 µm of wire. At SS with derate a BUFx4 takes 62 to 69 ps and a BUFx6f 39 to 46 ps, so either fits with margin. Inside, P5 lies in the 11.5 µm DAC strip next to its pin and needs about 130 ps of the 370 ps left.

The ring and scan ports are registered at the node or chain end, so both sides need well under a nanosecond. A hop from one lane to the next adds one lane's output budget and the next lane's input budget, 10.5 ns against the 10 ns period, so the 0.5 ns left covers the wire between the partitions. Lane 7's ring output reaches the root's ``ring_out`` register in the north strip through about 500 µm, which the top's own timing covers.

The functional mode times the shift hops between lanes at the core clock. A hop shares the 1 ns cycle as 300 ps inside the sending lane, from the clock to its pin, 350 ps for the repeated wire between the partitions, and 350 ps inside the receiving lane, from its pin to the capture with setup. The chain inputs therefore have 650 ps, and the chain outputs leave 700 ps outside. The longest wire runs from the north end of a mirrored lane to the south end of the next row's lane, past two lane heights: the chains run from lane 0 in the north row to lane 7 in the south row, while each lane's chains enter at its south end and leave at its north end. In the flat timing of run 014 that wire took about 300 ps at SS with three repeaters. Inside, the last flip-flop of a chain and its pin buffer need about 220 ps, and the first flip-flop behind its pin buffer and hold delay cells about 245 ps with setup (the lane of run 014, alone at SS).

The earlier budgets rested on a wire of up to 150 ps and a sending lane that might take the whole 500 ps of its output budget. The flat timing of runs 009 and 012 then exceeded the chain inputs' budget of 400 ps by up to 161.8 ps, and that of run 014 exceeded the chain outputs' budget of 500 ps by up to 27.2 ps on the diagonal hops, each time with ample flat slack. The lane's flow constraints set the same 650 ps at the chain inputs and 700 ps at the outputs as its sign-off.

Power
-----

Both levels have one supply pair, VDD and VSS. The lane's grid ends in supply pins on M6, and the top's grid reaches those pins from M7 and ends in supply pins on M9.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Layer
     - Straps
   * - Lane partition
     - M1, M2
     - Rails of 18 nm on every row boundary.
   * -
     - M5
     - VDD and VSS straps of 0.12 µm, 0.072 µm apart, a pair every 5.4 µm. Over each memory a pair every 2.7 µm, joined to the memory's M4 stripes.
   * -
     - M6
     - Straps of 0.288 µm, 0.096 µm apart, a pair every 5.4 µm. These are the supply pins.
   * - Block top
     - M1 to M6
     - As in the lane, in the spine, the strips and the channels only. The M5 and M6 straps stop at the partitions.
   * -
     - M7
     - Straps of 0.544 µm, a pair every 5.4 µm, over the partitions and the spine. V6 is cut at 0.078 µm pitch.
   * -
     - M8
     - Straps of 2.0 µm, a pair every 10.8 µm.
   * -
     - M9
     - Straps of 4.0 µm, 2.4 µm apart, a pair every 17.5 µm, one pair under each bump column and one midway. V8 is cut at 0.114 µm pitch. These are the supply pins.

The top's M7, M8 and M9 straps are far denser than its bumps, because the partitions draw nearly all of the block's current through their M6 pins. The default via arrays of V6 and V8 break the cut spacing rules, so both are given an explicit cut pitch.

The specification allows a static drop of 3% per rail. The drops of the two levels add, so the limit is shared as 1.25% inside a partition and 1.75% at the top. At the typical corner's 0.7 V these are 8.75 mV and 12.25 mV. The partition takes the smaller share because its straps share M5 and M6 with its clock and signal routes, while the top's power layers over the partitions carry no signals (Design review, R13). The top's analysis must load every partition at its supply pins.

.. list-table:: Static drop on the workload at TT
   :header-rows: 1
   :widths: 16 14 40 30

   * - Level
     - Share
     - Measured
     - Run
   * - Lane partition
     - 1.25%
     - 0.73% (5.1 mV) on the worse rail
     - run 015, sign-off (run 009: VDD 0.58%, VSS 0.73%)
   * - Block top
     - 1.75%
     - 0.98% (6.9 mV) on VSS and 0.89% on VDD, with each lane loaded at 30.4 mW
     - run 015, sign-off (run 012: VDD 0.87%, VSS 0.98%)

The lane's worst drop was at the two SRAM clock buffers of one macro, placed at the end of a row beside the macro, where the rails reached the nearest M5 strap over up to 4 µm (1.30% in run 009 before the fix). With the buffers on the strap it is 0.58% on VDD and 0.73% on VSS. The top's figure was taken on the narrower grid of run 007 (M7 pairs every 10.8 µm, 1.6 µm M8 and M9 straps every 35 µm), and it does not contain the partitions' current, because that analysis gave each lane instance 0 W (Design review, R14).

Power is computed on the workload's activity at TT. A lane draws 129.7 mW, of which 120.9 mW is in its 18 memories (run 006), and the spine draws 27.7 mW (run 008). The specification assumes 1.2 mW per memory. Sign-off adds this figure to each memory's own Liberty power of about 5.5 mW, so the lane's own analysis counts 6.7 mW per memory. The top's analysis loads each lane instance with 30.4 mW, which is the lane's 129.7 mW less the 99.3 mW that the memories' Liberty view adds, so that every memory counts at 1.2 mW.

The top is fed from a flip-chip bump array at 35 µm pitch with VDD and VSS alternating in a checkerboard. Bumps of one rail are then 35 × √2 = 49.5 µm apart, and each rail has one bump for every 2 × 35² = 2,450 µm². The die holds 7 columns and 18 rows of bumps, 126 in all and 63 per rail. Each source is the M9 strap of its own net under a 16 µm pad, given to the analysis as five points 4 µm apart along the strap, not as a single point. The M9 pairs sit under the bump columns so that every pad covers a strap of both nets.

Layers
------

Partitions use M1 to M6 for signals and power. Top-level signals use up to M7, and only M7 crosses a partition. Top-level power uses M8 and M9, and M1 to M7 where the top's grid needs them. Clock nets are routed on M4 and above at both levels.

Scan
----

Every flip-flop is an SDFH cell with a QN output, so every stage of a chain inverts. Clock gates are ``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``, so gated registers shift. Chains are stitched by location after global placement, and no chain mixes clocks. Both stages of every synchronizer stay out of the chains, so that no first stage drives a scan path, and their scan inputs stay tied to their own data inputs.

A lane has four chains in ``clk`` (chains 0 to 3) and one in ``ring_clk`` (chain 4), declared as the ports ``scan_in`` and ``scan_out`` of the RTL. The flip-flops of ``clk`` are split into four strips of equal count from the DAC edge to the spine edge, one for each chain. Each chain runs as a serpentine from south to north in bands of 5.4 µm and enters and leaves through a BUFx2 at its pin. After the clock tree each chain is reordered within tiles of 5.4 × 4 µm, from the latest clock arrival to the earliest, so that a hop seldom launches before it captures.

At the top each chain runs from its ``scan_in`` pin through lanes 0 to 7 in netlist order and then through the spine's flip-flops of that chain, from the south strip to the north strip, and ends at the buffer of its ``scan_out`` pin. Stitching rewires only the ``scan_out`` port's buffer. The spine's flip-flops of ``clk`` are split into four strips of equal count from west to east, and each strip is taken in bands of 5 µm from south to north, alternately west to east and back.

.. list-table:: Chain lengths in flip-flops
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Chain
     - Lane (run 005)
     - Spine (run 007)
     - Block
     - Inverts
   * - 0
     - 790
     - 702
     - 7,022
     - no
   * - 1
     - 791
     - 702
     - 7,030
     - no
   * - 2
     - 791
     - 702
     - 7,030
     - no
   * - 3
     - 791
     - 703
     - 7,031
     - yes
   * - 4
     - 100
     - 34
     - 834
     - no

The lane leaves out the 12 flip-flops of its six synchronizers, and the spine the 20 of its reset and error-enable synchronizers. A block chain is eight lane chains and the spine's part, so its inversion is that of the spine's part.

The chains hold no lock-up latches. A chain never crosses from one clock to another, and every hop between levels, from lane to lane and from lane 7 to the spine, is an ordinary path of one clock that is timed and repaired in both modes like any other. Shifting runs at 100 MHz, with both clocks at 10 ns in the ``shift`` mode and ``scan_en`` at 1. The top's scan ports have 4 ns each way in ``shift``, and each lane's scan ports 5.5 ns at the input and 5 ns at the output, so that a hop from lane to lane adds 10.5 ns against the 10 ns period and leaves 0.5 ns for the wire between the partitions.

The flow's constraints leave ``scan_en`` free, so that the flow times and repairs shift paths behind the clock gates as well. Only sign-off's ``shift`` mode holds ``scan_en`` at 1.

Threshold voltages
------------------

Cells are RVT first, including every flip-flop and clock buffer. Synthesis maps to RVT alone, and LVT and SLVT cells come only from timing repair. SLVT cells are at most 25% of the cells at each level and in the whole block. The lane has 20 SLVT cells of 15,750 (0.1%, run 006) and the spine 56 of 14,914 (0.4%, run 007), which is 216 of 140,914 in the block (0.15%).

Size
----

The requirements estimated about 19,000 cells per partition and 10,000 in the spine. Nothing is padded or cut, so the measured counts stand in place of the estimates.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Estimate
     - Synthesized
     - Placed and routed
     - ``cells`` setting
   * - Lane partition
     - about 19,000
     - 13,103 (run 006)
     - 15,750 (run 006)
     - 26,000
   * - Spine
     - about 10,000
     - 5,880 (run 004)
     - 14,914 (run 007)
     - 12,000
   * - Block
     - about 162,000
     - 110,704
     - 140,914
     -

Each level's ``cells`` setting is a ceiling at about twice its own synthesized count, because synthesis settings alone move the count by half. Growth in area is bounded by the die-area goals of the frozen outlines (Design review, R17). Most of the spine's growth from synthesis to layout is port buffers (2,464 BUFx6f, run 004) and hold delay cells (2,095, run 007). Taps and end caps are not counted.

Verification
------------

The Interface specification and a cycle-level reference model come before the RTL. The self-checking top-level testbench is written from the Interface specification by an engineer other than the RTL's author. It compares every DAC code, every ring response and every counter with the model, and tests each lane where it stands in the top.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - Sustained traffic with learning. Prints ``FIGURE symbols_per_cycle_per_phase`` (at least 8) and ``FIGURE latency_cycles`` (at most 8), checks a latency of exactly 8 in every lane and gives the activity for power.
   * - ``learn_hazards``
     - Updates of one entry at gaps of 0 to 3 cycles, updates of different slots of one word, a ring access in the same cycle as an update, and a counter write against an increment in the same cycle.
   * - ``ring_access``
     - Every register and accumulator through the ring, unknown operations, and hop counts 9 and 15.
   * - ``ring_flood``
     - A host that breaks the one-outstanding rule, with back-to-back requests to one node and to a node downstream of a responding node. Through-traffic is held exactly 0 or 5 cycles by a responding node, and the holding buffer drains by one byte for each idle byte and for each byte of a request that the node takes.
   * - ``clear``
     - A clear with updates at every pipeline stage and a ring write pending, all 1,024 accumulators read back, and DAC codes during and after the sweep.
   * - ``core_reset``
     - Core reset alone at its minimum length at every ``clk`` cycle of a ring access, from 72 cycles before its request is sent until the last byte of its response, from a random state, each followed by a request as soon as the ring accepts one, then a reset during updates.
   * - ``ring_reset``
     - Ring reset alone at its minimum length at every ``clk`` cycle of a ring access, from the cycle after the request's first byte until the last byte of its response.
   * - ``both_resets``
     - Both resets together at their minimum lengths, from power-up state and then at every ``clk`` cycle of a ring access.
   * - ``sequencer``
     - Start and step, the restart on the first valid cycle after ``sym_valid`` low, and a change of ``SEQUENCE`` taking effect at the next restart.
   * - ``reset_during_clear``
     - A core reset during a clear, followed by a check that tables and accumulators agree, and a clear command during the clear that follows a core reset.

Three mutants survive the bench, and no sequence of port inputs can tell any of them apart from the design:

* Lane mutant 23 (``addr_ring`` stuck at 1 in the accumulator read enable) adds reads of the accumulator memory when the address stage holds neither an update nor a ring read. Read data is used only in the stage after its own read, and only for an update or a ring read, which enable the same read in the design.
* Lane mutant 103 (the reset of the history's write row lost) changes only the absolute row numbers. The rows written while reset is held, and the read select one row off two edges after reset, concern only errors sampled up to 130 cycles after reset, which the clear after a core reset drops.
* Top mutant 106 (a read of accumulator bank 0 at every read of bank 1) changes nothing that is used, because bank 0's data is selected only when index bit 9 is 0.

The sign-off command is configured for both levels. It covers the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing at SS and FF in both modes, electrical rules, layout, the power grid and static drop, DRC and LVS. The project's own scripts cover the rest:

* a scan shift simulation through every chain of both levels' final netlists (``make check-scan``),
* a short four-state simulation (Icarus) in which no control output is unknown after reset (``make check-fourstate``),
* flat timing of both levels with extracted parasitics and all eight lane contexts, in which every boundary path meets its budget (``make check-flat-timing``, and the flat timing reports of the views),
* the flat clock window of 30 ps at SS and FF, and each level's share of it, 18 ps for a lane's port registers about that lane's mean and 12 ps for the top's (``make check-clock-skew``),
* the SLVT share at each level and in the whole block (``make check-slvt``),
* the floorplan and scan check of the placed lane in CI (utilization, aspect ratio, macro orientation, keep-outs, pin sides, layers and order, the jogs and crossings of the mirrored pair, clock pin position, routing layers and scan flip-flops).

Each has a bad input of its own in ``tests/cases``, on which ``make check-cases`` requires it to fail. No script of the project checks the top's strip and channel widths, which are read from the flow's reports. The lane's pin-order view lists every shared net's jog in each row of the placed top, and no check fails on it yet.

The findings of the design review and the runs that cover them are listed in the Design review.

RTL freeze
----------

The RTL is frozen from the first full pass of both levels (runs 005 to 008), and the die areas joined the limits at the freeze as goals. A later change to the RTL needs a reason from a report, a review or a failing test, and CI measures coverage from the freeze on.

One change has been made since the freeze. The history's read row is computed from ``OBS_LATENCY`` and registered one cycle ahead of its one-hot decode, in place of decoding the read select from ``OBS_LATENCY`` directly. The reason was the lane's setup miss of −2.6 ps at SS on the path from ``OBS_LATENCY`` to the read select, in 7 endpoints, in the lane's sign-off (run 006). That path was already the second worst group at placement (run 003), and detailed routing took up to 8 ps of setup beyond what global routing left. A new ``OBS_LATENCY`` now takes effect one edge later than the other settings, and the select can be up to two rows off in the cycles right after a reset. Neither is seen at the ports, because a write done response leaves the node many cycles after the register changes, and every error is dropped during the clear that follows a core reset.

A build with 14 phases would be a second change, with the reasons and the extent given in *Number of phases*.
