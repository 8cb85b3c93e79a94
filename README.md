# Stromboli-XPC

Stromboli-XPC is the cross-lane crosstalk precompensator slice of a PAM4 optical transmit DSP, in ASAP7 at a 1.0 GHz core clock. Every cycle it takes 16 phases of symbols for each of eight lanes and turns each symbol into an 8-bit DAC code, adding a correction read from a 1,024-entry table that is indexed by the symbol's neighbours in time and in the two adjacent lanes. The tables learn in place from the errors of an observation receiver. A control ring on its own 100 MHz clock reaches the configuration, the counters and the learning accumulators, and the 513-bit receive bus passes up the spine in exactly three stages. The block is eight hardened lane partitions (`xpc_lane`, 18 SRAMs each, 144 in all) in four mirrored rows around a spine (`xpc_top`).

![Routed top level, run 012](runs/xpc_top.png)

The lane partition is **signed off**: its whole run ends `SIGNOFF PASS xpc_lane` (run 009). The top is **not signed off**. Its whole run (run 012) passed every check but one: a pin of the pass-through bus is 2.2 ps over the slew limit at SS. Its verdict line reads SIGNOFF FAIL, because the pending list that it read still held rows for items that had passed meanwhile, and those rows have been removed. The flat clock window across both levels is still wider than its 30 ps at SS. Every miss stands in `signoff/pending` with its figure and cause, and the list is repeated below. The RTL is frozen; the one change since the first full pass, the history's read select decoded a cycle earlier, came from the lane's sign-off (run 009).

Figures come from the runs named, whose records are in `runs/`. Figures through an SRAM rest on its typical-only view and are estimates.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met | lane +31.2 ps; top +36.1 ps; flat across both levels +31.2 ps | runs 009 and 012, `make check-flat-timing` |
| Hold at FF | met | lane +4.1 ps; top +4.8 ps; flat +4.1 ps | runs 009 and 012 |
| Lane port budgets in all eight contexts, R0 and MY | met | met at SS and FF for every data port; scan inputs over their 400 ps by up to 161.8 ps in func, with at least +149.6 ps of flat slack | run 012, `make views` |
| Port registers within 30 ps of the mean clock arrival, flat | met at SS and FF | 46.0 ps at SS (144 of 2,443 beyond), 21.4 ps at FF; lane share 39.3 ps against 18 at SS; top share 19.5 ps against 12 | run 012, `make check-clock-skew` |
| Latency, symbol to DAC code | at most 8 cycles, exactly 8 in every lane | 8 in every lane | bench run `test=workload` |
| Throughput per phase | 8 symbols per cycle | 8 | bench run `test=workload` |
| SLVT share | at most 25% of cells | lane 0.1% (21 of 15,765), spine 0.3% (53 of 15,157) | runs 009 and 012 |
| Static IR drop | 3% per rail, shared as 1.25% in a lane and 1.75% at the top | lane 0.58% VDD, 0.73% VSS; top 0.87% VDD, 0.98% VSS with each lane at 30.4 mW; 1.71% in all | runs 009 and 012 |
| Clock pin slew | 60 ps at TT | lane 52.9 ps | run 009 |
| Partition outline | about 1.5:1 at 52% starting utilization | 96.768 x 145.26 um, 1.50:1, 51.8% (cells and macros over the core) | run 001 |
| Row channels | at most 12 um | 8 um | run 004 |
| Layers | lane M1 to M6, top signals to M7, power on M8 and M9 | as limited, judged by sign-off's routing check | runs 009 and 012 |
| Die | frozen outlines 14,060 um2 (lane) and 155,900 um2 (top) | 14,057 um2 and 155,873 um2 (243.536 x 640.04 um) | runs 009 and 012 |
| Cells | about 19,000 per lane and 10,000 in the spine (estimates) | lane 13,024 at synthesis and 15,765 placed; spine 15,157 placed; nothing padded or cut | runs 009 and 012 |
| Power on the workload at TT | none | lane 129.7 mW, of which the SRAMs' typical view gives most; block 271.2 mW with each lane at 30.4 mW | runs 009 and 012 |
| Testbench | passes, mutants and coverage | 12 runs pass at both levels and on both netlists; mutants lane 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20; coverage 100% of lines and branches | runs 009 and 012 |

## Open items

These stand in `signoff/pending`:

- `xpc_top:electrical:slew/*`: 0.3221 ns at SS on one pin (at most 0.32), the first repeater of a 128 um run of the pass-through bus from the south strip. The flow's repair reads the coupling of these parallel bits low.
- `clock_skew`: the flat window at SS is 46.0 ps. The lane's register tree is not balanced along its 145 um DAC edge, so its port registers spread 39.3 ps about the lane's mean. A tree of their own for the port registers was not built.

Not done: `make signoff` was not run from a clean checkout. Both levels were built and judged whole from the committed scripts in a build folder that kept earlier stages whose inputs had not changed, and the top's whole run has not been repeated since its stale pending rows were removed. DRC ran on the sample of windows that sign-off draws (36 of 150 in the lane, 325 of 1,625 at the top). The scan shift simulation passed through every chain of both levels (chains of 7,038 to 7,047 flip-flops on `clk` and 834 on `ring_clk` at the top). The lane's scan inputs exceed their 400 ps functional budget at the hops between lanes by up to 161.8 ps, with at least +149.6 ps of flat slack there.

## Release 1.0

Release 1.0 contains the RTL and testbench, the constraints by mode, the flow and ECO scripts of both levels, the sign-off configurations and pending list, the documents in `doc/` and the run records. Its figures come from runs 009 (lane) and 012 (top), whose databases were built from the scripts of commit `dd89645`. `make signoff` rebuilds both levels, judges them and writes the hand-off views into `build/views`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF at each corner, the SDC of each mode, and for the lane its port budgets and pin order. The lane is signed off in this release and the top is not.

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
