# Libourne-SPC spur canceller block

`spc` is the frequency-domain receive spur canceller of a cellular modem, for ASAP7 at 1.106 GHz. It cuts two antenna streams of 16-bit I/Q at 122.88 Msps into 512-sample overlap-save blocks, transforms them with one shared 512-point FFT, follows up to 32 spurs per antenna and removes them bin by bin with a leaky LMS canceller, then transforms back and returns the cleaned stream at a constant latency of 6,720 cycles. A 257-bit transmit DFE bus crosses the block from north to south through two register stages, and settings arrive on a byte-wide register ring. The block is implemented flat, with 13 SRAM macros.

Release 1.0 of the block is tagged `v1.0`. It is not signed off. Its figures come from the release build: `make signoff` on a clean checkout with an empty build folder, which rebuilt the kit set-up and the block to GDS and views, ran `signoff run signoff/spc.toml` and the project's own checks (flow of commit c4bab53, runs/release.rst). The whole sign-off run ended SIGNOFF FAIL with 24 groups passing, and `signoff run signoff/spc.toml --release` on the same build ended SIGNOFF FAIL as well. Setup misses by 8.0 ps and hold at FF by 17.2 ps after one round of the post-route ECO, and 19 signal pins and 8 clock pins are over their slew limits. Commits after c4bab53 up to the tag change records and documents only. A closure build after the release (below, flow of commit c9c44f8) closes signal slew and shift hold and brings hold at FF to -2.0 ps, and misses setup by 22.4 ps. Every open item is in signoff/pending with the closure build's figure and cause.

![Routed block](runs/routed.png)

Routed block of the closure build (die 242.595 x 161.73 um), from `make picture-routed`: input rings at the west edge, the FFT engine in the west centre with its delay-line memories along the north edge, the DFE channel east of the middle, the canceller's memories beside it, and the output rings at the east edge. Signals use M2 to M7, and M8 and M9 carry power only.

## Targets and results

Figures are from the release build and its sign-off run unless the run column names another.

| Target | Specification | Result | Run |
|---|---|---|---|
| Latency, input word to output word | at most 8,192 cycles, constant | 6,720, constant | bench `test=workload` |
| Cycles per frame | 3,456 | 3,456 | same run |
| Engine cycles per frame | at most 2,048 | 2,048, read from ENGINE at the ports | same run |
| Bench runs against the model | every run passes | 16 of 16 on the RTL, 24 of 24 gate-level items | bench, gatesim |
| Line and branch coverage | 90% | 99.5% of lines, 99.5% of branches | coverage |
| Mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught | mutants, runs/mutants.rst |
| Cells at synthesis | about 50,000 (limit 100,000) | 72,396 at FFT_WIDTH 14 | size |
| Outline | 3:2, wider east-west; die area at most 39,300 um2 | die 242.595 x 161.73 um, exactly 3:2, 39,235 um2 | floorplan check, goals |
| Utilization at the start of placement | 52% (51 to 53) | 52.68% of a 238.25 x 157.41 um core | floorplan check |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV | 0.904 ns, setup uncertainty 27 ps | -8.0 ps on 16 endpoints (func); shift passes | slack; pending |
| Hold at SS and FF, both modes | 0, uncertainty 8 ps | func +2.4 ps SS, -17.2 ps FF on 79 endpoints; shift +19.2 ps SS, -9.4 ps FF on 3 scan inputs | slack; pending |
| Port-register skew | 5% of the period (45.2 ps) | 43.1 ps at SS, 29.4 ps TT, 26.3 ps FF | clocks |
| Clock slew | 60 ps | 62.4 ps on 8 of 12,956 clock pins at TT | clocks; pending |
| Signal slew | 0.32 ns | 19 pins over at SS, 20 at FF, worst 0.358 ns | electrical; pending |
| Routing, DRC and LVS | clean | no router marker, DRC and LVS pass | routing, drc, lvs |
| Equivalence | every register proved | passes against the RTL and the synthesized netlist | rtl, equiv |
| Clock-domain crossings | listed with their scheme | passes | crossings |
| Static IR drop | 1.25% per rail for the block | VDD 1.15%, VSS 1.17% at 80.9 mW | ir, power |
| SLVT share of instances | at most 28% | 11.6% | own check slvt-share |
| Scan chains | eight, flushed | 8 chains of 1,617 and 1,618 flops pass the flush | own check scan-flush |
| Layer RC correlation | 90% of nets over 20 um within 10% | 68.9% of 8,950 nets | own check rc-correlation, runs/rc_correlation.rst; pending |
| Stage margins | margins cover the loss, sign-off within 20 ps of the routed estimate | placement lost 53.6 ps against 55 ps; sign-off 52.0 ps below the global route's estimate | own check stage-margins, runs/stage_margins.rst; pending |

## Closure after release 1.0

The ECO stage was changed after the release (runs/eco.rst) and the block was built again. The stages up to the detailed route come from a clean `make signoff NUM_CORES=14` of commit 92deb80, whose inputs to those stages are those of commit c9c44f8 (their stage stamps match). The ECO, the views, the whole sign-off run and the own checks ran on that routed database with the flow of commit c9c44f8. It is not signed off, and release 1.0 remains the tagged hand-off.

