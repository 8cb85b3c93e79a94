# Stromboli-XPC

Stromboli-XPC is the cross-lane crosstalk precompensator slice of a PAM4 optical transmit DSP, in ASAP7 at a 1.0 GHz core clock. Every cycle it takes 16 phases of symbols for each of eight lanes and turns each symbol into an 8-bit DAC code, adding a correction read from a 1,024-entry table that is indexed by the symbol's neighbours in time and in the two adjacent lanes. The tables learn in place from the errors of an observation receiver. A control ring on its own 100 MHz clock reaches the configuration, the counters and the learning accumulators, and the 513-bit receive bus passes up the spine in exactly three stages. The block is eight hardened lane partitions (`xpc_lane`, 18 SRAMs each, 144 in all) in four mirrored rows around a spine (`xpc_top`).

![Routed top level, run 015 (release 1.0; the trim of release 1.1 changes no shape drawn here)](runs/xpc_top.png)

Release 1.1 is the current release, and it is signed off as a whole. In run 017, one `make signoff` from a clean checkout of its code, the lane's sign-off ends `SIGNOFF PASS xpc_lane`, the top's ends `SIGNOFF PASS xpc_top-trim` with its frozen goals met, and every one of the project's own checks passes on the top's final database. Release 1.1 is the commit `e130b52` (code of `b7ecaab`), and the Targets table below gives its figures.

Release 1.2 is in progress on `main`. It shortens the block's clock at both levels and gives each input bit of the top one hold delay cell sized to its need (Specification, *Clock latency*), and its plan was reviewed before the rebuild (Design review, R18 to R25). `make signoff` on `main` builds and judges release 1.2's flow. No clean run of it has been made yet. The runs so far are recorded in `runs/020-clock-plan.rst` and `runs/021-release-1.2-builds.rst`, and the section *Release 1.2* below gives their state. The RTL is frozen; the one change since the first full pass, the history's read select decoded a cycle earlier, came from the lane's sign-off (run 009).

Figures come from the runs named, whose records are in `runs/`. Figures through an SRAM rest on its typical-only view and are estimates.

## Targets

