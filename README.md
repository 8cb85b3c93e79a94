# Stromboli-XPC

Stromboli-XPC is the cross-lane crosstalk precompensator slice of a PAM4 optical transmit DSP, in ASAP7 at a 1.0 GHz core clock. Every cycle it takes 16 phases of symbols for each of eight lanes and turns each symbol into an 8-bit DAC code, adding a correction read from a 1,024-entry table that is indexed by the symbol's neighbours in time and in the two adjacent lanes. The tables learn in place from the errors of an observation receiver. A control ring on its own 100 MHz clock reaches the configuration, the counters and the learning accumulators, and the 513-bit receive bus passes up the spine in exactly three stages. The block is eight hardened lane partitions (`xpc_lane`, 18 SRAMs each, 144 in all) in four mirrored rows around a spine (`xpc_top`).

![Routed top level of releases 1.2 and 1.3, run 023](runs/xpc_top.png)

Release 1.3 is the current release, and it is signed off as a whole. In run 025, one `make signoff SIGNOFF_ARGS=--record` from an empty `build/` beside the specification's lock, the lane's sign-off ends `SIGNOFF PASS xpc_lane`, the top's ends `SIGNOFF PASS xpc_top`, and every one of the project's own checks passes on the top's final database. Release 1.3 keeps release 1.2's design, flow and ECO scripts, and run 025 rebuilt both levels' final databases with the same SHA-256 as release 1.2's run 023. It corrects the flat timing session, which now derates the memories by 10% as sign-off does, and several statements of the documents (section *Release 1.3*). Release 1.2 shortened the block's clock at both levels and gave each input bit of the top one hold delay cell sized to its need (Specification, *Clock latency*); its plan was reviewed before the rebuild (Design review, R18 to R25). The RTL is frozen; the one change since the first full pass, the history's read select decoded a cycle earlier, came from the lane's sign-off (run 009).

Figures come from the runs named, whose records are in `runs/`. Figures through an SRAM rest on its typical-only view and are estimates.

## Targets

Measured on release 1.3 in run 025 (`make signoff SIGNOFF_ARGS=--record`, `make views`, `make checks`). Its final databases are those of release 1.2's run 023, and every figure that sign-off, `make views` and `make checks` give equals run 023's except the flat timing check's, which now derates the memories by 10%. Release 1.1's figure (run 017) is given where the job that made release 1.2 set a target against it.

| Target | Limit | Release 1.3, measured | Release 1.1 | Run |
|---|---|---|---|---|
| Mean `clk` arrival over the block's 28,235 registers on `clk`, flat, with the SDC's driving cell | at most 560 ps at SS and 315 ps at FF | 440.2 ps at SS, 286.2 ps at FF | 703.9 ps, 396.1 ps | run 025, `make check-clock-skew` |
| Mean `ring_clk` arrival, flat | not above release 1.1 | 312.2 ps at SS, 215.3 ps at FF | 520.1 ps, 303.1 ps | run 025, `make check-clock-skew` |
| Hold delay cells at the top | at most 1,000 | 914: `rxd_in` 513, `sym_valid`/`sym_data` 289, `err_data` 96, spine logic 14, `scan_en` 2 | 2,007 | run 025, `make check-hold-cells` |
| Lane power on the workload at TT, the lane's sign-off | at most 129.8 mW | 129.61 mW, of which the clock network 2.70 mW | 129.75 mW (2.83 mW) | run 025 |
| Block power on the workload at TT, each lane at its power less the SRAM view's 99.3 mW | at most 271.3 mW | 270.05 mW with each lane at 30.31 mW; the top's clock network 3.55 mW | 271.3 mW (3.33 mW) | run 025 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met | lane +15.6 ps; top +166.9 ps; flat across both levels +15.6 ps | +34.3, +30.8, +30.8 ps | run 025, `make check-flat-timing` |
| Hold at FF | met | lane +4.2 ps; top +1.9 ps; flat +0.3 ps | +4.1, +6.5, +4.1 ps | run 025 |
| Lane port budgets in all eight contexts, R0 and MY | met | met at SS and FF by every port in both modes; chain inputs up to 580.9 ps of 650, chain outputs up to 487.8 ps of 700 | met | run 025, `make views` |
| Port registers within 30 ps of the mean clock arrival, flat | met at SS and FF | `clk` 10.4 ps at SS, 7.5 ps at FF; `ring_clk` 3.7 and 7.3 ps | 11.0, 12.3 ps | run 025, `make check-clock-skew` |
| Each level's share of that window | lane 18 ps, top 12 ps | lane `clk` 5.6 ps at SS and 7.1 ps at FF (`ring_clk` 9.2 and 8.0); top `clk` 6.4 and 7.2 ps (`ring_clk` 5.6 and 7.3) | lane 11.3, top 9.0 ps at SS | run 025, `make check-clock-skew` |
| Latency, symbol to DAC code | at most 8 cycles, exactly 8 in every lane | 8 in every lane | 8 | bench run `test=workload` |
| Throughput per phase | 8 symbols per cycle | 8 | 8 | bench run `test=workload` |
| SLVT share | at most 25% of cells | lane 0.09% (13 of 14,991); spine 0.77% (109 of 14,134); block 0.16% | 0.19% | run 025, `make check-slvt` |
| Static IR drop | 3% per rail, shared as 1.25% in a lane and 1.75% at the top | lane 0.66%; top 0.98% with each lane at 30.31 mW | 0.73%, 0.98% | run 025 |
| Clock pin slew | 60 ps at TT | lane 44.5 ps; top 24.6 ps | 52.9, 44.8 ps | run 025 |
| Partition outline | about 1.5:1 at 52% starting utilization | 96.768 x 145.26 um, 1.50:1, 51.8% (cells and macros over the core) | same | run 001 |
| Row channels | at most 12 um | 8 um | same | run 004 |
| Layers | lane M1 to M6, top signals to M7, power on M8 and M9 | as limited, judged by sign-off's routing check | same | run 025 |
| Die | frozen outlines 14,060 um2 (lane) and 155,900 um2 (top) | 14,057 um2 and 155,873 um2 (243.536 x 640.04 um) | same | run 025 |
| Cells | about 19,000 per lane and 10,000 in the spine (estimates) | lane 13,024 at synthesis and 14,991 placed; spine 14,134 placed; nothing padded or cut | 15,812 and 15,580 placed | run 025 |
| Testbench | passes, mutants and coverage | 12 runs pass at both levels and on both netlists; mutants lane 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20; coverage 100% of lines and branches | same | run 025 |

