Interface
=========

This document gives what is seen at the ports and registers of Stromboli-XPC, at both levels, fully enough to build a testbench and a reference model from it. Times are counted in rising edges of the clock named. An input is *sampled at edge k* when the first register behind the port captures it at that edge. An output is *seen at edge k* when a register outside the block that samples it at edge k captures the value.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz.
   * - ``ring_clk``
     - in
     - Control ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core domain reset, active low, asynchronous at the port.
   * - ``ring_rst_n``
     - in
     - Ring domain reset, active low, asynchronous at the port.

Both resets are synchronized by two registers in each domain of each level and applied synchronously. Both clocks must run while either reset is asserted.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 64 cycles of ``clk`` (64 ns)
     - The core synchronizer (2 cycles), the crossing of the core reset level into ``ring_clk`` (up to 3 ring cycles), the ring node's release of its request and the return of that level into ``clk`` (2 cycles), with margin.
   * - ``ring_rst_n``
     - 6 cycles of ``ring_clk`` (60 ns)
     - The ring synchronizer (2 ring cycles), one ring cycle to clear every node and holding buffer, and the crossing of the ring reset level into ``clk`` (2 cycles), with margin.

Let *r* be the first rising edge of a clock that samples its reset high. The domain's logic is reset at edges up to *r* + 1 and runs from edge *r* + 2, which is the first edge at which its input ports accept data.

Core reset alone
^^^^^^^^^^^^^^^^

* Every register of the core domain that holds control state is reset: pipeline valid bits, the learning unit's entry stage, the clear sequencer, the registers of the register block, the counters and the DAC output register P5. Other datapath registers, the pass-through stages and memories are not reset.
* The learning pipeline's stages after the entry stage are not reset. They drain while reset is held, so an accumulator write that had been accepted completes together with its table write.
* After every core reset the lane runs a clear (see *Clear*). Corrections are zero and accumulator accesses wait until it ends. ``CONTROL.clear`` reads 1 until edge *r* + 133 of ``clk``, and errors sampled at edges up to *r* + 130 would be dropped and counted, but ``CONTROL.learn_en`` resets to 0, so in practice they are ignored. This makes the tables and the accumulators agree again even if the reset cut short an earlier clear, and it replaces the random contents of the memories after power-up.
* While a lane's core domain is in reset, its ring node answers requests addressed to it with an error response, and an access that had been passed to the core domain and not answered gets an error response. A write that is answered with an error may have been done once. Repeating it is harmless.
* The output register P5 is reset, so ``dac_code`` changes to ``0x80`` at the third ``clk`` edge that samples ``rst_n`` low and an outside register sees it from the fourth.

Ring reset alone
^^^^^^^^^^^^^^^^

* Every node, holding buffer and forwarding register of the ring is cleared, so every packet on the ring is discarded. No response is sent for a request that was on the ring or in a node. The host must time out such a request.
* The core domain sees the ring reset level through a synchronizer. An access that it has not yet started, or that still waits for the learning pipeline (for example during a clear), is abandoned. An access already accepted by the learning pipeline completes, and its result is discarded.
* The core domain's datapath, learning and registers are not affected.

Both resets together
^^^^^^^^^^^^^^^^^^^^

Both handshake levels are forced to zero while either domain is in reset, so a random start state cannot create an access. After both resets end, the first request is taken normally, and accumulator accesses wait for the clear that follows the core reset.

Top-level ports
---------------

.. list-table:: ``xpc_top``
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``sym_valid``
     - 1
     - in
     - ``clk``
     - The symbols on ``sym_data`` are valid.
   * - ``sym_data``
     - 288
     - in
     - ``clk``
     - Lane *l* at bits [36 *l* + 35 : 36 *l*], 18 symbols of 2 bits (see *Symbols*).
   * - ``err_data``
     - 104
     - in
     - ``clk``
     - Lane *l* at bits [13 *l* + 12 : 13 *l*], as {valid, phase[3:0], error[7:0]}.
   * - ``rxd_in``
     - 513
     - in
     - ``clk``
     - Receive data, passed through.
   * - ``rxd_out``
     - 513
     - out
     - ``clk``
     - ``rxd_in`` delayed by exactly 3 cycles.
   * - ``dac0_code`` to ``dac7_code``
     - 128 each
     - out
     - ``clk``
     - DAC codes of lane *l*, phase *p* at bits [8 *p* + 7 : 8 *p*].
   * - ``ring_in_data``, ``ring_in_frame``
     - 8, 1
     - in
     - ``ring_clk``
     - Control ring input, one byte per cycle.
   * - ``ring_out_data``, ``ring_out_frame``
     - 8, 1
     - out
     - ``ring_clk``
     - Control ring output.
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - 5, 5
     - in, out
     - both
     - Scan chains 0 to 3 in ``clk``, chain 4 in ``ring_clk``. The RTL drives ``scan_out`` low until chains are stitched.