Measured on release 1.1 in run 017, the top after its trim (`make top-trim` at release 1.1's commit).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met | lane +34.3 ps; top +30.8 ps; flat across both levels +30.8 ps | run 017, `make views` |
| Hold at FF | met | lane +4.1 ps; top +6.5 ps; flat +4.1 ps | run 017 |
| Lane port budgets in all eight contexts, R0 and MY | met | met at SS and FF by every port in both modes; chain inputs up to 607.7 ps of 650, chain outputs up to 533.7 ps of 700 | run 017, `make views` |
| Port registers within 30 ps of the mean clock arrival, flat | met at SS and FF | `clk` 11.0 ps at SS, 12.3 ps at FF; `ring_clk` 1.1 and 2.1 ps | run 017, `make check-clock-skew` |
| Each level's share of that window | lane 18 ps, top 12 ps | lane 11.3 ps (`clk`) and 11.1 ps (`ring_clk`); top `clk` 9.0 ps at SS and 7.5 ps at FF, `ring_clk` 9.0 and 6.5 ps | run 017, `make check-clock-skew` |
| Latency, symbol to DAC code | at most 8 cycles, exactly 8 in every lane | 8 in every lane | bench run `test=workload` |
| Throughput per phase | 8 symbols per cycle | 8 | bench run `test=workload` |
| SLVT share | at most 25% of cells | lane 0.16% (26 of 15,812), spine 0.37% (57 of 15,580), block 0.19% | run 017, `make check-slvt` |
| Static IR drop | 3% per rail, shared as 1.25% in a lane and 1.75% at the top | lane 0.73%; top 0.98% with each lane at 30.4 mW; 1.71% in all | run 017 |
| Clock pin slew | 60 ps at TT | lane 52.9 ps; top 44.8 ps | run 017 |
| Partition outline | about 1.5:1 at 52% starting utilization | 96.768 x 145.26 um, 1.50:1, 51.8% (cells and macros over the core) | run 001 |
| Row channels | at most 12 um | 8 um | run 004 |
| Layers | lane M1 to M6, top signals to M7, power on M8 and M9 | as limited, judged by sign-off's routing check | run 017 |
| Die | frozen outlines 14,060 um2 (lane) and 155,900 um2 (top) | 14,057 um2 and 155,873 um2 (243.536 x 640.04 um) | run 017 |
| Cells | about 19,000 per lane and 10,000 in the spine (estimates) | lane 13,024 at synthesis and 15,812 placed; spine 15,580 placed; nothing padded or cut | run 017 |
| Power on the workload at TT | none | lane 129.8 mW, of which the SRAMs' typical view gives most; block 271.3 mW with each lane at 30.4 mW | run 017 |
| Testbench | passes, mutants and coverage | 12 runs pass at both levels and on both netlists; mutants lane 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20; coverage 100% of lines and branches | run 017 |
| ECO frozen goals | no cell added, removed or moved, no net rerouted, at most 14 cells resized | 0, 0, 0, 0 and 7 resized; ports, pins, pin order, outline, placement, logic, the clock tree but the seven cells, and M1 to M9 unchanged | run 017, `signoff/xpc_top_trim.toml` |

## Open items of release 1.1

`signoff/pending` of release 1.1 is empty. These weaknesses of the release stand:

- The lane's flow constraints keep the earlier chain hop budgets (400 ps in, 500 ps out), looser inside the lane than its sign-off's 650 ps and 700 ps. The lane's sign-off holds the real ones and passes. They stay until a job rebuilds the lane.
- DRC ran on the sample of windows that sign-off draws (325 of the top's 1,625), which need not include the seven swapped cells. Each flavor has the footprint of the others, and the release already mixes flavors side by side in every row.
- The trim can move a branch only as far as its last two cells' flavors reach. Row 1's branch keeps 7.4 ps at FF, which no combination improves.
- Release 1.0's top ECO prints 202 `STA-0101 object 'NULL' not found` warnings during its branch trims. Each is one of the tree builder's dummy loads (`clkload*`, an inverter or buffer whose output is open) met while the ECO walks a branch down to its registers. The walk takes the open output as a net named NULL, warns, and finds no register below it, which is the right answer, so no result of release 1.0 depends on them. The trim's own walk passes over open outputs and prints none.

## Release 1.2 (in progress)

Release 1.2 keeps the RTL, the testbench, the reference model, the modes, the floorplan, the pin and scan orders and the outlines, and rebuilds both levels with a shorter clock and a smaller hold repair at the top (Specification, *Clock distribution* and *Clock latency*):

- The top's trunks, branches and taps are SLVT, and every branch ends at the distance of the farthest row, 232.7 µm in four hops of BUFx16f, where release 1.1 ran 314.2 µm in six. The strips' taps stand at that distance, and their chains and trees cover the rest.
- The lane's tree, clock gates and pin and SRAM clock buffers, and the top's chains and the trees below them, are LVT, and the chains are buffers like the lane's tree, so that the spine's leaves scale between SS and FF as the lanes do. The lane's tree loses the tree builder's split buffer and its dummy loads.
- Each net from an input of the top gets one delay cell sized to its hold need, hold is repaired to 4 ps, input buffers that drive one pin are BUFx2, and the ECO takes out the hold cells that the extracted timing no longer needs once it has trimmed the branches.
- The lane's flow constraints take the sign-off's chain hop budgets (650 ps in, 700 ps out). `make check-clock-skew` also fails above 560 ps at SS or 315 ps at FF of `clk`'s flat mean, or above release 1.1's `ring_clk`, and `make check-hold-cells` fails above 1,000 hold delay cells at the top. Both sign-off configurations hold their level's power to release 1.1's with a `[[goal]]`.
- Release 1.1's trim stage is not part of release 1.2's flow; it is rebuilt from release 1.1's commit.

No clean run of release 1.2 exists yet. A working build of both levels (run 021, a top on an earlier lane of the same flow) measured `clk`'s flat mean at 431.7 ps at SS and 281.8 ps at FF (release 1.1: 703.9 and 396.1), `ring_clk`'s at 312.9 and 215.3 ps, the window at 7.0 and 4.9 ps, 924 hold delay cells at the top (2,007), top setup +180.5 ps and hold +6.5 ps in sign-off, flat setup +16.9 ps and hold +4.0 ps, and 271.09 mW for the block with the lanes still loaded at 30.4 mW. The lane's flow before its second ECO round passed its whole sign-off but `record` (the recorded cell area is release 1.1's) at 129.6 mW, setup +19.0 ps and hold +4.1 ps. These are the items still open before release 1.2:

- That lane's own report put port registers up to 20.8 ps early of its mean at SS, over the lane's share of 18 ps: its ECO delayed 57 leaves, which unloaded their parent nets and brought the sibling leaves up to 14 ps earlier. The lane's clock ECO now runs a second round on the first round's extraction, which brought them within 9.5 ps at SS and 7.1 ps at FF on the lane's own report (run 021). The flat window has not been checked on it.
- The top has not been built on that lane, and the top's lane load in sign-off (`macro_mw.xpc_lane`, 30.4 mW) is to be set from its power, 129.6 mW less the 99.3 mW of the SRAM view.
- The clean `make signoff SIGNOFF_ARGS=--record` from an empty `build/` beside the lock, `signoff run --release` at both levels, the second clean run from a fresh clone, the layout pictures, and the figures of the partition abstract, the integration notes and the targets table from that run.

## Release 1.1

Release 1.1 keeps release 1.0's RTL, constraints, flow and ECO scripts as they are and adds one stage on the top's final database, `make top-trim` (`flow/xpc_top/trim.tcl`). It copies release 1.0's final top (`build/xpc_top/results/asap7/xpc_top/eco/6_final.odb`) with its SDC and extraction into a flow variant of its own. There it tries every threshold-voltage flavor of the last two cells of each clock branch's delay chain and keeps, for each branch, the combination whose port registers lie nearest the lanes' mean arrival at SS and FF. A new extraction of the result is then read once more (`flow/xpc_top/trim_check.tcl`). Seven of the 14 cells changed. Row 0's branch went from 12.5 ps at SS to 7.5 ps, and the flat window's top share from 12.5 ps to 9.0 ps (Specification, *Port registers*). The trim has its own sign-off configuration, `signoff/xpc_top_trim.toml` (name `xpc_top-trim`), with the top's locked limits, its modes and lane views, a `[frozen]` table on release 1.0's final top and goals on the frozen figures. At that commit `make signoff`, `make views` and `make checks` judge the trimmed top.

The figures above come from run 017, one `make signoff SIGNOFF_ARGS=--record` from an empty `build/` on commit `b7ecaab`, whose code release 1.1 keeps; later commits change documents, records and the pending list only. Beside the specification's lock, `signoff run --release` on run 017's databases ended `SIGNOFF PASS xpc_lane: 29 passed` and `SIGNOFF PASS xpc_top-trim: 31 passed` (`runs/017-trim.rst`). Run 018 repeated `make signoff` from a second fresh clone beside the lock. The OOM killer stopped it once at the top's ECO, with two other runs beside it, and the same command, run again, finished it; its databases, verdicts and figures equal run 017's and this README's. A clean `make signoff` took 2 hours 48 minutes alone (run 015), 2 hours 51 minutes (run 016), 3 hours 58 minutes in the release review's rebuild of release 1.0, and 3 hours 20 minutes with another run beside it (run 017). Release 1.1 is the commit `e130b52`, with the code of `b7ecaab`. To rebuild and judge it: in a fresh clone, `git checkout e130b52` and `make signoff` with an empty `build/`. Later commits build release 1.2's flow instead.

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
| `make top-place`, `make top-routed`, `make top-final` | The top through placement, through routing, and to GDS with its ECO on the routed database (branch delay cells, hold cells that the extraction no longer needs taken out, hold, repeaters on long wires). |
| `make clock-breakdown`, `make check-hold-cells` | The clock insertion delay by segment at SS and FF on the flat views, and the top's hold delay cells by port group. |
