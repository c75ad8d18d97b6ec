# Libourne-SPC spur canceller block

`spc` is the frequency-domain receive spur canceller of a cellular modem, for ASAP7 at 1.106 GHz. It cuts two antenna streams of 16-bit I/Q at 122.88 Msps into 512-sample overlap-save blocks, transforms them with one shared 512-point FFT, follows up to 32 spurs per antenna and removes them bin by bin with a leaky LMS canceller, then transforms back and returns the cleaned stream at a constant latency of 6,720 cycles. A 257-bit transmit DFE bus crosses the block from north to south through two register stages, and settings arrive on a byte-wide register ring. The block is implemented flat, with 13 SRAM macros.

Release 1.8 (tag `v1.8`) is the current build, one `make signoff NUM_CORES=10` of commit 2380632 from an empty build folder (run rel10). The whole `signoff run signoff/spc.toml` on it, run with `--record` on commit 972c196, which changes only a comment of the bench, passed all 28 groups that apply and wrote the record, and the release run, `signoff run signoff/spc.toml --release` on commit f2803c9, which adds that record, ended SIGNOFF PASS with 29 groups, record included (runs/release.rst, Release 1.8). The sign-off run inside `make signoff` had failed its record check alone, because the exceptions that the reset inputs no longer need were fewer than release 1.7's record. The block is still not signed off, because three targets that the project's own checks measure are missed: the layer RC correlation (68.8% of nets within 10% against 90%), the window between the global route's estimate and sign-off (24.8 ps against 20 ps) and the FFT region's placed density (51.4% against 50%). All three stand in signoff/pending with their cause.

Release 1.8 changes the RTL of the ring node and the core's status answers, so that every status read is answered whatever the spacing of the frames before it, and times both edges of the reset inputs as ports of their clocks. Its flow is release 1.7's. Earlier releases are listed under Releases below and recorded in runs/release.rst. Later commits change the documents, the model runs behind the notch depth that the specification states (runs/model_notch.rst) and one check of the bench, that smp_out_data is zero during a core reset, which CI runs on the RTL of release 1.8.

![Routed block](runs/routed.png)

Routed block of release 1.8 (die 242.595 x 161.73 um, commit 2380632), from `make picture-routed`: input rings at the west edge, the FFT engine in the west centre with its delay-line memories along the north edge, the DFE channel east of the middle, the canceller's memories beside it, and the output rings at the east edge. Signals use M2 to M7, and M8 and M9 carry power only.

## Targets and results

Figures are from release 1.8 and its sign-off run (commit 2380632, run rel10) unless the run column names another.

| Target | Specification | Result | Run |
|---|---|---|---|
| Latency, input word to output word | at most 8,192 cycles, constant | 6,720, constant | bench `test=workload` |
| Cycles per frame | 3,456 | 3,456 | same run |
| Engine cycles per frame | at most 2,048 | 2,048, read from ENGINE at the ports | same run |
| Bench runs against the model | every run passes | 12 of 12 on the RTL, 24 of 24 gate-level items | bench, gatesim |
| Status reads at the shortest spacing, with resets | every read answered | 0 mismatches in the reset_ring run, 459 on the RTL before the change | bench `test=reset_ring`, runs/status_reads.rst |
| Line and branch coverage | 90% | 99.5% of lines, 99.5% of branches | coverage |
| Mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught | mutants, runs/mutants.rst |
| Cells at synthesis | about 50,000 (limit 100,000) | 71,998 at FFT_WIDTH 14 | size |
| Outline | 3:2, wider east-west; die area at most 39,300 um2 | die 242.595 x 161.73 um, exactly 3:2, 39,235 um2 | floorplan check, goals |
| Utilization at the start of placement | 52% (51 to 53) | 52.62% of a 238.25 x 157.41 um core, clock leaf drivers aside | floorplan check |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV | 0.904 ns, setup uncertainty 27 ps | +23.7 ps (func); shift +4,900.2 ps | slack |
| Hold at SS and FF, both modes | 0, uncertainty 8 ps | func +26.1 ps SS, +17.1 ps TT, +11.1 ps FF; shift +29.8 ps SS, +19.0 ps TT, +11.1 ps FF | slack |
| Reset release, recovery and removal | 0 | rst_core_n +301.9 ps at SS, +20.7 ps at FF (func) | slack, make reset-timing |
| Port-register skew | 5% of the period (45.2 ps) | 12.4 ps at SS, 14.0 ps TT, 16.1 ps FF | clocks |
| Clock slew | 60 ps | 55.7 ps at TT, no pin over | clocks |
| Signal slew | 0.32 ns | no pin over, worst 0.2884 ns at SS | electrical |
| Routing, DRC and LVS | clean | no router marker, DRC and LVS pass | routing, drc, lvs |
| Equivalence | every register proved | passes against the RTL and the synthesized netlist | rtl, equiv |
| Clock-domain crossings | listed with their scheme | passes | crossings |
| Static IR drop | 1.25% per rail for the block | VDD 0.53%, VSS 0.93% at 69.8 mW | ir, power |
| SLVT share of instances | at most 28% | 13.8% | own check slvt-share |
| Scan chains | eight, flushed | 8 chains of 1,616 and 1,617 flops pass the flush | own check scan-flush |
| Layer RC correlation | 90% of nets over 20 um within 10% | 68.8% of 7,949 nets | own check rc-correlation, runs/rc_correlation.rst; pending |
| Stage margins | margins cover the loss, sign-off within 20 ps of the routed estimate | placement lost 36.1 ps against 55 ps; sign-off 24.8 ps below the global route's estimate | own check stage-margins, runs/stage_margins.rst; pending |
| Region density (floorplan plan) | at most 50% placed in each region | FFT region 51.4%, others at most 49.8% | own check region-density; pending |

