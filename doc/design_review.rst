Design review
=============

The architecture was reviewed before any design work by working concrete cases through it. Rows R1 to R12 are the findings of that review, and rows S1 onward are cases found later in the architecture and the Interface specification. Rows R13 to R17 come from the same kind of review of the changes made after the first full pass of both levels, which were the new split of the static drop, the scan order at the top, the frozen outlines and the corrected cell counts. Bench runs are named as in the Specification, *Verification*, and flow runs by what they check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A core reset while a ring write's toggle was crossing cleared the core's copy of the toggle, so the write was never done although the ring reported it done. With nothing crossing, the core replayed its previous access after the reset. A ring reset while a clear held the bridge let a stale acknowledge answer a new request with old data.
     - high
     - Each domain's reset state crosses to the other as a synchronized level. While either side is in reset the node answers with an error response and an access not yet started is abandoned. The toggles were later replaced (S3).
     - ``core_reset`` and ``ring_reset``, each reset at every ``clk`` cycle of a ring access, from before its request is sent until the last byte of its response, and each followed by a request as soon as the ring accepts one
   * - R2
     - An update accepted just before a clear wrote its accumulator and table byte through the same write ports as the first sweep words, so a sweep word was lost or the clear ran longer than stated. The last sweep write and a datapath read of word 127 met on one edge and returned a byte from before the clear.
     - medium
     - The clear stops intake, drains for 4 cycles and then sweeps. Corrections stay zero until the first read after the last sweep write reaches P3.
     - ``clear``
   * - R3
     - A packet that arrived while a node sent its 5-byte response through its single forwarding register was lost. A busy node could owe two responses, and a node in ring reset could not answer.
     - medium
     - Each node has a 5-byte holding buffer and responds only at packet boundaries. A request to a busy node is rewritten into its error response as it passes, and a request taken while the node's core domain is in reset, judged at its last byte, is answered with an error response. A ring reset discards the ring's packets, as the Interface specification states.
     - ``ring_flood``, with the delay of through-traffic at a responding node and the draining of its holding buffer by idle bytes and by a request that the node takes
   * - R4
     - A core reset between the accumulator write and the table write cleared the broadcast register, so the table copies kept the old byte while the accumulator held the new value.
     - low
     - Only the entry stage of the learning pipeline is reset, the later stages drain, and the minimum core reset covers the drain. A full clear also follows every core reset (S4).
     - ``core_reset`` and ``reset_during_clear``, with resets during updates and the clear that follows every core reset
   * - R5
     - A request with a hop count of 9 to 15 passed every node and came back without a response.
     - low
     - The root answers a hop count above 8 with an error response.
     - ``ring_access``, hop counts 9 and 15
   * - R6
     - The plan had the shared symbol nets crossing the spine straight. With one pin order for both orientations each shared net jogs by one pin slot, although no two nets cross.
     - low
     - Plan corrected to a one-slot jog with no crossing.
     - Pin-order check on the placed top in every row and both orientations, shown to fail on a swapped order
   * - R7
     - Strips of 5 µm on the west and east edges put each partition's outer edge inside the block edge and cost 1,024 buffers.
     - low
     - Kept, narrowed to 3 µm. Sign-off's electrical check wants a buffer at every top-level port and sees only the partition's pin, so abutment would leave 1,024 ports failing it. The cost is one buffer delay and about 150 µm² of BUFx6f (S6).
     - Floorplan check in CI (strip width, pins on the outer edge), electrical check of ``xpc_top``
   * - R8
     - A 2.0% drop share at the top failed with bumps alternating on one 50 µm array, one bump per rail for every 5,000 µm². Scaled from the kit's measured case the drop was 2.1 to 3.0% with pad-sized feeds and 4.4 to 6% with point feeds. The partition's 1.0% share was mostly unused (about 0.23%).
     - high
     - The share is 0.5% in a partition and 2.5% at the top. Bumps alternate on a 35 µm array, so each rail has a bump every 50 µm, and each source is the strap area under a 16 µm pad. The split was moved again after the first full pass (R13).
     - Sign-off static drop at both levels
   * - R9
     - A trunk rooted at the north edge could not hold the port registers at both ends of the spine within 30 ps at SS and FF. Wire delay does not scale with corner, so balancing at one corner left 55 to 100 ps at the other.
     - medium
     - The trunk branches from the middle of the spine with matched wire lengths to the row taps and both strips.
     - Sign-off clock checks at SS and FF at both levels, skew script on the routed top
   * - R10
     - The latency was left at 6 cycles with two spare, while alignment with the neighbouring slices sets 8.
     - medium
     - The latency is exactly 8 in every lane, with S1b at mid-spine and P5 at the DAC edge as real stages.
     - ``workload`` (latency in every lane), goal ``bench_latency_cycles``
   * - R11
     - With ``scan_en`` held at 1 in the flow's shift constraints the timer stops at the clock gates, so 15,360 history flip-flops got no shift timing or hold repair in the flow while sign-off times them.
     - low
     - The flow's constraints leave ``scan_en`` free, and only sign-off's ``shift`` mode holds it at 1.
     - Sign-off timing in ``shift`` at FF, scan shift simulation through every chain
   * - R12
     - The top outline did not add up, since 20 + 4 × 157 + 3 × 8 + 15 is 687 µm and not 680.
     - low
     - The outline is stated as the sum of its parts, and the die area joins the limits at RTL freeze from the measured parts.
     - Floorplan check in CI, die-area goal at freeze
   * - S1
     - A core reset shorter than one ``ring_clk`` period could be missed by the ring side, so an access could be replayed or lost.
     - high
     - The minimum ``rst_n`` is 64 ``clk`` cycles, which covers the crossing into ``ring_clk`` and the return.
     - ``core_reset`` at the minimum length and at every ``clk`` cycle of a ring access
   * - S2
     - The observation phase sequencer had no cycle reference shared with the receiver, so 15 of 16 offsets never learned or trained the wrong pattern.
     - high
     - Every lane's sequence restarts at the start phase on the first valid cycle after ``sym_valid`` was low.
     - ``sequencer``
   * - S3
     - Handshake toggles that copy each other during a reset form a closed loop and can create an access after the reset.
     - high
     - A four-phase request and acknowledge handshake whose levels are forced to zero in either reset, so a reset never looks like completion.
     - ``both_resets``, ``core_reset`` and ``ring_reset``, each at every ``clk`` cycle of a ring access
   * - S4
     - A core reset during a clear left the tables and the accumulators disagreeing.
     - medium
     - A full clear follows every core reset. Corrections are zero and accumulator accesses wait until it ends.
     - ``reset_during_clear``
   * - S5
     - The lane's ring and scan budgets do not add up across a boundary. A lane whose ``ring_out`` meets its 2 ns output budget can take 7.97 ns to its pin, and the next lane's ``ring_in``, within its 2 ns input budget, can take another 7.97 ns, against a 10 ns period. Scan (4 ns each way in ``shift``) fails the same way, and lane 7's 2 ns and 4 ns output budgets leave nothing for the 600 µm back to the top's 4 ns ports.
     - low
     - The lane's ring ports, and every lane port in ``shift``, take 5 ns at the output and 5.5 ns at the input, so a hop adds up to 10.5 ns and leaves 0.5 ns for the wire.
     - Flat timing with all eight lane contexts
   * - S6
     - With the lane at a 500 ps ``dac_code`` budget, the top's 450 ps leaves 50 ps for the strip buffer and its wire. A BUFx4 into the 10 fF port load takes 62 to 69 ps at SS with derate, so that boundary path misses its budget.
     - medium
     - The lane's ``dac_code`` budget is 600 ps, which leaves 150 ps for the strip buffer. P5 sits in the DAC strip next to its pin and needs about 130 ps of the 370 ps left inside.
     - Flat timing with all eight lane contexts, sign-off timing of ``xpc_top`` at SS
   * - S7
     - The Interface specification has the DAC outputs show the idle code from the third ``clk`` edge of a core reset, and also leaves datapath registers out of reset. The reset reaches the lane's registers at that third edge, and P4 and P5 take the idle code on the two edges after it, so an outside register sees it from the sixth edge. Resetting P5 would show it from the fourth.
     - low
     - P5 is reset. The Interface specification states that ``dac_code`` changes to ``0x80`` at the third edge that samples ``rst_n`` low.
     - ``core_reset``
   * - S8
     - The Interface specification states when a lane register write takes effect but not when a change of ``ERR_ENABLE`` at the root reaches the core domain. Around such a write the bench cannot tell whether an error is ignored or counted.
     - low
     - The Interface specification states that a change applies to every error sampled after the write done response leaves ``ring_out`` and to none sampled before the request reaches the root.
     - ``ring_access``
   * - R13
     - With the static drop shared as 1.0% in a partition and 2.0% at the top, the partition still fails on its measured 1.18% on VDD (run 006). The partition's straps share M5 and M6 with its clock and signal routes, and denser straps broke the history's clock routes (run 006), while the top's power layers over the partitions carry no signals.
     - high
     - The drop is shared as 1.25% in a partition and 1.75% at the top, which still adds up to the specification's 3%. The partition keeps its grid and is to remove its hot spots at the SRAM clock buffers beside the row ends for margin. The top widens its M7, M8 and M9 straps over the partitions (Specification, *Power*).
     - Sign-off static drop at both levels in the closing full run, against 1.25% and 1.75%
   * - R14
     - The top's 1.90% (run 008) may not load the partitions, because the power behind it, 27.7 mW, is that of the spine alone. The analysis of run 008 gives every lane instance 0 W, so the partitions' current is not in that figure.
     - medium
     - The top's configuration loads each lane instance with 30.4 mW, the lane's own power on the workload with every memory at the specification's 1.2 mW. The top's run record states the current that its drop analysis draws at each partition's supply pins. Where the partitions are not loaded, the miss stands in the pending list with a stand-in check of the project's own.
     - The top's run record of the closing sign-off, from the analysis's current at the partitions' supply pins
   * - R15
     - A flat window of 30 ps cannot hold as planned. The partition alone spreads its port registers 30.7 ps about its mean (run 006), and matched taps add their own mismatch and the shift between corners, which put the lanes' registers 10.8 ps from the spine's mean at SS and 18.2 ps at FF (run 008).
     - medium
     - The window is shared out as 18 ps for the partition's port registers about the partition's mean and 12 ps for the top's taps, strips and spine leaves, at SS and at FF. ``ring_clk`` takes the same branch structure as ``clk``, buffered.
     - Flat clock window check (``make check-clock-skew``) at SS and FF: 30 ps over both levels, 18 ps for each lane's port registers about that lane's mean, and 12 ps for each lane's mean and the spine's registers at the block's ports and the lanes' pins
   * - R16
     - Matching every tap to the strips, about 310 µm from the branch point, does not shorten the insertion delay, so input port registers still need hold delay for the 5% derate on it.
     - low
     - Accepted. The tree is kept short and matched rather than fast at one end, and the hold delay cells are counted before and after the change.
     - The top's run record of the planned clock structure, against the 2,095 hold cells after the stock tree (run 007)
   * - R17
     - A ``cells`` setting of twice the synthesized count lets a netlist of three times the design pass the size check, which allows 1.5 times the setting.
     - low
     - Not adopted. Each level's ``cells`` setting is a ceiling at about twice its own synthesized count (26,000 for the lane's 13,103 cells, run 006, and 12,000 for the spine's 5,880, run 004), because synthesis settings alone move the count by half. Growth in area is bounded by the die-area goals of the frozen outlines, 14,060 µm² and 155,900 µm², against 14,056.5 µm² (run 006) and 155,872.8 µm² (run 008) measured.
     - Die-area goals of both levels in sign-off

