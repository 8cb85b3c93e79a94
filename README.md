# Stromboli-XPC

Stromboli-XPC is the cross-lane crosstalk precompensator slice of a PAM4 optical transmit DSP, in ASAP7 at a 1.0 GHz core clock. Every cycle it takes 16 phases of symbols for each of eight lanes and turns each symbol into an 8-bit DAC code, adding a correction read from a 1,024-entry table that is indexed by the symbol's neighbours in time and in the two adjacent lanes. The tables learn in place from the errors of an observation receiver. A control ring on its own 100 MHz clock reaches the configuration, the counters and the learning accumulators, and the 513-bit receive bus passes up the spine in exactly three stages. The block is eight hardened lane partitions (`xpc_lane`, 18 SRAMs each, 144 in all) in four mirrored rows around a spine (`xpc_top`).

![Routed top level, run 015](runs/xpc_top.png)

Both levels pass their sign-off in run 015, one `make signoff` from a clean checkout: the lane's run ends `SIGNOFF PASS xpc_lane` and the top's ends `SIGNOFF PASS xpc_top`. The block is **not yet signed off as a whole**, because one line of the project's own checks still fails: `clk`'s registers of the spine's row-0 branch sit 12.5 ps from the block's mean arrival at SS, against the top's share of 12 ps of the clock window (the whole window of 30 ps is met at 11.1 ps). It stands in `signoff/pending` and is repeated below. The RTL is frozen; the one change since the first full pass, the history's read select decoded a cycle earlier, came from the lane's sign-off (run 009).

Figures come from the runs named, whose records are in `runs/`. Figures through an SRAM rest on its typical-only view and are estimates.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met | lane +34.3 ps; top +31.1 ps; flat across both levels +31.1 ps | run 015, `make views` |
| Hold at FF | met | lane +4.1 ps; top +6.5 ps; flat +4.1 ps | run 015 |
| Lane port budgets in all eight contexts, R0 and MY | met | met at SS and FF by every port in both modes; chain inputs up to 607.4 ps of 650, chain outputs up to 533.7 ps of 700 | run 015, `make views` |
| Port registers within 30 ps of the mean clock arrival, flat | met at SS and FF | `clk` 11.1 ps at SS, 12.3 ps at FF; `ring_clk` 5.6 and 0.9 ps; lane shares 11.3 ps (18); top share `ring_clk` 8.8 ps, `clk` 12.5 ps at SS over 12 (pending) and 7.4 ps at FF | run 015, `make check-clock-skew` |
| Latency, symbol to DAC code | at most 8 cycles, exactly 8 in every lane | 8 in every lane | bench run `test=workload` |
| Throughput per phase | 8 symbols per cycle | 8 | bench run `test=workload` |
| SLVT share | at most 25% of cells | lane 0.16% (26 of 15,812), spine 0.35% (55 of 15,580), block 0.19% | run 015, `make check-slvt` |
| Static IR drop | 3% per rail, shared as 1.25% in a lane and 1.75% at the top | lane 0.73%; top 0.98% with each lane at 30.4 mW; 1.71% in all | run 015 |
| Clock pin slew | 60 ps at TT | lane 52.9 ps; top 44.8 ps | run 015 |
| Partition outline | about 1.5:1 at 52% starting utilization | 96.768 x 145.26 um, 1.50:1, 51.8% (cells and macros over the core) | run 001 |
| Row channels | at most 12 um | 8 um | run 004 |
| Layers | lane M1 to M6, top signals to M7, power on M8 and M9 | as limited, judged by sign-off's routing check | run 015 |
| Die | frozen outlines 14,060 um2 (lane) and 155,900 um2 (top) | 14,057 um2 and 155,873 um2 (243.536 x 640.04 um) | run 015 |
| Cells | about 19,000 per lane and 10,000 in the spine (estimates) | lane 13,024 at synthesis and 15,812 placed; spine 15,580 placed; nothing padded or cut | run 015 |
| Power on the workload at TT | none | lane 129.8 mW, of which the SRAMs' typical view gives most; block 271.3 mW with each lane at 30.4 mW | run 015 |
| Testbench | passes, mutants and coverage | 12 runs pass at both levels and on both netlists; mutants lane 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20; coverage 100% of lines and branches | run 015 |