## Status

Passing on release 1.8: the whole `signoff run signoff/spc.toml`, which covers function (bench, coverage, mutants, gate-level runs), equivalence against the RTL and the synthesized netlist, crossings, constraints and exceptions, setup, hold, recovery and removal in both modes at every corner, slew, capacitance and fanout, the clock tree and port-register skew, routing, DRC, LVS, the power grid and static drop on both rails, and the block's size and outline. The release run passes every group too. The project's own checks for scan flush, four-state reset, SLVT share and shift exceptions pass. The proof against the RTL leaves 138 of its registers (those of u_lms.u_update.step_product) to random runs, which sign-off accepts with a note.

Not signed off: three own checks fail. Each stands in signoff/pending:

| Item | Figure on release 1.8 | Cause |
|---|---|---|
| Layer RC correlation | 68.8% of 7,949 nets against 90% | capacitance per um follows each net's neighbours, which one value per layer cannot follow; five attempts reached at most 72.3% |
| Stage margins | sign-off 24.8 ps below the global route's estimate, against 20 ps | the first extraction lies 35.2 ps below the estimate, and the figure compares the estimate with a block that the ECO repairs to 15 ps (runs/stage_margins.rst) |
| Region density | FFT region 51.4% placed, against 50% | the leaf drivers and the buffers of the split gate enables are placed there; the region routed clean |

## Open work

- The assertion of rst_core_n. Sign-off times the release of both reset inputs (recovery and removal) but does not follow the clear-to-output arcs through which an assertion reaches the synchronous resets, so only the project's report (`make reset-timing`, scripts/reset_timing.tcl) times it. Its worst path takes 0.95 ns at SS, longer than the 300 ps budget of the port leaves in the period, so the interface states that the core domain is in reset from the first edge at least 1 ns after the fall (Interface of the spur canceller block, Resets; runs/status_reads.rst, Reset timing).
- Drift of untouched endpoints: a round should move the slack of every endpoint that it did not touch by 3 ps at most. Release 1.8's held route moved 264 of 17,881 by more than 3 ps in setup, the largest by -15.4 ps. The drift report (`make eco-drift`) finds one endpoint outside the fan-out of the 3,917 nets with a new wire and of the 1,634 held nets whose capacitance they moved that moved by more than 3 ps (u_lms.spec_q[79]_reg/SI, -9.0 ps), where release 1.7 had none (runs/release.rst, Release 1.8).
- ECO hold buffers: 548 in release 1.8 against the aim of 500 (372 in release 1.7), from 543 endpoints under the hold margin on the new routed block.
- Pin access in the held route: six held routes on one earlier placement stopped on DRT-1231 at the scan enable pin u_lms.spec_we[0]_reg/SE and were restarted. Release 1.8's placement did not stop, but the cause was not found.
- Run time and memory of the ECO: every router pass and each pin_access covers the whole die, so release 1.8's single round took 43 minutes and the stage peaked at 25.8 GB.
- The three own checks of signoff/pending.

## Releases