Lane partition ports
--------------------

.. list-table:: ``xpc_lane``
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 1 each
     - in
     - As at the top. The resets arrive unsynchronized.
   * - ``sym_valid``
     - 1
     - in
     - Valid for the symbols below.
   * - ``sym_own``
     - 36
     - in
     - The lane's own 18 symbols, laid out as one lane of ``sym_data``.
   * - ``sym_lo``
     - 32
     - in
     - Phases 0 to 15 of lane *l* − 1 (symbol *p* at bits [2 *p* + 1 : 2 *p*]), zero for lane 0.
   * - ``sym_hi``
     - 32
     - in
     - Phases 0 to 15 of lane *l* + 1, zero for lane 7.
   * - ``err_in``
     - 13
     - in
     - The lane's error word, {valid, phase[3:0], error[7:0]}.
   * - ``dac_code``
     - 128
     - out
     - Phase *p* at bits [8 *p* + 7 : 8 *p*].
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - 8, 1, 8, 1
     - in, in, out, out
     - Control ring, in ``ring_clk``.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 5, 5
     - in, in, out
     - Chains 0 to 3 in ``clk``, chain 4 in ``ring_clk``.

Every lane partition input is registered at its first stage (P1), and ``dac_code`` leaves from a register (P5). The ring ports are registered at the node.

Symbols
-------

A PAM4 symbol is a 2-bit value from 0 to 3. In one lane's 36 bits, symbol *k* sits at bits [2 *k* + 1 : 2 *k*]. Symbol 0 is the previous slice's last symbol, symbols 1 to 16 are phases 0 to 15, and symbol 17 is the next slice's first symbol. Let S(*l*, *k*) be symbol *k* of lane *l*, with S(−1, *k*) = S(8, *k*) = 0.

For phase *p* of lane *l*, the table index is the 10-bit value

=========  =====================
Bits       Value
=========  =====================
[9:8]      S(*l* − 1, *p* + 1)
[7:6]      S(*l*, *p*)
[5:4]      S(*l*, *p* + 1)
[3:2]      S(*l*, *p* + 2)
[1:0]      S(*l* + 1, *p* + 1)
=========  =====================

that is {previous lane's current, previous, current, next, next lane's current}.

DAC codes
---------

Symbols sampled at edge *k* give DAC codes seen at edge *k* + 8, in every lane. For phase *p* of lane *l*:

* If ``sym_valid`` was 0, the code is ``IDLE_CODE``.
* Otherwise the code is clamp(``LEVEL``\ [*c*] + *corr*, 0, 255), where *c* = S(*l*, *p* + 1) and *corr* is the signed correction of the lane's table at the phase's index. *corr* is 0 when ``CONTROL.corr_en`` is 0, and 0 during a clear as described under *Clear*.

The table is read at edge *k* + 4. A table write takes effect for reads at later edges only (see *Learning*).

Every lane has a table copy for each phase, and the copies always hold the same bytes, so the correction depends on the index alone.

Learning
--------

Observation phase sequence
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each cycle of valid symbols, the lane stores the index of one phase in a history of 128 entries. The observed phase for symbols sampled at edge *k* is

* ``SEQUENCE.start`` if ``sym_valid`` is 1 at *k* and was 0 at *k* − 1, or if *k* is the first edge after a core reset,
* otherwise (observed phase at *k* − 1 + ``SEQUENCE.step``) mod 16.

