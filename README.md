# Stromboli-XPC

Stromboli-XPC is the cross-lane crosstalk precompensator slice of a PAM4 optical transmit DSP, in ASAP7 at a 1.0 GHz core clock. Every cycle it takes 16 phases of symbols for each of eight lanes and turns each symbol into an 8-bit DAC code, adding a correction read from a 1,024-entry table that is indexed by the symbol's neighbours in time and in the two adjacent lanes. The tables learn in place from the errors of an observation receiver. A control ring on its own 100 MHz clock reaches the configuration, the counters and the learning accumulators, and the 513-bit receive bus passes up the spine in exactly three stages. The block is eight hardened lane partitions (`xpc_lane`, 18 SRAMs each, 144 in all) in four mirrored rows around a spine (`xpc_top`).

![Routed top level, run 014](runs/xpc_top.png)

Both levels pass their sign-off in run 014, a `make signoff` from a clean checkout: the lane's run ends `SIGNOFF PASS xpc_lane` and the top's ends `SIGNOFF PASS xpc_top`. The block is **not yet signed off as a whole**, because one of the project's own checks still fails: `ring_clk`'s registers at the top's ports sit 14.8 ps from the block's mean arrival at SS, against the top's share of 12 ps of the clock window (the whole window of 30 ps is met at 14.8 ps). The flat timing across both levels also finds one lane output budget exceeded in three mirrored places, with ample flat slack. Both stand in `signoff/pending` and are repeated below. The RTL is frozen; the one change since the first full pass, the history's read select decoded a cycle earlier, came from the lane's sign-off (run 009).

Figures come from the runs named, whose records are in `runs/`. Figures through an SRAM rest on its typical-only view and are estimates.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met | lane +34.3 ps; top +14.4 ps; flat across both levels +14.4 ps | run 014, `make check-flat-timing` |
| Hold at FF | met | lane +4.1 ps; top +2.9 ps; flat +2.9 ps | run 014 |
| Lane port budgets in all eight contexts, R0 and MY | met | met at SS and FF by every data port; chain inputs up to 604.1 ps of 650; `scan_out[1]` of lanes 1, 3 and 5 (MY) up to 527.2 ps of 500, with at least +185.5 ps of flat slack (pending) | run 014, `make views` |
| Port registers within 30 ps of the mean clock arrival, flat | met at SS and FF | `clk` 13.0 ps at SS, 15.0 ps at FF; lane share 11.3 ps (18); top share 12.0 ps (12); `ring_clk` 14.8 ps, with its top share 14.8 ps at SS over 12 (pending) | run 014, `make check-clock-skew` |
| Latency, symbol to DAC code | at most 8 cycles, exactly 8 in every lane | 8 in every lane | bench run `test=workload` |
| Throughput per phase | 8 symbols per cycle | 8 | bench run `test=workload` |
| SLVT share | at most 25% of cells | lane 0.16% (26 of 15,812), spine 0.32% (50 of 15,620), block 0.18% | run 014, `make check-slvt` |
| Static IR drop | 3% per rail, shared as 1.25% in a lane and 1.75% at the top | lane 0.73%; top 0.98% with each lane at 30.4 mW; 1.71% in all | run 014 |
| Clock pin slew | 60 ps at TT | lane 52.9 ps; top 43.0 ps | run 014 |
| Partition outline | about 1.5:1 at 52% starting utilization | 96.768 x 145.26 um, 1.50:1, 51.8% (cells and macros over the core) | run 001 |
| Row channels | at most 12 um | 8 um | run 004 |
| Layers | lane M1 to M6, top signals to M7, power on M8 and M9 | as limited, judged by sign-off's routing check | run 014 |
| Die | frozen outlines 14,060 um2 (lane) and 155,900 um2 (top) | 14,057 um2 and 155,873 um2 (243.536 x 640.04 um) | run 014 |
| Cells | about 19,000 per lane and 10,000 in the spine (estimates) | lane 13,024 at synthesis and 15,812 placed; spine 15,620 placed; nothing padded or cut | run 014 |
| Power on the workload at TT | none | lane 129.8 mW, of which the SRAMs' typical view gives most; block 271.3 mW with each lane at 30.4 mW | run 014 |
| Testbench | passes, mutants and coverage | 12 runs pass at both levels and on both netlists; mutants lane 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20; coverage 100% of lines and branches | run 014 |

## Open items

These stand in `signoff/pending`, as the project's own keys:

- `clock_skew`: `ring_clk`'s top share is 14.8 ps at SS against 12, at the ring root's `ring_out_data[4]` in the north strip. Everything else in the window passes: `clk` 13.0 ps at SS and 15.0 ps at FF against 30, lane shares 11.3 and 10.4 ps against 18, top shares 12.0 and 10.5 ps against 12. The top's ECO sizes the ring root's one delay cell against the lanes' mean arrival rather than the block's, and its estimate before routing read 9.1 ps. Three attempts were made: the planned trunk and matched branches (run 012), their balance on placement parasitics (run 010), and the ECO's branch trims on extracted parasitics (run 014).
- `lane_budgets`: in the flat timing, `scan_out[1]` of the mirrored lanes 1, 3 and 5 takes up to 527.2 ps of its 500 ps `func` output budget, with at least +185.5 ps of flat slack on those hops. The lane meets the budget alone at the 10 fF load of its constraints.

Not done or not checked: the release's `make signoff` was not run a second time from a clean checkout to compare its verdicts with this README. Run 014's top was judged in a second pass of `make signoff` in the same folder, after the top's ECO had left two added clock cells without supply connections (fixed in commit `f99d7e5`); that pass redid only the top's ECO stage and what follows it. DRC ran on the sample of windows that sign-off draws. The scan shift simulation and flat timing are the project's own checks and ran within `make signoff`. `signoff run signoff/xpc_lane.toml --release` on the lane of run 014 ended `SIGNOFF PASS xpc_lane: 29 passed`; the top's release run was not made.

## Release 1.0

Release 1.0 contains the RTL and testbench, the constraints by mode, the flow and ECO scripts of both levels, the sign-off configurations and pending list, the documents in `doc/` and the run records. Its figures come from run 014, the `make signoff` of commit `51b8e73` from an empty `build/`, whose top was judged again after the top's ECO fix of commit `f99d7e5` (see `runs/014-clean-signoff.rst`). `make signoff` rebuilds both levels with their ECO stages, judges them and writes the hand-off views into `build/views`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF at each corner, the SDC of each mode, and for the lane its port budgets and pin order. Both levels pass their sign-off in this release, but the block as a whole is not signed off while the two rows of `signoff/pending` stand.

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
| `make signoff` | Both levels to GDS with their ECO stages, `signoff run` at both levels, `make views` and `make checks`, in two phases of two jobs each (the lane's sign-off beside the top's flow, the top's sign-off beside the views and checks). It takes about two and a half hours from an empty `build/` and ends with a line that names every step missed. `SIGNOFF_ARGS=--record` writes the figures of a closing run. |
| `make views`, `make views-case` | The hand-off views of both levels and the flat timing reports in `build/views`, each read back once, and the read-back on its bad inputs, which must fail. |
| `make checks`, `make check-cases` | The project's own checks, and each check on its bad input, which must fail. |
| `make lane-place`, `make lane-final`, `make lane-abstract` | The lane through placement, to GDS with its ECO on the routed database (port-register clock delay cells, then hold), and its LEF, Liberty with pin slew limits and mean clock arrival for the top. |
| `make top-place`, `make top-routed`, `make top-final` | The top through placement, through routing, and to GDS with its ECO on the routed database (branch delay cells, hold, repeaters on long wires). |