## Open items of release 1.3

`signoff/pending` is empty. These weaknesses of the release stand:

- The top's hold margin is thin: +1.9 ps at FF in its sign-off and +0.3 ps in the flat timing, on input bits into the north strip's registers (`sym_data[50]`), where release 1.1 kept +6.5 ps and +4.1 ps. The top's ECO mends hold to 4 ps and takes out a hold cell whose loads keep 5 ps without it, both on the flow's own extraction, which reads these paths 3 to 4 ps better than sign-off's extraction and the flat timing do (runs 022 and 023). A larger margin in the ECO would keep more cells; the count has 86 to spare.
- DRC ran on the sample of windows that sign-off draws (325 of 1,625 at the top, 36 of 150 in the lane).
- The top's ECO prints 202 `STA-0101 object 'NULL' not found` warnings during its branch trims, as release 1.0's did. Each is one of the tree builder's dummy loads at the top (`clkload*`, an inverter or buffer whose output is open) met while the ECO walks a branch down to its registers; the walk finds no register below it, which is the right answer.

## Release 1.3

Release 1.3 keeps release 1.2's RTL, testbench, constraints, flow and ECO scripts, and with them its databases. It changes the flat session and the documents:

- The flat session of `make check-flat-timing`, `make check-clock-skew` and `make clock-breakdown` (`scripts/flat_load.tcl`) adds the lane's environment to the top's constraints, so that the memories, which have a typical timing view only, are derated by 10% as in sign-off and in the flat reports of `make views`. Until release 1.2 they took the top's 5%, so a read was timed at 228.9 ps at SS where the rule gives 239.8 ps, and every path launched by a memory was read about 11 ps optimistic. On run 025's databases the worst such path (`u_acc_ram1` to `store_sum[16]` in the learning unit) keeps +43.1 ps at SS, where the 5% derate read +54.0 ps; the check's worst paths are launched by registers and did not change.
- The Interface specification gives the ring's latency for through-traffic and the longest time to a response, when a lane node's busy time ends and how the root answers an unknown op. The Specification and the Design review (R3) say that a request taken while a lane's core domain is in reset is answered with an error response, the Integration notes ask for a low `sym_valid` cycle after a core reset before learning, and the Specification gives the lane flow's chain budgets as they are.

Run 025 was one `make signoff SIGNOFF_ARGS=--record` from an empty `build/` on commit `45be7a2`, in one invocation on a newly installed machine (5 hours 35 minutes, with the release runs and a CI pre-check beside it). Both levels' final databases have the same SHA-256 as run 023's, so release 1.2 still rebuilds byte for byte. Beside the lock, `signoff run --release` on run 025's databases ended `SIGNOFF PASS xpc_lane: 29 passed` and `SIGNOFF PASS xpc_top: 30 passed`. Release 1.3 is the commit `f29d72b`, which declares it; its code is that of `45be7a2`, and the commits between the two change documents and records only. To rebuild and judge it: in a fresh clone, `git checkout f29d72b` and `make signoff` with an empty `build/`.