| Release | Commit | Build | Whole sign-off run, release run | Record |
|---|---|---|---|---|
| 1.8 | 2380632 | one clean `make signoff` on 10 threads | SIGNOFF FAIL on record alone, then PASS with --record, 28; PASS, 29 | runs/release.rst, Release 1.8 |
| 1.7 | 9d18f81 | one clean `make signoff` on 10 threads; its ECO again on 8 threads gave the same databases | SIGNOFF PASS, 29; PASS, 29 | Release 1.7 |
| 1.6 | f203492 | one clean `make signoff` on 10 threads; a second build gave equal databases | SIGNOFF PASS, 29; PASS, 29 | Release 1.6 |
| 1.5 | ca654f3 | one clean `make signoff` on 10 threads | SIGNOFF PASS, 29; PASS, 29 | Release 1.5 |
| 1.4 | 9574b2c | one build folder in two steps | SIGNOFF PASS, 29; PASS, 29 | Release 1.4 |
| 1.3 | fd450de | one clean build | SIGNOFF PASS, 29; PASS, 29 | Release 1.3 |
| 1.2 | e9dc2a7 | one clean build, record renewed | SIGNOFF FAIL on record, then PASS; PASS, 29 | Release 1.2 |
| 1.1 | a62fa36 | one clean build; a second build of 09921de failed on slew | SIGNOFF PASS, 29; PASS, 29 | Release 1.1, Rebuild of release 1.1 |
| 1.0 | c4bab53 | one clean build | SIGNOFF FAIL, 24 groups pass; not run | Release 1.0 |

Releases 1.1 to 1.7 share the RTL of the freeze with the two changes below, and differ in the flow from the detailed route on: the leaf clock tree (1.2), the global route's capacity on M6 and M7 (1.3), the held route of the post-route ECO (1.4), the DFE stage-1 register size and a repeatable scan swap and tree (1.6), and a held route that restarts and buffers wire slew (1.7). The record of each (runs/release.rst, runs/eco.rst, runs/clock_tree.rst) gives its figures before and after.

## Changes after the RTL freeze

| Change | Reason | Commit |
|---|---|---|
| The candidates unit holds the antenna select in eight kept copies, one for each group of four slots | the worst path of the whole sign-off run (-73.3 ps at SS) started at the one select flop, which loaded 320 zone registers | 694c657 |
| Read-only status register ENGINE (0x18), the engine cycles of the last complete frame, counted in u_sched and answered by u_cfg; the ring node sends 0x18 to the core | the engine figure of the specification could not be measured at the ports | 694c657 |
| Status requests are toggles of status_req answered by toggles of status_ack, with a round trip of three clk_ring cycles; an answer that a core reset may have cut is dropped | status reads that kept the spacing rule of the interface came back 0x0000 after short or close reads (runs/status_reads.rst) | c09d7e5, e2a12c4, 2380632 |

Specification, model and bench follow every change, and coverage and mutants were run again on each release build. No ECO script or patch of an earlier layout is kept: the post-route ECO is a stage of the flow (flow/eco.tcl), which every build runs.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3.11 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test

    make ci

This runs the model tests, `signoff run signoff/spc.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with the floorplan and scan target check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and views (`make views`), runs the whole `signoff run signoff/spc.toml`, then the project's own checks (scan flush, four-state reset simulation, SLVT share, region density, layer RC correlation, stage margins, shift exceptions; scripts/checks.mk), the ECO's drift report (`make eco-drift`) and the report of the reset inputs' timing (`make reset-timing`). The stages of release 1.8 took 2 h 27 min on 10 threads to the end of the reset timing report, release 1.7 1 h 49 min to the end of the own checks, and release 1.0 3 h 41 min (runs/release.rst). It runs outside CI. `make handoff` builds the hand-off views listed in Integration of the spur canceller block.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the macros' simulation models in rtl/models |
| tb/ | the self-checking top-level bench |
| model/ | bit-exact reference model, vector generator and study |
| tests/ | model tests, the generated vectors and bad inputs of the own checks and the bench (tests/cases) |
| constraints/ | one SDC per mode |
| flow/ | the flow library: kit set-up, synthesis, floorplan, scan, placement, clock tree, routing, ECO, threshold swaps, finishing and views |
| scripts/ | the project's own checks, the split of the timing gap between two views (timing_gap), the ECO's drift report (eco_drift), the reset timing report (reset_timing) and the model runs of the notch depth (notch_depth) |
| signoff/ | sign-off configuration, locked limits, drop feed points and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run records |
