# Libourne-SPC spur canceller block

`spc` is the frequency-domain receive spur canceller of a cellular modem, for ASAP7 at 1.106 GHz. It cuts two antenna streams of 16-bit I/Q at 122.88 Msps into 512-sample overlap-save blocks, transforms them with one shared 512-point FFT, follows up to 32 spurs per antenna and removes them bin by bin with a leaky LMS canceller, then transforms back and returns the cleaned stream at a constant latency of 6,720 cycles. A 257-bit transmit DFE bus crosses the block from north to south through two register stages, and settings arrive on a byte-wide register ring. The block is implemented flat, with 13 SRAM macros.

The block is not signed off. The RTL was frozen at commit ca95cbe and has two changes since, listed below. The closure build of the current RTL (flow of commit 3812da4) is routed to GDS with no router marker, and its whole sign-off run ended SIGNOFF FAIL with 21 groups passing; every miss is in signoff/pending (runs/closure.rst). The post-route ECO stage, committed afterwards, was not run on that build. Each figure below names the run that gave it.

![Routed block](runs/routed.png)

Routed block of the closure build (die 242.595 x 161.73 um), from `make picture-routed`: input rings at the west edge, the FFT engine in the west centre with its delay-line memories along the north edge, the DFE channel east of the middle, the canceller's memories beside it, and the output rings at the east edge. Signals use M2 to M7, and M8 and M9 carry power only.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Latency, input word to output word | at most 8,192 cycles, constant | 6,720, constant | bench `test=workload`, commit 890cde6 |
| Cycles per frame | 3,456 | 3,456 | same run |
| Engine cycles per frame | at most 2,048 | 2,048, read from ENGINE at the ports | same run |
| Bench runs against the model | every run passes | 16 of 16 items pass on the RTL | `signoff run --only lock,design,bench,mutants,coverage`, commit 890cde6 |
| Line and branch coverage | 90% | passes (99.5% lines) | same run |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | same run, runs/mutants.rst |
| Cells at synthesis | about 50,000 (limit 100,000) | 72,066 at FFT_WIDTH 14 | closure build, runs/clock_tree.rst |
| Outline | 3:2, wider east-west; die area at most 39,300 um2 | die 242.595 x 161.73 um, exactly 3:2, 39,235 um2 | closure build, floorplan check |
| Utilization at the start of placement | 52% (51 to 53) | 52.68% of a 238.25 x 157.41 um core | closure build, floorplan check |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV | 0.904 ns, setup uncertainty 27 ps | -59.0 ps, 37 endpoints (was -73.3 ps) | sign-off of the closure build, runs/closure.rst; pending |
| Hold at SS and FF, both modes | 0, uncertainty 8 ps | func -41.7 ps SS, -60.3 ps FF; shift -22.6 ps SS, -51.6 ps FF, on scan inputs (was -174.8 ps); shift removal passes | same; pending |
| Port-register skew | 5% of the period (45.2 ps) | 75.0 ps at SS (was 47.5 ps) | same; pending |
| Clock slew | 60 ps | 142.3 ps on 101 clock pins at TT | same; pending |
| Signal slew | 0.32 ns | 244 pins over at SS, worst 0.420 ns | same; pending |
| Routing, DRC and LVS | clean | no overflow, no router marker, DRC and LVS pass | same |
| Equivalence against the RTL | every register proved | passes (was 1,137 registers not proved) | same |
| Hold buffers after the tree | counted | 9,402 (13,041 on 0ccf25f) | runs/clock_tree.rst |
| SLVT share of instances | at most 28% | 11.4% | own check slvt-share on the closure build |
| Static IR drop | 1.25% per rail for the block | VDD passes, VSS 1.33% at a root clock buffer (was 1.58% and 1.91% at u_fft.u_delay64), at 77.2 mW | sign-off of the closure build, runs/power_grid.rst; pending |
| Layer RC correlation | 90% of nets over 20 um within 10% | 69.4% on the closure build (70.5% on the block the values were fitted to) | own check rc-correlation, runs/rc_correlation.rst; pending |
| Stage margins | margins cover the loss, sign-off within 20 ps of the routed estimate | closure build: placement lost 91.2 ps against 55 ps, sign-off 85.2 ps below the estimate, without the post-route ECO | own check stage-margins, runs/stage_margins.rst; pending |

## Changes after the RTL freeze

| Change | Reason | Commit |
|---|---|---|
| The candidates unit holds the antenna select in eight kept copies, one for each group of four slots | the worst path of the whole sign-off run (-73.3 ps at SS) started at the one select flop, which loaded 320 zone registers | 694c657 |
| Read-only status register ENGINE (0x18), the engine cycles of the last complete frame, counted in u_sched and answered by u_cfg; the ring node sends 0x18 to the core | the engine figure of the specification could not be measured at the ports | 694c657 |

Specification, model and bench follow both changes, and coverage and mutants were run again (commit 890cde6).

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) with the design review (doc/design_review.rst), the reference model and its vectors, the RTL with all 13 memories, the self-checking bench with coverage and mutants in CI, and the engine figure at the ports. On the closure build the proof against the RTL, routing without a marker, DRC, LVS, crossings, gate-level runs, the shift constraints and the drop at the memories pass, as do the own checks for scan flush, four-state reset, SLVT share, region density and shift exceptions.

Open, each in signoff/pending with its figure and cause:

- Setup (-59.0 ps), hold (to -60.3 ps) and signal slew (244 pins) on the closure build, which had no post-route ECO. The ECO stage (flow/eco.tcl) took the first build's setup from -73.3 to -9.0 ps, hold to +7.3/+1.9 ps and slew misses to 0 in one round, and is the next run.
- The redesigned clock tree aims every gate at one target, which spreads the port registers over 128 ps (75.0 ps skew at SS), leaves 142 ps of clock slew on 101 pins and 9,402 hold buffers, and put hold buffers ahead of the antenna select copies' fan-out (runs/clock_tree.rst). The next tree run gives each port-register group its own target and leaves the free-running leaves on the builder's tree.
- VSS drop of 1.33% at a root clock buffer of the new tree.
- Layer RC correlation reaches 69.4% against 90%. Resistance matches extraction, and capacitance per um follows each net's neighbours, which one value per layer cannot follow.
- Stage margins: placement lost 91.2 ps against 55 ps.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3.11 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test

    make ci

This runs the model tests, `signoff run signoff/spc.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with the floorplan and scan target check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and views (`make views`), runs the whole `signoff run signoff/spc.toml` and then the project's own checks (scan flush, four-state reset simulation, SLVT share, region density, layer RC correlation, stage margins, shift exceptions; scripts/checks.mk). With the post-route ECO stage it takes about four hours on 10 threads, and it runs outside CI. `make handoff` builds the hand-off views listed in doc/integration.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the macros' simulation models in rtl/models |
| tb/ | the self-checking top-level bench |
| model/ | bit-exact reference model, vector generator and study |
| tests/ | model tests, the generated vectors and bad inputs of the own checks (tests/cases) |
| constraints/ | one SDC per mode |
| flow/ | the flow library: kit set-up, synthesis, floorplan, scan, placement, clock tree, routing, finishing and views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, drop feed points and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run records |