## Release 1.2

Release 1.2 keeps the RTL, the testbench, the reference model, the modes, the floorplan, the pin and scan orders and the outlines, and rebuilds both levels with a shorter clock and a smaller hold repair at the top (Specification, *Clock distribution* and *Clock latency*):

- The top's trunks, branches and taps are SLVT, and every branch ends at the distance of the farthest row, 232.7 µm in four hops of BUFx16f, where release 1.1 ran 314.2 µm in six. The strips' taps stand at that distance, and their chains and trees cover the rest.
- The lane's tree, clock gates and pin and SRAM clock buffers, and the top's chains and the trees below them, are LVT, and the chains are buffers like the lane's tree, so that the spine's leaves scale between SS and FF as the lanes do. The lane's tree loses the tree builder's split buffer and its dummy loads, and the lane's clock ECO runs in two rounds.
- Each net from an input of the top gets one delay cell sized to its hold need, hold is repaired to 4 ps, and input buffers that drive one pin are BUFx2. The top's ECO trims the branches' chains on the extraction, then takes out the hold cells that the extracted timing no longer needs (244 of 1,158 in run 023), and moves a register whose clock pin lies more than 40 µm from its clock buffer next to that buffer (two in run 023).
- The lane's flow constraints take the sign-off's chain hop budgets (650 ps in, 700 ps out). `make check-clock-skew` also fails above 560 ps at SS or 315 ps at FF of `clk`'s flat mean, or above release 1.1's `ring_clk`, and `make check-hold-cells` fails above 1,000 hold delay cells at the top. Both sign-off configurations hold their level's power to release 1.1's with a `[[goal]]`, and the top loads each lane at 30.31 mW, the new lane's 129.61 mW less the SRAM view's 99.3 mW.
- Release 1.1's trim stage is not part of release 1.2's flow; it is rebuilt from release 1.1's commit.

The figures above come from run 023, one `make signoff SIGNOFF_ARGS=--record` from an empty `build/` beside the specification's lock (3 hours 17 minutes with other runs beside it). Beside the lock, `signoff run --release` on run 023's databases ended `SIGNOFF PASS xpc_lane: 29 passed` and `SIGNOFF PASS xpc_top: 30 passed` (`runs/023-release-1.2.rst`). Run 024 repeated `make signoff` from a fresh clone of `8ef6fca`, as a new user would. Its lane and top final databases have the same SHA-256 as run 023's, and every sign-off figure equals run 023's. Its sign-offs failed `record` only, and the top's also `levels`, which reads the lane's verdict. That clone's `runs/signoff.csv` still held release 1.1's figures, since run 023's figures were committed after it (cell area 2,396.4 against 2,461.9 µm² in the lane; cell area, setup slack and wire length at the top). Its six project checks passed, with every line equal to run 023's, and it ended `make signoff: missed xpc_lane xpc_top` after 3 hours 15 minutes. A clone of the commit that declares release 1.2 carries run 023's figures, which are what the release runs above compared with. Release 1.2 is the commit `e955089`, which declares it and carries run 023's recorded figures; its code is that of `8ef6fca`, and the commits between the two change documents and records only. To rebuild and judge it: in a fresh clone, `git checkout e955089` and `make signoff` with an empty `build/`.

## Release 1.1

Release 1.1 keeps release 1.0's RTL, constraints, flow and ECO scripts as they are and adds one stage on the top's final database, `make top-trim` (`flow/xpc_top/trim.tcl`). It copies release 1.0's final top (`build/xpc_top/results/asap7/xpc_top/eco/6_final.odb`) with its SDC and extraction into a flow variant of its own. There it tries every threshold-voltage flavor of the last two cells of each clock branch's delay chain and keeps, for each branch, the combination whose port registers lie nearest the lanes' mean arrival at SS and FF. A new extraction of the result is then read once more (`flow/xpc_top/trim_check.tcl`). Seven of the 14 cells changed. Row 0's branch went from 12.5 ps at SS to 7.5 ps, and the flat window's top share from 12.5 ps to 9.0 ps (Specification, *Port registers*). The trim has its own sign-off configuration, `signoff/xpc_top_trim.toml` (name `xpc_top-trim`), with the top's locked limits, its modes and lane views, a `[frozen]` table on release 1.0's final top and goals on the frozen figures. At that commit `make signoff`, `make views` and `make checks` judge the trimmed top.