The review of the changes after the first full pass found no fault in the new scan order at the top. Stitching rewires only the ``scan_out`` ports, chain 4 stays in ``ring_clk`` at both levels, and the long hop from lane 7 to ``scan_out`` goes away. It found the frozen outlines consistent with the specification (1.50:1, 51.8% at the floorplan, 8 µm channels, both die areas under their goals).

The bench runs named above pass at both levels. The flow runs' misses are recorded in the runs table, and run 017 passes sign-off at both levels and every one of the project's own checks.

Review of the release 1.2 clock plan
------------------------------------

The plan for release 1.2, a shorter clock at both levels and a smaller hold repair at the top, was reviewed twice in the same way. Rows R18 to R21 come from the review of the first plan, and rows R22 to R25 from the review of the clock plan in the Specification, *Clock distribution*, before the rebuild, from the requirements and that plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - At most 1,000 hold delay cells at the top does not follow from a shorter clock alone. Input delays count from a reference register with no reconvergence credit, so the derates take about 10% of the insertion delay, and at 315 ps at FF the count would fall from about 1,950 to about 1,400.
     - high
     - The limit stands. Each input net gets one delay cell sized to its need, where the resizer stacked two or more (Specification, *Port registers*).
     - ``make check-hold-cells`` on the judged top, counted by port group, and the top's sign-off setup and hold
   * - R19
     - The clock latency could be read about 50 ps apart on one database (driving cell, early, late or midway arrival), and was set at SS alone, while the hold cost is set at FF.
     - medium
     - The figure is the flat mean that ``make check-clock-skew`` prints with the SDC's driving cell, at most 560 ps at SS and 315 ps at FF.
     - ``make check-clock-skew``, which fails above either figure
   * - R20
     - The block's power cannot see a rebuilt lane, because the top loads each lane with a fixed 30.4 mW, and the top's static drop would be judged on the old lane current.
     - medium
     - The top's lane load is the rebuilt lane's own sign-off power less the 99.3 mW that the SRAM view adds, with goals of at most 129.8 mW on the lane and 271.3 mW on the block.
     - Power and static drop in both levels' sign-off
   * - R21
     - The baseline of about 1,950 hold cells stood in no run record, and the hold cells were named as most of the spine's growth, where the 2,464 port buffers are the larger part.
     - low
     - The baseline was counted by port group on release 1.1's final top (2,007, run 019), and the growth restated from the placed cells by group.
     - Run 019
   * - R22
     - One cell per input net cannot bring the count under 1,000 at the flow's hold margin of 10 ps. HB4xp67, the largest delay cell, adds 41.7 ps on a rising edge at FF with the early derate, against a need of about 32 ps on the mean bit and 42 ps on the worst with the margin, so about half the bits would take a second cell, and 906 input bits leave fewer than 100 cells for every other hold path.
     - high
     - The flow mends hold to 4 ps, the margin that the ECO keeps on extracted parasitics, and an input buffer that drives one pin is a BUFx2 in place of a BUFx6f. At the tree stage the top then took 911 cells, one on each input net and none from the resizer (run 020).
     - ``make check-hold-cells`` on the judged top, and the top's sign-off hold
   * - R23
     - SLVT clock cells break the lane's power goal. Their internal energy in the TT tables is 34 to 59% above RVT's (BUFx12 into 30 fF, 2.60 against 3.53 fJ), which the plan's leakage figure left out, and the lane had 0.05 mW of room under 129.8 mW.
     - high
     - Confirmed by a lane built with an SLVT tree, which drew 130.57 mW at TT (run 020). The lane's tree and the top's chains and trees below them are LVT, and the lane's tree is built without the tree builder's dummy loads. A lane with an LVT tree built through drew 129.58 mW (run 021). Only the top's trunks, branches and taps, about 50 cells, stay SLVT.
     - The lane's and the block's power goals in sign-off
   * - R24
     - Cells over 60 ps of slew at SS stand in the candidate lists: HB1xp67 as a chain's last cell gives 70 ps into 3.1 fF, and the strips' chains must reach registers 80 µm away.
     - medium
     - The limit is sign-off's 60 ps at TT, and the project's constraints set no clock-path transition limit. A chain's last cell drives only the root buffer that the tree builder places beside it (1.2 to 2.4 fF at the tree stage, run 020), and the tree builder buffers the way to the strips' registers.
     - Clock slew in both levels' sign-off (``electrical``)
   * - R25
     - A chain of SLVT BUFx4 scales by 0.587 from SS to FF and the lane's tree by 0.636, so a chain balanced at SS comes 5 to 7 ps early at FF, and the strips' 80 µm of wire does not scale at all.
     - low
     - The chains and the trees below them are LVT like the lane's tree, and each chain's last cell is chosen among fifteen for the smaller of the two corners' errors. With matched flavors every leaf came within 3.9 ps of the lanes at both corners at the tree stage (run 020).
     - The top's share of the flat window in ``make check-clock-skew``