## Open items

This stands in `signoff/pending`, as the project's own key:

- `clock_skew`: `clk`'s top share is 12.5 ps at SS against 12, at the row-0 symbol register `u_spine.u_sym_fanout.g_row[0].sym_s2_west[8]`; its branch sits 12.5 ps late at SS and 0.5 ps at FF against the lanes' mean. Everything else in the window passes: `clk` 11.1 ps at SS and 12.3 ps at FF against 30, `ring_clk` 5.6 and 0.9 ps, lane shares 11.3 and 10.4 ps against 18, `clk`'s top share 7.4 ps at FF and `ring_clk`'s 8.8 and 6.6 ps. The top's ECO trims every branch to within 8.7 ps before it routes the changed chains again, and that routing moved row 0's branch by about 4 ps. Four attempts were made: the planned trunk and matched branches (run 012), their balance on placement parasitics (run 010), the ECO's branch trims on extracted parasitics (run 014), and the lanes' mean counted at their pin slew with an added cell for one-cell chains (run 015, which closed `ring_clk`'s line, 14.8 to 8.8 ps). The next step is a trim by threshold voltage alone after the ECO's routing, which keeps each cell's footprint and wiring; tried without writing back on run 015's final database, it read row 0's branch at 7.5 ps (estimate).

The chain outputs' earlier budget miss (`lane_budgets`, run 014) is closed: the chain hop budgets were derived again from the measured wire of the diagonal hop between rows (Specification, *Lane budgets*), and run 015 meets them.

Run 016 repeated `make signoff` in a second fresh clone of `e415ae1`, as a new user would, and gave every figure and verdict of run 015 at both levels and in the project's checks. Not done or not checked: DRC ran on the sample of windows that sign-off draws. The scan shift simulation and flat timing are the project's own checks and ran within `make signoff`. The flow's own constraints keep the earlier chain budgets (400 ps in, 500 ps out), looser inside the lane than sign-off's.

## Release 1.0

Release 1.0 contains the RTL and testbench, the constraints by mode, the flow and ECO scripts of both levels, the sign-off configurations and pending list, the documents in `doc/` and the run records. Its figures come from run 015, one `make signoff` from an empty `build/`, in which every stage of the top and every judgement ran on commit `e415ae1` (the clone started two commits earlier, at `c67cafb`, and was brought forward during the lane's flow, before any stage that those commits touch; see `runs/015-clean-signoff.rst`). `make signoff` rebuilds both levels with their ECO stages, judges them and writes the hand-off views into `build/views`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF at each corner, the SDC of each mode, and for the lane its port budgets and pin order. Both levels pass their sign-off in this release, and `signoff run --release` on run 015's databases ended `SIGNOFF PASS xpc_top: 30 passed` and `SIGNOFF PASS xpc_lane: 29 passed`. The block as a whole is not signed off while the row of `signoff/pending` stands. To rebuild it: `make signoff` in a fresh clone with an empty `build/` (about three hours on 15 cores).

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
| `make signoff` | Both levels to GDS with their ECO stages, `signoff run` at both levels, `make views` and `make checks`, in two phases of two jobs each (the lane's sign-off beside the top's flow, the top's sign-off beside the views and checks). It took 2 hours 48 minutes from an empty `build/` in run 015 and ends with a line that names every step missed. `SIGNOFF_ARGS=--record` writes the figures of a closing run. |
| `make views`, `make views-case` | The hand-off views of both levels and the flat timing reports in `build/views`, each read back once, and the read-back on its bad inputs, which must fail. |
| `make checks`, `make check-cases` | The project's own checks, and each check on its bad input, which must fail. |
| `make lane-place`, `make lane-final`, `make lane-abstract` | The lane through placement, to GDS with its ECO on the routed database (port-register clock delay cells, then hold), and its LEF, Liberty with pin slew limits and mean clock arrival for the top. |
| `make top-place`, `make top-routed`, `make top-final` | The top through placement, through routing, and to GDS with its ECO on the routed database (branch delay cells, hold, repeaters on long wires). |