Release 1.1's figures come from run 017, one `make signoff SIGNOFF_ARGS=--record` from an empty `build/` on commit `b7ecaab`, whose code release 1.1 keeps; later commits change documents, records and the pending list only. Beside the specification's lock, `signoff run --release` on run 017's databases ended `SIGNOFF PASS xpc_lane: 29 passed` and `SIGNOFF PASS xpc_top-trim: 31 passed` (`runs/017-trim.rst`). Run 018 repeated `make signoff` from a second fresh clone beside the lock. The OOM killer stopped it once at the top's ECO, with two other runs beside it, and the same command, run again, finished it; its databases, verdicts and figures equal run 017's and this README's. A clean `make signoff` took 2 hours 48 minutes alone (run 015), 2 hours 51 minutes (run 016), 3 hours 58 minutes in the release review's rebuild of release 1.0, and 3 hours 20 minutes with another run beside it (run 017). Release 1.1 is the commit `e130b52`, with the code of `b7ecaab`. To rebuild and judge it: in a fresh clone, `git checkout e130b52` and `make signoff` with an empty `build/`. Later commits build release 1.2's flow instead. Release 1.1's targets table and open items are in its README at that commit: the lane's flow chain budgets of 400 ps and 500 ps, DRC on sign-off's sample, row 1's branch at 7.4 ps at FF after the trim, and the 202 warnings of release 1.0's ECO.

## Release 1.0

Release 1.0 contains the RTL and testbench, the constraints by mode, the flow and ECO scripts of both levels, the sign-off configurations and the documents and run records of that time. Its figures come from run 015, on commit `e415ae1`. Both levels passed their sign-off (`SIGNOFF PASS xpc_lane: 29 passed`, `SIGNOFF PASS xpc_top: 30 passed` in `signoff run --release`), but the block was not signed off as a whole, because `clk`'s registers of the spine's row-0 branch sat 12.5 ps from the block's mean at SS, over the top's share of 12 ps. To rebuild and judge it: in a fresh clone, `git checkout e130b52` and `make signoff-1.0` (release 1.1's commit still builds release 1.0's stages and judges its top with `signoff/xpc_top.toml`), or `git checkout e415ae1` and `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file. Memories, clock gates and synchronizers sit behind `xpc_ram_128x64`, `xpc_clock_gate`, `xpc_sync` and `xpc_reset_sync`. |
| `sim/` | The project's simulation models of the kit's `fakeregfile_128x64` macro and, for Icarus, of the clock gate cell. |
| `model/`, `tb/` | Cycle-level reference model and the self-checking top-level testbench. |
| `designs/` | Design descriptions of both levels for `signoff`. |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's own constraints. |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks for both levels. |
| `signoff/` | `signoff` configurations, the specification's limits and the pending list. |
| `scripts/`, `tests/cases/` | The project's own checks and the bad inputs that each is seen to fail on. |
| `doc/` | Specification, interface specification, integration notes, partition abstract and design review, in reStructuredText. |
| `runs/` | Run table (`runs/index.rst`), run records, layout pictures and recorded sign-off figures. |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, as installed. `build/` holds every result and can be removed at any time, since `make` rebuilds each stage from committed files when the content of its inputs changes.

The project's own checks cover what `signoff` does not measure: a four-state Icarus run in which no control output is unknown after reset, the scan shift through every chain, flat timing of both levels with all eight lane contexts on the top's parasitics joined with the lane's at every lane pin, the flat clock window and each level's share of it, the SLVT share, and the floorplan, pin order and scan targets of the placed lane. No item of `signoff` is held open as a fault of the command.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI. It runs `make ci`. |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through placement with its constraint gate and its floorplan and scan check, and `signoff run --early` at both levels. Ends with a line of passed and failed steps. |
| `make signoff` | Both levels to GDS with their ECO stages, `signoff run` on the lane and on the top, `make views` and `make checks`, in two phases of two jobs each (the lane's sign-off beside the top's flow, the top's sign-off beside the views and checks). It ends with a line that names every step missed. `SIGNOFF_ARGS=--record` writes the figures of a closing run. |
| `make views`, `make views-case` | The hand-off views of both levels and the flat timing reports in `build/views`, each read back once, and the read-back on its bad inputs, which must fail. |
| `make checks`, `make check-cases` | The project's own checks, and each check on its bad input, which must fail. |
| `make lane-place`, `make lane-final`, `make lane-abstract` | The lane through placement, to GDS with its ECO on the routed database (port-register clock delay cells, then hold), and its LEF, Liberty with pin slew limits and mean clock arrival for the top. |
| `make top-place`, `make top-routed`, `make top-final` | The top through placement, through routing, and to GDS with its ECO on the routed database (branch chains trimmed, hold cells that the extraction no longer needs taken out, registers far from their clock buffer moved next to it, hold, repeaters on long wires). |
| `make clock-breakdown`, `make check-hold-cells` | The clock insertion delay by segment at SS and FF on the flat views, and the top's hold delay cells by port group. |
