Runs
====

One row for each run that decided something, failed ones too. Slack is at SS for setup and at FF for hold, in ps. Figures before routing use ideal clocks, and every figure through an SRAM rests on its typical-only view, so it is an estimate. The records beside this file give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - lane
     - floorplan
     - not timed
     - not timed
     - not run
     - not run
     - 1,890 (synthesis, without scan)
   * - 002
     - lane
     - placement, three thresholds in synthesis
     - +174.3 / 0
     - not timed
     - not run
     - not run
     - 2,211 (27.5% SLVT, over the limit)
   * - 003
     - lane
     - placement, RVT synthesis
     - +9.9 / 0
     - not timed
     - not run
     - not run
     - 2,221
   * - 004
     - top
     - placement
     - +231.6 / 0
     - not timed
     - 0 (trial global route)
     - not run
     - 1,914 (spine)
   * - 005
     - lane
     - GDS, first attempt stopped at global route
     - +5.4 / 0
     - +2.1
     - 0 (139,512 in the stopped attempt)
     - 0
     - 2,461
   * - 006
     - lane
     - sign-off, twice, and four flow changes that were dropped
     - -2.6 / -11.4
     - -0.5
     - 0
     - 0
     - 2,461
   * - 007
     - top
     - GDS and sign-off of timing and layout
     - -76.1 (output), +19.0 at global route
     - -23.6
     - 0 (201 in the attempt with buffers only)
     - 0
     - 2,234 (spine)
   * - 008
     - top
     - whole sign-off, in parts
     - -76.1 / -142.9 (output)
     - -23.6
     - 0
     - 0 (325 of 1,625 windows)
     - 2,234 (spine)
   * - 009
     - lane
     - sign-off after ECO; three attempts dropped
     - +31.2 / 0
     - +4.1
     - 0
     - 0
     - 2,458
   * - 010
     - top
     - GDS, after three stopped attempts
     - +45.5 / 0 at global route
     - +10.0 at global route
     - 0
     - 0 router markers, deck not run
     - 2,314 (spine)
   * - 011
     - top
     - sign-off of timing, layout and logic on run 010
     - +48.7 / 0
     - +3.3
     - 0
     - not run
     - 2,314 (spine)
   * - 012
     - top
     - sign-off, on the lane of run 009
     - +37.4 / 0 (flow report); met at sign-off
     - +4.8 (flow report); met at sign-off
     - 0
     - 0 router violations
     - 2,306 (spine)
   * - 013
     - lane
     - ECO on the routed lane of run 009 with the port-register delay cells, whole sign-off
     - +34.3 / 0 (sign-off)
     - +4.1 (sign-off)
     - 0
     - sign-off's sample passed
     - 2,462
   * - 013
     - top
     - rebuilt on the lane of run 009 with pin slew limits, ECO on the routed database, not judged
     - +11.8 / 0 (flow SPEF, before the ECO)
     - +3.6 (flow SPEF, before the ECO)
     - 0
     - 0 router violations after the ECO
     - not recorded
   * - 014
     - lane
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +34.3 / 0
     - +4.1
     - 0
     - 0 in sign-off's sample
     - 2,462
   * - 014
     - top
     - ``make signoff`` from a clean checkout, second pass after the ECO fix, SIGNOFF PASS
     - +14.4 / 0
     - +2.9
     - 0
     - 0 in sign-off's sample
     - 2,341 (spine)
   * - 015
     - lane
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, the lane of run 014 rebuilt exactly
     - +34.3 / 0
     - +4.1
     - 0
     - 0 in sign-off's sample
     - 2,462
   * - 015
     - top
     - ``make signoff`` from a clean checkout in one invocation, SIGNOFF PASS; flat clock window misses the top's share by 0.5 ps
     - +31.1 / 0
     - +6.5
     - 0
     - 0 in sign-off's sample
     - 2,337 (spine)
   * - 016
     - both
     - ``make signoff`` from a second clean clone of ``e415ae1``: every figure and verdict equal to run 015's
     - +34.3 / 0 (lane), +31.1 / 0 (top)
     - +4.1 (lane), +6.5 (top)
     - 0
     - 0 in sign-off's sample
     - 2,462 (lane), 2,337 (spine)
   * - 017
     - both
     - release 1.1: ``make signoff`` from a clean checkout with the top's trim, SIGNOFF PASS for the lane and the trimmed top, every project check passes
     - +34.3 / 0 (lane), +30.8 / 0 (top)
     - +4.1 (lane), +6.5 (top)
     - 0
     - 0 in sign-off's sample
     - 2,462 (lane), 2,337 (spine)
   * - 018
     - both
     - ``make signoff`` from a second clean clone beside the lock, stopped once by the OOM killer at the top's ECO and resumed; every figure and verdict equal to run 017's
     - +34.3 / 0 (lane), +30.8 / 0 (top)
     - +4.1 (lane), +6.5 (top)
     - 0
     - 0 in sign-off's sample
     - 2,462 (lane), 2,337 (spine)
   * - 019
     - both
     - release 1.1 measured on run 017's databases: clock insertion by segment at SS and FF, the top's hold delay cells by port group (2,007), power by group
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 020
     - both
     - release 1.2's clock structure judged at the tree stage on release 1.1's placements: threshold voltages, branch length and hops, the lane's tree levels, hold repair of the top's inputs
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 021
     - lane
     - release 1.2's lane built through four times in working folders; the last keeps the tree builder's row trees and misses the lane's share of the window by 2.8 ps at SS
     - +19.0 / 0
     - +4.1
     - 0
     - not run
     - 2,396
   * - 021
     - top
     - release 1.2's top from synthesis on an earlier release 1.2 lane, through routing and its ECO in a working folder
     - +98.1 / 0 before the ECO
     - +2.2 before the ECO
     - 0
     - not run
     - not read
   * - 022
     - top
     - release 1.2's top on lane build 5 of run 021, through routing and its ECO in a working folder: 1,158 hold cells behind untrimmed branches, 914 with the ECO's removal after its trims
     - +134.7 / 0 before the ECO
     - -6.8 before the ECO
     - 0
     - 0 in the ECO's routing
     - not read
   * - 023
     - lane
     - release 1.2: ``make signoff SIGNOFF_ARGS=--record`` from an empty build beside the lock, SIGNOFF PASS xpc_lane
     - +15.6 / 0
     - +4.2
     - 0
     - 0 in sign-off's sample
     - 2,396
   * - 023
     - top
     - release 1.2: the same run, SIGNOFF PASS xpc_top; every project check passes (``make signoff: every step passed``)
     - +166.9 / 0
     - +1.9
     - 0
     - 0 in sign-off's sample
     - 2,106 (spine)
   * - 024
     - both
     - release 1.2: a second ``make signoff`` from a fresh clone of the same code, in one invocation; the same databases and figures as run 023, ``record`` failed against release 1.1's recorded figures in that clone
     - +15.6 / 0 (lane), +166.9 / 0 (top)
     - +4.2 (lane), +1.9 (top)
     - 0
     - 0 in sign-off's sample
     - 2,396 (lane), 2,106 (spine)
   * - 025
     - both
     - release 1.3: ``make signoff SIGNOFF_ARGS=--record`` from an empty build beside the lock on a new machine, one invocation; the databases of run 023, SIGNOFF PASS at both levels; the flat check now derates the memories by 10%
     - +15.6 / 0 (lane), +166.9 / 0 (top)
     - +4.2 (lane), +1.9 (top)
     - 0
     - 0 in sign-off's sample
     - 2,396 (lane), 2,106 (spine)
   * - flat
     - both
     - ``make views`` on run 025 (``make check-flat-timing`` with the memories at 10%: +15.6 / +0.3)
     - +15.6 / 0
     - +3.1
     - not applicable
     - not applicable
     - not applicable
   * - flat
     - both
     - ``make views`` on run 023 (``make check-flat-timing``: +15.6 / +0.3)
     - +15.6 / 0
     - +3.1
     - not applicable
     - not applicable
     - not applicable
   * - flat
     - both
     - ``make views`` on run 017 (``make check-flat-timing``: +34.3 / +4.1)
     - +30.8 / 0
     - +4.1
     - not applicable
     - not applicable
     - not applicable
   * - flat
     - both
     - ``make views`` on run 015 (``make check-flat-timing``: +34.3 / +4.1)
     - +31.1 / 0
     - +4.1
     - not applicable
     - not applicable
     - not applicable
   * - flat
     - both
     - ``make check-flat-timing`` on run 014
     - +14.4 / 0
     - +2.9
     - not applicable
     - not applicable
     - not applicable
   * - flat
     - both
     - ``make check-flat-timing`` on runs 009 and 012
     - +31.2 / 0
     - +4.1
     - not applicable
     - not applicable
     - not applicable