The history entry for edge *k* is {``sym_valid``, observed phase, that phase's index}. Because the sequence restarts at the first valid cycle after ``sym_valid`` has been low, the observation receiver and every lane agree on the phase of each cycle once ``sym_valid`` has had a low cycle.

Matching errors
^^^^^^^^^^^^^^^

An error word sampled at edge *m* with valid set is matched with the history entry for edge *m* − 1 − *L*, where *L* = ``OBS_LATENCY`` (0 stands for 128). The outcome is one of:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Outcome
     - Counter
   * - ``CONTROL.learn_en`` is 0, or the lane's ``ERR_ENABLE`` bit at the root is 0
     - ignored
     - none
   * - a clear is running, or a ring accumulator access takes this error's slot
     - dropped
     - ``DROPS``
   * - the entry is not valid, or its phase differs from the error's phase
     - mismatch
     - ``MISMATCHES``
   * - otherwise
     - update of the entry's index
     - ``UPDATES``

An update of index *i* with error *e* (signed 8 bits) sets the accumulator

    A[*i*] ← sat16(A[*i*] − (*e* · 2^*μ*)), with *μ* = min(``MU``, 8)

where sat16 saturates to [−32768, 32767], and writes the table byte

    T[*i*] ← min(⌊A[*i*] / 256⌋ + A[*i*][7], 127)

to every table copy, that is A[*i*][15:8] rounded on bit 7 and saturated.

Update timing
^^^^^^^^^^^^^

For an error sampled at edge *m*, the accumulator is read at edge *m* + 4 and written at edge *m* + 6, and the table copies are written at edge *m* + 7. Symbols sampled at edge *m* + 4 or later use the new byte, and symbols sampled at edge *m* + 3 or earlier use the old one.

Updates of one entry at any spacing, including consecutive cycles, are all applied in order. An update reads the newest value, taking it from either of the two older updates still in flight where they hit the same accumulator.

Accumulator accesses from the ring
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A ring read or write of an accumulator enters the learning pipeline at the stage where errors are matched, in place of that cycle's error, which is dropped and counted if it was valid and would not have been ignored. It is then ordered with updates. A read returns the value after every update that entered before it. A write sets A[*i*] to the written value and writes the rounded byte to the table copies with the timing of an update, and later updates apply on top of it. The cycle in which a ring access enters is not visible at the ports. It lies after the last byte of the request reaches the lane and before the first byte of the response leaves it.

Clear
^^^^^

Writing 1 to ``CONTROL.clear`` starts a clear. A clear also starts by itself after every core reset. A clear

1. stops taking errors and accumulator accesses,
2. lets the accumulator read-modify-write and the table write drain for 4 cycles,
3. writes zero to all 128 words of all 18 memories, one word per cycle, in 128 cycles.

``CONTROL.clear`` reads 1 from the write until the last word is written, 132 cycles later. Corrections are zero from the cycle of the command until the first table read issued after the last sweep write reaches the correction stage. Errors during the clear are dropped and counted. Ring accesses to accumulators wait and are done after the clear, with the sweep's zeros as their starting values. A write of 1 to ``CONTROL.clear`` while a clear runs is ignored.

Pass-through
------------

``rxd_out`` seen at edge *k* + 3 equals ``rxd_in`` sampled at edge *k*. The three stages have no reset.

Control ring
------------

Packets
^^^^^^^

The ring carries one byte per ``ring_clk`` cycle. A packet is exactly five consecutive bytes, with ``frame`` set on the first byte only. A byte with ``frame`` low that is not one of the four bytes after a framed byte is idle, and nodes do not forward idle bytes when they have buffered traffic.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - {hop[3:0], op[3:0]}
     - {hop[3:0], op[3:0]}
   * - 1, 2
     - address [15:8], [7:0]
     - address of the request
   * - 3, 4
     - write data [15:8], [7:0]
     - read data, or the request's data

.. list-table:: Operations
   :header-rows: 1

   * - op
     - Meaning
   * - ``0x1``
     - read request
   * - ``0x2``
     - write request
   * - ``0x9``
     - read data response
   * - ``0xA``
     - write done response
   * - ``0xF``
     - error response

An op with bit 3 set is a response, which every node forwards unchanged.

Routing
^^^^^^^

The root is position 0 and lanes 0 to 7 are positions 1 to 8, in ring order. The host sends a request with hop equal to the position of its target. Each node, root first, looks at a request's header as it passes:

* hop 0: the request is for this node,
* hop 1 to 8: the hop is decremented and the packet forwarded,
* at the root only, hop 9 to 15: the header is rewritten to {hop, ``0xF``} and the packet forwarded as an error response.

A lane node takes a request for it when it is idle. It removes the request from the ring, does the access and later sends one response with hop 0. If the lane's core domain is in reset when the request's last byte arrives, or enters reset before the access is done, the response is an error response. The core reset level reaches the node through a synchronizer, so the node sees a core reset up to 3 ``ring_clk`` cycles late, which is why it is judged at the last byte and not at the header. A request for a lane node that is busy, or with an unknown op, is rewritten as it passes into {0, ``0xF``}, keeping the rest of its bytes. A lane node is busy from the header of a request that it takes until the cycle in which the last byte of its response leaves, that cycle included. The root answers requests for its own registers in place, replacing the data bytes of a read with the read data, so it needs no holding buffer. A request for the root with an unknown op is rewritten into {0, ``0xF``} as it passes, keeping the rest of its bytes. Its responses carry hop 0, and its unlisted addresses read 0 and ignore writes, as in a lane. An error response keeps the address and data bytes of its request.

A node forwards through-traffic through one register. Through-traffic sampled on ``ring_in`` at edge *m* is seen on ``ring_out`` at edge *m* + 10, plus any cycles that it waits in holding buffers. It sends its own response only at a packet boundary, when its holding buffer is empty. Through-traffic that arrives while the response leaves is held in a 5-byte buffer and follows it, in its own order. While the buffer holds bytes, the node sends the oldest of them in every cycle and adds every arriving byte of through-traffic to the buffer. The buffer therefore shrinks by one byte for each idle byte that arrives and for each byte of a request that the node takes, and a byte of through-traffic leaves the node as many cycles late as the buffer held bytes when it arrived. Responses of one node leave in the order of its requests, and the host may match responses by order and address.

The host keeps one request outstanding. With one request outstanding, the last byte of its response is seen on ``ring_out`` at most 40 ``ring_clk`` cycles after its header is sampled on ``ring_in``. A host that sends more still gets exactly one response for every request: a second request to a busy node returns as an error response, and a request to another node is delayed at most 5 cycles at each node that inserts a response.

Core-domain access
^^^^^^^^^^^^^^^^^^

A lane node passes a request to the lane's core domain by a four-phase request and acknowledge handshake through two-register synchronizers. Address, data and direction are held while the request is high, and the read data is held while the acknowledge is high. Both levels are forced low while either domain is in reset.

In the core domain the access is a single-outstanding Wishbone classic cycle (``CYC``, ``STB``, ``WE``, ``ADR``, ``DAT``, ``ACK``) to the register block or the learning unit's accumulator port.

Registers
---------

Lane registers
^^^^^^^^^^^^^^

Ring addresses of a lane, 16-bit data. Bits not listed read 0 and ignore writes. Addresses not listed read 0 and ignore writes, with a normal response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``IDENT``
     - RO
     - ``0x5810``
     - ``0x58`` and the number of phases.
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - ``0x0001``
     - bit 0 ``corr_en``, bit 1 ``learn_en``, bit 2 ``clear`` (write 1 to start, reads 1 while a clear runs).
   * - ``0x0002``
     - ``MU``
     - RW
     - ``0x0004``
     - [3:0] step shift *μ*, values above 8 act as 8.
   * - ``0x0003``
     - ``OBS_LATENCY``
     - RW
     - ``0x0010``
     - [6:0] *L*, 0 acts as 128.
   * - ``0x0004``
     - ``SEQUENCE``
     - RW
     - ``0x0010``
     - [3:0] start phase, [7:4] step.
   * - ``0x0005``
     - ``IDLE_CODE``
     - RW
     - ``0x0080``
     - [7:0] code for invalid symbols.
   * - ``0x0008`` to ``0x000B``
     - ``LEVEL0`` to ``LEVEL3``
     - RW
     - ``0x0000``, ``0x0055``, ``0x00AA``, ``0x00FF``
     - [7:0] DAC level of symbols 0 to 3.
   * - ``0x0010``
     - ``UPDATES``
     - RC
     - 0
     - Updates, 16 bits, saturating. Any write clears it.
   * - ``0x0011``
     - ``MISMATCHES``
     - RC
     - 0
     - Mismatched errors, as above.
   * - ``0x0012``
     - ``DROPS``
     - RC
     - 0
     - Dropped errors, as above.
   * - ``0x0400`` to ``0x07FF``
     - ``ACC``
     - RW
     - none
     - Accumulator of index (address − ``0x0400``), signed 16 bits.

A register write takes effect in the core domain before the write done response leaves the node. A change of ``SEQUENCE`` applies from the next restart of the sequence, a change of ``OBS_LATENCY`` from the second cycle after the write, and other settings from the cycle after the write.

Root registers
^^^^^^^^^^^^^^

Position 0, in the ring domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``IDENT``
     - RO
     - ``0x5854``
     - Block identifier.
   * - ``0x0001``
     - ``ERR_ENABLE``
     - RW
     - ``0x00FF``
     - [7:0] error enable of lanes 0 to 7. It reaches the core domain through a synchronizer in at most 3 ``clk`` cycles, so a change applies to every error sampled after the write done response leaves ``ring_out`` and to none sampled before the request's header reaches the root.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and datapath read of one word at one edge
     - The read returns the old word. The new byte is used from the next read on.
   * - Updates of one accumulator at gaps of 0, 1, 2 or 3 cycles
     - Each is applied in order, none is lost.
   * - Updates of different slots of one accumulator word
     - Independent, since writes are masked to the slot.
   * - Ring access and update in one cycle
     - The ring access takes the slot, and the error is dropped and counted.
   * - Ring accumulator access during a clear
     - Waits until the clear ends.
   * - Clear command with updates in flight
     - Updates already accepted complete during the drain, then the sweep zeroes them.
   * - Counter increment and counter write in one cycle
     - The write wins and the counter reads 0.
   * - Own response and through-traffic at a node
     - The response leaves at a packet boundary, and through-traffic follows from the holding buffer in order.
   * - Request to a busy node
     - Rewritten into an error response.
   * - Core reset during a ring access to that lane
     - Error response, or the normal response if the access finished first. A write may have been done.
   * - Ring reset during a ring access
     - No response. An access already inside the learning pipeline completes.