| Figure | Release 1.0 | Closure build, commit c9c44f8 |
|---|---|---|
| Setup, func, SS | -8.0 ps, 16 endpoints | -22.4 ps, 43 endpoints |
| Hold, func, FF | -17.2 ps, 79 endpoints | -2.0 ps, 2 endpoints |
| Hold, shift, FF | -9.4 ps, 3 endpoints | +0.9 ps, passes |
| Signal slew | 19 to 20 pins over 0.32 ns | none over, passes |
| Clock slew at TT | 62.4 ps on 8 pins | 60.5 ps on 4 pins |
| Port-register skew at SS | 43.1 ps | 38.7 ps |
| Static IR drop, VDD and VSS | 1.15%, 1.17% | 1.15%, 1.18% |
| Power | 80.9 mW | 81.0 mW |
| Verdict of the whole sign-off run | SIGNOFF FAIL, 24 groups pass | SIGNOFF FAIL, 27 groups pass |

The closure build closes shift hold and signal slew, brings hold at FF from -17.2 ps to -2.0 ps and clock slew from 62.4 ps to 60.5 ps, and loses 14.4 ps of setup. Every ECO round routes the whole block again, and that route moves its timing by tens of picoseconds after repair (runs/eco.rst). The hold paths that remain cross clock branches some 80 ps apart at FF, so the gated branches of the tree are the next work. The whole sign-off run failed only on slack (setup, hold at FF, and a shift hold row of signoff/pending that no longer fails) and was open on clock slew.

## Changes after the RTL freeze

| Change | Reason | Commit |
|---|---|---|
| The candidates unit holds the antenna select in eight kept copies, one for each group of four slots | the worst path of the whole sign-off run (-73.3 ps at SS) started at the one select flop, which loaded 320 zone registers | 694c657 |
| Read-only status register ENGINE (0x18), the engine cycles of the last complete frame, counted in u_sched and answered by u_cfg; the ring node sends 0x18 to the core | the engine figure of the specification could not be measured at the ports | 694c657 |

Specification, model and bench follow both changes, and coverage and mutants were run again (commit 890cde6, and in the release build).

## Status

Closed in the release build: function (bench, coverage, mutants, gate-level runs), equivalence against the RTL and the synthesized netlist, crossings, constraints and exceptions, port-register skew, routing, DRC, LVS, the power grid and static drop on both rails, and the block's size and outline. The project's own checks for scan flush, four-state reset, SLVT share, region density and shift exceptions pass. The proof against the RTL leaves 138 of its 40,829 compare points (the registers of u_lms.u_update.step_product) to 64 random runs of 20,000 cycles, which sign-off accepts with a note. The closure build also closes signal slew and shift hold, and passes every group that the release build passed.

Open, each in signoff/pending, with the figures of the closure build:

| Item | Figure | Cause and next step |
|---|---|---|
| Setup, func, SS | -22.4 ps, 43 endpoints in u_lms | each ECO round routes the whole block again and moves its timing after repair; an ECO that routes only the touched nets, and a tree with less skew between gated branches |
| Hold, func, FF | -2.0 ps, 2 endpoints | paths between clock branches some 80 ps apart at FF, as for setup |
| Clock slew | 60.5 ps on 4 pins at TT | a leaf that the last ECO route took over the limit after its judgement |
| Layer RC correlation | 69.9% of 8,913 nets against 90% | capacitance per um follows each net's neighbours, which one value per layer cannot follow; five attempts reached at most 72.3% |
| Stage margins | sign-off 66.4 ps below the global route's estimate | the global route's estimate misses the wire delay of single long hops and the latency of some gated branches (runs/stage_margins.rst), and the ECO recovers part of it |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3.11 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test

    make ci

This runs the model tests, `signoff run signoff/spc.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with the floorplan and scan target check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and views (`make views`), runs the whole `signoff run signoff/spc.toml` and then the project's own checks (scan flush, four-state reset simulation, SLVT share, region density, layer RC correlation, stage margins, shift exceptions; scripts/checks.mk). The release build took 3 h 41 min on 10 threads to the end of the own checks (runs/release.rst), and a clean build on 14 threads took 2 h 16 min (commit 92deb80). It runs outside CI. `make handoff` builds the hand-off views listed in Integration of the spur canceller block.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the macros' simulation models in rtl/models |
| tb/ | the self-checking top-level bench |
| model/ | bit-exact reference model, vector generator and study |
| tests/ | model tests, the generated vectors and bad inputs of the own checks (tests/cases) |
| constraints/ | one SDC per mode |
| flow/ | the flow library: kit set-up, synthesis, floorplan, scan, placement, clock tree, routing, finishing and views |
| scripts/ | the project's own checks, and the split of the timing gap between two views (timing_gap) |
| signoff/ | sign-off configuration, locked limits, drop feed points and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run records |
